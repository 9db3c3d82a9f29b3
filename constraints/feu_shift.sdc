# feu scan shift mode: 100 MHz tester clock on both clock ports (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]

source [file join [file dirname [info script]] feu_common.tcl]

# Port budgets
# The tester drives inputs and strobes outputs 2000 ps (20% of the period)
# from the clock edge, an ordinary budget for a slow shift clock. Every path
# at the ports is one register stage, so the rest of the period is spare.
set core_inputs [get_ports {rst_n s_axis_* m_axis_* scan_en scan_in*} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_axis_* scan_out*} -filter "direction == output"]
set lite_inputs [get_ports {lite_rst_n s_axil_*} -filter "direction == input"]
set lite_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$lite_clock -max 2000 $lite_inputs
set_input_delay {*}$lite_clock -min 0 $lite_inputs
set_output_delay {*}$lite_clock -max 2000 $lite_outputs
set_output_delay {*}$lite_clock -min 0 $lite_outputs
