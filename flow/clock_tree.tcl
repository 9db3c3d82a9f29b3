# Clock trees of core_clk and lite_clk, then setup and hold repair at both corners

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage repaired both
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer $layout(clock_wire_layer)
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock gates
# Each macro is clocked through a clock gate of its own. The tree builder
# would give the ten gates a tree of their own, clocked far from the flops,
# so their clock inputs come off the net here and join the register tree once
# it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate_output [driver_of [[$inst findITerm clk] getNet]]
    if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
      error "clock_tree: [$inst getName] is not clocked through a clock gate"
    }
    set gate [$gate_output getInst]
    set pin [$gate findITerm CLK]
    lappend rams [list $inst $gate [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $layout(clock_root_buffer) -buf_list $layout(clock_buffers) \
  -sink_clustering_size $layout(clock_cluster_size) -sink_clustering_max_diameter $layout(clock_cluster_diameter) \
  -max_skew $layout(clock_max_skew) -apply_ndr $layout(clock_ndr)

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm getMTerm] eq [$master findMTerm CLK] && [string match SDFH* [$master getName]]}]
}

# A leaf net drives flop clock pins from a tree buffer. Its parent is the net
# into that buffer, one buffer delay earlier.
set leaf_parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[is_register_pin $iterm]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  lappend leaf_parents [list $parent $x $y]
}
puts "clock_tree: [llength $leaf_parents] leaf buffers with flops"

proc tree_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return gated
    }
    set net [$input getNet]
  }
}

# SRAM clock drivers
# Each SRAM clock pin loads 25 fF, as much as 40 flops. Hung straight on a
# tree net it slowed every register below that net by up to 50 ps, so each
# SRAM's gate stands beside its clock pin, in the size ram_gate_cell, with a
# buffer of its own ahead of it. The buffer's input joins the parent net of
# the nearest ungated leaf buffer of the clk tree and moves a level further
# up, at most ram_clock_levels times, toward an aim of ram_clock_lead ahead
# of the mean register arrival at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_tree: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAM taps
# A buffer beside its SRAM hangs the whole distance to the tree on the tree
# net that it joins. On feu_kf256 two SRAM buffers added 24 fF of wire to
# the trunk of 2,217 registers, which then came 27 ps late, and the gate
# collapse and leaf trims below only partly made up for it. With ram_clock_tap
# the buffer stands beside the driver of the net it joins, so that net grows
# by a pin, and the long wire runs on the buffer's own net to the gate.
proc place_ram_tap {buffer net} {
  if {![info exists ::layout(ram_clock_tap)] || !$::layout(ram_clock_tap)} {
    return
  }
  lassign [[[driver_of $net] getInst] getLocation] x y
  $buffer setLocation $x $y
}

set ram_buffer_master [[ord::get_db] findMaster $layout(ram_clock_buffer)]
set ram_gate_master [[ord::get_db] findMaster $layout(ram_gate_cell)]
set ram_drivers {}
foreach ram $rams {
  lassign $ram inst gate old_net
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set gate_x [expr {[$pin_box xMin] - [dbu $layout(ram_clock_buffer_offset)] - [$ram_gate_master getWidth]}]
  set pin_x [expr {$gate_x - [$ram_buffer_master getWidth]}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach candidate $leaf_parents {
    lassign $candidate net x y
    if {[tree_root $net] ne "clk"} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_tree: no leaf of the clk tree for [$inst getName]"
  }
  $gate swapMaster $ram_gate_master
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  set name "ram_clkbuf_[llength $ram_drivers]"
  set buffer [odb::dbInst_create $block $ram_buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  place_ram_tap $buffer $best
  set ram_net [odb::dbNet_create $block "ram_clknet_[llength $ram_drivers]"]
  $ram_net setSigType CLOCK
  [$buffer findITerm Y] connect $ram_net
  [$gate findITerm CLK] connect $ram_net
  [$buffer findITerm A] connect $best
  lappend ram_drivers [list $inst $buffer $best]
}
global_connect
detailed_placement

# A level higher up can clock the SRAM far earlier than the aim: on the
# compact outline one SRAM came out 155 ps ahead, and its outputs then took
# hundreds of hold buffers. So the climb stops at the aim, and the level
# nearest the aim is kept, which may be the one below it.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set ram_aim [expr {$core_mean - $layout(ram_clock_lead)}]
foreach entry $ram_drivers {
  lassign $entry inst buffer net
  set pin [get_pins [$inst getName]/clk]
  set arrival [pin_arrival $pin slow]
  set best_net $net
  set best_error [expr {abs($arrival - $ram_aim)}]
  for {set level 0} {$level < $layout(ram_clock_levels) && $arrival > $ram_aim} {incr level} {
    set driver [driver_of $net]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    [$buffer findITerm A] disconnect
    set net [$input getNet]
    [$buffer findITerm A] connect $net
    place_ram_tap $buffer $net
    estimate_parasitics -placement
    set arrival [pin_arrival $pin slow]
    if {abs($arrival - $ram_aim) < $best_error} {
      set best_net $net
      set best_error [expr {abs($arrival - $ram_aim)}]
    }
  }
  if {$net ne $best_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    place_ram_tap $buffer $best_net
    estimate_parasitics -placement
  }

  # A level moves the pin by 20 to 30 ps, so the buffer then takes the size
  # that lands it nearest the aim.
  set size [[$buffer getMaster] getName]
  if {[info exists layout(ram_clock_buffer_sizes)]} {
    set best_error [expr {abs([pin_arrival $pin slow] - $ram_aim)}]
    foreach candidate $layout(ram_clock_buffer_sizes) {
      $buffer swapMaster [[ord::get_db] findMaster $candidate]
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $pin slow] - $ram_aim)}]
      if {$error < $best_error} {
        set size $candidate
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
  }
  puts [format "clock_tree: %s on %s by %s as %s, %.1f ps against a mean of %.1f ps" [$inst getName] \
    [$best_net getName] [$buffer getName] $size [pin_arrival $pin slow] $core_mean]
}
if {[info exists layout(ram_clock_tap)] && $layout(ram_clock_tap)} {
  detailed_placement
  estimate_parasitics -placement
}

