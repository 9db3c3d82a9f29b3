# Worst path through each top-level port of the final database, and the wire
# between the port and its first or last cell
#
# Load one corner only, slow for setup or fast for hold: with both corners
# loaded the port budgets can be timed from other reference pins.

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
set_thread_count 4
set mode $::env(REPORT_MODE)
set check $::env(REPORT_CHECK)
switch $check {
  setup {
    set corner slow
    set delay max
    set libs $::env(SLOW_LIBS)
  }
  hold {
    set corner fast
    set delay min
    set libs $::env(FAST_LIBS)
  }
  default {
    error "port_paths: check $check is neither setup nor hold"
  }
}

foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [file join $layout_dir final.odb]
source $::tech(set_rc)
set ::clock_tree_built 1
read_spef [file join $layout_dir final.spef]
read_sdc $::env(REPORT_SDC)

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc is_port {point name} {
  set pin [$point pin]
  return [expr {[$pin is_top_level_port] && [get_full_name $pin] eq $name}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set block [ord::get_db_block]
set entries {}
set timed 0
set worst ""
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port_paths: port $name has no pin in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [get_property $port direction]
  # A port that reaches no cell, such as the low address bits, has no wire.
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port_paths: port $name has no net"
  }
  set net_cells [$net getITermCount]
  if {[$net getWire] ne "NULL"} {
    set length [microns [[$net getWire] getLength]]
  } elseif {$net_cells == 0} {
    set length 0.0
  } else {
    error "port_paths: the net of port $name reaches $net_cells cell pins and has no routed wire"
  }

  # Worst path from an input or to an output
  set ends {}
  if {$direction in {input inout}} {
    lappend ends {*}[find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {$direction in {output inout}} {
    lappend ends {*}[find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set end ""
  foreach candidate $ends {
    if {$end eq "" || [$candidate slack] < [$end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    lappend entries [format {    {"name": %s, "direction": "%s", "net_cell_pins": %d, "wire_length_um": %.3f,
     "slack_ps": null, "clock": null, "startpoint": null, "endpoint": null, "cell_pin": null,
     "wire_delay_ps": null, "distance_um": null, "path_delay_ps": null, "logic_delay_ps": null}} \
      [json_string $name] $direction $net_cells $length]
    continue
  }

  # Wire between the port and its cell
  # The port ends the data path of an output and starts that of an input,
  # except on a path from an input to an output, where both hold.
  set points [$end points]
  if {[llength $points] < 2} {
    error "port_paths: the path of $name has [llength $points] points"
  }
  if {[is_port [lindex $points end] $name]} {
    set port_point [lindex $points end]
    set cell_point [lindex $points end-1]
  } elseif {[is_port [lindex $points 0] $name]} {
    set port_point [lindex $points 0]
    set cell_point [lindex $points 1]
  } else {
    error "port_paths: the worst path of $name neither starts nor ends at it"
  }
  set cell_pin [$cell_point pin]
  if {[$cell_pin is_top_level_port]} {
    error "port_paths: $name connects straight to port [get_full_name $cell_pin]"
  }
  set wire_delay [expr {abs([ps [$port_point arrival]] - [ps [$cell_point arrival]])}]
  set path_delay [ps [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]]
  lassign [centre [$bterm getBBox]] port_x port_y
  lassign [centre [[sta::sta_to_db_pin $cell_pin] getBBox]] cell_x cell_y
  set distance [microns [expr {abs($port_x - $cell_x) + abs($port_y - $cell_y)}]]
  set slack [ps [$end slack]]
  incr timed
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $name]
  }
  lappend entries [format {    {"name": %s, "direction": "%s", "net_cell_pins": %d, "wire_length_um": %.3f,
     "slack_ps": %.1f, "clock": %s, "startpoint": %s, "endpoint": %s, "cell_pin": %s,
     "wire_delay_ps": %.2f, "distance_um": %.3f, "path_delay_ps": %.1f, "logic_delay_ps": %.1f}} \
    [json_string $name] $direction $net_cells $length $slack [json_string [get_name [$end source_clk]]] \
    [json_string [get_full_name [$end startpoint]]] [json_string [get_full_name [$end pin]]] \
    [json_string [get_full_name $cell_pin]] $wire_delay $distance $path_delay [expr {$path_delay - $wire_delay}]]
}

if {!$timed} {
  error "port_paths: no port has a timed $check path in $mode"
}
puts [format "port_paths: %s %s: %d ports, %d with a timed path, worst %.1f ps at %s" $mode $check \
  [llength $entries] $timed {*}$worst]
write_json $::env(REPORT_JSON) [format {{
  "mode": "%s",
  "check": "%s",
  "corner": "%s",
  "sdc": %s,
  "ports": [
%s
  ]
}} $mode $check $corner [json_string $::env(REPORT_SDC)] [join $entries ",\n"]]
