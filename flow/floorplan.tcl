# Floorplan of feu: L-shaped outline, pins, macros, channels and taps

source [file join [file dirname [info script]] layout_setup.tcl]
read_views
read_verilog $::env(LAYOUT_NETLIST)
link_design feu
set block [ord::get_db_block]
set db [ord::get_db]

# Cell, scan and macro area
# Each DFFHQN flop becomes the SDFH flop of the same drive and Vt after this
# stage, so the core is sized for the scan flops already.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "floorplan: no scan twin for [$master getName]"
    }
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# Outline
# The outline is fixed in the settings (doc/plan.rst), so a later netlist or
# tool changes only the utilization, which must stay inside the band.
set margin $layout(core_margin)
set width $layout(die_width)
set height $layout(die_height)
set notch_x [expr {$width - $layout(notch_width_um)}]
set notch_y [expr {$height - $layout(notch_height_um)}]
foreach {name value grid} [list width $width $layout(die_grid_x) height $height $layout(die_grid_y) \
    notch_x $notch_x $layout(die_grid_x) notch_y $notch_y $layout(die_grid_y)] {
  if {abs($value - [snap_up $value $grid]) > 1e-6} {
    error "floorplan: $name $value is off the $grid um grid"
  }
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / $core_area}]

puts [format "floorplan: cells %.1f um2 (%d flops, scan adds %.1f), macros %.1f um2" \
  $cell_area $flops $scan_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y]
puts [format "floorplan: L core %.1f um2, utilization %.1f%% with scan" $core_area [expr {100.0 * $utilization}]]
lassign $layout(utilization_band) low high
if {$utilization < $low || $utilization > $high} {
  error [format "floorplan: utilization %.1f%% is outside the band %s" [expr {100.0 * $utilization}] $layout(utilization_band)]
}

# OpenROAD takes a polygon for the die and the core here, so the die is a true
# L. Rows, straps and global routes all stay out of the notch without any
# blockage there.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_y1 $core_x0 $core_y1]
source $tech(make_tracks)

# Macro grid
# Macro corners sit on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so every fakeram pin lands on an M4 track.
set channel $layout(channel)
set grid_x $layout(die_grid_x)
set grid_y $layout(die_grid_y)
set macro_places {}

proc place_ram {path x y orientation} {
  set inst [find_macro $path]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::macro_places [format {{"path": "%s", "instance": "%s", "x": %.3f, "y": %.3f, "orientation": "%s"}} \
    $path [$inst getName] $x $y $orientation]
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [microns [lindex $tracks 0]]
  return [list $first [expr {[microns [lindex $tracks 1]] - $first}]]
}

proc track_near {layer_name position} {
  lassign [track_grid $layer_name] first pitch
  return [expr {$first + round(($position - $first) / $pitch) * $pitch}]
}

