# Routing ECO: the nets of the router's last violations are routed again

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage routed both
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) \
  -clock $tech(min_clock_routing_layer)-$tech(max_routing_layer)

set report [open [file join $reports route_drc.rpt]]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
close $report
set nets {}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
# Faults at an SRAM's pin face: the nets of the pins within a few microns
# are routed again with the faulty ones, so the router has room to bring
# those pins out another way.
set report [open [file join $reports route_drc.rpt]]
set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set reach [dbu $layout(eco_pin_reach)]
foreach {match x1 y1 x2 y2} $boxes {
  set left [expr {[dbu $x1] - $reach}]
  set right [expr {[dbu $x2] + $reach}]
  set bottom [expr {[dbu $y1] - $reach}]
  set top [expr {[dbu $y2] + $reach}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# Hold trim
# The hold repairs time the inbound ports' paths on estimated wires and leave
# them about 20 ps above the hold margin once routed, one or two buffers a
# port. On extracted wires a hold buffer behind an input port's buffer is
# taken out where every path through it keeps hold_trim_floor of hold slack
# at the fast corner without the buffer and the wires on both its sides. Each path's spare slack is
# shared by the buffers on it, and the joined nets are routed again below.
# The gaps take one-site fillers, which carry nothing but the rails.
extract_parasitics -ext_model_file $tech(rcx_rules)
set eco_spef [file join $layout_dir route_eco.spef]
write_spef $eco_spef
read_spef $eco_spef
read_sdc $::env(LAYOUT_SDC)

proc is_hold_buffer {inst} {
  return [regexp {^hold(_shared)?[0-9]+$} [$inst getName]]
}

proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
  set values [regexp -all -inline {[-0-9.]+:[-0-9.]+} $text]
  if {[llength $values] == 0} {
    error "route_eco: no arrival at [get_full_name $pin]"
  }
  return [lmap value $values {lindex [split $value :] 0}]
}

# What taking a buffer out costs its paths, in ps: from the pin that drives
# it to the latest of its loads, wires included, the worst of rise and fall
proc trim_loss {inst} {
  set from ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$from eq ""} {
    error "route_eco: no driver ahead of [$inst getName]"
  }
  set start [fast_arrival $from]
  set loss 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set end [fast_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    foreach in $start out $end {
      set loss [expr {max($loss, $out - $in)}]
    }
  }
  return $loss
}

proc hold_slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

# Hold buffers below a net and the pins where their chains end
proc trim_chain {net} {
  set buffers {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lassign [trim_chain [[$load findITerm Y] getNet]] below below_ends
      lappend buffers [list $load $below_ends] {*}$below
      lappend ends {*}$below_ends
    } else {
      lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $buffers $ends]
}

set spare {}
set candidates {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }

  # scan_en is held at 0 in these constraints, and its hold buffers serve
  # the shift mode only.
  if {[$bterm getName] eq "scan_en"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set port_buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$port_buffer getMaster] getName]]} {
      continue
    }
    lassign [trim_chain [[$port_buffer findITerm Y] getNet]] buffers ends
    foreach end $ends {
      set slack [hold_slack_through [get_pins $end]]
      dict set spare $end [expr {$slack eq "" ? 0.0 : $slack - $layout(hold_trim_floor)}]
    }
    lappend candidates {*}$buffers
  }
}

set trimmed {}
# A buffer's room is looked at before its delay. The shift-mode repair can
# leave a hold buffer behind the scan_en port buffer, which has no arrival
# under the functional constraints and no room.
foreach entry $candidates {
  lassign $entry inst ends
  set room [tcl::mathfunc::min {*}[lmap end $ends {dict get $spare $end}]]
  if {$room <= 0} {
    continue
  }
  set delay [trim_loss $inst]
  if {$delay > $room} {
    continue
  }
  foreach end $ends {
    dict set spare $end [expr {[dict get $spare $end] - $delay}]
  }
  lappend trimmed $inst
}

global_route -start_incremental
foreach inst $trimmed {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set nets [$input getName] $input
}
filler_placement $layout(trim_fillers)
global_route -end_incremental
puts "route_eco: [llength $trimmed] of [llength $candidates] hold buffers behind the input ports taken out"

set rerouted 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "route_eco: $rerouted nets routed again"

detailed_route -output_drc [file join $reports route_eco_drc.rpt] -bottom_routing_layer $tech(min_routing_layer) \
  -top_routing_layer $tech(max_routing_layer) -verbose 1

save_stage route_eco
