# Checks of a metal-only ECO against the release it changes

# ECO_BASE is the build folder of that release (gds/feu.gds, pnr/final.def
# and pnr/floorplan.json), which make rebuilds from the released sources. It
# is read only.
ECO_BASE ?= $(B)
ECO_DIR := $(B)/eco
ECO_HELD := M5 M6 M7 V4 V5 V6
ECO_LYP := $(KIT)/KLayout/asap7.lyp
ECO_SPARE_MAP := eco/spare_map.csv
ECO_MOVED_PINS := eco/moved_pins.csv

.PHONY: mask-check mask-check-negative eco-spare-check

# Every layer of the ECO's GDS against the release, flat, failing on a held one
mask-check: $(ECO_BASE)/gds/feu.gds $(ECO_DIR)/gds/feu.gds scripts/compare_masks.py scripts/check_gds_layers.py
	$(PYTHON_EXE) scripts/compare_masks.py --old $(ECO_BASE)/gds/feu.gds --new $(ECO_DIR)/gds/feu.gds --top $(TOP) \
		--lyt $(GDS_LYT) --lyp $(ECO_LYP) --held $(ECO_HELD) \
		--report $(ECO_DIR)/masks.txt --json $(ECO_DIR)/masks.json

# The synthetic pairs, then the release's GDS with one M5 shape added, which
# must fail on M5 alone
mask-check-negative: $(ECO_BASE)/gds/feu.gds scripts/compare_masks.py tests/cases/test_compare_masks.py
	$(PYTHON_EXE) tests/cases/test_compare_masks.py --out $(B)/tests/compare_masks_release --gds $(ECO_BASE)/gds/feu.gds

# Used spares as the map gives them, moved pins on their new nets, every
# other spare and cell as in the release
eco-spare-check: $(ECO_DIR)/pnr/final.def $(ECO_BASE)/pnr/final.def $(ECO_BASE)/pnr/floorplan.json \
		$(ECO_SPARE_MAP) $(ECO_MOVED_PINS) flow/layout_settings.tcl scripts/check_spares.py scripts/check_floorplan.py \
		| $(TECH)/layers.mk
	python3 scripts/check_spares.py --def $(ECO_DIR)/pnr/final.def --base $(ECO_BASE)/pnr/final.def \
		--floorplan $(ECO_BASE)/pnr/floorplan.json --settings flow/layout_settings.tcl --lef $(spare_lefs) \
		--map $(ECO_SPARE_MAP) --moved $(ECO_MOVED_PINS) --remaining $(ECO_DIR)/spares_remaining.csv
