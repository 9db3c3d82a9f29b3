# Tool commands and options of the flow; the Makefile and flow/ name none

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
OPENROAD := openroad
STA := sta
KLAYOUT := klayout
TCLSH := tclsh
SIGNOFF := signoff

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
EQCHECK_VERSION = $(shell $(EQCHECK) --version 2>/dev/null)

# Layout and timing scripts run as: $(PNR_RUN) script.tcl
PNR_RUN = $(PNR) -no_init -exit
OPENROAD_RUN = $(OPENROAD) -no_init -exit
STA_RUN = $(STA) -no_init -exit

# Synthesis
# The script reads the slow libraries (macro last), the reduced technology
# for its wire estimate, and the functional constraints, with the sign-off
# helper's folder readable from the SDC.
SYNTH_THREADS := 4
SYNTH_LEAK_PRICE := 0.04
SYNTH_SETTINGS = $(SYNTH_VERSION) top=$(TOP) defines=$(RTL_DEFINES) threads=$(SYNTH_THREADS) leak_price=$(SYNTH_LEAK_PRICE) dont_use=$(SYNTH_DONT_USE) sdc=$(SYNTH_SDC)
synthesize = $(SYNTH) tools/synth.tcl -out $(1) -netlist $(2) -top $(TOP) \
	-sdc $(SYNTH_SDC) -sdc_dir $(SIGNOFF_DIR) -tech $(TECH) \
	-lefs '$(CELL_LEFS) $(MACRO_LEFS)' -libs '$(SLOW_LIBS) $(MACRO_LIBS)' \
	-dont_use '$(SYNTH_DONT_USE)' -leak_price $(SYNTH_LEAK_PRICE) -threads $(SYNTH_THREADS) -files '$(RTL_FILES)' \
	-defines '$(RTL_DEFINES)'


# Every tool the flow calls must be on PATH, with the kit in FLOW_HOME.
.PHONY: tools-check
tools-check:
	@missing=""; \
	for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK) $(OPENROAD) $(STA) $(KLAYOUT) $(TCLSH) $(SIGNOFF); do \
		command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	test -z "$$missing" || { echo "tools-check: not on PATH:$$missing" >&2; exit 1; }; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools-check: FLOW_HOME does not hold platforms/asap7" >&2; exit 1; }; \
	echo 'package require json' | $(TCLSH) || { echo "tools-check: $(TCLSH) lacks the json package of tcllib" >&2; exit 1; }; \
	for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do echo "tools-check: $$($$tool --version 2>&1 | head -n 1)"; done

# Timer settings of the sessions that write and check the hand-off views
VIEW_TOOL_HOOK := tools/views_timer.tcl
