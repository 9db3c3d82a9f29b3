# Detailed placement, placement reports and the placed views

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage spares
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

# With spare_after_improvement the cells were improved before the groups
# were sited, so they are only legalized around the groups here, and no cell
# may move further than the groups' allowance.
if {[info exists layout(spare_after_improvement)] && $layout(spare_after_improvement)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set moved 0
  set farthest 0.0
  set farthest_name ""
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      continue
    }
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > 0} {
      incr moved
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  puts [format "detail_place: legalization moved %d cells, at most %.3f um (%s)" $moved $farthest $farthest_name]
  if {$farthest > $layout(spare_allowance)} {
    error [format "detail_place: %s moved %.3f um, more than the spare allowance of %.1f um" \
      $farthest_name $farthest $layout(spare_allowance)]
  }
} else {
  detailed_placement
  improve_placement
}
check_placement -verbose -report_file_name [file join $reports check_placement.rpt]

# Timing at the slow corner
# The constraints are read again on the placed design, clocks still ideal.
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
set setup_wns [sta::time_ui_sta [sta::worst_slack -max]]
set setup_tns [sta::time_ui_sta [sta::total_negative_slack -max]]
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
# Cells toggle at 0.1 of their clock per cycle, and each SRAM draws 2.5 mW.
# The drop is solved from the M7 feed points, a source a point, with
# placement wires and no clock tree yet. Until the trees exist a clock gate
# drives its whole gated net, so its switching power is handed to the cells
# it clocks, where the leaf buffers will draw it.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power > [file join $reports place_power.rpt]
set corner [sta::cmd_corner]
set cell_power [lindex [sta::design_power $corner] 3]
set macro_power 0.0
set grid_power {}
set extra {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set grid_power [$inst getName] [expr {$layout(macro_mw) * 1e-3}]
    set cell_power [expr {$cell_power - [lindex [sta::instance_power [get_cells [$inst getName]] $corner] 3]}]
    set macro_power [expr {$macro_power + $layout(macro_mw) * 1e-3}]
  } elseif {[string match ICG* [$master getName]]} {
    lassign [sta::instance_power [get_cells [$inst getName]] $corner] internal switching leakage
    dict set grid_power [$inst getName] [expr {$internal + $leakage}]
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    foreach load $loads {
      if {![dict exists $extra $load]} {
        dict set extra $load 0.0
      }
      dict set extra $load [expr {[dict get $extra $load] + $switching / [llength $loads]}]
    }
  }
}
dict for {name share} $extra {
  if {![dict exists $grid_power $name]} {
    dict set grid_power $name [lindex [sta::instance_power [get_cells $name] $corner] 3]
  }
  dict set grid_power $name [expr {[dict get $grid_power $name] + $share}]
}
dict for {name watts} $grid_power {
  set_pdnsim_inst_power -inst $name -power $watts
}
set power [expr {$cell_power + $macro_power}]
puts [format "detail_place: power %.1f mW, %.1f of it in cells" [expr {1e3 * $power}] [expr {1e3 * $cell_power}]]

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
  set worst_drop 0.0
  set csv [open [file join $reports ir_$net_name.csv]]
  gets $csv
  while {[gets $csv line] >= 0} {
    set worst_drop [expr {max($worst_drop, abs($volts - [lindex [split $line ,] end]))}]
  }
  close $csv
  set drop [expr {$worst_drop / 0.63 * 100.0}]
  puts [format "detail_place: static drop on %s %.2f%%" $net_name $drop]
  lappend drops [format {"%s": %.3f} $net_name $drop]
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
  "ir_drop_pct": {%s}
}} [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] $cells $cell_area $macro_area $core_area $utilization \
  [expr {$power * 1e3}] [join $drops ", "]]

save_stage placed
