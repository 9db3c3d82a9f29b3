# Global routing on M2-M7 and repair on the routes' parasitics

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage cts both
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Crowding is held lowest on M2, whose tracks the cells' pins block most.
foreach {layer adjustment} $layout(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) \
  -clock $tech(min_clock_routing_layer)-$tech(max_routing_layer)

# SRAM pin faces
# The macros' pins sit on M4 along one edge, and wires to the next column's
# pins ran along that face, leaving the router end-of-line faults at the
# pins. A strip in front of each face keeps most of its M4 and M3 tracks for
# the pins' own wires.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strip [dbu $layout(pin_face_strip)]
  if {[$inst getOrient] in {MY FN R180 S}} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set region [lmap value $region {microns $value}]
  foreach {layer adjustment} $layout(pin_face_adjustments) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

global_route -congestion_iterations 50 -congestion_report_file [file join $reports congestion.rpt] -verbose
estimate_parasitics -global_routing

# The port budgets' reference register is chosen from the arrivals that the
# timer has when the constraints are read, so they are read again on the
# routes' parasitics. Chosen without wires, it sat 10 ps early at FF, and the
# hold repair buffered the inbound ports for that much more than needed.
read_sdc $::env(LAYOUT_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# With hold_placement_estimate the hold repairs below time every net on the
# placement's estimate, on which the tree stage balanced the clocks. On the
# global routes' estimate, register pairs whose routed clocks were 0.5 ps
# apart in the median stood 2.4 ps further apart, and the repair put about
# 1,000 buffers on that error (R32).
proc hold_parasitics {estimate} {
  global layout
  if {[info exists layout(hold_placement_estimate)] && $layout(hold_placement_estimate)} {
    estimate_parasitics -$estimate
  }
}

global_route -start_incremental
repair_design
hold_reset_gates 1
repair_timing -setup -setup_margin $layout(setup_margin)
hold_parasitics placement
repair_timing -hold -hold_margin $layout(hold_margin)
hold_parasitics global_routing
hold_reset_gates 0

# Scan enable tree
# The functional constraints hold scan_en at 0, so the repairs above skip its
# tree, whose last nets run long to the clock gates' SE pins. The sign-off
# holds slew in both modes, so the tree is repaired once more on the routes
# with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $layout(slew_margin) -cap_margin $layout(cap_margin)
set_case_analysis 0 [get_ports scan_en]

# Shift-mode hold
# Nor does the hold repair above see scan_en's paths to the SE pins, which
# the sign-off times in shift mode from the port's 0 ns minimum budget. With
# the bank gates, the SE pins of a bank behind a late gate missed hold there
# by 8 ps at FF, so the shift constraints are read for one more hold repair.
# Reading them leaves the case analysis above in place, so it is lifted.
read_sdc $::env(LAYOUT_SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
hold_reset_gates 1
hold_parasitics placement
repair_timing -hold -hold_margin $layout(hold_margin)
hold_parasitics global_routing
hold_reset_gates 0

read_sdc $::env(LAYOUT_SDC)

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt]

estimate_parasitics -global_routing

# The shift repair leaves the SE pins of such a bank behind one buffer of the
# scan enable tree (RSZ-0064), so on the routes each group of them on one net
# gets a hold buffer of its own in front, up to scan_hold_rounds times.
read_sdc $::env(LAYOUT_SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < $layout(scan_hold_rounds)} {incr round} {
  set groups {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $layout(hold_margin)] {
    set pin [$path pin]
    if {[get_full_name [$path startpoint]] ne "scan_en" || [get_name $pin] ne "SE"} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict lappend groups [[$iterm getNet] getName] [get_full_name $pin]
  }
  if {[dict size $groups] == 0} {
    break
  }
  global_route -start_incremental
  dict for {net pins} $groups {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $layout(scan_hold_buffer) \
      -buffer_name scan_hold -net_name scan_hold
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "global_route: [dict size $groups] scan enable nets took a hold buffer in round $round"
}
read_sdc $::env(LAYOUT_SDC)
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports grt_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > [file join $reports grt_hold.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage grt
