# Detailed placement, placement reports and the placed views

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage stitch
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# The detailed placer treats a partial blockage as a full one and would
# empty the channels, so the keep-outs go once global placement is done.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
improve_placement
check_placement -verbose -report_file_name [file join $reports check_placement.rpt]

# Timing at the slow corner
# The constraints are read again on the placed design, clocks still ideal.
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
set worst [sta::time_ui_sta [sta::worst_slack -max]]
set total [sta::time_ui_sta [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports place_setup.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1

# Utilization of the L core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
set floorplan_json [open [file join $layout_dir floorplan.json]]
regexp {"core_area_um2": ([0-9.]+)} [read $floorplan_json] -> core_area
close $floorplan_json
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "detail_place: %d cells, %.1f um2 with taps, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]

# Power and static drop
# Cells toggle at 0.1 of their clock per cycle; the SRAMs' own Liberty power
# stands in for their 2.5 mW. The drop is solved from the M7 feed points, a
# source a point, with placement wires and no clock tree yet. Until the tree
# exists each clock gate carries its whole gated net's power, so the drop is
# also given away from the gates, over pins more than 10 um from any of them.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power > [file join $reports place_power.rpt]
set power [lindex [sta::design_power [sta::cmd_corner]] 3]
puts [format "detail_place: power %.1f mW" [expr {1e3 * $power}]]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend gates [microns $x] [microns $y]
  }
}

proc near_gate {x y} {
  foreach {gate_x gate_y} $::gates {
    if {abs($x - $gate_x) < 10.0 && abs($y - $gate_y) < 10.0} {
      return 1
    }
  }
  return 0
}

set feed_json [open [file join $layout_dir feed_points.json]]
set feed_text [read $feed_json]
close $feed_json
set drops {}
foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  regexp "\"$net_name\": \\\[(\[^\\n\]*)\\\]" $feed_text -> points
  set source_file [file join $layout_dir sources_$net_name.txt]
  set out [open $source_file w]
  foreach {match x y} [regexp -all -inline {"M7", ([0-9.]+), ([0-9.]+)} $points] {
    puts $out "$x, $y, 1.0, $volts"
  }
  close $out
  analyze_power_grid -net $net_name -vsrc $source_file \
    -voltage_file [file join $reports ir_$net_name.csv] > [file join $reports ir_$net_name.rpt]
  set worst_all 0.0
  set worst_away 0.0
  set csv [open [file join $reports ir_$net_name.csv]]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y value
    set drop [expr {abs($volts - $value)}]
    if {$drop > $worst_all} {
      set worst_all $drop
    }
    if {$drop > $worst_away && ![near_gate $x $y]} {
      set worst_away $drop
    }
  }
  close $csv
  set all_pct [expr {$worst_all / 0.63 * 100.0}]
  set away_pct [expr {$worst_away / 0.63 * 100.0}]
  puts [format "detail_place: static drop on %s %.2f%%, %.2f%% away from clock gates" $net_name $all_pct $away_pct]
  lappend drops [format {"%s": [%.3f, %.3f]} $net_name $all_pct $away_pct]
}

# Placed views
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
write_def [file join $layout_dir placed.def]
write_verilog [file join $layout_dir placed.v]

write_json [file join $layout_dir placed.json] [format {{
  "setup_wns_ns": %.4f,
  "setup_tns_ns": %.3f,
  "cells": %d,
  "cell_area_um2": %.1f,
  "macro_area_um2": %.1f,
  "core_area_um2": %.1f,
  "utilization": %.4f,
  "power_mw": %.2f,
  "ir_drop_pct_all_and_away_from_gates": {%s}
}} [expr {$worst * 1e9}] [expr {$total * 1e9}] $cells $cell_area $macro_area $core_area $utilization \
  [expr {$power * 1e3}] [join $drops ", "]]

save_stage placed
