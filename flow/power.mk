# Clock gate duty on the workload: make gate-duty

POWER_DIR := $(B)/power
GATE_DUTY_RUN := test=workload
GATE_DUTY_SCOPE := $(BENCH_TOP).dut
GATE_DUTY_LOG := $(POWER_DIR)/workload/$(GATE_DUTY_RUN).log

.PHONY: gate-duty

gate-duty: $(POWER_DIR)/gate_duty.csv

# The workload run alone, with the bench checks bound, in a folder of its own
# so that bench-sim keeps its own logs.
$(POWER_DIR)/gate_duty.csv: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_CHECKS) $(DESIGN_JSON) tests/cases/bench_runs.py \
		tests/cases/feu_tb.sv scripts/gate_duty.py
	@mkdir -p $(POWER_DIR)
	@$(BENCH_LISTS) --out $(POWER_DIR)/workload --only $(GATE_DUTY_RUN) > /dev/null
	@$(call bench_sim,$(POWER_DIR)/workload/$(GATE_DUTY_RUN).f,$(BENCH_TOP),$(GATE_DUTY_LOG)); \
	$(BENCH_JUDGE) $(GATE_DUTY_LOG) $$? > /dev/null || { echo "gate-duty: the workload run failed, see $(GATE_DUTY_LOG)" >&2; exit 1; }
	python3 scripts/gate_duty.py $(GATE_DUTY_LOG) --scope $(GATE_DUTY_SCOPE) --out $@
