# Power grid of feu: M1/M2 rails, straps on M5, M6 and M7, feed points on M7

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed lattice
# The chip top feeds each rail at points on a 50 um lattice, VSS 25 um off
# VDD in x and y. Together the two lattices form a 25 um lattice, which is
# centred on the die so that both rails have the same distance to the edges.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set feed $layout(feed_pitch)
set half [expr {$feed / 2.0}]
set feed_x0 [expr {fmod($die_width, $half) / 2.0}]
set feed_y0 [expr {fmod($die_height, $half) / 2.0}]

# Straps
# M6 and M7 carry a strap of each rail every 10 um, which divides the 50 um
# lattice an odd number of times, so VDD straps pass every VDD point and VSS
# straps every VSS point, and each point sits on an M6-M7 crossing of its net.
# At the widest strap (0.544 um) that is just under the 15% track budget, so
# M5 (0.504 um every 5.4 um a rail) carries most of the vertical current. The
# placement stage solves the drop from the feed points, about 2% at its power
# estimate. With M6 and M7 at their budget the drop grows with the power, and
# 3% holds up to about half as much again. Offsets count from the core's
# lower left corner to a strap's edge.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

proc strap_offset {centre origin width pitch} {
  return [expr {fmod($centre - $width / 2.0 - $origin + 100.0 * $pitch, $pitch)}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $layout(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $layout(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $layout(m5_width) -pitch $layout(m5_pitch) \
  -spacing [expr {$layout(m5_pitch) / 2.0 - $layout(m5_width)}] -offset 0.5 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $layout(m6_width) -pitch $layout(m6_pitch) \
  -spacing [expr {$layout(m6_pitch) / 2.0 - $layout(m6_width)}] -starts_with POWER \
  -offset [strap_offset $feed_y0 $core_y0 $layout(m6_width) $layout(m6_pitch)]
add_pdn_stripe -grid core -layer M7 -width $layout(m7_width) -pitch $layout(m7_pitch) \
  -spacing [expr {$layout(m7_pitch) / 2.0 - $layout(m7_width)}] -starts_with POWER \
  -offset [strap_offset $feed_x0 $core_x0 $layout(m7_width) $layout(m7_pitch)]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the deck wants 45, so the M6-M7 vias
# get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The M5 straps cross the macros and drop onto their M4 supply pins.
define_pdn_grid -name macros -macro -cells $layout(macro_masters) -voltage_domains CORE \
  -halo [list $layout(macro_halo) $layout(macro_halo) $layout(macro_halo) $layout(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Track share
# A strap takes every track whose wire would come closer than the wide-wire
# spacing; the share is that track length over all track length in the core.
proc track_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set reach [expr {0.072 + [microns [$layer getWidth]] / 2.0}]
  set taken 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getWireShapeType] eq "FOLLOWPIN"} {
          continue
        }
        if {$horizontal} {
          set low [microns [$box yMin]]
          set high [microns [$box yMax]]
          set length [microns [$box getDX]]
        } else {
          set low [microns [$box xMin]]
          set high [microns [$box xMax]]
          set length [microns [$box getDY]]
        }
        set count 0
        foreach track $tracks {
          set t [microns $track]
          if {$t > $low - $reach && $t < $high + $reach} {
            incr count
          }
        }
        set taken [expr {$taken + $count * $length}]
      }
    }
  }
  return [expr {$taken / ($::core_area / $pitch)}]
}

# The track share counts over the L core that the floorplan stage measured.
set floorplan_json [open [file join $layout_dir floorplan.json]]
regexp {"core_area_um2": ([0-9.]+)} [read $floorplan_json] -> core_area
close $floorplan_json
foreach layer_name {M6 M7} {
  set share [track_share $layer_name]
  puts [format "pdn: straps take %.1f%% of the %s tracks" [expr {100.0 * $share}] $layer_name]
  if {$share > $layout(max_track_share)} {
    error "pdn: straps take more than [expr {100.0 * $layout(max_track_share)}]% of the $layer_name tracks"
  }
}

# Feed points
# Every lattice point of a rail that lies on one of its own M7 straps is a
# feed point; points in the notch or past the core's straps are dropped.
proc on_net_strap {net_name layer_name x y} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
          && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax]
          && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set feed_lines {}
foreach {net_name shift} [list VDD 0.0 VSS $half] {
  set points {}
  for {set x [expr {$feed_x0 + $shift}]} {$x < $die_width} {set x [expr {$x + $feed}]} {
    for {set y [expr {$feed_y0 + $shift}]} {$y < $die_height} {set y [expr {$y + $feed}]} {
      if {[on_net_strap $net_name M7 $x $y]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] < 4} {
    error "pdn: only [llength $points] feed points on $net_name"
  }
  puts "pdn: [llength $points] feed points on $net_name"
  lappend feed_lines [format {  "%s": [%s]} $net_name [join $points ", "]]
}
write_json [file join $layout_dir feed_points.json] "\{\n[join $feed_lines ",\n"]\n\}"

save_stage pdn
