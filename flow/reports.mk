# Reports on the routed design: make layout-reports
#
# They read the final database with its extracted parasitics, so they run
# after the final stage. A report that fails stops the target.

REPORTS_DIR := $(LAYOUT_DIR)/reports
REPORT_COMMON := $(LAYOUT_DIR)/final.odb flow/layout_setup.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC_FILES)
REPORT_MODES := func shift
REPORT_CHECKS := setup hold
report_sdc_func := $(LAYOUT_SDC)
report_sdc_shift := $(LAYOUT_SHIFT_SDC)
PATH_PIECES := $(foreach mode,$(REPORT_MODES),$(foreach check,$(REPORT_CHECKS),$(REPORTS_DIR)/paths_$(mode)_$(check).json))

.PHONY: layout-reports layout-reports-fail

layout-reports: $(REPORTS_DIR)/final_clocks.rpt $(LAYOUT_DIR)/hold_buffers.json $(REPORTS_DIR)/paths.rpt
	@grep -h "^SRAM lead" $(REPORTS_DIR)/final_clocks.rpt
	@grep -h "^hold_buffers: " $(LAYOUT_DIR)/hold_buffers.log
	@cat $(REPORTS_DIR)/paths.rpt

# Clock trees and SRAM clock pins, both corners in one session as in the final stage
$(REPORTS_DIR)/final_clocks.rpt: $(REPORT_COMMON) scripts/final_clocks.tcl scripts/clock_report.tcl
	@$(layout_env) $(PNR_RUN) scripts/final_clocks.tcl > $(LAYOUT_DIR)/final_clocks.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(LAYOUT_DIR)/final_clocks.log; exit 1; }

# Hold buffers, against the counts in the logs of the stages that repair hold
$(LAYOUT_DIR)/hold_buffers.json: $(LAYOUT_DIR)/final.odb scripts/hold_buffers.tcl $(LAYOUT_SETTINGS)
	@$(layout_env) REPORT_DB=$< REPORT_JSON=$@ REPORT_LOGS='$(LAYOUT_DIR)/cts.log $(LAYOUT_DIR)/grt.log' \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(LAYOUT_DIR)/hold_buffers.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(LAYOUT_DIR)/hold_buffers.log; exit 1; }

# Worst paths, one session for each mode and check
$(REPORTS_DIR)/paths_%.json: $(REPORT_COMMON) scripts/path_report.tcl
	@$(layout_env) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CHECK=$(word 2,$(subst _, ,$*)) \
		REPORT_SDC=$(report_sdc_$(word 1,$(subst _, ,$*))) REPORT_JSON=$@ \
		$(PNR_RUN) scripts/path_report.tcl > $(REPORTS_DIR)/paths_$*.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(REPORTS_DIR)/paths_$*.log; exit 1; }

$(REPORTS_DIR)/paths.rpt: $(PATH_PIECES) scripts/path_table.tcl
	$(TCLSH) scripts/path_table.tcl -rpt $@ -json $(LAYOUT_DIR)/paths.json $(PATH_PIECES)

# Negative runs: the clock report on a cut SRAM clock pin and on a count of
# eleven SRAMs, and the hold buffer count on the database before the scan swap.
# Each must end in an error.
layout-reports-fail: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/pdn.odb
	@$(layout_env) $(PNR_RUN) tests/cases/clock_report_fail.tcl > $(LAYOUT_DIR)/clock_report_fail.log 2>&1 || \
		{ tail -n 20 $(LAYOUT_DIR)/clock_report_fail.log; exit 1; }
	@grep -h "^clock_report_fail: " $(LAYOUT_DIR)/clock_report_fail.log
	@if $(layout_env) REPORT_DB=$(LAYOUT_DIR)/pdn.odb REPORT_JSON=$(LAYOUT_DIR)/hold_buffers_fail.json \
		REPORT_LOGS='$(LAYOUT_DIR)/cts.log $(LAYOUT_DIR)/grt.log' \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(LAYOUT_DIR)/hold_buffers_fail.log 2>&1; then \
		echo "hold_buffers: the database before the scan swap was accepted" >&2; exit 1; \
	fi
	@grep -q "no scan flop" $(LAYOUT_DIR)/hold_buffers_fail.log || \
		{ tail -n 20 $(LAYOUT_DIR)/hold_buffers_fail.log; exit 1; }
	@echo "hold_buffers: the database before the scan swap refused for want of scan flops"

# Reset-to-ready gates: slack and no delay cell on the gate's branch, setup
# at the slow corner and hold at the fast one, and a probe run with a hold
# buffer put on the rst_n path, which must fail
.PHONY: reset-gate-check reset-gate-check-negative
RESET_GATE_REPORTS := $(REPORTS_DIR)/reset_gates_setup.json $(REPORTS_DIR)/reset_gates_hold.json

reset-gate-check: $(RESET_GATE_REPORTS)

$(REPORTS_DIR)/reset_gates_%.json: $(REPORT_COMMON) scripts/reset_gates.tcl
	@mkdir -p $(@D)
	@$(layout_env) REPORT_CHECK=$* REPORT_JSON=$@ $(PNR_RUN) scripts/reset_gates.tcl \
		> $(REPORTS_DIR)/reset_gates_$*.log 2>&1 || { rm -f $@; grep -h "^reset_gates: \|Error" $(REPORTS_DIR)/reset_gates_$*.log; exit 1; }
	@grep -h "^reset_gates: " $(REPORTS_DIR)/reset_gates_$*.log

