# Detailed routing, fillers and the routed views

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage grt both
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_routing_layers -signal $tech(min_routing_layer)-$tech(max_routing_layer) \
  -clock $tech(min_clock_routing_layer)-$tech(max_routing_layer)

# Fillers and decaps go in first, so the router sees them and the rows close
# with n-wells and rails unbroken.
filler_placement $layout(fillers)
global_connect
check_placement

detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $tech(min_routing_layer) \
  -top_routing_layer $tech(max_routing_layer) -verbose 1

save_stage routed
