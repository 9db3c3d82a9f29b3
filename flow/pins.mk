# Pin places of the routed layout: make pin-check
#
# The part's PIN_CHECK_MODE sets how the routed pins are held to release
# 1.2's table. In order mode each pin keeps its edge, layer and order, on the
# outline that the layout settings give, which is how the compact outline is
# checked. In place mode each pin stands exactly at its place in the table.
# Release 3.0's own table (make pin-table-3-0) serves place mode for a later
# compact release: PIN_TABLE=$(PIN_TABLE_3_0) PIN_CHECK_MODE=place.
#
# The port reports read the final database with its extracted parasitics, one
# session for each mode and check, as the path reports do.

PIN_TABLE_1_2 := flow/pin_places_1_2.csv
PIN_TABLE_1_2_COMMIT := 963bf3c
PIN_TABLE_3_0 := flow/pin_places_3_0.csv
PIN_TABLE := $(PIN_TABLE_1_2)
PIN_CHECK_ARGS := --table $(PIN_TABLE) --mode $(PIN_CHECK_MODE) \
	$(if $(filter order,$(PIN_CHECK_MODE)),--settings $(LAYOUT_SETTINGS))
PORT_REPORTS_DIR := $(LAYOUT_DIR)/reports
PORT_REPORT_INPUTS := $(LAYOUT_DIR)/final.odb flow/layout_setup.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC_FILES)
port_sdc_func := $(LAYOUT_SDC)
port_sdc_shift := $(LAYOUT_SHIFT_SDC)
PORT_REPORTS := $(foreach mode,func shift,$(foreach check,setup hold,$(PORT_REPORTS_DIR)/ports_$(mode)_$(check).json))
PIN_CHECK_SCRIPTS := scripts/check_pins.py scripts/pin_table.py

.PHONY: pin-check pin-check-negative pin-check-mode pin-table pin-table-3-0

pin-check-mode:
	@test -n "$(filter order place,$(PIN_CHECK_MODE))" || \
		{ echo "pin-check: PIN_CHECK_MODE is order or place, not '$(PIN_CHECK_MODE)'" >&2; exit 1; }

pin-check: pin-check-mode $(LAYOUT_DIR)/final.def $(PIN_TABLE) $(PORT_REPORTS) $(PIN_CHECK_SCRIPTS) $(LAYOUT_SETTINGS)
	python3 scripts/check_pins.py --def $(LAYOUT_DIR)/final.def $(PIN_CHECK_ARGS) --ports $(PORT_REPORTS)

# Worst path through each port
$(PORT_REPORTS_DIR)/ports_%.json: $(PORT_REPORT_INPUTS) scripts/port_paths.tcl
	@mkdir -p $(@D)
	@$(layout_env) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CHECK=$(word 2,$(subst _, ,$*)) \
		REPORT_SDC=$(port_sdc_$(word 1,$(subst _, ,$*))) REPORT_JSON=$@ \
		$(PNR_RUN) scripts/port_paths.tcl > $(PORT_REPORTS_DIR)/ports_$*.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(PORT_REPORTS_DIR)/ports_$*.log; exit 1; }
	@grep -h "^port_paths: " $(PORT_REPORTS_DIR)/ports_$*.log

# Copies of the routed DEF must each fail the check. In order mode one pin
# trades places with a neighbour on its edge, moves onto the notch or moves to
# the south edge; in place mode it moves by one track. In both modes it also
# goes onto another layer.
pin-check-negative: pin-check-mode $(LAYOUT_DIR)/final.def $(PIN_TABLE) $(PIN_CHECK_SCRIPTS) $(LAYOUT_SETTINGS) \
		tests/cases/test_pin_check.py
	python3 tests/cases/test_pin_check.py --out $(B)/tests/pin_check_routed --def $(LAYOUT_DIR)/final.def \
		$(PIN_CHECK_ARGS)

$(PIN_TABLE_3_0):
	@echo "pin-check: no $@ yet; make pin-table-3-0 writes it from release 3.0's routed DEF" >&2; exit 1

# Each table comes from its release's routed DEF, built from the release
# commit and given as PIN_TABLE_DEF. There is no default, so that no other
# layout overwrites a table.
pin-table: $(PIN_CHECK_SCRIPTS)
	@test -n "$(PIN_TABLE_DEF)" || { echo "pin-table: give release 1.2's routed DEF as PIN_TABLE_DEF" >&2; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --release 1.2 --commit $(PIN_TABLE_1_2_COMMIT) \
		--out $(PIN_TABLE_1_2)

pin-table-3-0: $(PIN_CHECK_SCRIPTS)
	@test -n "$(PIN_TABLE_DEF)" -a -n "$(PIN_TABLE_COMMIT)" || \
		{ echo "pin-table-3-0: give release 3.0's routed DEF as PIN_TABLE_DEF and its commit as PIN_TABLE_COMMIT" >&2; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --release 3.0 --commit $(PIN_TABLE_COMMIT) \
		--out $(PIN_TABLE_3_0) \
		--regenerate "make pin-table-3-0 PIN_TABLE_DEF=<release 3.0 final.def> PIN_TABLE_COMMIT=<release commit>"
