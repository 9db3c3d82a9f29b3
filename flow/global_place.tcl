# First global placement, timing-driven on the functional constraints

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage scan_swap
read_sdc $::env(LAYOUT_SDC)

# scan_en gets its buffer tree with the clock trees, not from the placer's
# repairs, so its net is held until the placed database is written.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# Spare sites
# The base lattice's group sites follow from the floorplan alone. Hard
# blockages keep the placed cells off them until the spares stage, which
# finds the same boxes with the same script.
source [file join [file dirname [info script]] spare_inputs.tcl]
set spare_floor [file join $layout_dir spare_floor.json]
write_spare_inputs $spare_floor 0
set reserved [file join $layout_dir spare_reserved.json]
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] --inputs $spare_floor \
  --floorplan [file join $layout_dir floorplan.json] --settings $::env(LAYOUT_SETTINGS) \
  --reserve $reserved]
set source [open $reserved]
foreach {match x0 y0 x1 y1} [regexp -all -inline {\[([0-9.]+), ([0-9.]+), ([0-9.]+), ([0-9.]+)\]} [read $source]] {
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
close $source

set guides [hold_guides]
write_placer_inputs [file join $layout_dir placer_inputs.txt]
global_placement -timing_driven -density $layout(density)
release_guides $guides

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global_place
