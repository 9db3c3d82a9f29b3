# Equivalence of release 3.0's synthesized netlist with the current RTL at 64
# keyframes: make eq-release-3-0
# The release's sources are taken from its commit and synthesized by their own
# makefile, so the netlist is the one that the release was built from. The
# run pairs registers by name, so it fails on any change to the 64-keyframe
# part's registers.
RELEASE_3_0_COMMIT := 2e9ffd2
RELEASE_3_0_DIR := build/release_3_0
RELEASE_3_0_NETLIST := $(RELEASE_3_0_DIR)/src/build/synth/feu.v

.PHONY: eq-release-3-0
eq-release-3-0: $(RELEASE_3_0_NETLIST)
	$(MAKE) eq PART=compact EQ_NETLIST=$(RELEASE_3_0_NETLIST) EQ_SYNTH_NETLIST=$(RELEASE_3_0_NETLIST) \
		EQ_DIR=$(RELEASE_3_0_DIR)/eq

$(RELEASE_3_0_DIR)/src/Makefile:
	@git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} || \
		{ echo "eq-release-3-0: commit $(RELEASE_3_0_COMMIT) is not in this clone's history" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(@D)

# The release's own makefile runs without this run's command-line settings.
$(RELEASE_3_0_NETLIST): $(RELEASE_3_0_DIR)/src/Makefile
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS make -C $(RELEASE_3_0_DIR)/src synth

# Abstract of the 256-keyframe part against release 2.1's: make abstract-check-2-1
# The part takes 2.1's slot, so its LEF abstract must give 2.1's outline,
# notch, pins and supply straps exactly. 2.1's abstract is rebuilt from its
# commit by its own makefile.
RELEASE_2_1_COMMIT := c38f88e
RELEASE_2_1_DIR := build/release_2_1
RELEASE_2_1_LEF := $(RELEASE_2_1_DIR)/src/build/views/lef/feu.lef

.PHONY: abstract-check-2-1 abstract-check-2-1-negative
abstract-check-2-1: $(RELEASE_2_1_LEF) $(VIEWS_DIR)/lef/feu.lef scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py --reference $(RELEASE_2_1_LEF) --abstract $(VIEWS_DIR)/lef/feu.lef

abstract-check-2-1-negative: $(RELEASE_2_1_LEF) $(VIEWS_DIR)/lef/feu.lef scripts/compare_abstracts.py \
		tests/cases/test_compare_abstracts.py
	python3 tests/cases/test_compare_abstracts.py --out $(B)/tests/compare_abstracts --reference $(RELEASE_2_1_LEF) \
		--abstract $(VIEWS_DIR)/lef/feu.lef

$(RELEASE_2_1_DIR)/src/Makefile:
	@git cat-file -e $(RELEASE_2_1_COMMIT)^{commit} || \
		{ echo "abstract-check-2-1: commit $(RELEASE_2_1_COMMIT) is not in this clone's history" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_2_1_COMMIT) | tar -x -C $(@D)

$(RELEASE_2_1_LEF): $(RELEASE_2_1_DIR)/src/Makefile
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS make -C $(RELEASE_2_1_DIR)/src build/views/lef/feu.lef
