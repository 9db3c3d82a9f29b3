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
