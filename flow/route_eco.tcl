# Routing ECO: the nets of the router's last violations are routed again

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage routed both
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) \
  -clock $tech(min_clock_routing_layer)-$tech(max_routing_layer)

set report [open [file join $reports route_drc.rpt]]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
close $report
set nets {}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
# Faults at an SRAM's pin face: the nets of the pins within a few microns
# are routed again with the faulty ones, so the router has room to bring
# those pins out another way.
set report [open [file join $reports route_drc.rpt]]
set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set reach [dbu $layout(eco_pin_reach)]
foreach {match x1 y1 x2 y2} $boxes {
  set left [expr {[dbu $x1] - $reach}]
  set right [expr {[dbu $x2] + $reach}]
  set bottom [expr {[dbu $y1] - $reach}]
  set top [expr {[dbu $y2] + $reach}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        dict set nets [$net getName] $net
      }
    }
  }
}

set rerouted 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "route_eco: $rerouted nets routed again"

detailed_route -output_drc [file join $reports route_eco_drc.rpt] -bottom_routing_layer $tech(min_routing_layer) \
  -top_routing_layer $tech(max_routing_layer) -verbose 1

save_stage route_eco
