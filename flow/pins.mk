# Outline and pin places of release 1.2 on the routed layout: make pin-check
#
# The port reports read the final database with its extracted parasitics, one
# session for each mode and check, as the path reports do.

PIN_TABLE := flow/pin_places_1_2.csv
PIN_TABLE_RELEASE := 1.2
PIN_TABLE_COMMIT := 963bf3c
PORT_REPORTS_DIR := $(LAYOUT_DIR)/reports
PORT_REPORT_INPUTS := $(LAYOUT_DIR)/final.odb flow/layout_setup.tcl flow/layout_settings.tcl $(LAYOUT_SDC_FILES)
port_sdc_func := $(LAYOUT_SDC)
port_sdc_shift := $(LAYOUT_SHIFT_SDC)
PORT_REPORTS := $(foreach mode,func shift,$(foreach check,setup hold,$(PORT_REPORTS_DIR)/ports_$(mode)_$(check).json))
PIN_CHECK_SCRIPTS := scripts/check_pins.py scripts/pin_table.py

.PHONY: pin-check pin-check-negative pin-table

pin-check: $(LAYOUT_DIR)/final.def $(PIN_TABLE) $(PORT_REPORTS) $(PIN_CHECK_SCRIPTS)
	python3 scripts/check_pins.py --def $(LAYOUT_DIR)/final.def --table $(PIN_TABLE) --mode place --ports $(PORT_REPORTS)

# Worst path through each port
$(PORT_REPORTS_DIR)/ports_%.json: $(PORT_REPORT_INPUTS) scripts/port_paths.tcl
	@mkdir -p $(@D)
	@$(layout_env) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CHECK=$(word 2,$(subst _, ,$*)) \
		REPORT_SDC=$(port_sdc_$(word 1,$(subst _, ,$*))) REPORT_JSON=$@ \
		$(PNR_RUN) scripts/port_paths.tcl > $(PORT_REPORTS_DIR)/ports_$*.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(PORT_REPORTS_DIR)/ports_$*.log; exit 1; }
	@grep -h "^port_paths: " $(PORT_REPORTS_DIR)/ports_$*.log

# Copies of the routed DEF, one with a pin moved by one track and one with
# that pin on another layer, must each fail the check.
pin-check-negative: $(LAYOUT_DIR)/final.def $(PIN_TABLE) $(PIN_CHECK_SCRIPTS) tests/cases/test_pin_check.py
	python3 tests/cases/test_pin_check.py --out $(B)/tests/pin_check_routed --def $(LAYOUT_DIR)/final.def \
		--table $(PIN_TABLE)

# The table comes from release 1.2's routed DEF, built from its release commit
# and given as PIN_TABLE_DEF. There is no default, so that no other layout
# overwrites the table.
pin-table: $(PIN_CHECK_SCRIPTS)
	@test -n "$(PIN_TABLE_DEF)" || { echo "pin-table: give release $(PIN_TABLE_RELEASE)'s routed DEF as PIN_TABLE_DEF" >&2; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --release $(PIN_TABLE_RELEASE) --commit $(PIN_TABLE_COMMIT) \
		--out $(PIN_TABLE)
