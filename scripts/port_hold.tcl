# Hold repair on the inbound ports of the final database: hold buffers behind
# each input port's buffer, the hold slack left at the fast corner and the
# setup slack at the slow one, by bus

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
load_stage final both
set ::clock_tree_built 1
read_spef [file join $layout_dir final.spef]
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold(_shared)?[0-9]+$} [$inst getName]]
}

# Hold buffers in the fan-out of a net, through hold buffers only
proc hold_buffers_after {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      incr count
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr count [hold_buffers_after $output]
      }
    }
  }
  return $count
}

# Hold buffers on a port's paths up to and through its first logic cell, as
# the repair puts them on both sides of a select behind the port
proc hold_buffers_through_gate {net} {
  set seen {}
  set count 0
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_hold_buffer $inst]} {
        incr count
      } elseif {![string match BUF* [$master getName]]} {
        incr gates
      }
      if {$gates > 1} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $gates]
        }
      }
    }
  }
  return $count
}

proc worst_slack {port delay corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

set buses {}
set total 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffers [hold_buffers_after $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![is_hold_buffer $inst]} {
      incr buffers [hold_buffers_after [[$inst findITerm Y] getNet]]
    }
  }
  incr total $buffers
  set through [hold_buffers_through_gate $net]
  set hold [worst_slack $name min fast]
  set setup [worst_slack $name max slow]
  if {$hold eq "" || $setup eq ""} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses $bus [list $buffers $hold $setup $through]
}

puts "port_hold: $total hold buffers behind [llength [dict keys $buses]] input buses"
puts [format "%-16s %5s %7s %7s %9s %9s %9s %8s" bus ports buffers max worst_hold median_hold worst_setup via_gate]
set rows {}
foreach bus [lsort [dict keys $buses]] {
  set entries [dict get $buses $bus]
  set count [llength $entries]
  set buffers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
  set most [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set holds [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set setups [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set median [lindex $holds [expr {$count / 2}]]
  set through [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  puts [format "%-16s %5d %7d %7d %9.1f %9.1f %9.1f %8d" $bus $count $buffers $most [lindex $holds 0] $median \
    [lindex $setups 0] $through]
  lappend rows [format {"%s": {"ports": %d, "hold_buffers": %d, "most_on_a_port": %d, "worst_hold_ps": %.1f, "median_hold_ps": %.1f, "worst_setup_ps": %.1f, "hold_buffers_through_first_gate": %d}} \
    $bus $count $buffers $most [lindex $holds 0] $median [lindex $setups 0] $through]
}
write_json $::env(REPORT_JSON) "{\n  [join $rows ",\n  "]\n}"
