# Lines shared by the func and shift constraints of feu (ps, fF)

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Integration requirement: the chip top delivers clk and lite_clk within 20 ps
# of each other, either way. Paths between the two clocks carry those 20 ps on
# top of their own uncertainty, so they stay safe at that spread.
set_clock_uncertainty -setup 55 -from core_clk -to lite_clk
set_clock_uncertainty -setup 55 -from lite_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to lite_clk
set_clock_uncertainty -hold 28 -from lite_clk -to core_clk

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Before the clock
# tree exists the references are the plain clocks. Source this file again once
# the tree is built, with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set lite_clock [at_mean_arrival lite_clk]
