# Layout stages of feu, from the floorplan to detailed placement: make place

LAYOUT_DIR := $(B)/pnr
LAYOUT_NETLIST ?= $(SYNTH_DIR)/feu.v
LAYOUT_SDC := constraints/feu_func.sdc
LAYOUT_SHIFT_SDC := constraints/feu_shift.sdc
LAYOUT_SDC_FILES := $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) constraints/feu_common.tcl $(SIGNOFF_DIR)/sdc.tcl
LAYOUT_COMMON := flow/layout_setup.tcl $(LAYOUT_SETTINGS) tools/tools.mk $(TECH)/layers.tcl \
	$(TECH)/asap7_tech_m7.lef $(TECH)/setRC.tcl $(TECH)/make_tracks.tcl $(CELL_LEFS) $(MACRO_LEFS) \
	$(SLOW_LIBS) $(MACRO_LIBS)
LAYOUT_VERSION = $(shell $(PNR) -version 2>/dev/null | tail -n 1)

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_TECH=$(TECH) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_LIBS)'

# One stage: $(1) the database it writes, $(2) its script, $(3) its inputs.
# Each stage reruns only when the content of its inputs changes.
define layout_stage
$(LAYOUT_DIR)/$(1).stamp: FORCE $(3) | $(TECH)/layers.mk
	@STAMP_SETTINGS='$$(LAYOUT_VERSION)' scripts/stamp $$@ flow/$(2).tcl $(LAYOUT_COMMON) $(3)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).stamp
	@echo "layout: $(1), log in $(LAYOUT_DIR)/$(1).log"
	@$(layout_env) $(PNR_RUN) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || \
		{ rm -f $$@; tail -n 20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -h "^$(2): \|^layout: " $(LAYOUT_DIR)/$(1).log
endef

$(eval $(call layout_stage,floorplan,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,pdn,pdn,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,global_place,global_place,$(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_SDC_FILES) \
	$(LAYOUT_DIR)/floorplan.json flow/spare_inputs.tcl scripts/spare_sites.py scripts/check_floorplan.py))
$(eval $(call layout_stage,stitch,scan_stitch,$(LAYOUT_DIR)/global_place.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,spares,spares,$(LAYOUT_DIR)/stitch.odb $(LAYOUT_DIR)/floorplan.json \
	flow/spare_inputs.tcl scripts/spare_sites.py scripts/check_floorplan.py))
$(eval $(call layout_stage,placed,detail_place,$(LAYOUT_DIR)/spares.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,repaired,repair_design,$(LAYOUT_DIR)/placed.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,cts,clock_tree,$(LAYOUT_DIR)/repaired.odb flow/scan_reorder.tcl flow/port_hold.tcl \
	$(LAYOUT_SDC_FILES) $(FAST_LIBS)))
$(eval $(call layout_stage,grt,global_route,$(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC_FILES) $(FAST_LIBS)))
$(eval $(call layout_stage,routed,detail_route,$(LAYOUT_DIR)/grt.odb $(LAYOUT_SDC_FILES) $(FAST_LIBS)))
$(eval $(call layout_stage,route_eco,route_eco,$(LAYOUT_DIR)/routed.odb $(LAYOUT_SDC_FILES) $(FAST_LIBS) \
	scripts/clock_report.tcl))
$(eval $(call layout_stage,final,final,$(LAYOUT_DIR)/route_eco.odb $(LAYOUT_SDC_FILES) $(FAST_LIBS) scripts/clock_report.tcl scripts/complete_def_rules.py))

$(LAYOUT_DIR)/floorplan.json: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/feed_points.json: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/spare_reserved.json: $(LAYOUT_DIR)/global_place.odb
$(LAYOUT_DIR)/scan_chains.json: $(LAYOUT_DIR)/stitch.odb
$(LAYOUT_DIR)/spare_groups.json: $(LAYOUT_DIR)/spares.odb
$(LAYOUT_DIR)/scan_chains_cts.json: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v $(LAYOUT_DIR)/placed.json: $(LAYOUT_DIR)/placed.odb
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.json: $(LAYOUT_DIR)/final.odb

# GDS
# The kit's cell layouts are merged into the routed DEF. The SRAM macros have
# no layout in the kit and stay empty cells.
GDS_DIR := $(B)/gds
GDS_LYT := $(KIT)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(GDS_DIR)/feu.gds: $(LAYOUT_DIR)/final.odb scripts/gds_merge.py $(GDS_LYT) $(GDS_CELLS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LAYOUT_DIR)/final.def --lyt $(GDS_LYT) \
		--tech-lef $(TECH)/asap7_tech_m7.lef $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach macro,$(MACRO_NAMES),--empty $(macro)) --top $(TOP) --out $@ \
		> $(GDS_DIR)/merge.log 2>&1 || { tail -n 20 $(GDS_DIR)/merge.log; exit 1; }
	@tail -n 3 $(GDS_DIR)/merge.log

