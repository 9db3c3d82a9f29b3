# Nets on the congested edges of one floorplan region, by the units they join

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set region_name $::env(REPORT_REGION)
lassign $::env(REPORT_BOX) box_x0 box_y0 box_x1 box_y1
if {$box_x1 eq ""} {
  error "region_crossings: REPORT_BOX gives no box for $region_name"
}

# Units
# A cell of a unit counts by its unit and, below the Hessian former, the
# accumulator and the two macro groups, by its first named block, so that
# the operand register file, a lane or the drain's record stage show apart.
# Buffers and repair cells are looked through to the unit that drives them
# and the units that they feed.
proc part_of {name} {
  if {![regexp {^(u_[a-z_]+)[./](.*)$} $name -> unit rest]} {
    return ""
  }
  if {$unit in {u_hessian u_acc u_pose_store u_factor_buf} && [regexp {^([a-z][a-z0-9_]*)} $rest -> block]} {
    return "$unit.$block"
  }
  return $unit
}

proc through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[part_of [$inst getName]] eq "" && [regexp {^(BUF|INV|HB)} $master]}]
}

proc source_of {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
    }
    if {![through $driver]} {
      set part [part_of [$driver getName]]
      return [expr {$part eq "" ? "glue" : $part}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return "glue"
}

proc sinks_of {net} {
  set parts {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 200} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      dict set parts port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        set part [part_of [$inst getName]]
        dict set parts [expr {$part eq "" ? "glue" : $part}] 1
      }
    }
  }
  return [lsort [dict keys $parts]]
}

# Congested edges in the region
set handle [open $::env(REPORT_CONGESTION)]
set direction ""
set nets {}
set over ""
set edge_count 0
set overflow 0
set crossings {}
set edge_nets {}
while {[gets $handle line] >= 0} {
  if {[regexp {violation type: (\w+)} $line -> direction]} {
    continue
  }
  if {[regexp {srcs: (.*)$} $line -> names]} {
    set nets [lmap name $names {string range $name 4 end}]
    continue
  }
  if {[regexp {congestion:(-?[0-9]+)} $line -> over]} {
    continue
  }
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> a b c d]} {
    set x [expr {($a + $c) / 2}]
    set y [expr {($b + $d) / 2}]
    if {$x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1} {
      incr edge_count
      incr overflow $over
      puts [format "edge %s (%.1f, %.1f) over by %d, %d nets" $direction $x $y $over [llength $nets]]
      foreach name $nets {
        dict lappend edge_nets $name [list $direction $x $y]
      }
    }
  }
}
close $handle

# Classes of the nets on those edges
# The report is the first route's, so a net that the repairs after it
# removed or renamed is counted apart.
set classes {}
set gone 0
dict for {name places} $edge_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set class "clock"
  } else {
    set class "[source_of $net] -> [join [sinks_of $net] {, }]"
  }
  dict lappend classes $class [list $name [llength $places]]
}

puts [format "region_crossings: %s, %d congested edges, %d tracks over, %d nets, %d of them gone after the repairs" \
  $region_name $edge_count $overflow [dict size $edge_nets] $gone]
set rows {}
dict for {class members} $classes {
  set uses 0
  foreach member $members {
    incr uses [lindex $member 1]
  }
  lappend rows [list $uses [llength $members] $class]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row uses count class
  puts [format "region_crossings: %4d edge uses %4d nets  %s" $uses $count $class]
}
