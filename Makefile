# feu on ASAP7 cut to M1-M7

include tools/tools.mk

# Part
# PART=kf256 builds the 256-keyframe part in release 2.1's slot, PART=compact
# release 3.0's part on the compact outline. Each has its own design
# description, sign-off configuration, layout settings and build folder.
PART ?= kf256
ifeq ($(PART),kf256)
B := build/kf256
PART_NAME := feu_kf256
DESIGN_JSON := design_kf256.json
MACRO_NAMES := fakeram7_64x256 fakeram7_256x256
FEED_PLACES := flow/feed_points_2_1.toml
LAYOUT_SETTINGS := flow/layout_settings_kf256.tcl
PIN_CHECK_MODE := place
VIEW_TABLES := doc/integration_tables_kf256.rst
ABSTRACT_REFERENCE := 2-1
else ifeq ($(PART),compact)
B := build
PART_NAME := feu_compact
DESIGN_JSON := design.json
MACRO_NAMES := fakeram7_64x256
FEED_PLACES :=
LAYOUT_SETTINGS := flow/layout_settings.tcl
PIN_CHECK_MODE := order
VIEW_TABLES := doc/integration_tables.rst
ABSTRACT_REFERENCE :=
else
$(error PART is kf256 or compact, not '$(PART)')
endif
SIGNOFF_CONFIG := signoff/$(PART_NAME).toml
TOP := $(shell $(TCLSH) scripts/design_json.tcl $(DESIGN_JSON) top 2>/dev/null)
RTL_FILES := $(shell $(TCLSH) scripts/design_json.tcl $(DESIGN_JSON) files 2>/dev/null)
RTL_DEFINES := $(shell $(TCLSH) scripts/design_json.tcl $(DESIGN_JSON) defines 2>/dev/null)

# Kit views at the slow and fast corners
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT_LIB)/$(macro).lib)
# The kit has two fast views of the RVT simple cells; the older one matches
# the slow view's release.
FAST_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT)/lef/$(macro).lef)
MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),tests/models/$(macro).sv)
SIGNOFF_DIR := /opt/signoff

# Stage folders
TECH := $(B)/tech
SYNTH_DIR := $(B)/synth

# Synthesis settings
# Every flop maps to DFFHQN*, which the scan swap after the floorplan replaces
# pin for pin with SDFH*, so flops without that twin are barred, as are scan
# flops, latches and the x1p/xp cells the platform bars.
SYNTH_SDC := constraints/feu_func.sdc
SYNTH_SDC_FILES := $(SYNTH_SDC) constraints/feu_common.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFL* DFFASR* DHL* DLL*
SLVT_LIMIT_PCT := 35

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE tech synth eq ci ci-checks test
FORCE:

include tools/eq.mk
include tools/netlist_sim.mk
include tools/bench_sim.mk
include flow/flow.mk
include flow/reports.mk
include flow/views.mk
include flow/pins.mk
include tests/cases/netlist.mk
include tests/cases/bench.mk
include tests/cases/release_eq.mk
include flow/power.mk
include flow/stability.mk

# Technology set-up
TECH_KIT_FILES := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules \
	$(KIT)/openRoad/make_tracks.tcl $(KIT)/fastroute.tcl $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp \
	$(KIT)/config.mk $(CELL_LEFS) $(MACRO_LEFS)

tech: $(TECH)/layers.mk

$(TECH)/stamp: FORCE
	@scripts/stamp $@ flow/tech.tcl $(TECH_KIT_FILES)

$(TECH)/layers.mk: $(TECH)/stamp
	$(TCLSH) flow/tech.tcl $(TECH) $(KIT) $(MACRO_NAMES)

# Synthesis
synth: $(SYNTH_DIR)/feu.v

$(SYNTH_DIR)/stamp: FORCE | $(TECH)/layers.mk
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) gives no top or files" >&2; exit 1; }
	@test $(words $(SLOW_LIBS)) -eq 15 || { echo "synth: found $(words $(SLOW_LIBS)) of 15 slow libraries" >&2; exit 1; }
	@STAMP_SETTINGS='$(SYNTH_SETTINGS) slvt=$(SLVT_LIMIT_PCT)' scripts/stamp $@ $(DESIGN_JSON) $(RTL_FILES) \
		$(SYNTH_SDC_FILES) $(SIGNOFF_DIR)/sdc.tcl tools/synth.tcl tools/tools.mk scripts/cell_report.tcl \
		$(TECH)/asap7_tech_m7.lef $(TECH)/setRC.tcl $(SLOW_LIBS) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS)

$(SYNTH_DIR)/feu.v: $(SYNTH_DIR)/stamp
	@rm -rf $(SYNTH_DIR)/stages $@
	@echo "synth: $(TOP) from $(DESIGN_JSON), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(call synthesize,$(SYNTH_DIR),$@) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"
	cp $(SYNTH_SDC) $(SYNTH_DIR)/feu.sdc
	cp constraints/feu_common.tcl $(SYNTH_DIR)/
	$(TCLSH) scripts/cell_report.tcl -netlist $@ -out $(SYNTH_DIR)/cells_by_module.txt \
		-lefs '$(CELL_LEFS) $(MACRO_LEFS)' -max_slvt $(SLVT_LIMIT_PCT)
	@sed 's/^/synth: /' $(SYNTH_DIR)/summary.txt

# The project's own tests (model, generated files, unit benches, block bench)
test:
	scripts/run_tests.sh $(B)/tests

# Equivalence of EQ_NETLIST with the RTL (tools/eq.mk)
eq: $(EQ_DIR)/pass

