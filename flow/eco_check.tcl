# Release 1.2: the spliced layout read back, its wiring checked as a whole

source [file join [file dirname [info script]] layout_setup.tcl]
read_corners
read_lef $tech(lef)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $layout_dir eco_spliced.def]
set_dont_use $layout(dont_use)
source $tech(set_rc)
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) \
  -clock $tech(min_clock_routing_layer)-$tech(max_routing_layer)
set reports [file join $layout_dir reports]
file mkdir $reports

# Opens by metal, then every rule of the router on the whole block
set opens [check_wiring -verbose]
detailed_route -check_only -output_drc [file join $reports route_eco_drc.rpt] -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open [file join $reports route_eco_drc.rpt]]]]
puts "eco_check: $opens wiring faults, $violations router violations"
if {$opens > 0 || $violations > 0} {
  error "eco_check: the spliced wiring is not clean"
}

save_stage route_eco
