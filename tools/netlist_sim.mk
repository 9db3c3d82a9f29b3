# Netlist simulation: $(call netlist_sim,FILE_LIST,TOP,LOG)
# The run is four-state from X (no register start value is given), with the
# cell models' specify blocks off, so the netlist runs in zero delay.
NETLIST_SIM_THREADS := 4
NETLIST_SIM_SEED := 1
netlist_sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(NETLIST_SIM_THREADS) \
	--seed $(NETLIST_SIM_SEED) > $(3) 2>&1