# The clock port that a tree net comes from, through buffers and gates
proc source_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Gated banks
# A clock gate's registers hang below the gate and the buffers that the tree
# builder puts after it. It gave each of the front end's 32-register banks a
# buffer after its gate and a second level of leaf buffers, and with the port
# buffers held at the west edge these banks came 25 to 36 ps after the routed
# core mean, beyond the 30 ps that the plan allows. A bank whose mean arrival
# at the slow corner lies more than gate_collapse_margin after the core mean
# loses the buffer after its gate: the gate drives the leaf buffers itself,
# in the size of gate_sizes that lands the bank nearest the core mean. In
# 2.1 the tree builder gave many new gates their leaf buffers directly, and
# those came out up to 43 ps late behind an ICGx1 at the tree stage; such a
# gate is only sized.
proc gate_bank_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_register_pin $iterm]} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[gate_bank_registers [$output getNet]]
    }
  }
  return $pins
}

proc gate_bank_mean {inst} {
  set registers [gate_bank_registers [[$inst findITerm GCLK] getNet]]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [pin_arrival $pin slow]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc all_buffers {iterms} {
  foreach iterm $iterms {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc collapse_late_gates {margin sizes} {
  set block [ord::get_db_block]
  set core_mean [mean_clock_arrival core_clk slow]
  set collapsed {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [source_port $gated] ne "clk" || [llength [gate_bank_registers $gated]] == 0} {
      continue
    }
    set mean [gate_bank_mean $inst]
    if {$mean <= $core_mean + $margin} {
      continue
    }
    # A gate that drives its leaf buffers already is only sized. Otherwise
    # it must drive one buffer, which drives buffers only.
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] > 1 && [all_buffers $loads]} {
      lappend collapsed [list $inst $mean "" [llength $loads]]
      continue
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    set leaves [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![all_buffers $leaves]} {
      continue
    }
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $gated
    }
    set root_name [$root getName]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    lappend collapsed [list $inst $mean $root_name [llength $leaves]]
  }
  estimate_parasitics -placement
  # Each collapsed gate takes the size that lands its bank nearest the core mean.
  foreach entry $collapsed {
    lassign $entry inst before root_name leaf_count
    set best ""
    set best_error 1e30
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs([gate_bank_mean $inst] - $core_mean)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set removed [expr {$root_name eq "" ? "" : " without $root_name"}]
    puts [format "clock_tree: %s drives its %d leaf buffers%s, as %s: bank %+.1f ps of the core mean, was %+.1f" \
      [$inst getName] $leaf_count $removed $best [expr {[gate_bank_mean $inst] - $core_mean}] [expr {$before - $core_mean}]]
  }
  puts [format "clock_tree: %d gates drive their leaves directly, core mean %.1f ps" [llength $collapsed] \
    [mean_clock_arrival core_clk slow]]
}

collapse_late_gates $layout(gate_collapse_margin) $layout(gate_sizes)