reset-gate-check-negative: $(REPORT_COMMON) scripts/reset_gates.tcl
	@mkdir -p $(REPORTS_DIR)
	@if $(layout_env) REPORT_CHECK=setup RESET_GATE_PROBE=1 REPORT_JSON=$(REPORTS_DIR)/reset_gates_probe.json \
		$(PNR_RUN) scripts/reset_gates.tcl > $(REPORTS_DIR)/reset_gates_probe.log 2>&1; then \
		echo "reset_gates: the probe's hold buffer was accepted" >&2; exit 1; \
	fi
	@grep -q "^reset_gates: FAIL delay cell on the gate's branch: hold_probe" $(REPORTS_DIR)/reset_gates_probe.log || \
		{ tail -n 20 $(REPORTS_DIR)/reset_gates_probe.log; exit 1; }
	@grep -h "^reset_gates: probe\|^reset_gates: FAIL delay" $(REPORTS_DIR)/reset_gates_probe.log

# Setup endpoints of the placed database by class, with ideal clocks
.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/placed.odb scripts/path_classes.tcl
	@mkdir -p $(REPORTS_DIR)
	@$(layout_env) REPORT_JSON=$(REPORTS_DIR)/path_classes.json $(PNR_RUN) scripts/path_classes.tcl \
		> $(REPORTS_DIR)/path_classes.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/path_classes.log; exit 1; }
	@sed -n '/^path_classes: /,$$p' $(REPORTS_DIR)/path_classes.log

# Setup into the SRAM enables and the valid gates, placed with ideal clocks
.PHONY: enable-paths
enable-paths: $(LAYOUT_DIR)/placed.odb scripts/enable_paths.tcl
	@mkdir -p $(REPORTS_DIR)
	@$(layout_env) $(PNR_RUN) scripts/enable_paths.tcl > $(REPORTS_DIR)/enable_paths.log 2>&1 || \
		{ tail -n 20 $(REPORTS_DIR)/enable_paths.log; exit 1; }
	@grep -h "^enable_paths: " $(REPORTS_DIR)/enable_paths.log

# Nets on the congested edges of one region at global route, by the units
# they join (REGION=lanes by default)
.PHONY: region-crossings
REGION ?= lanes
region-crossings: $(REPORTS_DIR)/regions_grt.txt scripts/region_crossings.tcl
	@$(layout_env) REPORT_DB=$(LAYOUT_DIR)/grt.odb REPORT_CONGESTION=$(REPORTS_DIR)/congestion.rpt REPORT_REGION=$(REGION) \
		REPORT_BOX="$$(python3 -c 'import json,sys; print(*json.load(open(sys.argv[1]))["regions"][sys.argv[2]]["box"])' \
		$(REPORTS_DIR)/regions_grt.json $(REGION))" $(PNR_RUN) scripts/region_crossings.tcl \
		> $(REPORTS_DIR)/crossings_$(REGION).log 2>&1 || { tail -n 20 $(REPORTS_DIR)/crossings_$(REGION).log; exit 1; }
	@grep -h "^region_crossings: " $(REPORTS_DIR)/crossings_$(REGION).log

# Hold buffers behind each inbound port and the slack they leave
.PHONY: port-hold
port-hold: $(LAYOUT_DIR)/final.odb scripts/port_hold.tcl
	@mkdir -p $(REPORTS_DIR)
	@$(layout_env) REPORT_JSON=$(REPORTS_DIR)/port_hold.json $(PNR_RUN) scripts/port_hold.tcl \
		> $(REPORTS_DIR)/port_hold.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/port_hold.log; exit 1; }
	@sed -n '/^port_hold: /,$$p' $(REPORTS_DIR)/port_hold.log

# Cells, density, wire length and global-route overflow by floorplan region,
# at placement, at global route and on the routed database
.PHONY: region-reports
REGION_STAGES := placed grt final
region_congestion_placed :=
region_congestion_grt := $(REPORTS_DIR)/congestion.rpt
region_congestion_final := $(REPORTS_DIR)/congestion.rpt

region-reports: $(foreach stage,$(REGION_STAGES),$(REPORTS_DIR)/regions_$(stage).txt)
	@for stage in $(REGION_STAGES); do echo "== $$stage"; cat $(REPORTS_DIR)/regions_$$stage.txt; done

$(REPORTS_DIR)/regions_%.txt: $(LAYOUT_DIR)/%.odb scripts/region_report.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D)
	@$(layout_env) REPORT_DB=$< REPORT_TEXT=$@ REPORT_JSON=$(REPORTS_DIR)/regions_$*.json \
		REPORT_CONGESTION=$(region_congestion_$*) $(PNR_RUN) scripts/region_report.tcl \
		> $(REPORTS_DIR)/regions_$*.log 2>&1 || { rm -f $@; tail -n 20 $(REPORTS_DIR)/regions_$*.log; exit 1; }
