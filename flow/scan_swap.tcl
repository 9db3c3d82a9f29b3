# Scan swap: every DFFHQN flop becomes the SDFH flop of the same drive and Vt

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the port scan_en has no net"
}

# Swap
# The SDFH twin has the flop's D, CLK and QN plus SE and SI, but a master
# swap needs equal pins, so each flop is made anew under its own name. SE
# joins scan_en now, SI stays open until the chains are stitched.
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|SDFH)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {$others ne {}} {
  error "scan_swap: [llength $others] flops have no scan twin, such as [lindex $others 0]"
}

set swapped 0
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped"

# Clock gates
# Their test enables come from scan_en in the RTL; any gate that lost it is
# joined again, so the whole gated tree shifts.
set gates 0
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] ne $scan_enable} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr rejoined
  }
}
puts "scan_swap: $gates clock gates, $rejoined joined to scan_en"

save_stage scan_swap
