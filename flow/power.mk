# Clock gate duty on the workload and the power table by unit and kind:
# make gate-duty, make power-table

POWER_DIR := $(B)/power
GATE_DUTY_RUN := test=workload
GATE_DUTY_SCOPE := $(BENCH_TOP).dut
GATE_DUTY_LOG := $(POWER_DIR)/workload/$(GATE_DUTY_RUN).log
POWER_SIGNOFF = $(SIGNOFF_OUT)

.PHONY: gate-duty power-table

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

# The sign-off folder holds the power of its routed layout; the script fails
# when a file is missing, so the rule runs every time.
power-table: $(POWER_DIR)/gate_duty.csv
	@rm -f $(POWER_DIR)/power_table.csv $(POWER_DIR)/power_table_gates.csv $(POWER_DIR)/power_table.rst
	python3 scripts/power_table.py --signoff $(POWER_SIGNOFF) --config $(SIGNOFF_CONFIG) \
		--duty $(POWER_DIR)/gate_duty.csv --csv $(POWER_DIR)/power_table.csv --rst $(POWER_DIR)/power_table.rst
