# Hand-off views of feu from the final database: make views

VIEWS_DIR := $(B)/views

# Sources of the set
# VIEW_BASE_DIR holds the layout files that a metal-only change leaves as
# they were (floorplan.json, feed_points.json) and the DEF it was made on.
# VIEW_SPARE_MAP and VIEW_MOVED_PINS are set for such a change only.
VIEW_LAYOUT_DIR := $(LAYOUT_DIR)
VIEW_BASE_DIR := $(LAYOUT_DIR)
VIEW_GDS := $(GDS_DIR)/feu.gds
VIEW_GDS_GOAL := gds
VIEW_SIGNOFF = $(SIGNOFF_OUT)
VIEW_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG)
VIEW_SPARE_MAP :=
VIEW_MOVED_PINS :=
VIEW_NEGATIVE_DIR := $(B)/tests/view_checks

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS := 4
VIEW_JOBS := 3
VIEW_LIBS_SS := $(SLOW_LIBS)
VIEW_LIBS_FF := $(FAST_LIBS)
VIEW_LIBS_TT := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
VIEW_TECH_FILES := asap7_tech_m7.lef layers.tcl layers.mk setRC.tcl rcx_patterns.rules make_tracks.tcl fastroute.tcl \
	klayout.lyt asap7.lyp
VIEW_SETUP := flow/views_setup.tcl flow/layout_setup.tcl $(LAYOUT_SETTINGS) $(TECH)/setRC.tcl $(TECH)/rcx_patterns.rules \
	$(VIEW_TOOL_HOOK)
VIEW_LAYERS := M1 M2 M3 M4 M5 M6 M7

views_env = $(layout_env) VIEW_TOOL_HOOK=$(VIEW_TOOL_HOOK) VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(VIEW_LAYOUT_DIR)/final.odb VIEW_THREADS=$(VIEW_THREADS) \
	VIEW_LIBS_SS='$(VIEW_LIBS_SS)' VIEW_LIBS_TT='$(VIEW_LIBS_TT)' VIEW_LIBS_FF='$(VIEW_LIBS_FF)'

# One session: $(1) script, $(2) log name, $(3) settings
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@$(3) $(views_env) $(PNR_RUN) flow/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
		{ tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
	@grep -h "^views: " $(VIEWS_DIR)/logs/$(2).log
endef

# Model of mode $(1) at corner $(2). The func models keep the names they
# were first handed off under.
view_model = $(VIEWS_DIR)/lib/feu_$(if $(filter func,$(1)),,$(1)_)$(2).lib
view_model_sdc = $(VIEWS_DIR)/check/feu_$(1)_model.sdc
view_mode_env = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_MODEL=$(call view_model,$(1),$(2)) \
	VIEW_MODEL_SDC=$(call view_model_sdc,$(1))

VIEW_FILES := $(VIEWS_DIR)/gds/feu.gds $(VIEWS_DIR)/lef/feu.lef $(VIEWS_DIR)/netlist/feu.v \
	$(VIEWS_DIR)/netlist/feu_physical.v $(VIEWS_DIR)/sdc/feu_func.sdc $(VIEWS_DIR)/sdc/feu_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/feu_$(corner).spef \
		$(foreach mode,$(VIEW_MODES),$(call view_model,$(mode),$(corner)) $(VIEWS_DIR)/check/ports_$(mode)_$(corner).rpt)) \
	$(foreach name,$(VIEW_TECH_FILES),$(VIEWS_DIR)/tech/$(name)) $(VIEWS_DIR)/tech/gds_layers.rpt \
	$(VIEWS_DIR)/spares/feu_spares.csv

.PHONY: views view-files views-check views-negative
views:
	$(MAKE) $(VIEW_GDS_GOAL)
	@test $(words $(VIEW_LIBS_TT)) -eq 15 || { echo "views: found $(words $(VIEW_LIBS_TT)) of 15 typical libraries" >&2; exit 1; }
	$(MAKE) -j $(VIEW_JOBS) view-files
	$(MAKE) views-check
	$(MAKE) views-negative
	@echo "views: hand-off set in $(VIEWS_DIR)"

view-files: $(VIEW_FILES)

# GDS, after make gds has passed its layer check
$(VIEWS_DIR)/gds/feu.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Spare groups, from the spare check of the routed DEF
# After a metal-only change the check holds the DEF to the base, and the
# table and the list beside it give only the spares left unused.
view_spare_eco = $(if $(VIEW_SPARE_MAP),--base $(VIEW_BASE_DIR)/final.def --map $(VIEW_SPARE_MAP) \
	--moved $(VIEW_MOVED_PINS) --remaining $(VIEWS_DIR)/spares/feu_spares_remaining.csv)