proc ram_size {path} {
  set master [[find_macro $path] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set leg_top [expr {$notch_y - $margin}]
set guide_boxes {}
lassign [ram_size u_factor_buf/u_factor_0] macro_width macro_height
set stack_y [snap_up [expr {$core_y0 + $macro_height}] $grid_y]
set factor_x0 [snap_up [expr {$core_x0 + $layout(inbound_width)}] $grid_x]
set factor_x1 [snap_up [expr {$factor_x0 + $macro_width + $channel}] $grid_x]
set east_x1 [snap_down [expr {$core_x1 - $macro_width}] $grid_x]
set east_x0 [snap_down [expr {$east_x1 - $channel - $macro_width}] $grid_x]

if {$layout(macro_plan) eq "stacks"} {
  # Factor buffer
  # Two columns west in the south leg, the first mirrored, so that both face
  # the channel between them. The inbound logic sits west of the first column.
  place_ram u_factor_buf/u_factor_0 $factor_x0 $stack_y MY
  place_ram u_factor_buf/u_factor_1 $factor_x0 $core_y0 MY
  place_ram u_factor_buf/u_factor_2 $factor_x1 $stack_y R0
  place_ram u_factor_buf/u_factor_3 $factor_x1 $core_y0 R0

  # Accumulator
  # Two columns at the east end of the south leg, the adders between them.
  set acc_x0 $east_x0
  place_ram u_acc/u_acc_0 $east_x0 $stack_y MY
  place_ram u_acc/u_acc_1 $east_x0 $core_y0 MY
  place_ram u_acc/u_acc_2 $east_x1 $stack_y R0
  place_ram u_acc/u_acc_3 $east_x1 $core_y0 R0

  # Pose store
  # Along the north edge of the northwest part, above the front end.
  set pose_y [snap_down [expr {$core_y1 - $macro_height}] $grid_y]
  set pose_x0 [snap_up [expr {$core_x0 + $layout(csr_width)}] $grid_x]
  set pose_x1 [snap_up [expr {$pose_x0 + $macro_width + $channel}] $grid_x]
  place_ram u_pose_store/u_pose_a $pose_x0 $pose_y MY
  place_ram u_pose_store/u_pose_b $pose_x1 $pose_y R0

  # Room checks
  if {$stack_y + $macro_height > $leg_top - $layout(macro_halo)} {
    error "floorplan: the south leg is too low for two macros"
  }
  if {$pose_y < $notch_y + $layout(macro_halo)} {
    error "floorplan: the pose store reaches into the south leg"
  }
  if {$pose_x1 + $macro_width > $notch_x - $margin - $channel} {
    error "floorplan: the northwest part is too narrow for the pose store"
  }
  if {$east_x0 < $factor_x1 + $macro_width + 2.0 * $channel} {
    error "floorplan: no room for the lanes between factor buffer and accumulator"
  }
  set keep_outs [list \
    [expr {$factor_x0 + $macro_width}] $core_y0 $factor_x1 [expr {$stack_y + $macro_height}] \
    [expr {$pose_x0 + $macro_width}] $pose_y $pose_x1 $core_y1]
} elseif {$layout(macro_plan) eq "row"} {
  # Factor buffer and pose store
  # At the two ends of the south leg, each pair of columns facing the channel
  # between them. The pose store is one macro high.
  lassign [ram_size u_pose_store/u_pose_a] pose_width pose_height
  if {$pose_width != $macro_width} {
    error "floorplan: the pose store and the factor buffer differ in width"
  }
  set west_x0 $factor_x0
  set west_x1 $factor_x1
  switch -- $layout(pose_store_end) {
    east {
      lassign [list $west_x0 $west_x1 $east_x0 $east_x1] factor_x0 factor_x1 pose_x0 pose_x1
    }
    west {
      lassign [list $east_x0 $east_x1 $west_x0 $west_x1] factor_x0 factor_x1 pose_x0 pose_x1
    }
    default {
      error "floorplan: pose_store_end is east or west, not $layout(pose_store_end)"
    }
  }
  place_ram u_factor_buf/u_factor_0 $factor_x0 $stack_y MY
  place_ram u_factor_buf/u_factor_1 $factor_x0 $core_y0 MY
  place_ram u_factor_buf/u_factor_2 $factor_x1 $stack_y R0
  place_ram u_factor_buf/u_factor_3 $factor_x1 $core_y0 R0
  place_ram u_pose_store/u_pose_a $pose_x0 $core_y0 MY
  place_ram u_pose_store/u_pose_b $pose_x1 $core_y0 R0

  # Accumulator
  # One row along the north edge of the northwest part, behind the AXI4-Lite
  # strip, as two pairs that face a channel each. A row turned upside down
  # moves its pins off the M4 tracks, so it moves down onto the nearest ones.
  lassign [ram_size u_acc/u_acc_0] row_width row_height
  lassign $layout(row_orientations) pair_west pair_east
  set row_y [snap_down [expr {$core_y1 - $row_height}] $grid_y]
  if {$pair_west in {MX R180}} {
    foreach pin [[[find_macro u_acc/u_acc_0] getMaster] getMTerms] {
      if {[$pin getSigType] eq "SIGNAL"} {
        break
      }
    }
    set pin_y [expr {$row_y + $row_height - [microns [[$pin getBBox] yCenter]]}]
    lassign [track_grid M4] first pitch
    set row_y [expr {$row_y - fmod($pin_y - $first + 100.0 * $pitch, $pitch)}]
  }
  # The macro is 33.25 um wide, so a pair snapped to the die grid ends 14 nm
  # short of the next step, and the next pair's obstructions then stand 14 nm
  # from its own. With row_pair_gap the east pair moves that many grid steps
  # further, and a hard blockage fills the gap. With row_pairs_abut the east
  # pair starts where the west pair ends, off the grid. row_shift moves the
  # whole row east by whole grid steps.
  set pair_gap [expr {[info exists layout(row_pair_gap)] ? $layout(row_pair_gap) : 0}]
  set pairs_abut [expr {[info exists layout(row_pairs_abut)] && $layout(row_pairs_abut)}]
  set row_shift [expr {[info exists layout(row_shift)] ? $layout(row_shift) : 0}]
  set row_x0 [expr {[snap_up [expr {$core_x0 + $layout(csr_width)}] $grid_x] + $row_shift * $grid_x}]
  set x $row_x0
  set row_channels {}
  set seams {}
  foreach {west east} {u_acc/u_acc_0 u_acc/u_acc_1 u_acc/u_acc_2 u_acc/u_acc_3} {
    place_ram $west $x $row_y $pair_west
    set east_x [snap_up [expr {$x + $row_width + $layout(row_channel)}] $grid_x]
    place_ram $east $east_x $row_y $pair_east
    lappend row_channels [list [expr {$x + $row_width}] $row_y $east_x $core_y1]
    set row_x1 [expr {$east_x + $row_width}]
    set x [expr {($pairs_abut ? $row_x1 : [snap_up $row_x1 $grid_x]) + $pair_gap * $grid_x}]
    lappend seams [list $row_x1 $row_y $x [expr {$row_y + $row_height}]]
  }
  lassign [lindex $seams 0] seam_x0 seam_y0 seam_x1 seam_y1
  if {$pair_gap > 0} {
    create_blockage -region [list $seam_x0 $seam_y0 $seam_x1 $seam_y1]
  }
  puts [format "floorplan: the pairs stand %.3f um apart%s" [expr {$seam_x1 - $seam_x0}] \
    [expr {$pair_gap > 0 ? ", a hard blockage between them" : ""}]]
  puts [format "floorplan: accumulator row from %.3f to %.3f um at y %.3f, %.3f um below the notch, %.3f um left at the east end" \
    $row_x0 $row_x1 $row_y [expr {$notch_y - $row_y}] [expr {$notch_x - $margin - $row_x1}]]

  # Room checks
  if {$stack_y + $macro_height > $row_y - $layout(macro_halo)} {
    error "floorplan: the factor buffer reaches the accumulator's row"
  }
  if {$row_x1 + $layout(macro_halo) > $notch_x - $margin} {
    error "floorplan: the accumulator's row runs into the notch"
  }
  if {$row_y + $row_height > $core_y1} {
    error "floorplan: the accumulator's row leaves the core"
  }
  if {$east_x0 < $west_x1 + $macro_width + 2.0 * $channel} {
    error "floorplan: no room for the lanes between the two ends of the south leg"
  }
  set keep_outs [list \
    [expr {$factor_x0 + $macro_width}] $core_y0 $factor_x1 [expr {$stack_y + $macro_height}] \
    [expr {$pose_x0 + $pose_width}] $core_y0 $pose_x1 [expr {$core_y0 + $pose_height}]]

  # Guide boxes
  # The pose store's box is its columns, its channel and the strip above it
  # up to the row or, under the notch, to the south leg's top.
  set pose_top [expr {$pose_x1 + $pose_width <= $notch_x - $margin ? $row_y - $layout(macro_halo) : $leg_top}]
  dict set guide_boxes pose_store [list $pose_x0 $core_y0 [expr {$pose_x1 + $pose_width}] $pose_top]
  # The lanes' box runs between the two groups up to the higher one's top,
  # and the strip above the west group continues it west to the inbound
  # strip. The band above the lanes, the row's two channels and the room east
  # of the row are the accumulator's.
  set band_top [expr {$row_y - $layout(macro_halo)}]
  set west_top [expr {$factor_x0 < $pose_x0 ? $stack_y + $macro_height : $core_y0 + $pose_height}]
  set east_top [expr {$factor_x0 < $pose_x0 ? $core_y0 + $pose_height : $stack_y + $macro_height}]
  set band_y0 [expr {max($west_top, $east_top)}]
  set lanes_x0 [expr {$west_x1 + $macro_width}]
  dict set guide_boxes lanes [list $lanes_x0 $core_y0 $east_x0 $band_y0]
  dict set guide_boxes above_west [list $west_x0 [expr {$west_top + $layout(macro_halo)}] $lanes_x0 $band_top]
  dict set guide_boxes under_row [list $lanes_x0 $band_y0 $east_x0 $band_top]
  dict set guide_boxes row_west [lindex $row_channels 0]
  dict set guide_boxes row_east [lindex $row_channels 1]
  dict set guide_boxes row_end [list [expr {$row_x1 + $layout(macro_halo)}] $row_y [expr {$notch_x - $margin}] $core_y1]
} else {
  error "floorplan: macro_plan is stacks or row, not $layout(macro_plan)"
}

# Channel keep-outs
# Partial blockages keep the channels in front of the factor buffer's and
# the pose store's pins for their own logic and buffers, not for the bulk of
# the front end or the lanes. The global placer counts a blockage's free
# share against its target density, so the blockage is set to leave exactly
# the channel density under that target. They stop short of the halos, where
# the endcaps stand.
set channel_boxes {}
set inset [expr {$layout(macro_halo) + 1.0}]
set keep_out_density [expr {100.0 * (1.0 - $layout(density)) + $layout(channel_density)}]
foreach {x0 y0 x1 y1} $keep_outs {
  lappend channel_boxes [format {[%.3f, %.3f, %.3f, %.3f]} $x0 $y0 $x1 $y1]
  create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] -max_density $keep_out_density
}

# Pins
# Unless the settings name a pin table, each group is spread evenly over its
# stretch of edge, buses whole and in bit order, alternating between the two
# layers and snapped to their tracks. The inbound stream faces the inbound
# logic in the south leg, the AXI4-Lite port the CSR in the northwest part,
# and the outbound stream lies between the lanes and the accumulator.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend group $name
      }
    }
    if {$group eq {}} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc spread_pins {edge patterns from to layers} {
  set names [ports_in_order $patterns]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [track_near $layer [expr {$from + $index * $step}]]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list 0.3 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list $width 0.3] -force_to_die_boundary
    }
    incr index
  }
  return $count
}

