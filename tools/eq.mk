# Equivalence of the flow's last netlist with the RTL: make eq [EQ_NETLIST=FILE]
# A netlist of another synthesis run names that run's netlist as
# EQ_SYNTH_NETLIST, whose stages folder the checker reads.

# The checker refuses paths through links and inputs beside its job, so it runs
# in the real folder behind build/eq with its inputs in in/. Scan outputs leave
# both designs, and scan_en is held low.
EQ_NETLIST ?= $(B)/pnr/placed.v
EQ_DIR ?= $(B)/eq
EQ_SYNTH_NETLIST ?= $(SYNTH_DIR)/feu.v
EQ_STAGES = $(dir $(EQ_SYNTH_NETLIST))stages
EQ_CLOCKS := clk lite_clk
EQ_REMOVED_PORTS := scan_out
EQ_CONSTANTS := scan_en: 0
EQ_BUDGET_S := 1800
EQ_THREADS := 4
EQ_SETTINGS = $(SYNTH_VERSION) $(EQCHECK_VERSION) top=$(TOP) defines=$(RTL_DEFINES) clocks=$(EQ_CLOCKS) removed=$(EQ_REMOVED_PORTS) constants=$(EQ_CONSTANTS) budget=$(EQ_BUDGET_S) threads=$(EQ_THREADS)

$(EQ_DIR)/stamp: FORCE $(EQ_NETLIST) | $(EQ_SYNTH_NETLIST)
	@STAMP_SETTINGS='$(EQ_SETTINGS)' scripts/stamp $@ $(EQ_NETLIST) $(DESIGN_JSON) $(RTL_FILES) \
		$(EQ_STAGES) tools/eq.mk tools/eq_job.yaml scripts/drop_ports.tcl $(SLOW_LIBS) $(MACRO_LIBS)

$(EQ_DIR)/pass: $(EQ_DIR)/stamp
	@rm -f $@
	@set -e; \
	run=$$(realpath $(EQ_DIR)); \
	rm -rf $$run/in; mkdir -p $$run/in; \
	echo "eq: $(EQ_NETLIST) against $(DESIGN_JSON) in $$run"; \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
		$(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) $(addprefix -D ,$(RTL_DEFINES)) -o $$run/in/ref.v --findings $$run/in/ref.findings \
		$(RTL_FILES) > $$run/ref.log 2>&1 || { tail -n 20 $$run/ref.log; exit 1; }; \
	$(TCLSH) scripts/drop_ports.tcl $(EQ_NETLIST) $$run/in/net.v $(TOP) $(EQ_REMOVED_PORTS); \
	cp -r $(EQ_STAGES) $$run/in/stages; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$run/in/ref.findings; then golden_x=dont_care; fi; \
	libs=""; for lib in $(SLOW_LIBS) $(MACRO_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	clocks=""; for clock in $(EQ_CLOCKS); do clocks="$$clocks$${clocks:+, }'$$clock'"; done; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$$libs|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@CLOCKS@|$$clocks|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
		-e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" tools/eq_job.yaml > $$run/job.yaml; \
	start=$$(date +%s); \
	cd $$run; \
	status=0; $(EQCHECK) --config job.yaml > eq.out 2>&1 || status=$$?; \
	grep -h "Verdict" eq.out || tail -n 20 eq.out; \
	echo "eq: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
	@touch $@
