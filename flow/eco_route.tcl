# Release 1.2: routing of the changed nets alone, below M5, in a scratch copy
#
# Every net that the change leaves alone, and the 1.1 wiring of every net
# that only gains pins, is turned into fixed special wiring, which the
# router never moves. A joined net's new pins go on a branch net together
# with the existing pin of that net nearest to them, and the branch net
# takes the joined net's wiring as its own fixed wiring, so that the router
# may start the branch on it. The branches and the new and rerouted nets are
# routed on M2 to M4, and their wiring is spliced into the patched DEF
# afterwards.

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
read_libraries
read_db [file join $layout_dir eco_patched.odb]
set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]

proc held_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc above_branch_layers {layers} {
  set above {}
  foreach layer $layers {
    if {$layer ni $::layout(eco_masks)} {
      lappend above $layer
    }
  }
  return $above
}

proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Branches
set routed {}
set owner [dict create]
set anchors [dict create]
set joined [dict create]
set rerouted_report {}
set handle [open [file join $layout_dir touched.txt]]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  lassign $fields kind name
  set gained [lrange $fields 2 end]
  set net [$block findNet $name]
  set layers [held_layers $net]
  if {$kind eq "new"} {
    lappend routed $name
    continue
  }
  if {$kind eq "rerouted"} {
    set above [above_branch_layers $layers]
    if {[llength $above] > 0} {
      error "eco_route: $name loses a pin but has 1.1 wiring on $above, which this change may not alter"
    }
    odb::dbWire_destroy [$net getWire]
    lappend routed $name
    lappend rerouted_report "rerouted $name [join $layers ,]"
    continue
  }

  # Anchor: the existing pin nearest to the new ones
  set new_pins {}
  set sum_x 0
  set sum_y 0
  foreach pin $gained {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend new_pins $iterm
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $new_pins]}]
  set centre_y [expr {$sum_y / [llength $new_pins]}]
  set candidates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $new_pins $iterm] >= 0 || [string match $layout(spare_prefix)* [$inst getName]]} {
      continue
    }
    if {[pin_name $iterm] in $layout(eco_anchor_avoid)} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    lappend candidates [list $distance $iterm]
  }
  if {[llength $candidates] == 0} {
    error "eco_route: $name has no existing pin to start a branch from"
  }
  set candidates [lmap pair [lsort -real -index 0 $candidates] {lindex $pair 1}]
  set branch [odb::dbNet_create $block eco_branch_[llength $routed]]
  $branch setSigType SIGNAL
  foreach iterm [concat [lrange $candidates 0 0] $new_pins] {
    move_iterm $iterm $branch
  }
  dict set anchors [$branch getName] [list $net $candidates 0]
  dict set owner $name $branch
  lappend routed [$branch getName]
  dict set joined [$branch getName] [list $name [join $layers ,]]
}
close $handle
set rerouted_report [join $rerouted_report "\n"]

# Held wiring
# Vias are placed by their origin, which the shape gives through the via's
# own bounding box.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set holder [expr {[dict exists $owner [$net getName]] ? [dict get $owner [$net getName]] : $net}]
    set special [odb::dbSWire_create $holder ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: [llength $routed] nets to route, $held held as fixed wiring"

# Route
# An anchor pin can be shut in by its own net's via and fixed neighbours.
# The router then names it, and the branch moves to the next nearest pin.
set bottom [lindex $layout(eco_layers) 0]
set top [lindex $layout(eco_layers) end]
set_routing_layers -signal $bottom-$top
for {set attempt 1} {1} {incr attempt} {
  global_route -verbose
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [file join $layout_dir eco_route_drc.rpt] -bottom_routing_layer $bottom \
    -top_routing_layer $top -no_timing -bridge_antennas -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= $layout(eco_anchor_attempts) || ![regexp {No access point for (\S+)/(\S+) } $output -> inst_name pin_name]} {
    error "eco_route: $message"
  }
  set moved 0
  dict for {branch_name record} $anchors {
    lassign $record net candidates index
    set anchor [lindex $candidates $index]
    if {[[$anchor getInst] getName] eq $inst_name && [[$anchor getMTerm] getName] eq $pin_name} {
      if {$index + 1 >= [llength $candidates]} {
        error "eco_route: no pin of [$net getName] gives its branch access"
      }
      move_iterm $anchor $net
      move_iterm [lindex $candidates [incr index]] [$block findNet $branch_name]
      dict set anchors $branch_name [list $net $candidates $index]
      puts "eco_route: [$net getName] branches from [pin_name [lindex $candidates $index]] instead of $inst_name/$pin_name"
      set moved 1
    }
  }
  if {!$moved} {
    error "eco_route: $message"
  }
}

set report [open [file join $layout_dir branches.txt] w]
puts $report $rerouted_report
dict for {branch_name record} $anchors {
  lassign $record net candidates index
  lassign [dict get $joined $branch_name] name layers
  puts $report "branch $branch_name $name [pin_name [lindex $candidates $index]] $layers"
}
close $report

write_def [file join $layout_dir eco_branches.def]
save_stage eco_route
