# feu functional mode, release 2.0: core_clk at 900 MHz, lite_clk at 450 MHz (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports clk]
# lite_clk is clk divided by two at the chip top and rises on every other
# core_clk edge, so every path between the two is an ordinary timed path.
create_clock -name lite_clk -period 2222 -waveform {0 1111} [get_ports lite_clk]

# Scan enable is tied low in functional mode, which also holds the test enable
# of every clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] feu_common.tcl]

# Inbound stream
set axis_in_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 600 $axis_in_inputs
set_input_delay {*}$core_clock -min 0 $axis_in_inputs
set_output_delay {*}$core_clock -max 600 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Outbound stream
set_input_delay {*}$core_clock -max 440 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set axis_out_outputs [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 440 $axis_out_outputs
set_output_delay {*}$core_clock -min 0 $axis_out_outputs

# AXI4-Lite and interrupt
set lite_inputs [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$lite_clock -max 1250 $lite_inputs
set_input_delay {*}$lite_clock -min 0 $lite_inputs
set lite_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$lite_clock -max 1250 $lite_outputs
set_output_delay {*}$lite_clock -min 0 $lite_outputs

# Resets
# Each reset also gates its domain's ready outputs through one AND gate, the
# only port-to-port paths. The reset budgets are the specification's (locked
# limits of the 900 MHz part): rst_n to s_axis_tready: 1111 - 250 - 600 leaves
# 261 ps for the port buffers, the gate and 35 ps of uncertainty. lite_rst_n
# to the AXI4-Lite readies: 2222 - 600 - 1250 leaves 372 ps.
set_input_delay {*}$core_clock -max 250 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$lite_clock -max 600 [get_ports lite_rst_n]
set_input_delay {*}$lite_clock -min 0 [get_ports lite_rst_n]

# Scan ports
# They carry nothing in functional mode. The tester share of 20% of the period
# keeps every port constrained.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max 222 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 222 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
