# Release 1.2 benches on the patched copy

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_LISTS = python3 tests/cases/bench_runs.py lists --design eco/design.json --models $(BENCH_MODELS) \
	--cells $(BENCH_CELLS) --add $(ECO_SRC)/$(BENCH_CHECKS)

.PHONY: eco-bench-sim eco-bench-negative eco-csr-bench

# Every run of eco/design.json
# ECO_BENCH_SEED, when set, replaces the seed of every run and gets a folder of its own.
ECO_BENCH_SEED ?=
ECO_BENCH_RUNS = $(ECO_BENCH_DIR)/$(if $(ECO_BENCH_SEED),seed$(ECO_BENCH_SEED),runs)

eco-bench-sim: eco-src
	@names=$$($(ECO_BENCH_LISTS) --out $(ECO_BENCH_RUNS)) || exit 1; \
	failed=0; \
	for name in $$names; do \
		list=$(ECO_BENCH_RUNS)/$$name.f; \
		if [ -n "$(ECO_BENCH_SEED)" ]; then \
			sed -i '/^+seed=/d' $$list && echo '+seed=$(ECO_BENCH_SEED)' >> $$list || exit 1; \
		fi; \
		$(call bench_sim,$$list,$(BENCH_TOP),$(ECO_BENCH_RUNS)/$$name.log); \
		$(BENCH_JUDGE) $(ECO_BENCH_RUNS)/$$name.log $$? || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The new run against the 1.1 register file
# It must end in BENCH FAIL with the two bound checks passing, and every failure
# must come from the run's own checks or the version, with one on IRQ_STATUS.
ECO_NEGATIVE_RUN := test=buffer_full
ECO_NEGATIVE_CSR := rtl/feu_csr.sv
ECO_NEGATIVE_DIR := $(ECO_BENCH_DIR)/negative
ECO_NEGATIVE_LOG := $(ECO_NEGATIVE_DIR)/$(ECO_NEGATIVE_RUN).log

eco-bench-negative: eco-src
	@$(ECO_BENCH_LISTS) --out $(ECO_NEGATIVE_DIR) --only $(ECO_NEGATIVE_RUN) \
		--swap $(ECO_SRC)/rtl/feu_csr.sv=$(ECO_NEGATIVE_CSR) > /dev/null
	@$(call bench_sim,$(ECO_NEGATIVE_DIR)/$(ECO_NEGATIVE_RUN).f,$(BENCH_TOP),$(ECO_NEGATIVE_LOG)); \
	status=$$?; \
	log=$(ECO_NEGATIVE_LOG); \
	failures=$$(grep -c '^BENCH FAIL at' $$log); \
	others=$$(grep '^BENCH FAIL at' $$log | grep -vc 'buffer_full: \|version \|where it must stay'); \
	test $$status -ne 0 || { echo "eco-bench-negative: the run exited 0 on $(ECO_NEGATIVE_CSR)"; exit 1; }; \
	test "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH FAIL" || { echo "eco-bench-negative: no verdict in $$log"; exit 1; }; \
	test $$failures -gt 0 -a $$others -eq 0 || \
		{ echo "eco-bench-negative: $$failures failures, $$others of them outside the new checks, in $$log"; exit 1; }; \
	grep -q '^BENCH FAIL at.*IRQ_STATUS' $$log || { echo "eco-bench-negative: no IRQ_STATUS failure in $$log"; exit 1; }; \
	for check in feu_tb_acc_checks feu_tb_hessian_checks; do \
		grep -q "^$$check: " $$log && ! grep -q "^$$check: failed" $$log || \
			{ echo "eco-bench-negative: $$check failed or is missing in $$log"; exit 1; }; \
	done; \
	echo "eco-bench-negative: $(ECO_NEGATIVE_RUN) failed on $(ECO_NEGATIVE_CSR) as expected, $$failures failures"; \
	grep -m 3 '^BENCH FAIL at' $$log | sed 's/^/eco-bench-negative:   /'

# Unit bench of the patched register file
eco-csr-bench: eco-src
	@rm -rf $(ECO_BENCH_DIR)/feu_csr_tb
	@mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module feu_csr_tb \
		-Mdir $(ECO_BENCH_DIR)/feu_csr_tb $(ECO_SRC)/tests/cases/feu_csr_tb.sv $(ECO_SRC)/rtl/feu_csr.sv \
		> $(ECO_BENCH_DIR)/feu_csr_tb.build.log 2>&1 || { tail -n 20 $(ECO_BENCH_DIR)/feu_csr_tb.build.log; exit 1; }
	@$(ECO_BENCH_DIR)/feu_csr_tb/Vfeu_csr_tb > $(ECO_BENCH_DIR)/feu_csr_tb.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- \|Verilog \$$finish' $(ECO_BENCH_DIR)/feu_csr_tb.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $(ECO_BENCH_DIR)/feu_csr_tb.log; then \
		echo "eco-csr-bench: FAIL, see $(ECO_BENCH_DIR)/feu_csr_tb.log"; exit 1; \
	fi; \
	echo "eco-csr-bench: PASS"