# CI: the project's tests, then each part.
# feu_kf256 gets the whole set: lock, design, bench, coverage and mutants,
# the flow to placement, equivalence of the placed netlist, the early
# sign-off of its layout and the placed-layout checks. feu_compact gets lock,
# design and bench, and the equivalence of release 3.0's netlist with the
# current RTL at 64 keyframes; its coverage, mutants and layout run at a
# release.
# flow/flow.mk adds its own checks to CI_CHECKS; the run fails while none is
# listed.
CI_PLACE_TARGET ?= place
.PHONY: ci-kf256 ci-compact
ci:
	$(MAKE) tools-check
	$(MAKE) test
	$(MAKE) PART=kf256 ci-kf256
	$(MAKE) PART=compact ci-compact

ci-kf256:
	@test "$(PART)" = kf256 || { echo "ci-kf256: run with PART=kf256" >&2; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(B)/signoff/ci
	$(MAKE) $(CI_PLACE_TARGET)
	$(MAKE) eq
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/pnr/placed.def
	$(MAKE) ci-checks

ci-compact:
	@test "$(PART)" = compact || { echo "ci-compact: run with PART=compact" >&2; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out $(B)/signoff/ci
	$(MAKE) eq-release-3-0

ci-checks: $(CI_CHECKS)
	@test -n "$(strip $(CI_CHECKS))" || { echo "ci-checks: flow/flow.mk lists no check in CI_CHECKS" >&2; exit 1; }

# Whole sign-off, outside CI
# The layout is rebuilt from the checkout to GDS. The project's own checks
# cover what the sign-off run does not measure: the feed points it is given,
# the floorplan and chains of the routed layout, the spare groups, the SLVT
# share of the routed netlist, the GDS layers, the scan shift and the
# four-state reset runs on the routed netlist, the reset-to-ready gates and
# the pin places against release 1.2. The sign-off run goes last and
# runs even when an own check fails; make fails if any of them does.
SIGNOFF_OUT := $(B)/signoff/$(PART_NAME)
FINAL_DIR := $(B)/pnr

.PHONY: signoff own-checks power-sources-check final-layout-check final-cells-check
signoff:
	$(MAKE) tools-check
	$(MAKE) gds
	@status=0; \
	$(MAKE) -k own-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

own-checks: power-sources-check final-layout-check final-cells-check gds-check spare-check spare-check-negative \
	reset-gate-check reset-gate-check-negative pin-check pin-check-negative \
	$(if $(FEED_PLACES),feed-places-check feed-places-check-negative)
	$(MAKE) netlist-sims NETLIST=$(FINAL_DIR)/final.v SCAN_CHAINS=$(FINAL_DIR)/scan_chains_cts.json

power-sources-check: $(FINAL_DIR)/feed_points.json scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL_DIR)/feed_points.json --check $(SIGNOFF_CONFIG)

# Feed points of a part that takes another release's slot
# The chip top feeds the 256-keyframe part where it fed release 2.1, so its
# grid must give exactly 2.1's places, which flow/feed_points_2_1.toml keeps
# as 2.1's sign-off configuration listed them. Spoilt copies must fail.
FEED_PLACES_2_1 := flow/feed_points_2_1.toml
FEED_PLACES_2_1_COMMIT := c38f88e

.PHONY: feed-places-check feed-places-check-negative feed-points-2-1
feed-places-check: $(FINAL_DIR)/feed_points.json $(FEED_PLACES) scripts/power_sources.py
	@test -n "$(FEED_PLACES)" || { echo "feed-places-check: $(PART_NAME) names no feed places" >&2; exit 1; }
	python3 scripts/power_sources.py $(FINAL_DIR)/feed_points.json --places $(FEED_PLACES)

feed-places-check-negative: $(FINAL_DIR)/feed_points.json $(FEED_PLACES) scripts/power_sources.py \
		tests/cases/test_feed_points.py
	@test -n "$(FEED_PLACES)" || { echo "feed-places-check: $(PART_NAME) names no feed places" >&2; exit 1; }
	python3 tests/cases/test_feed_points.py --out $(B)/tests/feed_points --feed-points $(FINAL_DIR)/feed_points.json \
		--places $(FEED_PLACES)

feed-points-2-1:
	git show $(FEED_PLACES_2_1_COMMIT):signoff/feu_900.toml > $(FEED_PLACES_2_1).part
	{ echo "# Feed points of release 2.1, generated by make feed-points-2-1 from signoff/feu_900.toml at" \
		"$(FEED_PLACES_2_1_COMMIT); edit nothing here."; \
		sed -n '/^# power sources: generated/,/^# end of power sources/p' $(FEED_PLACES_2_1).part; } > $(FEED_PLACES_2_1)
	rm -f $(FEED_PLACES_2_1).part
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import power_sources as p; \
		print({net: len(points) for net, points in p.block_places(open("$(FEED_PLACES_2_1)").read(), "").items()})'

final-layout-check: $(FINAL_DIR)/final.def $(FINAL_DIR)/scan_chains_cts.json scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/final.def --chains $(FINAL_DIR)/scan_chains_cts.json \
		--settings $(LAYOUT_SETTINGS) --tech $(TECH)/layers.tcl \
		--lef $(TECH)/asap7_tech_m7.lef $(CELL_LEFS) $(MACRO_LEFS)

final-cells-check: $(FINAL_DIR)/final.v scripts/cell_report.tcl
	$(TCLSH) scripts/cell_report.tcl -netlist $(FINAL_DIR)/final.v -out $(FINAL_DIR)/final_cells.txt \
		-lefs '$(CELL_LEFS) $(MACRO_LEFS)' -max_slvt $(SLVT_LIMIT_PCT)
	@tail -n 5 $(FINAL_DIR)/final_cells.txt
