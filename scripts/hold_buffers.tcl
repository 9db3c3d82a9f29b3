# Hold buffers of a layout database, on scan links and on functional paths
#
# The hold repair names its buffers hold<N>, and the clock tree stage names
# those it shares ahead of an inbound bit's fan-out hold_shared<N>. A buffer
# counts as a scan link when every load at the end of its chain of hold
# buffers is the SI pin of a scan flop or the D pin of the lockup latch. A
# functional buffer is classed by the cell that starts its chain: an input
# port's buffer, an SRAM, or a register or gate inside the block; and apart
# from that, a chain that ends on SRAM pins counts as an SRAM input.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold(_shared)?[0-9]+$} [$inst getName]]
}

proc is_scan_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $::layout(lockup_latch)} {
    return [expr {$pin eq "D"}]
  }
  return [expr {$pin eq "SI" && [$master findMTerm SE] ne "NULL"}]
}

# 1 when the buffer's chain ends on scan inputs only
proc on_scan_link {inst} {
  if {[dict exists $::scan_link $inst]} {
    return [dict get $::scan_link $inst]
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set result [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
  if {$result} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      if {[is_hold_buffer $load] ? ![on_scan_link $load] : ![is_scan_load $iterm]} {
        set result 0
        break
      }
    }
    if {$loads == 0} {
      set result 0
    }
  }
  dict set ::scan_link $inst $result
  return $result
}

# Scan flops, the tied-off spare flops aside
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $layout(spare_prefix)* [$inst getName]]} {
    continue
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  error "hold_buffers: no scan flop in $::env(REPORT_DB)"
}

# Hold buffers
set scan_link {}
set buffers {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    error "hold_buffers: [$inst getName] is a $master, not a buffer"
  }
  lappend buffers $inst
}
set scan 0
set shared 0
set masters {}
foreach inst $buffers {
  incr scan [on_scan_link $inst]
  incr shared [string match hold_shared* [$inst getName]]
  dict incr masters [[$inst getMaster] getName]
}
set functional [expr {[llength $buffers] - $scan}]

# Where a functional buffer's chain starts and ends
proc chain_source {inst} {
  while {[is_hold_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return other
    }
    if {[llength [$net getBTerms]]} {
      return inbound_port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return other
    }
    set inst $driver
  }
  if {[[$inst getMaster] isBlock]} {
    return sram_output
  }
  set input [$inst findITerm A]
  if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach bterm [[$input getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return inbound_port
      }
    }
  }
  return register
}

proc ends_on_sram {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || ([is_hold_buffer $load] && [ends_on_sram $load])} {
      return 1
    }
  }
  return 0
}

set classes [dict create inbound_port 0 sram_output 0 sram_input 0 register 0 other 0]
foreach inst $buffers {
  if {[on_scan_link $inst]} {
    continue
  }
  set class [chain_source $inst]
  if {$class eq "register" && [ends_on_sram $inst]} {
    set class sram_input
  }
  dict incr classes $class
}

# The repairs' own counts, for comparison
set logged 0
foreach log $::env(REPORT_LOGS) {
  set channel [open $log]
  set text [read $channel]
  foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers} $text] {
    incr logged $count
  }
  foreach {line count} [regexp -all -inline -line {^port_hold: (\d+) shared hold buffers} $text] {
    incr logged $count
  }
  close $channel
}
if {[llength $buffers] > $logged} {
  error "hold_buffers: [llength $buffers] hold buffers in the database, but the repair logs insert $logged"
}

puts [format "hold_buffers: %d scan flops; %d hold buffers, %d on scan links and %d on functional paths (logs: %d inserted)" \
  $scan_flops [llength $buffers] $scan $functional $logged]
puts [format "hold_buffers: functional from inbound ports %d, from SRAM outputs %d, into SRAM inputs %d, between registers %d, other %d" \
  {*}[dict values $classes]]
puts "hold_buffers: $shared shared ahead of the fan-out of inbound bits"
set by_class [join [lmap {name count} $classes {format {"%s": %d} $name $count}] ", "]
set by_master [join [lmap {name count} $masters {format {"%s": %d} $name $count}] ", "]
write_json $::env(REPORT_JSON) [format {{
  "scan_flops": %d,
  "hold_buffers": %d,
  "scan_links": %d,
  "functional": %d,
  "shared_inbound": %d,
  "logged_insertions": %d,
  "functional_classes": {%s},
  "masters": {%s}
}} $scan_flops [llength $buffers] $scan $functional $shared $logged $by_class $by_master]
