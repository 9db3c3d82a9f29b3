# Cell area, density, wire length and global-route overflow by floorplan region
#
# The regions follow the macro columns, so the same names fit every outline
# that keeps a macro plan. With the plan of stacks they are the inbound strip
# west of the factor buffer, the factor buffer's channel and the strip above
# its stacks, the lanes between the factor buffer and the accumulator, the
# accumulator's channel and the strip above it, and the northwest part west
# and east of the pose store's east edge. With the accumulator's row along
# the north edge they are the inbound strip, the channel of each group at the
# ends of the south leg and the strip above it, the lanes between the groups
# and the band above the lanes under the row, the AXI4-Lite strip west of
# the row, the row's two channels and what is left east of it. A cell counts
# where its centre lies. Overflow comes from the global router's congestion
# report, edge by edge, and the edges over the macros are counted apart.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

proc value_or_zero {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

# Macro columns
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}
if {[dict size $columns] != 10} {
  error "region_report: [dict size $columns] macros, not 10"
}
proc column {pattern {count 2}} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set found 0
  dict for {name box} $::columns {
    if {[string match $pattern $name]} {
      lassign $box a b c d
      set x0 [expr {min($x0, $a)}]
      set y0 [expr {min($y0, $b)}]
      set x1 [expr {max($x1, $c)}]
      set y1 [expr {max($y1, $d)}]
      incr found
    }
  }
  if {$found != $count} {
    error "region_report: $found macros match $pattern"
  }
  return [list $x0 $y0 $x1 $y1]
}
# Core outline
# Read from the rows, so that a database of another outline reports alike.
# The top row ends at the notch, and the rows that reach further east end at
# the south leg's top.
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [microns [$box xMin]])}]
  set core_y0 [expr {min($core_y0, [microns [$box yMin]])}]
  set core_x1 [expr {max($core_x1, [microns [$box xMax]])}]
  set core_y1 [expr {max($core_y1, [microns [$box yMax]])}]
}
set northwest_x1 $core_x0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $core_y1 - 0.01} {
    set northwest_x1 [expr {max($northwest_x1, [microns [$box xMax]])}]
  }
}
set leg_top $core_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMax]] > $northwest_x1 + 0.5} {
    set leg_top [expr {max($leg_top, [microns [$box yMax]])}]
  }
}

if {$layout(macro_plan) eq "stacks"} {
  lassign [column u_factor_buf.u_factor_\[01\]*] factor_west_x0 stack_y0 factor_west_x1 stack_y1
  lassign [column u_factor_buf.u_factor_\[23\]*] factor_east_x0 - factor_east_x1 -
  lassign [column u_acc.u_acc_\[01\]*] acc_west_x0 - acc_west_x1 -
  lassign [column u_acc.u_acc_\[23\]*] acc_east_x0 - acc_east_x1 -
  lassign [column u_pose_store.*] pose_x0 pose_y0 pose_x1 pose_y1
  set regions [list \
    inbound [list $core_x0 $core_y0 $factor_west_x0 $leg_top] \
    factor_channel [list $factor_west_x1 $core_y0 $factor_east_x0 $stack_y1] \
    above_factor [list $factor_west_x0 $stack_y1 $factor_east_x1 $leg_top] \
    lanes [list $factor_east_x1 $core_y0 $acc_west_x0 $leg_top] \
    acc_channel [list $acc_west_x1 $core_y0 $acc_east_x0 $stack_y1] \
    above_acc [list $acc_west_x0 $stack_y1 $core_x1 $leg_top] \
    northwest_west [list $core_x0 $leg_top $pose_x1 $core_y1] \
    northwest_east [list $pose_x1 $leg_top $northwest_x1 $core_y1]]
} else {
  lassign [column u_factor_buf.u_factor_\[01\]*] factor_x0 - factor_west_x1 factor_top
  lassign [column u_factor_buf.u_factor_\[23\]*] factor_east_x0 - factor_x1 -
  lassign [column u_pose_store.* 2] pose_x0 - pose_x1 pose_top
  lassign [column u_pose_store.u_pose_a* 1] - - pose_west_x1 -
  lassign [column u_pose_store.u_pose_b* 1] pose_east_x0 - - -
  if {$factor_x0 < $pose_x0} {
    set west [list $factor_x0 $factor_west_x1 $factor_east_x0 $factor_x1 $factor_top]
    set east [list $pose_x0 $pose_west_x1 $pose_east_x0 $pose_x1 $pose_top]
  } else {
    set west [list $pose_x0 $pose_west_x1 $pose_east_x0 $pose_x1 $pose_top]
    set east [list $factor_x0 $factor_west_x1 $factor_east_x0 $factor_x1 $factor_top]
  }
  lassign $west west_x0 west_channel_x0 west_channel_x1 west_x1 west_top
  lassign $east east_x0 east_channel_x0 east_channel_x1 east_x1 east_top
  lassign [column u_acc.u_acc_\[0-3\]* 4] row_x0 row_y0 row_x1 row_y1
  lassign [column u_acc.u_acc_0* 1] - - acc_0_x1 -
  lassign [column u_acc.u_acc_1* 1] acc_1_x0 - - -
  lassign [column u_acc.u_acc_2* 1] - - acc_2_x1 -
  lassign [column u_acc.u_acc_3* 1] acc_3_x0 - - -
  set band_y0 [expr {max($west_top, $east_top)}]
  set regions [list \
    inbound [list $core_x0 $core_y0 $west_x0 $row_y0] \
    west_channel [list $west_channel_x0 $core_y0 $west_channel_x1 $west_top] \
    above_west [list $west_x0 $west_top $west_x1 $row_y0] \
    lanes [list $west_x1 $core_y0 $east_x0 $band_y0] \
    under_row [list $west_x1 $band_y0 $east_x0 $row_y0] \
    east_channel [list $east_channel_x0 $core_y0 $east_channel_x1 $east_top] \
    above_east [list $east_x0 $east_top $core_x1 $leg_top] \
    csr [list $core_x0 $row_y0 $row_x0 $core_y1] \
    acc_channel_west [list $acc_0_x1 $row_y0 $acc_1_x0 $row_y1] \
    acc_channel_east [list $acc_2_x1 $row_y0 $acc_3_x0 $row_y1] \
    row_east [list $row_x1 $row_y0 $northwest_x1 $core_y1]]
}

