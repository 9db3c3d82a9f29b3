# Release 1.2: the change made with spares on the rebuilt 1.1 database: make eco

ECO_LAYOUT_DIR := $(ECO_DIR)/pnr
ECO_NETLIST := $(ECO_DIR)/netlist/feu.v
ECO_GDS_DIR := $(ECO_DIR)/gds
ECO_COMMON := flow/eco_settings.tcl $(LAYOUT_COMMON)
eco_env = $(layout_env) LAYOUT_DIR=$(ECO_LAYOUT_DIR)

.PHONY: eco eco-base eco-layout eco-checks eco-cones eco-eq

# Base
# The 1.1 database that make rebuilds from the unchanged sources must be the
# released one, by the checksums of its DEF and GDS in run R10.
eco-base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(LAYOUT_DIR)/final.def $(GDS_DIR)/feu.gds eco/base.sha256
	@mkdir -p $(@D)
	@cd $(B) && sha256sum --check --strict $(CURDIR)/eco/base.sha256 | sed 's/^/eco-base: /' || \
		{ echo "eco-base: the rebuilt 1.1 layout is not the released one" >&2; exit 1; }
	@touch $@

# One stage: $(1) what it writes, $(2) its script, $(3) its inputs.
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).stamp: FORCE $(3) | $(TECH)/layers.mk
	@STAMP_SETTINGS='$$(LAYOUT_SETTINGS)' scripts/stamp $$@ flow/$(2).tcl $(ECO_COMMON) $(3)

$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(1).stamp
	@echo "eco: $(1), log in $(ECO_LAYOUT_DIR)/$(1).log"
	@$(eco_env) $(4) $(PNR_RUN) flow/$(2).tcl > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 || \
		{ rm -f $$@; tail -n 20 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -h "^$(2): \|^eco_[a-z]*: \|^layout: " $(ECO_LAYOUT_DIR)/$(1).log
endef

# Edits from the committed tables, checked against the base
$(ECO_LAYOUT_DIR)/edits.txt: $(ECO_DIR)/base.ok $(ECO_SPARE_MAP) $(ECO_MOVED_PINS) scripts/eco_edits.py
	@mkdir -p $(@D)
	python3 scripts/eco_edits.py --map $(ECO_SPARE_MAP) --moved $(ECO_MOVED_PINS) --def $(LAYOUT_DIR)/final.def \
		--prefix spare_g --out $@

$(eval $(call eco_stage,eco_patched,eco_apply,$(ECO_LAYOUT_DIR)/edits.txt $(LAYOUT_DIR)/final.odb,\
	ECO_BASE_DIR=$(LAYOUT_DIR) ECO_EDITS=$(ECO_LAYOUT_DIR)/edits.txt))
$(eval $(call eco_stage,eco_route,eco_route,$(ECO_LAYOUT_DIR)/eco_patched.odb))

$(ECO_LAYOUT_DIR)/eco_spliced.def: $(ECO_LAYOUT_DIR)/eco_route.odb scripts/eco_splice.py
	python3 scripts/eco_splice.py --base $(LAYOUT_DIR)/final.def --patched $(ECO_LAYOUT_DIR)/eco_patched.def \
		--routed $(ECO_LAYOUT_DIR)/eco_branches.def --touched $(ECO_LAYOUT_DIR)/touched.txt \
		--branches $(ECO_LAYOUT_DIR)/branches.txt --layers M1 M2 M3 M4 --vias VIA12 VIA23 VIA34 --out $@

$(eval $(call eco_stage,route_eco,eco_check,$(ECO_LAYOUT_DIR)/eco_spliced.def))
$(eval $(call eco_stage,final,final,$(ECO_LAYOUT_DIR)/route_eco.odb $(LAYOUT_SDC_FILES) $(FAST_LIBS) \
	scripts/clock_report.tcl scripts/complete_def_rules.py))

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.spef $(ECO_LAYOUT_DIR)/final.json: \
	$(ECO_LAYOUT_DIR)/final.odb

# GDS of the change, merged as the base's
$(ECO_GDS_DIR)/feu.gds: $(ECO_LAYOUT_DIR)/final.odb scripts/gds_merge.py $(GDS_LYT) $(GDS_CELLS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_LAYOUT_DIR)/final.def --lyt $(GDS_LYT) \
		--tech-lef $(TECH)/asap7_tech_m7.lef $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) --empty $(layout_macro) --top $(TOP) --out $@ \
		> $(ECO_GDS_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO_GDS_DIR)/merge.log; exit 1; }
	@tail -n 3 $(ECO_GDS_DIR)/merge.log

eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_GDS_DIR)/feu.gds

# Scan chains of the change: chain 0 passes through the three new registers
# between scratch[10] and packet_error_copy[11], as the spare map threads them.
$(ECO_LAYOUT_DIR)/scan_chains.json: $(LAYOUT_DIR)/scan_chains_cts.json $(ECO_SPARE_MAP) $(ECO_MOVED_PINS) \
		scripts/eco_chains.py
	python3 scripts/eco_chains.py --chains $< --map $(ECO_SPARE_MAP) --moved $(ECO_MOVED_PINS) --out $@

