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

# Port buffers
# Each data port's buffer goes next to its pin and stays there, FIRM and
# with its port net held, so that the port net is a short stub. A timing
# model of the block leaves the port net's wire out: in the first 2.0 layout
# three output buffers 10 to 21 um from their pins made the models 3 to 7 ps
# faster than the netlist, and later repairs had rebuffered four inbound data
# nets at their ports. The buffers may still be resized. The clock ports and
# scan_en keep their trees.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk lite_clk scan_en}} {
    continue
  }
  # The two low address bits of each AXI4-Lite address are read by nothing.
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] != 1} {
    error "repair_design: port [$bterm getName] has [llength $iterms] loads after buffer_ports"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend port_buffers [list $inst $net]
}

detailed_placement
check_placement
foreach entry $port_buffers {
  lassign $entry inst net
  $inst setPlacementStatus FIRM
  $net setDoNotTouch 1
}
puts "repair_design: [llength $port_buffers] port buffers placed at their pins and held"

set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [llength [$scan_en_net getITerms]]
puts "repair_design: scan_en drives $scan_en_loads pins from its port after repair"
if {$scan_en_loads > $layout(max_fanout)} {
  error "repair_design: scan_en still drives $scan_en_loads pins"
}

save_stage repaired
