# First global placement, timing-driven on the functional constraints

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage scan_swap
read_sdc $::env(LAYOUT_SDC)

# scan_en gets its buffer tree with the clock trees, not from the placer's
# repairs, so its net is held until the placed database is written.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

global_placement -timing_driven -density $layout(density)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place
