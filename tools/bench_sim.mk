# RTL bench simulation: $(call bench_sim,FILE_LIST,TOP,LOG)
# The list holds the sources and the run's plusargs. The kit's cell models
# run without their specify blocks, as in the netlist runs.
BENCH_SIM_THREADS := 4
bench_sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(BENCH_SIM_THREADS) > $(3) 2>&1
