# Scan order by clock leaf, sourced by the clock tree stage before hold repair
#
# Hold on a scan link is checked from the early launch clock to the late
# capture clock, and only the clock path that the two flops share is taken
# back. With the 5% derates, two neighbours on different branches of the tree
# differ by up to 15 ps before any real skew, which cost thousands of hold
# buffers on links with no logic. Each chain keeps its flops and its
# domains, and within a domain its flops are sorted by the depth-first order
# of their leaf clock nets, with the stitch order kept inside a leaf. Most
# links then stay under one leaf buffer, and the others join leaves that
# share a parent.

proc scan_reorder_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Depth-first order of the clock nets, children taken west to east
proc scan_reorder_visit {net port} {
  if {[dict exists $::scan_leaf_order [$net getName]]} {
    return
  }
  dict set ::scan_leaf_order [$net getName] [dict size $::scan_leaf_order]
  dict set ::scan_leaf_port [$net getName] $port
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
      continue
    }
    if {[scan_reorder_clock_input $inst] ne $iterm} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend children [list $x $y [$output getNet]]
  }
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    scan_reorder_visit [lindex $child 2] $port
  }
}

set ::scan_leaf_order {}
set ::scan_leaf_port {}
foreach port {lite_clk clk} {
  scan_reorder_visit [[$block findBTerm $port] getNet] $port
}

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer or inverter whose output drives nothing is dropped, and so on up
# its input, which clears the repair buffers of links that are gone.
proc scan_reorder_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [scan_reorder_driver $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_swept
    set net $input
  }
}

set ::scan_swept 0

# The chains as stitched, traced from each scan_in port through buffers,
# inverters and the lockup latch. The placement's repairs may drive a heavy
# link with a clock inverter (CKINVDC), which counts as an inverter.
proc scan_reorder_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $load]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $load]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_reorder: a chain goes on to [llength $found] places"
  }
  return [lindex $found 0]
}

set chains {}
for {set k 0} {$k < $layout(scan_chains)} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set latches {}
  while {1} {
    lassign [scan_reorder_next $net] kind object
    if {$kind eq "end"} {
      if {[$object getName] ne "scan_out\[$k\]"} {
        error "scan_reorder: chain $k ends at [$object getName]"
      }
      break
    }
    if {$kind eq "latch"} {
      lappend latches [$object getName]
      set net [[$object findITerm Q] getNet]
    } else {
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
  }
  lappend chains [list $flops $latches]
}

set reordered_json {}
set links_before 0
set links_after 0
set k 0
foreach chain $chains {
  lassign $chain flops latches

  # Domains in stitch order, each with the net that feeds its first SI
  set segments {}
  set segment {}
  set previous_leaf ""
  set previous_port ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set port [dict get $::scan_leaf_port [$leaf getName]]
    if {$previous_port ne "" && $port ne $previous_port} {
      lappend segments $segment
      set segment {}
    }
    if {$previous_leaf ne "" && $leaf ne $previous_leaf && $port eq $previous_port} {
      incr links_before
    }
    lappend segment [list $inst [dict get $::scan_leaf_order [$leaf getName]] [llength $segment]]
    set previous_leaf $leaf
    set previous_port $port
  }
  lappend segments $segment

  set names {}
  foreach segment $segments {
    set first [lindex $segment 0 0]
    set head_net [[$first findITerm SI] getNet]
    set last [lindex $segment end 0]
    set tail_net [[$last findITerm QN] getNet]

    # The chain's next element is the lockup latch's D pin or the input of
    # the port buffer that drives scan_out. Only that pin moves to the new
    # last flop: a repair buffer on the way may also drive functional loads
    # of the old last flop, and stays where it is.
    lassign [scan_reorder_next $tail_net] kind object
    if {$kind eq "latch"} {
      set onward [$object findITerm D]
    } elseif {$kind eq "end"} {
      set port_driver [scan_reorder_driver [$object getNet]]
      if {$port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        error "scan_reorder: [$object getName] has no port buffer"
      }
      set onward [[$port_driver getInst] findITerm A]
    } else {
      error "scan_reorder: chain $k goes on from [$last getName] to a flop of the same domain"
    }

    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $segment]]
    set previous_net $head_net
    set old_nets {}
    foreach entry $sorted {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      lappend names [json_string [$inst getName]]
    }
    lappend old_nets [$onward getNet]
    $onward disconnect
    $onward connect $previous_net
    set stage_inst [$onward getInst]
    if {[string match DLL* [[$stage_inst getMaster] getName]]} {
      [$stage_inst findITerm CLK] disconnect
      [$stage_inst findITerm CLK] connect [[[lindex $sorted end 0] findITerm CLK] getNet]
    }
    foreach net $old_nets {
      scan_reorder_sweep $net
    }
    set previous_leaf ""
    foreach entry $sorted {
      set leaf [lindex $entry 1]
      if {$previous_leaf ne "" && $leaf != $previous_leaf} {
        incr links_after
      }
      set previous_leaf $leaf
    }
  }

  set latch_names {}
  foreach latch $latches {
    lappend latch_names [json_string $latch]
  }
  lappend reordered_json [format {    {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "lockup_latches": [%s],
     "flops": [%s]}} $k $k [join $latch_names ", "] [join $names ", "]]
  incr k
}
write_json [file join $layout_dir scan_chains_cts.json] "\{\n  \"chains\": \[\n[join $reordered_json ",\n"]\n  \]\n\}"
puts "scan_reorder: links between leaf clock nets $links_before before, $links_after after; $::scan_swept repair cells dropped"
