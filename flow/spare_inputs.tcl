# Inputs of scripts/spare_sites.py from the loaded block

proc write_spare_inputs {path with_registers} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set registers {}
  set fixed {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set bounds [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$master isBlock]} {
      # R0 and MX have the pins on the west edge, MY and R180 on the east edge.
      set side [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
      lappend macros [format {{"box": [%s], "pins": "%s"}} [join $bounds ", "] $side]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed "\[[join $bounds ", "]\]"
    } elseif {$with_registers && [regexp {^(SDFH|DFF)} [$master getName]]} {
      lassign $bounds x0 y0 x1 y1
      lappend registers [format {[%s, %.3f, %.3f]} [json_string [$inst getName]] \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }

  set masters {}
  foreach {kind name count tie} $::layout(spare_mix) {
    lappend masters $name
  }
  foreach {tie name} $::layout(spare_ties) {
    lappend masters $name
  }
  set widths {}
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
  write_json $path [format {{
  "site_width": %.3f, "row_height": %.3f,
  "widths": {%s},
  "rows": [%s],
  "fixed": [%s],
  "macros": [%s],
  "pins": [%s],
  "registers": [%s]
}} [microns [$site getWidth]] [microns [$site getHeight]] [join $widths ", "] [join $rows ",\n  "] \
    [join $fixed ", "] [join $macros ", "] [join $pins ", "] [join $registers ",\n  "]]
}
