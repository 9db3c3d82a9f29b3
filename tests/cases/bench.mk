# Block bench in the simulator: every run of the part's design description, with the checks of
# feu_tb_internal_checks.sv bound inside the design

BENCH_DIR := $(B)/bench
BENCH_TOP := $(shell python3 tests/cases/bench_runs.py top --design $(DESIGN_JSON))
BENCH_MODELS := $(MACRO_MODELS)
BENCH_CELLS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CHECKS := tests/cases/feu_tb_internal_checks.sv
BENCH_LISTS = python3 tests/cases/bench_runs.py lists --design $(DESIGN_JSON) --models $(BENCH_MODELS) \
	--cells $(BENCH_CELLS) --add $(BENCH_CHECKS)
BENCH_JUDGE := python3 tests/cases/bench_runs.py judge

.PHONY: bench-sim bench-sim-negative

bench-sim:
	@names=$$($(BENCH_LISTS) --out $(BENCH_DIR)) || exit 1; \
	failed=0; \
	for name in $$names; do \
		$(call bench_sim,$(BENCH_DIR)/$$name.f,$(BENCH_TOP),$(BENCH_DIR)/$$name.log); \
		$(BENCH_JUDGE) $(BENCH_DIR)/$$name.log $$? || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Broken copies, each run once, where the named check must fail: the drain
# started in cycle 2 of its token's period, the macro of beat 1 also read at
# every head take, and the macros' clock gates held open.
BENCH_NEGATIVE_RUN := test=drain_barrier
BENCH_NEGATIVE_DIR := $(BENCH_DIR)/negative

$(BENCH_NEGATIVE_DIR)/feu_front.sv: rtl/feu_front.sv tests/cases/bench.mk
	@mkdir -p $(@D)
	sed 's/DRAIN_CYCLE = 16;/DRAIN_CYCLE = 2;/' $< > $@
	@! cmp -s $< $@ || { echo "bench-sim-negative: no DRAIN_CYCLE to change in $<" >&2; exit 1; }

$(BENCH_NEGATIVE_DIR)/feu_factor_buf.sv: rtl/feu_factor_buf.sv tests/cases/bench.mk
	@mkdir -p $(@D)
	sed '/u_factor_1 (/,/);/s/(factor_omega_read),/(factor_omega_read || factor_take),/' $< > $@
	@! cmp -s $< $@ || { echo "bench-sim-negative: no read enable to change in $<" >&2; exit 1; }

$(BENCH_NEGATIVE_DIR)/feu_sram_64x256.sv: rtl/feu_sram_64x256.sv tests/cases/bench.mk
	@mkdir -p $(@D)
	sed '/u_clock_gate (/,/);/s/(chip_enable),/(1'"'"'b1),/' $< > $@
	@! cmp -s $< $@ || { echo "bench-sim-negative: no gate enable to change in $<" >&2; exit 1; }

# $(1) folder, $(2) RTL file, $(3) its copy, $(4) the check that must fail
define bench_negative
	@$(BENCH_LISTS) --out $(BENCH_NEGATIVE_DIR)/$(1) --only $(BENCH_NEGATIVE_RUN) --swap $(2)=$(3) > /dev/null
	@$(call bench_sim,$(BENCH_NEGATIVE_DIR)/$(1)/$(BENCH_NEGATIVE_RUN).f,$(BENCH_TOP),$(BENCH_NEGATIVE_DIR)/$(1)/$(BENCH_NEGATIVE_RUN).log); \
	$(BENCH_JUDGE) $(BENCH_NEGATIVE_DIR)/$(1)/$(BENCH_NEGATIVE_RUN).log $$? --fails $(4)
endef

bench-sim-negative: $(BENCH_NEGATIVE_DIR)/feu_front.sv $(BENCH_NEGATIVE_DIR)/feu_factor_buf.sv \
		$(BENCH_NEGATIVE_DIR)/feu_sram_64x256.sv
	$(call bench_negative,drain_cycle,rtl/feu_front.sv,$(BENCH_NEGATIVE_DIR)/feu_front.sv,feu_tb_acc_checks)
	$(call bench_negative,information_read,rtl/feu_factor_buf.sv,$(BENCH_NEGATIVE_DIR)/feu_factor_buf.sv,feu_tb_hessian_checks)
	$(call bench_negative,sram_gate_open,rtl/feu_sram_64x256.sv,$(BENCH_NEGATIVE_DIR)/feu_sram_64x256.sv,feu_tb_sram_checks)
