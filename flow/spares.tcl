# Spare groups for metal-only fixes, placed among the stitched cells before legalization

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Legal places first
# Where global placement leaves registers over a macro, the legalizer may
# carry them far away, out of the reach that the groups were sited for. With
# spare_after_legalization set, the stitched cells are legalized before the
# groups are sited, and legalized again around the groups in the next stage.
# The channels' partial blockages go first, as in that stage, so that the
# legalizer does not take them for hard ones.
# With spare_after_improvement the improvement pass runs here as well, and
# the next stage only legalizes around the groups. The improver carried
# front-end registers 35 to 50 um away from the groups sited for them (R35).
set improve_first [expr {[info exists layout(spare_after_improvement)] && $layout(spare_after_improvement)}]
if {$improve_first || ([info exists layout(spare_after_legalization)] && $layout(spare_after_legalization))} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement
  if {$improve_first} {
    improve_placement
  }
}

# Reserved sites
# Global placement kept the base lattice's sites free under hard blockages,
# which come out here so that the groups can take those boxes.
set reserved [file join $layout_dir spare_reserved.json]
set source [open $reserved]
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {\[([0-9.]+), ([0-9.]+), ([0-9.]+), ([0-9.]+)\]} [read $source]] {
  dict set boxes [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1] 1
}
close $source
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set key [format {%.3f %.3f %.3f %.3f} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$blockage getMaxDensity] == 0 && [dict exists $boxes $key]} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released != [dict size $boxes]} {
  error "spares: $released of [dict size $boxes] reserved sites found under blockages"
}

source [file join [file dirname [info script]] spare_inputs.tcl]
set inputs [file join $layout_dir spare_inputs.json]
write_spare_inputs $inputs 1

set places [file join $layout_dir spare_places.txt]
set groups_json [file join $layout_dir spare_groups.json]
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] --inputs $inputs \
  --floorplan [file join $layout_dir floorplan.json] --settings $::env(LAYOUT_SETTINGS) \
  --reserved $reserved --out $places --groups $groups_json]

# Cells
# Every spare is fixed in place and marked do-not-touch, and so are its tie
# nets, so that no later repair sizes, buffers or moves them.
set tie_of {}
foreach {kind name count tie} $layout(spare_mix) {
  dict set tie_of $kind $tie
}
set tie_pin {}
foreach {tie name} $layout(spare_ties) {
  set master [$db findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set tie_pin $tie [$mterm getName]
    }
  }
}
set source [open $places]
set spares {}
set cells 0
set area 0.0
set groups {}
while {[gets $source line] >= 0} {
  lassign $line name master_name x y orient
  if {![regexp "^($layout(spare_prefix)\\d+)_(\\w+)_\\d+\$|^($layout(spare_prefix)\\d+)_tie(\\w+)\$" $name -> group kind tie_group tie]} {
    error "spares: unexpected name $name"
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend spares $inst
  incr cells
  set area [expr {$area + [master_area $master]}]
  if {$tie_group ne ""} {
    set net [odb::dbNet_create $block "${tie_group}_$tie"]
    [$inst findITerm [dict get $tie_pin $tie]] connect $net
    dict set groups $tie_group 1
  } else {
    lappend loads($group,[dict get $tie_of $kind]) $inst
  }
}
close $source
foreach key [array names loads] {
  lassign [split $key ,] group tie
  set net [$block findNet "${group}_$tie"]
  if {$net eq "NULL"} {
    error "spares: group $group has no $tie tie"
  }
  foreach inst $loads($key) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach group [dict keys $groups] {
  foreach {tie name} $layout(spare_ties) {
    [$block findNet "${group}_$tie"] setDoNotTouch 1
  }
}

# Utilization of the L core with the spares
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set floorplan_json [open [file join $layout_dir floorplan.json]]
regexp {"core_area_um2": ([0-9.]+)} [read $floorplan_json] -> core_area
close $floorplan_json
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the cell area" \
  [dict size $groups] $cells $area [expr {100.0 * $area / $cell_area}]]
puts [format "spares: utilization of the L core %.1f%% with the spares, %.1f%% without" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area - $area + $macro_area) / $core_area}]]

save_stage spares
