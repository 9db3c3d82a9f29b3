# Checks of a metal-only ECO against the release it changes

# ECO_BASE is the build folder of that release (gds/feu.gds as the release
# run left it). It is read only.
ECO_BASE ?= $(B)/release_1.1
ECO_DIR := $(B)/eco
ECO_HELD := M5 M6 M7 V4 V5 V6
ECO_LYP := $(KIT)/KLayout/asap7.lyp

.PHONY: mask-check mask-check-negative

# Every layer of the ECO's GDS against the release, flat, failing on a held one
mask-check: $(ECO_BASE)/gds/feu.gds $(ECO_DIR)/gds/feu.gds scripts/compare_masks.py scripts/check_gds_layers.py
	$(PYTHON_EXE) scripts/compare_masks.py --old $(ECO_BASE)/gds/feu.gds --new $(ECO_DIR)/gds/feu.gds --top $(TOP) \
		--lyt $(GDS_LYT) --lyp $(ECO_LYP) --held $(ECO_HELD) \
		--report $(ECO_DIR)/masks.txt --json $(ECO_DIR)/masks.json

# The synthetic pairs, then the release's GDS with one M5 shape added, which
# must fail on M5 alone
mask-check-negative: $(ECO_BASE)/gds/feu.gds scripts/compare_masks.py tests/cases/test_compare_masks.py
	$(PYTHON_EXE) tests/cases/test_compare_masks.py --out $(B)/tests/compare_masks_release --gds $(ECO_BASE)/gds/feu.gds
