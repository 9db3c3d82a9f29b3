# Worst paths of one mode and check on the final database and its extracted
# parasitics: setup at the slow corner or hold at the fast corner
#
# Each session loads a single corner, because timing with several corners
# loaded can pick other reference pins for the port budgets.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
set mode $::env(REPORT_MODE)
set check $::env(REPORT_CHECK)
set paths 3
switch $check {
  setup {
    set corner slow
    set delay max
    set libs $::env(SLOW_LIBS)
  }
  hold {
    set corner fast
    set delay min
    set libs $::env(FAST_LIBS)
  }
  default {
    error "path_report: check $check is neither setup nor hold"
  }
}

foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [file join $layout_dir final.odb]
source $::tech(set_rc)
set ::clock_tree_built 1
read_spef [file join $layout_dir final.spef]
read_sdc $::env(REPORT_SDC)

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc is_sram {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc is_scan_input {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set cell [$pin instance]
  set name [get_property $pin lib_pin_name]
  if {[get_property $cell ref_name] eq $::layout(lockup_latch)} {
    return [expr {$name eq "D"}]
  }
  return [expr {$name eq "SI" && [llength [get_pins -quiet [get_full_name $cell]/SE]]}]
}

# Clock arrival at the launching register for the path's clock edge, late for
# setup and early for hold. The lockup latch launches on the falling edge.
proc launch_arrival {start clock edge} {
  foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set number {([-0-9.]+):([-0-9.]+)}
    set mark [expr {$edge eq "^" ? "\\^" : "v"}]
    if {![regexp "\\($clock $mark\\) r (?:---:---|$number) f (?:---:---|$number)" $text -> \
        rise_early rise_late fall_early fall_late]} {
      error "path_report: no arrival of $clock $edge at [get_full_name $pin]"
    }
    set early [expr {$rise_early ne "" ? $rise_early : $fall_early}]
    set late [expr {$rise_late ne "" ? $rise_late : $fall_late}]
    if {$early eq ""} {
      error "path_report: no arrival of $clock $edge at [get_full_name $pin]"
    }
    return [list $pin [expr {$::delay eq "max" ? $late : $early}]]
  }
  error "path_report: no clock pin on the instance of [get_full_name $start]"
}

proc pin_owner {pin} {
  if {[is_port $pin]} {
    return [list [get_full_name $pin] port]
  }
  set cell [$pin instance]
  return [list [get_full_name $cell] [get_property $cell ref_name]]
}

set ends [find_timing_paths -path_delay $delay -group_path_count $paths -sort_by_slack]
if {[llength $ends] < $paths} {
  error "path_report: [llength $ends] $check paths in $mode, expected $paths"
}

set entries {}
set rank 0
foreach end [lrange $ends 0 [expr {$paths - 1}]] {
  incr rank
  set start [$end startpoint]
  set finish [$end pin]
  set clock [get_name [$end source_clk]]
  set capture [ps [$end target_clk_delay]]
  set crpr [expr {abs([ps [$end crpr]])}]

  # Arcs of the data path, from the launching clock pin on
  set data [$end points]
  if {![regexp "$clock (\\^|v) " [[lindex $data 0] tag] -> edge]} {
    error "path_report: no launching edge of $clock in [[lindex $data 0] tag]"
  }
  set points {}
  set launch ""
  if {![is_port $start]} {
    lassign [launch_arrival $start $clock $edge] clock_pin arrival
    lappend points [list $clock_pin $arrival]
    set edge_time [ps [lindex [[$end source_clk] waveform] [expr {$edge eq "v"}]]]
    set launch [expr {$arrival - $edge_time}]
  }
  foreach point $data {
    lappend points [list [$point pin] [ps [$point arrival]]]
  }
  set worst {}
  set cells 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_pin from_time
    lassign $to to_pin to_time
    set arc_delay [expr {$to_time - $from_time}]
    set same [expr {![is_port $from_pin] && ![is_port $to_pin] && [$from_pin instance] eq [$to_pin instance]}]
    incr cells $same
    if {![llength $worst] || $arc_delay > [lindex $worst 1]} {
      lassign [pin_owner $from_pin] instance master
      set net [expr {$same ? "" : [get_full_name [get_nets -of_objects $to_pin]]}]
      set worst [list [expr {$same ? "cell" : "net"}] $arc_delay [get_full_name $from_pin] \
        [get_full_name $to_pin] $instance $master $net]
    }
  }
  if {![llength $worst]} {
    error "path_report: the path to [get_full_name $finish] has no arc"
  }

  # Cause, first rule that holds:
  #   scan link     the endpoint is a scan flop's SI or the lockup latch's D
  #   SRAM read     the path starts at an SRAM output
  #   SRAM setup    the path ends at an SRAM input (SRAM hold for hold)
  #   port budget   the path starts or ends at a port
  #   clock skew    the skew against the check, after pessimism removal, is at
  #                 least the tree's skew bound (clock_max_skew): capture early
  #                 for setup, capture late for hold
  #   logic depth   any other setup path (short path for hold)
  set skew ""
  if {$launch ne ""} {
    set skew [expr {($delay eq "max" ? $launch - $capture : $capture - $launch) - $crpr}]
  }
  if {[is_scan_input $finish]} {
    set cause "scan link"
  } elseif {[is_sram $start]} {
    set cause "SRAM read"
  } elseif {[is_sram $finish]} {
    set cause "SRAM $check"
  } elseif {[is_port $start] || [is_port $finish]} {
    set cause "port budget"
  } elseif {$skew ne "" && $skew >= $layout(clock_max_skew)} {
    set cause [expr {$delay eq "max" ? "clock skew (capture early)" : "clock skew (capture late)"}]
  } else {
    set cause [expr {$delay eq "max" ? "logic depth" : "short path"}]
  }

  lassign $worst kind arc_delay from to instance master net
  puts [format "path_report: %s %s %d: %.1f ps, %s to %s, %s; %s %.1f ps at %s (%s)" $mode $check $rank \
    [ps [$end slack]] [get_full_name $start] [get_full_name $finish] $cause $kind $arc_delay $instance $master]
  lappend entries [format {    {"rank": %d, "slack_ps": %.1f, "startpoint": %s, "endpoint": %s, "clock": %s,
     "launch_latency_ps": %s, "capture_latency_ps": %.1f, "crpr_ps": %.1f, "skew_ps": %s, "cells": %d,
     "dominant": {"kind": "%s", "delay_ps": %.1f, "from": %s, "to": %s, "instance": %s, "master": %s, "net": %s},
     "cause": "%s"}} \
    $rank [ps [$end slack]] [json_string [get_full_name $start]] [json_string [get_full_name $finish]] \
    [json_string $clock] [expr {$launch eq "" ? "null" : [format %.1f $launch]}] $capture $crpr \
    [expr {$skew eq "" ? "null" : [format %.1f $skew]}] $cells $kind $arc_delay [json_string $from] \
    [json_string $to] [json_string $instance] [json_string $master] [json_string $net] $cause]
}

write_json $::env(REPORT_JSON) [format {{
  "mode": "%s",
  "check": "%s",
  "corner": "%s",
  "sdc": %s,
  "paths": [
%s
  ]
}} $mode $check $corner [json_string $::env(REPORT_SDC)] [join $entries ",\n"]]
