# Spare groups for metal-only fixes, placed among the stitched cells before legalization

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Inputs of the site search
set registers {}
set fixed {}
set macros {}
set widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set bounds [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$master isBlock]} {
    # R0 has the pins on the west edge, MY on the east edge.
    set side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    lappend macros [format {{"box": [%s], "pins": "%s"}} [join $bounds ", "] $side]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed "\[[join $bounds ", "]\]"
  } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
    lassign $bounds x0 y0 x1 y1
    lappend registers [format {[%s, %.3f, %.3f]} [json_string [$inst getName]] \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
set masters {}
foreach {kind name count tie} $layout(spare_mix) {
  lappend masters $name
}
foreach {tie name} $layout(spare_ties) {
  lappend masters $name
}
foreach name [lsort -unique $masters] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend widths [format {%s: %.3f} [json_string $name] [microns [$master getWidth]]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {{"x0": %.3f, "x1": %.3f, "y": %.3f, "orient": "%s"}} \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$row getOrient]]
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend pins [format {[%.3f, %.3f]} [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set inputs [file join $layout_dir spare_inputs.json]
write_json $inputs [format {{
  "site_width": %.3f, "row_height": %.3f,
  "widths": {%s},
  "rows": [%s],
  "fixed": [%s],
  "macros": [%s],
  "pins": [%s],
  "registers": [%s]
}} [microns [$site getWidth]] [microns [$site getHeight]] [join $widths ", "] [join $rows ",\n  "] \
  [join $fixed ", "] [join $macros ", "] [join $pins ", "] [join $registers ",\n  "]]

set places [file join $layout_dir spare_places.txt]
set groups_json [file join $layout_dir spare_groups.json]
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] --inputs $inputs \
  --floorplan [file join $layout_dir floorplan.json] --settings [file join [file dirname [info script]] layout_settings.tcl] \
  --out $places --groups $groups_json]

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
