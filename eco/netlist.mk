# Release 1.2 netlist for sign-off: the 1.1 synthesis with the cones of the changed registers from the patched synthesis

ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_OLD_NETLIST := $(B)/synth/feu.v
ECO_NEW_NETLIST := $(ECO_DIR)/synth/feu.v

# Registers changed or added by the patch
ECO_REGISTERS := u_csr.irq u_csr.s_axil_rdata[3] u_csr.s_axil_rdata[24] u_csr.s_axil_rdata[25] \
	u_csr.irq_status[3] u_csr.irq_enable[3] u_csr.buffer_full_seen

# The operand registers of feu_orf read past the end of their 12- and 6-entry
# tables, and every synthesis fills those entries in its own way. They are
# left out of the comparison with the patched synthesis, which is sound
# because the comparison with 1.1 holds them to the 1.1 cones.
ECO_DONT_CARE := u_hessian\.u_orf\.operand_[ab]\[
ECO_CONES_SKIP := spare_g\d+_|scan_lockup_|scan_out|$(ECO_DONT_CARE)

# Register left out by the negative check
ECO_LEFT_OUT := u_csr.s_axil_rdata[24]

eco_quoted = $(foreach word,$(1),'$(word)')
ECO_NETLIST_RUN = python3 scripts/eco_netlist.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	$(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS))
ECO_CONES_RUN = python3 scripts/eco_cones.py $(addprefix --lib ,$(SLOW_LIBS))

.PHONY: eco-netlist eco-netlist-negative eco-netlist-inputs

eco-netlist: $(ECO_NETLIST_DIR)/feu.v

# Both syntheses come from their own make runs, since the patched one
# overrides the design and the synthesis folder.
eco-netlist-inputs:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco-synth

$(ECO_NETLIST_DIR)/stamp: FORCE | eco-netlist-inputs
	@STAMP_SETTINGS='registers=$(ECO_REGISTERS) skip=$(ECO_CONES_SKIP) left_out=$(ECO_LEFT_OUT)' \
		scripts/stamp $@ $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) eco/netlist.mk scripts/eco_netlist.py \
		scripts/eco_cones.py $(SLOW_LIBS) $(MACRO_LIBS)

# Netlist and its two cone checks
# The result is moved into place only when the 1.1 netlist differs from it
# at exactly the listed registers and the patched synthesis nowhere.
$(ECO_NETLIST_DIR)/feu.v: $(ECO_NETLIST_DIR)/stamp
	@rm -f $@ $@.part
	$(ECO_NETLIST_RUN) --registers $(call eco_quoted,$(ECO_REGISTERS)) --out $@.part \
		> $(ECO_NETLIST_DIR)/eco_netlist.txt || { cat $(ECO_NETLIST_DIR)/eco_netlist.txt; exit 1; }
	@cat $(ECO_NETLIST_DIR)/eco_netlist.txt
	$(ECO_CONES_RUN) --old $(ECO_OLD_NETLIST) --new $@.part --expect $(call eco_quoted,$(ECO_REGISTERS)) \
		> $(ECO_NETLIST_DIR)/cones_1.1.txt || { cat $(ECO_NETLIST_DIR)/cones_1.1.txt; exit 1; }
	@tail -n 2 $(ECO_NETLIST_DIR)/cones_1.1.txt
	$(ECO_CONES_RUN) --old $(ECO_NEW_NETLIST) --new $@.part --skip '$(ECO_CONES_SKIP)' \
		> $(ECO_NETLIST_DIR)/cones_patched.txt || { tail -n 20 $(ECO_NETLIST_DIR)/cones_patched.txt; exit 1; }
	@tail -n 2 $(ECO_NETLIST_DIR)/cones_patched.txt
	mv $@.part $@

# Negative check
# Built without one register, the netlist must fail both cone checks, and for
# that register.
eco-netlist-negative: $(ECO_NETLIST_DIR)/feu.v
	@rm -rf $(ECO_NETLIST_DIR)/negative; mkdir -p $(ECO_NETLIST_DIR)/negative
	$(ECO_NETLIST_RUN) --registers $(call eco_quoted,$(filter-out $(ECO_LEFT_OUT),$(ECO_REGISTERS))) \
		--out $(ECO_NETLIST_DIR)/negative/feu.v
	@set -u; dir=$(ECO_NETLIST_DIR)/negative; status=0; \
	$(ECO_CONES_RUN) --old $(ECO_OLD_NETLIST) --new $$dir/feu.v --expect $(call eco_quoted,$(ECO_REGISTERS)) \
		> $$dir/cones_1.1.txt || status=$$?; \
	grep -qxF 'eco_cones: expected a difference at $(ECO_LEFT_OUT), found none' $$dir/cones_1.1.txt && \
		grep -qx 'eco_cones: FAIL' $$dir/cones_1.1.txt && test $$status -eq 1 || \
		{ cat $$dir/cones_1.1.txt; echo "eco-netlist-negative: the check against 1.1 did not fail at $(ECO_LEFT_OUT)" >&2; exit 1; }; \
	status=0; \
	$(ECO_CONES_RUN) --old $(ECO_NEW_NETLIST) --new $$dir/feu.v --skip '$(ECO_CONES_SKIP)' \
		> $$dir/cones_patched.txt || status=$$?; \
	grep -qxF 'eco_cones: unexpected difference at $(ECO_LEFT_OUT)' $$dir/cones_patched.txt && \
		grep -qx 'eco_cones: FAIL' $$dir/cones_patched.txt && test $$status -eq 1 || \
		{ cat $$dir/cones_patched.txt; echo "eco-netlist-negative: the check against the patch did not fail at $(ECO_LEFT_OUT)" >&2; exit 1; }; \
	echo "eco-netlist-negative: without $(ECO_LEFT_OUT) both cone checks fail, as they must"