# Cones of the routed netlist against the netlist of the patched RTL: every
# register and output alike, the used spare flops under their register names
ECO_CONE_LIBS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))
eco-cones: $(ECO_LAYOUT_DIR)/final.v $(ECO_NETLIST) $(ECO_SPARE_MAP) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO_NETLIST) --new $(ECO_LAYOUT_DIR)/final.v --map $(ECO_SPARE_MAP) \
		$(ECO_CONE_LIBS)

# Equivalence of the change's netlist with the patched RTL, with the hints of
# the patched synthesis
eco-eq: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) eq EQ_NETLIST=$(ECO_NETLIST) DESIGN_JSON=eco/design.json \
		SYNTH_DIR=$(ECO_DIR)/synth EQ_DIR=$(ECO_DIR)/eq

eco-checks: eco-cones eco-eq eco-spare-check mask-check eco-timing $(ECO_LAYOUT_DIR)/scan_chains.json
	$(MAKE) netlist-sims NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.json GLS_DIR=$(ECO_DIR)/gls

eco: eco-layout eco-checks

# Slack at the change's register inputs and moved pins, by mode and check
ECO_TIMING_PIECES := $(foreach mode,func shift,$(foreach check,setup hold,$(ECO_LAYOUT_DIR)/reports/eco_$(mode)_$(check).rpt))

$(ECO_LAYOUT_DIR)/reports/eco_%.rpt: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/edits.txt flow/eco_timing.tcl
	@$(eco_env) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CHECK=$(word 2,$(subst _, ,$*)) \
		REPORT_SDC=$(report_sdc_$(word 1,$(subst _, ,$*))) REPORT_OUT=$@ ECO_EDITS=$(ECO_LAYOUT_DIR)/edits.txt \
		$(PNR_RUN) flow/eco_timing.tcl > $(ECO_LAYOUT_DIR)/reports/eco_$*.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(ECO_LAYOUT_DIR)/reports/eco_$*.log; exit 1; }

$(ECO_LAYOUT_DIR)/reports/eco_registers.rpt: $(ECO_TIMING_PIECES)
	cat $^ > $@

.PHONY: eco-timing
eco-timing: $(ECO_LAYOUT_DIR)/reports/eco_registers.rpt
	@cat $<

# Hand-off views of the change
# The set is made by flow/views.mk from the change's database and GDS, after
# the whole sign-off run of signoff/feu_eco.toml. The floorplan and feed
# points come from the 1.1 layout, which the change leaves as it was.
ECO_VIEW_SETTINGS := VIEWS_DIR=$(ECO_DIR)/views VIEW_LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_BASE_DIR=$(LAYOUT_DIR) \
	VIEW_GDS=$(ECO_GDS_DIR)/feu.gds VIEW_GDS_GOAL=eco-layout VIEW_SIGNOFF=$(B)/signoff/feu_eco \
	VIEW_SIGNOFF_CONFIG=signoff/feu_eco.toml VIEW_TABLES=doc/integration_tables_1_2.rst \
	VIEW_SPARE_MAP=$(ECO_SPARE_MAP) VIEW_MOVED_PINS=$(ECO_MOVED_PINS) VIEW_NEGATIVE_DIR=$(B)/tests/eco_view_checks

.PHONY: eco-views
eco-views:
	$(MAKE) views $(ECO_VIEW_SETTINGS)

# Three worst paths of each mode and check on the change's database, as
# make layout-reports gives them for 1.1
ECO_PATH_PIECES := $(foreach mode,$(REPORT_MODES),$(foreach check,$(REPORT_CHECKS),$(ECO_LAYOUT_DIR)/reports/paths_$(mode)_$(check).json))

$(ECO_LAYOUT_DIR)/reports/paths_%.json: $(ECO_LAYOUT_DIR)/final.odb scripts/path_report.tcl
	@$(eco_env) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CHECK=$(word 2,$(subst _, ,$*)) \
		REPORT_SDC=$(report_sdc_$(word 1,$(subst _, ,$*))) REPORT_JSON=$@ \
		$(PNR_RUN) scripts/path_report.tcl > $(ECO_LAYOUT_DIR)/reports/paths_$*.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(ECO_LAYOUT_DIR)/reports/paths_$*.log; exit 1; }

$(ECO_LAYOUT_DIR)/reports/paths.rpt: $(ECO_PATH_PIECES) scripts/path_table.tcl
	$(TCLSH) scripts/path_table.tcl -rpt $@ -json $(ECO_LAYOUT_DIR)/paths.json $(ECO_PATH_PIECES)

.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT_DIR)/reports/paths.rpt
	@cat $<

# make views gives the current release's set too, after the whole sign-off
# run of both configurations.
ifeq ($(VIEW_LAYOUT_DIR),$(LAYOUT_DIR))
views: eco-views
endif
