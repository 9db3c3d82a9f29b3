tests/cases/feu_tb_axis_rules.sv
tests/cases/feu_tb_lite_rules.sv
tests/cases/feu_tb.sv