proc pins_from_table {path} {
  set source [open $path]
  set count 0
  set units ""
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    switch -- [lindex $fields 0] {
      units {
        set units [lindex $fields 1]
      }
      pin {
        lassign $fields kind name direction layer edge side order x0 y0 x1 y1
        if {$units eq ""} {
          error "floorplan: $path gives a pin before its units"
        }
        set centre [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
        set size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
        incr count
      }
    }
  }
  close $source
  return $count
}

set pin_count 0
if {[info exists layout(pin_table)]} {
  set pin_count [pins_from_table $layout(pin_table)]
} else {
  set control_y0 [expr {$notch_y - $margin}]
  set control_y1 [expr {$notch_y + 12.0}]
  set outbound_x1 [expr {$acc_x0 - 2.0}]
  set outbound_x0 [expr {$outbound_x1 - $layout(outbound_span)}]
  incr pin_count [spread_pins west {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready} \
    [expr {$core_y0 + 2.0}] [expr {$control_y0 - 1.0}] $layout(west_layers)]
  incr pin_count [spread_pins west {clk rst_n scan_en scan_in*} $control_y0 $control_y1 $layout(west_layers)]
  incr pin_count [spread_pins west {lite_clk lite_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* irq} \
    [expr {$control_y1 + 1.0}] [expr {$core_y1 - 2.0}] $layout(west_layers)]
  incr pin_count [spread_pins south {scan_out*} [expr {$outbound_x0 - 10.0}] [expr {$outbound_x0 - 2.0}] $layout(south_layers)]
  incr pin_count [spread_pins south {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready} \
    $outbound_x0 $outbound_x1 $layout(south_layers)]
}
if {$pin_count != [llength [$block getBTerms]]} {
  error "floorplan: placed $pin_count of [llength [$block getBTerms]] pins"
}