.PHONY: gds gds-check
gds: $(GDS_DIR)/feu.gds gds-check

gds-check: $(GDS_DIR)/feu.gds scripts/check_gds_layers.py
	$(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(GDS_LYT) $(GDS_DIR)/feu.gds

# Picture
# The DEF comes with the placed database, which is the prerequisite that make
# can date.
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE=$@ $(layout_env) \
		$(OPENROAD_RUN) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "layout: no picture in $@" >&2; exit 1; }
	@echo "layout: picture in $@"

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ $(layout_env) \
		$(OPENROAD_RUN) flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(LAYOUT_DIR)/final_picture.log; exit 1; }
	@test -s $@ || { echo "layout: no picture in $@" >&2; exit 1; }
	@echo "layout: picture in $@"

# Spare groups alone on the outline, with their reach
$(LAYOUT_DIR)/final_spares.png: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/floorplan.json scripts/spare_picture.py \
		$(LAYOUT_SETTINGS)
	python3 scripts/spare_picture.py --def $(LAYOUT_DIR)/final.def --settings $(LAYOUT_SETTINGS) \
		--lef $(MACRO_LEFS) --channels $(LAYOUT_DIR)/floorplan.json --scale 3 --out $@

# The compact part's placement against release 3.0's
# Every change to the layout scripts is switched by the 256-keyframe part's
# settings, so the compact part must still place exactly as R28 and R34 did.
# The checksum is that of R28's placed DEF, which main placed again before the
# 256-keyframe part's row was changed.
COMPACT_PLACED_SHA256 := a32a13ed7b7edf8ebdc49cf76cdb717680745b8407efc17404918843593f508c

.PHONY: compact-place-check
compact-place-check:
	$(MAKE) --no-print-directory PART=compact place
	@sum=$$(sha256sum build/pnr/placed.def | cut -c1-64); \
	if [ "$$sum" = "$(COMPACT_PLACED_SHA256)" ]; then \
		echo "compact-place-check: build/pnr/placed.def is release 3.0's, sha256 $$sum"; \
	else \
		echo "compact-place-check: build/pnr/placed.def has sha256 $$sum, not release 3.0's $(COMPACT_PLACED_SHA256)" >&2; \
		exit 1; \
	fi

# Floorplan and scan check
LAYOUT_CHECK_INPUTS := $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_chains.json $(LAYOUT_SETTINGS) \
	$(TECH)/layers.tcl $(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: place layout-check layout-report
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png layout-check layout-report

layout-check: $(LAYOUT_CHECK_INPUTS) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --chains $(LAYOUT_DIR)/scan_chains.json \
		--settings $(LAYOUT_SETTINGS) --tech $(TECH)/layers.tcl \
		--lef $(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS)

layout-report: $(LAYOUT_DIR)/placed.json
	@cat $(LAYOUT_DIR)/placed.json
	@for stage in floorplan pdn scan_swap global_place stitch spares placed; do \
		printf 'layout: %-12s %8s s\n' $$stage "$$(cat $(LAYOUT_DIR)/$$stage.time)"; \
	done

# Copies with a macro turned where its master may not stand must fail.
.PHONY: layout-check-negative
layout-check-negative: $(LAYOUT_CHECK_INPUTS) scripts/check_floorplan.py tests/cases/test_floorplan_check.py
	python3 tests/cases/test_floorplan_check.py --out $(B)/tests/floorplan_check --def $(LAYOUT_DIR)/placed.def \
		--chains $(LAYOUT_DIR)/scan_chains.json --settings $(LAYOUT_SETTINGS) --tech $(TECH)/layers.tcl \
		--lef $(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS)

CI_CHECKS += layout-check layout-check-negative

# Spare cells
SPARE_CHECK_INPUTS := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/floorplan.json $(LAYOUT_SETTINGS) \
	$(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS) scripts/check_spares.py scripts/check_floorplan.py
spare_lefs := $(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: spare-check spare-check-negative
spare-check: $(SPARE_CHECK_INPUTS)
	python3 scripts/check_spares.py --def $(LAYOUT_DIR)/final.def --floorplan $(LAYOUT_DIR)/floorplan.json \
		--settings $(LAYOUT_SETTINGS) --lef $(spare_lefs) --table $(LAYOUT_DIR)/spares.csv

# The routed layout must pass, and fail once a group is taken away.
spare-check-negative: $(SPARE_CHECK_INPUTS) tests/cases/test_spare_check.py
	python3 tests/cases/test_spare_check.py --out $(B)/tests/spare_check_routed --def $(LAYOUT_DIR)/final.def \
		--floorplan $(LAYOUT_DIR)/floorplan.json --settings $(LAYOUT_SETTINGS) --lef $(spare_lefs)