proc region_of {x y} {
  dict for {name box} $::columns {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return over_macros
    }
  }
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

# Room of each region, less the macros in it
set room {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict for {macro mbox} $columns {
    lassign $mbox a b c d
    set w [expr {min($x1, $c) - max($x0, $a)}]
    set h [expr {min($y1, $d) - max($y0, $b)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area - $w * $h}]
    }
  }
  dict set room $name $area
}

# Cells by region and kind
proc kind_of {name master} {
  if {[string match TAPCELL* $master]} {
    return tap
  }
  if {[string match $::layout(spare_prefix)* $name]} {
    return spare
  }
  if {[regexp {^(clkbuf|clkload|cts_|ram_clkbuf|lite_root|balance)} $name] || [string match *clknet* $name]} {
    return tree
  }
  if {[regexp {^hold[0-9]+$} $name] || [string match scan_hold* $name]} {
    return hold
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(input|output|rebuffer|split|wire|max_length|place|gate_cl)} $name]} {
    return repair
  }
  return other
}

set cells {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set kind [kind_of [$inst getName] [$master getName]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr kinds $kind
  if {![dict exists $cells $region $kind]} {
    dict set cells $region $kind 0.0
  }
  dict set cells $region $kind [expr {[dict get $cells $region $kind] + $area}]
}

# Wire length by driving unit: routed length where the net has wires, else
# the half perimeter of its cells' centres
set wires {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver ""
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [kind_of [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$driver eq "" || $pins < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [microns [$wire getLength]]
    incr routed
  } else {
    set length [microns [expr {$x1 - $x0 + $y1 - $y0}]]
  }
  dict set wires $driver [expr {[value_or_zero $wires $driver] + $length}]
}

# Overflow by region from the congestion report
set overflow {}
set edges {}
set report ""
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION) ne ""} {
  set report $::env(REPORT_CONGESTION)
  set handle [open $report]
  set congestion ""
  set parsed 0
  while {[gets $handle line] >= 0} {
    if {[regexp {congestion:(-?[0-9]+)} $line -> congestion]} {
      continue
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> a b c d]} {
      if {$congestion eq ""} {
        error "region_report: $report: a box without its congestion"
      }
      set region [region_of [expr {($a + $c) / 2}] [expr {($b + $d) / 2}]]
      dict set overflow $region [expr {[value_or_zero $overflow $region] + $congestion}]
      dict incr edges $region
      set congestion ""
      incr parsed
    }
  }
  close $handle
  puts "region_report: $parsed congested edges read from $report"
}

# Table
set units [lsort [dict keys $kinds]]
set out [open $::env(REPORT_TEXT) w]
puts $out [format "%-15s %9s %9s %7s %7s %8s  %s" region room_um2 cells_um2 density edges overflow "cells by kind (um2)"]
set json_regions {}
foreach {name box} [concat $regions [list over_macros {0 0 0 0} elsewhere {0 0 0 0}]] {
  set total 0.0
  set parts {}
  set json_parts {}
  foreach unit $units {
    if {[dict exists $cells $name $unit]} {
      set area [dict get $cells $name $unit]
      set total [expr {$total + $area}]
      if {$area >= 5.0} {
        lappend parts [format "%s %.0f" $unit $area]
      }
      lappend json_parts [format {"%s": %.1f} $unit $area]
    }
  }
  set area [value_or_zero $room $name]
  set density [expr {$area > 0 ? $total / $area : 0.0}]
  if {$name in {over_macros elsewhere} && $total == 0.0 && [value_or_zero $edges $name] == 0} {
    continue
  }
  puts $out [format "%-15s %9.1f %9.1f %7.3f %7d %8d  %s" $name $area $total $density \
    [value_or_zero $edges $name] [value_or_zero $overflow $name] [join $parts ", "]]
  lappend json_regions [format {"%s": {"box": [%s], "room_um2": %.1f, "cells_um2": %.1f, "density": %.4f, "edges": %d, "overflow": %d, "cells": {%s}}} \
    $name [join [lmap v $box {format %.3f $v}] ", "] $area $total $density [value_or_zero $edges $name] \
    [value_or_zero $overflow $name] [join $json_parts ", "]]
}
puts $out ""
puts $out [format "wire length by driving unit (um, %s)" [expr {$routed ? "routed" : "half perimeter"}]]
foreach unit [lsort [dict keys $wires]] {
  puts $out [format "  %-14s %10.0f" $unit [dict get $wires $unit]]
}
close $out
write_json $::env(REPORT_JSON) [format {{
  "database": "%s",
  "congestion_report": "%s",
  "regions": {
    %s
  },
  "wire_um": {%s}
}} $::env(REPORT_DB) $report [join $json_regions ",\n    "] \
  [join [lmap unit [lsort [dict keys $wires]] {format {"%s": %.0f} $unit [dict get $wires $unit]}] ", "]]
puts "region_report: [expr {[llength $regions] / 2}] regions written to $::env(REPORT_TEXT)"
