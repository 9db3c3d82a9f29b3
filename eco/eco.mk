# Release 1.2: the 1.1 sources patched in a copy under build, and its synthesis

ECO_DIR := $(B)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SOURCES := $(sort $(shell find rtl tests/cases model -type f ! -path '*/__pycache__/*')) doc/interface.rst
ECO_PATCHES := $(wildcard eco/feu_csr.patch eco/interface.patch eco/bench.patch)

.PHONY: eco-src eco-synth

# Patched copy
# The patches are made against the 1.1 files exactly, so a hunk that only
# applies with fuzz or at an offset fails the copy, as one that does not apply.
eco-src: $(ECO_DIR)/src.patches

$(ECO_DIR)/src.stamp: FORCE
	@scripts/stamp $@ eco/eco.mk $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_DIR)/src.patches: $(ECO_DIR)/src.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/" >&2; exit 1; }
	rm -rf $(ECO_SRC) $@ $@.part
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/doc
	cp -R rtl model $(ECO_SRC)/
	cp -R tests/cases $(ECO_SRC)/tests/
	cp doc/interface.rst $(ECO_SRC)/doc/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		output=$$(patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --batch --fuzz=0 < $$patch 2>&1); \
		status=$$?; \
		echo "$$output" | sed 's/^/eco-src:   /'; \
		if [ $$status -ne 0 ] || echo "$$output" | grep -q 'offset'; then \
			echo "eco-src: $$patch does not apply cleanly to the 1.1 files" >&2; \
			exit 1; \
		fi; \
		echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# Synthesis of the copy, with the 1.1 recipe and its own folder
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=eco/design.json SYNTH_DIR=$(ECO_DIR)/synth

include eco/bench.mk
