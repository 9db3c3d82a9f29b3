# Electrical repair of the placed design and the scan enable tree

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage placed
set block [ord::get_db_block]

# The functional constraints hold scan_en at 0 by case analysis, so a repair
# under them would leave its 16,500 loads on the port. The shift constraints
# time it, so under them the repair gives it a buffer tree like any other
# high-fanout net. Limits on slew and capacitance are the libraries' in
# both modes.
read_sdc $::env(LAYOUT_SHIFT_SDC)
set_max_fanout $layout(max_fanout) [current_design]
estimate_parasitics -placement

# Every data port gets its own buffer, so the outside sees one cell's pin and
# the block's timing does not depend on the load behind the port.
buffer_ports -inputs -outputs
repair_design -slew_margin $layout(slew_margin) -cap_margin $layout(cap_margin)

detailed_placement
check_placement

set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [llength [$scan_en_net getITerms]]
puts "repair_design: scan_en drives $scan_en_loads pins from its port after repair"
if {$scan_en_loads > $layout(max_fanout)} {
  error "repair_design: scan_en still drives $scan_en_loads pins"
}

save_stage repaired
