# Scan stitch: eight chains in placement order, then incremental placement

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage global_place
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
[[$block findBTerm scan_en] getNet] setDoNotTouch 1

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Clock domains
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk lite_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $port [microns $x] [microns $y]]
}

# Order
# The lite_clk flops come first and the core_clk flops after them, so only
# the chain that holds the boundary crosses between the domains, once. Within
# a domain the flops are taken in 10 um columns from west to east, up one
# column and down the next.
set column_width 10.0
proc serpentine {a b} {
  set column_a [expr {int([lindex $a 2] / $::column_width)}]
  set column_b [expr {int([lindex $b 2] / $::column_width)}]
  if {$column_a != $column_b} {
    return [expr {$column_a - $column_b}]
  }
  set dy [expr {[lindex $a 3] - [lindex $b 3]}]
  if {$column_a % 2} {
    set dy [expr {-$dy}]
  }
  if {$dy != 0} {
    return [expr {$dy > 0 ? 1 : -1}]
  }
  return [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]]
}
set ordered {}
foreach port {lite_clk clk} {
  set domain {}
  foreach flop $flops {
    if {[lindex $flop 1] eq $port} {
      lappend domain $flop
    }
  }
  lappend ordered {*}[lsort -command serpentine $domain]
}

# Stitch
# SI takes the previous flop's QN, so the chains invert. Where a chain leaves
# the lite_clk flops for the core_clk flops, a latch that is transparent
# while the launching clock is low holds the bit for half a cycle.
set chain_count $layout(scan_chains)
set total [llength $ordered]
set latch_master [$db findMaster $layout(lockup_latch)]
set chains_json {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set chain [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net "scan_in\[$k\]"]
    $scan_in connect $previous_net
  }
  set previous_port ""
  set previous_flop ""
  set names {}
  set latches {}
  foreach flop $chain {
    lassign $flop inst port x y
    if {$previous_port ne "" && $port ne $previous_port} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [new_net "scan_lockup_${k}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      lappend latches [json_string [$latch getName]]
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net "scan_q_[$inst getName]"]
      $output connect $previous_net
    }
    set previous_port $port
    set previous_flop $inst
    lappend names [json_string [$inst getName]]
  }

  # The RTL ties scan_out low, through a port buffer or straight from a tie
  # cell. The tie is cut and the chain's last QN takes its place.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    set tie_driver [driver_of $tie_net]
    if {$tie_driver eq "NULL" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$k\] is driven by more than a tie"
    }
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$k\] is driven by more than a tie"
      }
      set tie_net $out_net
    }
    $scan_out disconnect
    $scan_out connect $previous_net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    odb::dbInst_destroy [[driver_of $tie_net] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts "scan_stitch: chain $k, [llength $names] flops, [llength $latches] lockup latches"
  lappend chains_json [format {    {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "lockup_latches": [%s],
     "flops": [%s]}} $k $k [join $latches ", "] [join $names ", "]]
}
global_connect
write_json [file join $layout_dir scan_chains.json] "\{\n  \"chains\": \[\n[join $chains_json ",\n"]\n  \]\n\}"

# Incremental placement
set guides [hold_guides]
global_placement -incremental -timing_driven -density $layout(density)
release_guides $guides

save_stage stitch