$(VIEWS_DIR)/spares/feu_spares.csv: $(SPARE_CHECK_INPUTS) $(VIEW_LAYOUT_DIR)/final.def $(VIEW_BASE_DIR)/floorplan.json \
		$(VIEW_SPARE_MAP) $(VIEW_MOVED_PINS)
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $(VIEW_LAYOUT_DIR)/final.def --floorplan $(VIEW_BASE_DIR)/floorplan.json \
		--settings $(LAYOUT_SETTINGS) --lef $(spare_lefs) $(view_spare_eco) --table $@ \
		> $(@D)/check_spares.txt 2>&1 || \
		{ cat $(@D)/check_spares.txt; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/check_spares.txt

# Technology set-up as built, with the layer check of the GDS beside it
$(VIEWS_DIR)/tech/gds_layers.rpt: $(VIEWS_DIR)/gds/feu.gds scripts/check_gds_layers.py $(GDS_LYT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(GDS_LYT) $< > $@.part 2>&1 || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

$(VIEWS_DIR)/tech/%: $(TECH)/%
	@mkdir -p $(@D)
	cp $< $@

# Constraints of both modes, and the models' constraints without drivers
$(VIEWS_DIR)/sdc/feu_%.sdc: $(VIEW_LAYOUT_DIR)/final.odb constraints/feu_%.sdc flow/views_sdc.tcl $(VIEW_SETUP) \
		$(LAYOUT_SDC_FILES) $(VIEW_LIBS_SS) $(VIEW_LIBS_FF)
	$(call view_session,views_sdc,sdc_$*,VIEW_MODE=$* VIEW_SDC=constraints/feu_$*.sdc)

$(VIEWS_DIR)/check/feu_%_model.sdc: $(VIEWS_DIR)/sdc/feu_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

# Abstract and netlists
$(VIEWS_DIR)/check/feu_abstract.lef $(VIEWS_DIR)/netlist/feu.v $(VIEWS_DIR)/netlist/feu_physical.v &: \
		$(VIEW_LAYOUT_DIR)/final.odb flow/views_abstract.tcl $(VIEW_SETUP)
	$(call view_session,views_abstract,abstract,)

$(VIEWS_DIR)/lef/feu.lef: $(VIEWS_DIR)/check/feu_abstract.lef $(VIEW_LAYOUT_DIR)/final.def scripts/abstract_lef.py
	@mkdir -p $(@D)
	python3 scripts/abstract_lef.py --abstract $< --def $(VIEW_LAYOUT_DIR)/final.def --layers '$(VIEW_LAYERS)' --out $@

# Parasitics of each corner
define view_corner
$(VIEWS_DIR)/spef/feu_$(1).spef: $(VIEW_LAYOUT_DIR)/final.odb flow/views_corner.tcl $(VIEW_SETUP) $(VIEW_LIBS_$(2)) \
		$(MACRO_LIBS)
	$$(call view_session,views_corner,corner_$(1),VIEW_CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

# Model and port timing of each mode and corner, a session each
define view_mode_corner
$(call view_model,$(1),$(2)): $(VIEWS_DIR)/spef/feu_$(2).spef $(call view_model_sdc,$(1)) flow/views_model.tcl \
		$(VIEW_SETUP) $(VIEW_LIBS_$(3)) $(MACRO_LIBS)
	$$(call view_session,views_model,model_$(1)_$(2),$(call view_mode_env,$(1),$(2)))

$(VIEWS_DIR)/check/ports_$(1)_$(2).rpt: $(VIEWS_DIR)/spef/feu_$(2).spef $(call view_model_sdc,$(1)) \
		flow/views_ports.tcl $(VIEW_SETUP) scripts/clock_report.tcl
	$$(call view_session,views_ports,ports_$(1)_$(2),$(call view_mode_env,$(1),$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_mode_corner,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

# Checks of the set
# The shift models must time the chains' ends, so their scan arcs are
# required on top of matching the netlist.
view_arcs_required = $(if $(filter shift,$(1)),--setup-hold 'scan_in*' --clock-to-output 'scan_out*')

views-check:
	python3 scripts/check_views.py lef $(VIEWS_DIR)/lef/feu.lef --def $(VIEW_LAYOUT_DIR)/final.def \
		--settings $(LAYOUT_SETTINGS) --layers '$(VIEW_LAYERS)'
	python3 scripts/check_views.py sdc $(VIEWS_DIR)/sdc/feu_func.sdc $(VIEWS_DIR)/sdc/feu_shift.sdc \
		$(foreach mode,$(VIEW_MODES),$(call view_model_sdc,$(mode)))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),python3 scripts/check_views.py arcs \
		$(call view_model,$(mode),$(corner)) --ports $(VIEWS_DIR)/check/ports_$(mode)_$(corner).rpt \
		--sdc $(call view_model_sdc,$(mode)) $(call view_arcs_required,$(mode)) \
		--out $(VIEWS_DIR)/check/arcs_$(mode)_$(corner).txt &&)) true
	python3 scripts/integration_tables.py --def $(VIEW_LAYOUT_DIR)/final.def \
		--feed-points $(VIEW_BASE_DIR)/feed_points.json --signoff $(VIEW_SIGNOFF) --config $(VIEW_SIGNOFF_CONFIG) \
		--check $(VIEW_TABLES)
	$(if $(ABSTRACT_REFERENCE),$(MAKE) abstract-check-$(ABSTRACT_REFERENCE))

# Each check must fail on a spoilt copy of the set
views-negative:
	python3 tests/cases/test_view_checks.py $(VIEWS_DIR) $(VIEW_NEGATIVE_DIR) --def $(VIEW_LAYOUT_DIR)/final.def \
		--feed-points $(VIEW_BASE_DIR)/feed_points.json --signoff $(VIEW_SIGNOFF) --config $(VIEW_SIGNOFF_CONFIG) \
		--tables $(VIEW_TABLES) --settings $(LAYOUT_SETTINGS)
	$(if $(ABSTRACT_REFERENCE),$(MAKE) abstract-check-$(ABSTRACT_REFERENCE)-negative)
