# Shared hold delay behind the inbound port buffers, before the hold repair

# The hold repair buffers each register behind an inbound port on a branch
# of its own, although a data bit feeds two or more registers that miss hold
# by similar amounts. Where all of them miss the hold margin, the bit gets a
# chain of port_hold_buffer cells right behind its port buffer instead, one
# cell a round while that is still so, and the repair only tops up the
# registers that need more.

# Inbound bits
set port_hold_bits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $port_net eq "NULL"} {
    continue
  }
  set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] != 1} {
    continue
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]
  if {![string match BUF* [[$port_buffer getMaster] getName]] || $net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  lappend port_hold_bits [list [$bterm getName] $port_buffer]
}

# Slack from a port over both corners, in ps: hold at each endpoint, the worst setup
proc sink_hold_slacks {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1]
  return [lmap path $paths {expr {1e12 * [$path slack]}}]
}

proc port_setup_slack {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  return [expr {[llength $paths] ? 1e12 * [[lindex $paths 0] slack] : 1e6}]
}

# Chains
# A round adds one buffer behind the port buffer of every bit still in play
# and times them all together. A buffer that leaves the port's paths with
# less than port_hold_setup of setup slack is taken out again, and the bit
# keeps the chain it had.
set port_hold_added 0
set port_hold_undone 0
set port_hold_active $port_hold_bits
for {set round 0} {$round < $layout(port_hold_chain) && [llength $port_hold_active]} {incr round} {
  set inserted {}
  foreach bit $port_hold_active {
    lassign $bit name port_buffer
    set slacks [sink_hold_slacks $name]
    if {[llength $slacks] < 2 || [tcl::mathfunc::max {*}$slacks] >= $layout(hold_margin)} {
      continue
    }
    insert_buffer -net [[[$port_buffer findITerm Y] getNet] getName] -buffer_cell $layout(port_hold_buffer) \
      -buffer_name hold_shared -net_name hold_shared
    lappend inserted $bit
  }
  estimate_parasitics -placement

  set port_hold_active {}
  set undone 0
  foreach bit $inserted {
    lassign $bit name port_buffer
    if {[port_setup_slack $name] >= $layout(port_hold_setup)} {
      lappend port_hold_active $bit
      continue
    }
    # The new buffer is the only load of the port buffer and drives the
    # chain's old input net.
    set output [$port_buffer findITerm Y]
    set net [$output getNet]
    set buffer [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set chain [[$buffer findITerm Y] getNet]
    $output disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $output connect $chain
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  incr port_hold_added [expr {[llength $inserted] - $undone}]
  incr port_hold_undone $undone
  puts "port_hold: round $round, [llength $inserted] bits took a buffer, $undone taken out again for setup"
}
puts "port_hold: $port_hold_added shared hold buffers ahead of the fan-out of [llength $port_hold_bits] inbound bits,\
 $port_hold_undone taken out for setup"
