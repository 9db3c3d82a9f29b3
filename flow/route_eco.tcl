# Routing ECO: the nets of the router's last violations are routed again

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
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

# Routed tree trim
# The tree stage balances the trees on estimated wires. Routed, the core
# mean moved 16 to 28 ps from that estimate and the lite mean and the SRAM
# clock pins by other amounts, so the lite offset and the SRAM leads missed
# their aims by up to 28 ps. With routed_tree_trim the lite tree's balance
# buffers and each SRAM's clock buffer and gate change threshold voltage on
# the extracted wires. A flavor keeps the cell's footprint and pins, so no
# wire moves. A choice that takes the block's worst setup or hold slack
# under the lower of its value before and trim_slack_floor is not kept.
proc flavor {master step} {
  set flavors {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return $master
  }
  set index [expr {[lsearch $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return $master
  }
  return $stem[lindex $flavors $index]
}

proc register_mean {clock corner} {
  set rams [clock_report_rams]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] in $rams} {
      continue
    }
    lassign [clock_report_arrival $pin $corner $clock] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$total / $count}]
}

proc ram_arrival {pin} {
  lassign [clock_report_arrival $pin slow core_clk] early late
  return [expr {($early + $late) / 2.0}]
}

proc lite_cost {core_mean} {
  return [expr {abs([register_mean lite_clk slow] - $core_mean)}]
}

# A lead under the aim counts double, since the SRAM inputs' hold then needs
# buffers.
proc ram_cost {pin core_mean aim} {
  set lead [expr {$core_mean - [ram_arrival $pin]}]
  return [expr {$lead < $aim ? 2.0 * ($aim - $lead) : $lead - $aim}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "route_eco: [$net getName] has no driver"
}

proc worst_slacks {} {
  return [list [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -max]]}] \
    [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -min]]}]]
}

# Each choice is a list of instance and master pairs. The choices are tried
# at the lowest cost first, and the first that keeps the slacks is kept.
proc trim_choose {choices cost floor} {
  set masters [lmap pair [lindex $choices 0] {[[lindex $pair 0] getMaster] getName}]
  lassign [worst_slacks] setup_before hold_before
  set setup_floor [expr {min($setup_before, $floor)}]
  set hold_floor [expr {min($hold_before, $floor)}]
  set ranked {}
  foreach choice $choices {
    foreach pair $choice {
      lassign $pair inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    lappend ranked [list [{*}$cost] $choice]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry value choice
    foreach pair $choice {
      lassign $pair inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    lassign [worst_slacks] setup hold
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      return $choice
    }
  }
  foreach pair [lindex $choices 0] master $masters {
    [lindex $pair 0] swapMaster [[ord::get_db] findMaster $master]
  }
  return [lindex $choices 0]
}

if {[info exists layout(routed_tree_trim)] && $layout(routed_tree_trim)} {
  set core_mean [register_mean core_clk slow]

  # Lite tree: the first k balance buffers one flavor slower or faster
  set balance {}
  foreach inst [$block getInsts] {
    if {[string match lite_balance* [$inst getName]]} {
      lappend balance $inst
    }
  }
  set choices [list [lmap inst $balance {list $inst [[$inst getMaster] getName]}]]
  foreach step {1 -1} {
    for {set count 1} {$count <= [llength $balance]} {incr count} {
      set choice {}
      foreach inst $balance {
        set master [[$inst getMaster] getName]
        if {[llength $choice] < $count} {
          set master [flavor $master [expr {-$step}]]
        }
        lappend choice [list $inst $master]
      }
      lappend choices $choice
    }
  }
  set before [expr {[register_mean lite_clk slow] - $core_mean}]
  trim_choose $choices [list lite_cost $core_mean] $layout(trim_slack_floor)
  puts [format "route_eco: lite mean %+.1f ps of the core mean at slow after the trim of %d balance buffers, was %+.1f" \
    [expr {[register_mean lite_clk slow] - $core_mean}] [llength $balance] $before]

  # SRAM clocks: buffer and gate, each in three flavors
  foreach ram [clock_report_rams] {
    set gate [[driver_of [[[$block findInst $ram] findITerm clk] getNet]] getInst]
    set buffer [[driver_of [[$gate findITerm CLK] getNet]] getInst]
    set choices {}
    foreach buffer_step {0 1 -1} {
      foreach gate_step {0 1 -1} {
        lappend choices [list [list $buffer [flavor [[$buffer getMaster] getName] $buffer_step]] \
          [list $gate [flavor [[$gate getMaster] getName] $gate_step]]]
      }
    }
    set pin [get_pins $ram/clk]
    set before [expr {$core_mean - [ram_arrival $pin]}]
    set choice [trim_choose $choices [list ram_cost $pin $core_mean $layout(ram_clock_lead)] $layout(trim_slack_floor)]
    puts [format "route_eco: %s leads by %.1f ps at slow as %s, was %.1f" $ram \
      [expr {$core_mean - [ram_arrival $pin]}] [join [lmap pair $choice {lindex $pair 1}] " and "] $before]
  }
  read_sdc $::env(LAYOUT_SDC)
}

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