# Late leaves
# After that, a leaf buffer of the core tree whose registers' mean arrival lies more than
# leaf_trim_margin after the core mean takes the size of leaf_sizes that
# lands them nearest it.
proc leaf_mean {registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [pin_arrival $pin slow]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc trim_late_leaves {margin sizes climb_levels} {
  set block [ord::get_db_block]
  set core_mean [mean_clock_arrival core_clk slow]
  set leaves {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[is_register_pin $iterm]} {
        lappend registers [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
    if {[llength $registers] == 0 || [source_port $net] ne "clk"} {
      continue
    }
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [pin_arrival $pin slow]}]
    }
    set mean [expr {$total / [llength $registers]}]
    if {$mean > $core_mean + $margin} {
      lappend leaves [list [$driver getInst] $registers $mean]
    }
  }
  foreach entry $leaves {
    lassign $entry buffer registers before
    set start [[$buffer getMaster] getName]
    set best $start
    set best_error 1e30
    foreach size [concat [list $start] $sizes] {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + [pin_arrival $pin slow]}]
      }
      set error [expr {abs($total / [llength $registers] - $core_mean)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement

    # A leaf still late climbs the ungated tree a level at a time, as long
    # as that brings it nearer the mean. Inside a gated branch the climbs
    # loaded the gate's net and slowed the branch's other leaves.
    set input [$buffer findITerm A]
    set start_net [$input getNet]
    set climbed 0
    while {$climbed < $climb_levels && [leaf_mean $registers] > $core_mean + $margin} {
      set parent [driver_of [$input getNet]]
      if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]
          || [tree_root [[[$parent getInst] findITerm A] getNet]] ne "clk"} {
        break
      }
      set here [$input getNet]
      set error [expr {abs([leaf_mean $registers] - $core_mean)}]
      $input disconnect
      $input connect [[[$parent getInst] findITerm A] getNet]
      estimate_parasitics -placement
      if {abs([leaf_mean $registers] - $core_mean) >= $error} {
        $input disconnect
        $input connect $here
        estimate_parasitics -placement
        break
      }
      incr climbed
    }
    # A level can jump past the mean by as much as the leaf was late: one
    # leaf of feu_kf256 went from 31 ps late to 33 ps early. A climb that
    # lands more than leaf_climb_limit before the mean is undone, since an
    # early leaf costs hold.
    if {$climbed > 0 && [info exists ::layout(leaf_climb_limit)]
        && [leaf_mean $registers] < $core_mean - $::layout(leaf_climb_limit)} {
      $input disconnect
      $input connect $start_net
      estimate_parasitics -placement
      set climbed 0
    }
    puts [format "clock_tree: leaf %s of %d registers at %+.1f ps of the core mean, %s to %s, %d levels up, now %+.1f ps" \
      [$buffer getName] [llength $registers] [expr {$before - $core_mean}] $start $best $climbed \
      [expr {[leaf_mean $registers] - $core_mean}]]
  }
  puts "clock_tree: [llength $leaves] late leaves"
}

trim_late_leaves $layout(leaf_trim_margin) $layout(leaf_sizes) $layout(leaf_climb_levels)

# Tree balance
# The lite tree has 238 sinks and comes out far shorter than the core tree.
# Buffers between the lite_clk port and its tree bring its mean arrival to
# the core tree's at the slow corner, so paths between the domains see no
# more skew than paths inside one. Routed, the core tree's mean comes out
# about 28 ps earlier than this stage estimates it and the small lite tree's
# about 4 ps, so the lite mean is aimed tree_balance_target below the core
# mean here. A balance buffer moves it by about tree_balance_step, so the
# buffers stop within half a step below the aim, and the first buffer after
# the port then takes the size of tree_balance_trim, slower or faster, that
# lands nearest it.
set lite_net [[$block findBTerm lite_clk] getNet]
set lite_root [[lindex [$lite_net getITerms] 0] getInst]
lassign [$lite_root getLocation] lite_x lite_y
set lite_aim [expr {[mean_clock_arrival core_clk slow] - $layout(tree_balance_target)}]
set balance_buffers 0
while {[mean_clock_arrival lite_clk slow] < $lite_aim - $layout(tree_balance_step) / 2.0} {
  if {$balance_buffers >= $layout(tree_balance_buffers)} {
    error "clock_tree: lite tree still early after $balance_buffers buffers"
  }
  insert_buffer -net [$lite_net getName] -buffer_cell $layout(tree_balance_cell) \
    -location [list [microns $lite_x] [microns $lite_y]] -buffer_name lite_balance -net_name lite_balance
  incr balance_buffers
  estimate_parasitics -placement
}
if {$balance_buffers > 0} {
  set trimmed [[lindex [$lite_net getITerms] 0] getInst]
  set best_master ""
  set best_error 1e30
  foreach name $layout(tree_balance_trim) {
    $trimmed swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set error [expr {abs([mean_clock_arrival lite_clk slow] - $lite_aim)}]
    if {$error < $best_error} {
      set best_master $name
      set best_error $error
    }
  }
  $trimmed swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  puts [format "clock_tree: lite aim %.1f ps, %s as %s, %.1f ps off" $lite_aim [$trimmed getName] $best_master \
    $best_error]
}
foreach corner {slow fast} {
  puts [format "clock_tree: %s mean arrival core_clk %.1f ps, lite_clk %.1f ps after %d buffers" $corner \
    [mean_clock_arrival core_clk $corner] [mean_clock_arrival lite_clk $corner] $balance_buffers]
}
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the built tree.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $reports cts_skew_before_repair.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
hold_reset_gates 1
repair_timing -setup -setup_margin $layout(setup_margin)
source [file join [file dirname [info script]] port_hold.tcl]
repair_timing -hold -hold_margin $layout(hold_margin)
hold_reset_gates 0
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports cts_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > [file join $reports cts_hold.rpt]
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage cts
