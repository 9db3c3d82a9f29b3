# Views, settings and helpers shared by the layout stages

if {![info exists ::env(LAYOUT_SETTINGS)] || ![file readable $::env(LAYOUT_SETTINGS)]} {
  error "layout: LAYOUT_SETTINGS names no readable settings file"
}
source $::env(LAYOUT_SETTINGS)
source $::env(LAYOUT_TECH)/layers.tcl
set layout_dir $::env(LAYOUT_DIR)
set stage_start [clock milliseconds]
set_thread_count $layout(threads)

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::tech(lef)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

# Later stages start from the previous stage's database. From the clock
# trees on, the stages time the slow and the fast corner together, the macro's
# typical view in both.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {corners slow}} {
  if {$corners eq "both"} {
    read_corners
  } else {
    read_libraries
  }
  read_db [file join $::layout_dir $name.odb]
  set_dont_use $::layout(dont_use)
  source $::tech(set_rc)
  set_routing_layers -signal $::tech(min_routing_layer)-$::tech(max_routing_layer)
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "layout: %s written after %.1f s" $name $seconds]
  set out [open [file join $::layout_dir $name.time] w]
  puts $out [format "%.1f" $seconds]
  close $out
}

# Reset-to-ready gates
# Each reset gates the ready outputs through combinational logic, and the
# gate's branch must carry no hold buffer or delay cell (the reset gate
# check). Hold repair is kept off the nets that lie on a path from a reset
# port to a ready port it gates: their hold slack is the gate's own, met at
# the fast corner without delay, while the reset's branches to registers are
# repaired as any other. The port nets are held already. The setup repair
# mends hold on its own endpoints as well, and once put a hold buffer behind
# lite_rst_n's input buffer, so the nets are held for both repairs.
set reset_gates {
  rst_n s_axis_tready
  lite_rst_n s_axil_awready
  lite_rst_n s_axil_wready
  lite_rst_n s_axil_arready
}

proc reset_gate_nets {} {
  set nets {}
  foreach {from to} $::reset_gates {
    set cone {}
    foreach pin [get_fanin -to [get_ports $to] -flat] {
      dict set cone [get_full_name $pin] 1
    }
    foreach pin [get_fanout -from [get_ports $from] -flat] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output" ||
          ![dict exists $cone [get_full_name $pin]]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
  return $nets
}

proc hold_reset_gates {hold} {
  if {$hold} {
    set ::reset_gate_held {}
    dict for {name net} [reset_gate_nets] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::reset_gate_held $net
      }
    }
    if {[llength $::reset_gate_held] == 0} {
      error "hold_reset_gates: no net found between the resets and the ready outputs"
    }
    puts "hold_reset_gates: hold repair kept off [llength $::reset_gate_held] nets:\
 [lmap net $::reset_gate_held {$net getName}]"
  } else {
    foreach net $::reset_gate_held {
      $net setDoNotTouch 0
    }
    set ::reset_gate_held {}
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Placement guides
# Each unit or block that the floorplan guides is held inside its boxes as a
# region during the global placements only. A unit listed more than once gets
# one region of several boxes. A block's guide is made before its unit's, so
# that its cells stay in its own region. The regions go again before the
# database is saved, so that the detailed placer, the clock trees and the
# repairs see no fence.
proc hold_guides {} {
  set block [ord::get_db_block]
  set source [open [file join $::layout_dir floorplan.json]]
  set text [read $source]
  close $source
  set pattern {\{"unit": "([\w.]+)", "place": "(\w+)", "box": \[([0-9.]+), ([0-9.]+), ([0-9.]+), ([0-9.]+)\]\}}
  set guides {}
  foreach {match unit place x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    dict lappend guides $unit [list $place $x0 $y0 $x1 $y1]
  }
  set units [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $guides]]
  set regions {}
  foreach unit $units {
    set region [odb::dbRegion_create $block $unit]
    set places {}
    foreach box [dict get $guides $unit] {
      lassign $box place x0 y0 x1 y1
      odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
      lappend places $place
    }
    set pattern "^[string map {. {[./]}} $unit]"
    append pattern {[./\\[]}
    set members 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] eq "NULL" && [regexp $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "layout: no cell of $unit for its guide"
    }
    puts "layout: $members cells of $unit guided to [join $places { and }]"
    lappend regions $region
  }
  return $regions
}

# What the global placer starts from, in sorted lines: rows, fixed cells,
# blockages, regions and the movable cells' count and area
proc write_placer_inputs {path} {
  set block [ord::get_db_block]
  set lines {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend lines [format "row %.3f %.3f %d %s" [microns $x] [microns $y] [$row getSiteCount] [$row getOrient]]
  }
  set movable 0
  set movable_area 0.0
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM FIXED LOCKED COVER}} {
      lassign [$inst getLocation] x y
      lappend lines [format "fixed %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient] $status]
    } else {
      incr movable
      set movable_area [expr {$movable_area + [master_area [$inst getMaster]]}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines [format "blockage %.3f %.3f %.3f %.3f %.1f" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]] [$blockage getMaxDensity]]
  }
  foreach region [$block getRegions] {
    set members [llength [$region getRegionInsts]]
    foreach box [$region getBoundaries] {
      lappend lines [format "region %s %.3f %.3f %.3f %.3f %d" [$region getName] [microns [$box xMin]] \
        [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $members]
    }
  }
  lappend lines [format "movable %d %.3f" $movable $movable_area]
  set out [open $path w]
  puts $out [join [lsort $lines] \n]
  close $out
}

proc release_guides {regions} {
  foreach region $regions {
    odb::dbRegion_destroy $region
  }
}

# Names in a flat netlist keep their hierarchy joined by dots or slashes. A
# macro is found as the one block instance below its wrapper's path.
proc find_macro {path} {
  set pattern "^[string map {/ {[./]}} $path]\[./\]"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "layout: [llength $found] macros match $path"
  }
  return [lindex $found 0]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_json {file text} {
  set out [open $file w]
  puts $out $text
  close $out
}