# Placement guides
# A guide holds a unit's cells inside one of the plan's boxes during the
# global placements only.
set guides {}
foreach {unit place} [expr {[info exists layout(guides)] ? $layout(guides) : {}}] {
  if {![dict exists $guide_boxes $place]} {
    error "floorplan: no guide box $place for $unit in the $layout(macro_plan) plan"
  }
  lassign [dict get $guide_boxes $place] x0 y0 x1 y1
  lappend guides [format {{"unit": "%s", "place": "%s", "box": [%.3f, %.3f, %.3f, %.3f]}} $unit $place $x0 $y0 $x1 $y1]
  puts [format "floorplan: %s guided to %s, (%.3f, %.3f) to (%.3f, %.3f)" $unit $place $x0 $y0 $x1 $y1]
}

# Taps
# Endcaps are taps too, so a short row beside a macro still gets one.
tapcell -distance $layout(tap_distance) -tapcell_master $layout(tap_master) \
  -endcap_master $layout(tap_master) -halo_width_x $layout(macro_halo) -halo_width_y $layout(macro_halo)

# Figures
write_json [file join $layout_dir floorplan.json] [format {{
  "die": [%.3f, %.3f],
  "notch": [%.3f, %.3f, %.3f, %.3f],
  "core_margin": %.3f,
  "core_area_um2": %.1f,
  "cell_area_um2": %.1f,
  "scan_area_um2": %.1f,
  "macro_area_um2": %.1f,
  "utilization": %.4f,
  "channels": [%s],
  "guides": [%s],
  "macros": [
    %s
  ]
}} $width $height $notch_x $notch_y $width $height $margin $core_area $cell_area $scan_area $macro_area \
  $utilization [join $channel_boxes ", "] [join $guides ", "] [join $macro_places ",\n    "]]

save_stage floorplan
