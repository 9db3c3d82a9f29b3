# Setup endpoints of the placed database by class, clocks still ideal, as
# the placement stage times them (SDC times in ps, path slacks in seconds): worst slack, total negative slack, failing
# endpoints and endpoints within 5% of the core period
#
# A path is classed by the first rule it meets: both ends ports (the
# reset-to-ready gates), the enable of an SRAM's clock gate, the enable of
# a register bank's clock gate, launch and capture clocks that differ (crossings),
# an SRAM output at its start, a port at either end, an FMA register at its
# end (u_fma), the accumulator's adders (u_acc), and the rest.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
load_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "placed"}]
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

set period [get_property [get_clocks core_clk] period]
set margin [expr {0.05 * $period}]
set classes {reset_to_ready sram_gate bank_gate crossing sram_output port fma accumulator other}

proc sram_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# A clock gate's enable, and whether the gate clocks an SRAM
proc gate_class {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]] || [get_name $pin] ne "ENA"} {
    return ""
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return sram_gate
      }
    }
  }
  return bank_gate
}

proc path_class {path} {
  set start [$path startpoint]
  set end [$path pin]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  if {$start_port && $end_port} {
    return reset_to_ready
  }
  set gate [gate_class $end]
  if {$gate ne ""} {
    return $gate
  }
  set source [$path source_clk]
  set target [$path target_clk]
  if {$source ne "NULL" && $target ne "NULL" && [get_name $source] ne [get_name $target]} {
    return crossing
  }
  if {[sram_pin $start]} {
    return sram_output
  }
  if {$start_port || $end_port} {
    return port
  }
  set name [get_full_name $end]
  if {[string match *u_fma.* $name]} {
    return fma
  }
  if {[string match u_acc.* $name]} {
    return accumulator
  }
  return other
}

foreach class $classes {
  dict set worst $class ""
  dict set tns $class 0.0
  dict set failing $class 0
  dict set near $class 0
  dict set example $class ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {0.3 * $period}]]
foreach path $paths {
  set slack [expr {1e12 * [$path slack]}]
  set class [path_class $path]
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "[get_full_name [$path startpoint]] -> [get_full_name [$path pin]]"
  }
  if {$slack < $margin} {
    dict incr near $class
  }
  if {$slack < 0} {
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
    dict incr failing $class
  }
}

set total_wns [sta::worst_slack -max]
set total_tns [sta::total_negative_slack -max]
puts [format "path_classes: core period %.0f ps, WNS %.1f ps, TNS %.1f ps, %d endpoints within %.1f ps of failing" \
  $period $total_wns $total_tns [tcl::mathop::+ {*}[dict values $near]] $margin]
puts [format "%-15s %9s %10s %8s %8s  %s" class wns_ps tns_ps failing within worst_path]
set rows {}
foreach class $classes {
  set wns [dict get $worst $class]
  set shown [expr {$wns eq "" ? "-" : [format %.1f $wns]}]
  puts [format "%-15s %9s %10.1f %8d %8d  %s" $class $shown [dict get $tns $class] [dict get $failing $class] \
    [dict get $near $class] [dict get $example $class]]
  lappend rows [format {"%s": {"wns_ps": %s, "tns_ps": %.1f, "failing": %d, "within_margin": %d}} $class \
    [expr {$wns eq "" ? "null" : [format %.1f $wns]}] [dict get $tns $class] [dict get $failing $class] \
    [dict get $near $class]]
}
set out [open $::env(REPORT_JSON) w]
puts $out [format "{\"period_ps\": %.1f, \"wns_ps\": %.1f, \"tns_ps\": %.1f, \"margin_ps\": %.1f,\n %s}" \
  $period $total_wns $total_tns $margin [join $rows ",\n "]]
close $out
