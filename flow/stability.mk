# Stability set of the 256-keyframe part's floorplan: make PART=kf256 stability-set
# Each case runs the layout from the floorplan to global route in a folder of
# its own, all four side by side, on the part's netlist and technology, with the accumulator's east
# pair or its whole row moved by whole die grid steps from the chosen seam.
# The table reads each case against the bars of doc/plan.rst.

STABILITY_DIR := $(B)/stability
STABILITY_GAP := $(or $(shell sed -n 's/^set layout(row_pair_gap) \([0-9]*\)$$/\1/p' $(LAYOUT_SETTINGS) | tail -n 1),0)
STABILITY_CASES := chosen east_1 east_2 row_1
stability_settings_chosen :=
stability_settings_east_1 := row_pair_gap $(shell echo $$(( $(STABILITY_GAP) + 1 )))
stability_settings_east_2 := row_pair_gap $(shell echo $$(( $(STABILITY_GAP) + 2 )))
stability_settings_row_1 := row_shift 1

.PHONY: stability-set stability-cases
stability-set: stability-cases scripts/stability_table.py
	python3 scripts/stability_table.py --period 1.111 --out $(STABILITY_DIR)/table.txt \
		$(foreach case,$(STABILITY_CASES),--case $(case)=$(STABILITY_DIR)/$(case))

stability-cases: $(SYNTH_DIR)/feu.v $(TECH)/layers.mk
	@test "$(PART)" = kf256 || { echo "stability-set: run with PART=kf256" >&2; exit 1; }
	@for case in $(STABILITY_CASES); do mkdir -p $(STABILITY_DIR)/$$case; done
	@$(foreach case,$(STABILITY_CASES),{ cat $(LAYOUT_SETTINGS); \
		$(if $(stability_settings_$(case)),echo "set layout($(word 1,$(stability_settings_$(case)))) $(word 2,$(stability_settings_$(case)))";) \
		} > $(STABILITY_DIR)/$(case)/settings.tcl.new; \
		cmp -s $(STABILITY_DIR)/$(case)/settings.tcl.new $(STABILITY_DIR)/$(case)/settings.tcl || \
		mv $(STABILITY_DIR)/$(case)/settings.tcl.new $(STABILITY_DIR)/$(case)/settings.tcl; \
		rm -f $(STABILITY_DIR)/$(case)/settings.tcl.new;)
	@status=0; \
	for case in $(STABILITY_CASES); do \
		echo "stability: $$case, log in $(STABILITY_DIR)/$$case/make.log"; \
		$(MAKE) --no-print-directory B=$(STABILITY_DIR)/$$case TECH=$(TECH) SYNTH_DIR=$(SYNTH_DIR) \
			LAYOUT_SETTINGS=$(STABILITY_DIR)/$$case/settings.tcl stability-case > $(STABILITY_DIR)/$$case/make.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# One case, in its own folder
.PHONY: stability-case
stability-case: $(LAYOUT_DIR)/grt.odb $(REPORTS_DIR)/regions_grt.txt scripts/check_spares.py
	python3 scripts/check_spares.py --def $(LAYOUT_DIR)/placed.def --floorplan $(LAYOUT_DIR)/floorplan.json \
		--settings $(LAYOUT_SETTINGS) --lef $(spare_lefs) > $(LAYOUT_DIR)/spares_placed.txt 2>&1 || true
	@test -s $(LAYOUT_DIR)/spares_placed.txt
