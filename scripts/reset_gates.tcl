# Paths from each reset port to the ready outputs it gates, on the final
# database: setup at the slow corner or hold at the fast corner
#
# The gate's branch of a reset must carry no hold buffer and no delay cell,
# so any such cell on these paths fails the check, as does a negative slack.
# With RESET_GATE_PROBE set, a hold buffer is put on the first net of the
# rst_n path first, and the check must then fail.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
set check $::env(REPORT_CHECK)
switch $check {
  setup {
    set delay max
    set libs $::env(SLOW_LIBS)
  }
  hold {
    set delay min
    set libs $::env(FAST_LIBS)
  }
  default {
    error "reset_gates: check $check is neither setup nor hold"
  }
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [file join $layout_dir final.odb]
source $::tech(set_rc)
set ::clock_tree_built 1
read_spef [file join $layout_dir final.spef]
read_sdc $::env(LAYOUT_SDC)

set gates {
  rst_n s_axis_tready
  lite_rst_n s_axil_awready
  lite_rst_n s_axil_wready
  lite_rst_n s_axil_arready
}

proc path_cells {path} {
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[lindex $cells end 0] ne $name} {
      lappend cells [list $name [get_property [$pin instance] ref_name]]
    }
  }
  return $cells
}

# Probe: a hold buffer behind the reset's input buffer
if {[info exists ::env(RESET_GATE_PROBE)]} {
  set probe_path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports s_axis_tready] \
    -path_delay $delay] 0]
  set first [lindex [path_cells $probe_path] 0 0]
  set net [get_full_name [get_nets -of_objects [get_pins $first/Y]]]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_probe -net_name hold_probe_net
  estimate_parasitics -placement
  puts "reset_gates: probe buffer on $net"
}

set failures 0
set rows {}
foreach {reset ready} $gates {
  set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $ready] -path_delay $delay]
  if {[llength $paths] == 0} {
    puts "reset_gates: FAIL no $delay path from $reset to $ready"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {1e12 * [$path slack]}]
  set cells [path_cells $path]
  set delay_cells {}
  foreach cell $cells {
    lassign $cell name master
    if {[regexp {^hold} [lindex [split $name .] end]] || [regexp {^(HB|DLY)} $master]} {
      lappend delay_cells "$name ($master)"
    }
  }
  set verdict ok
  if {$slack < 0 || [llength $delay_cells]} {
    set verdict FAIL
    incr failures
  }
  puts [format "reset_gates: %-4s %s %-10s -> %-14s slack %7.1f ps, %d cells: %s" $verdict $check $reset $ready \
    $slack [llength $cells] [join [lmap cell $cells {lindex $cell 1}] " "]]
  foreach cell $delay_cells {
    puts "reset_gates: FAIL delay cell on the gate's branch: $cell"
  }
  lappend rows [format {{"reset": "%s", "ready": "%s", "slack_ps": %.1f, "cells": %d, "delay_cells": %d}} \
    $reset $ready $slack [llength $cells] [llength $delay_cells]]
}

set out [open $::env(REPORT_JSON) w]
puts $out [format "{\"check\": \"%s\", \"paths\": \[\n  %s\n\]}" $check [join $rows ",\n  "]]
close $out
if {$failures} {
  puts "reset_gates: $failures of [expr {[llength $gates] / 2}] gate paths fail"
  exit 1
}
puts "reset_gates: all [expr {[llength $gates] / 2}] gate paths pass ($check)"
