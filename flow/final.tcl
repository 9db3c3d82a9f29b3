# Routed views, extraction and the final timing, clock and area figures

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
load_stage route_eco both
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Routed views
# The DEF is written before extraction, which drops the router's patches.
# Sign-off reads it against the kit's full stack and rejects a non-default
# rule without an entry for each routing layer there, so M8 and up are added
# to the clock rule at their default width and spacing. No wire uses them.
set def_file [file join $layout_dir final.def]
write_def $def_file
puts [exec python3 [file join [file dirname [info script]] .. scripts complete_def_rules.py] \
  --def $def_file --lef $tech(kit_lef)]
write_verilog -remove_cells [concat $layout(fillers) $layout(tap_master)] [file join $layout_dir final.v]

# Timing on extracted wires
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef [file join $layout_dir final.spef]
read_spef [file join $layout_dir final.spef]
read_sdc $::env(LAYOUT_SDC)

report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > [file join $reports final_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > [file join $reports final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
set setup_wns [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -max]]}]
set setup_tns [expr {1e12 * [sta::time_ui_sta [sta::total_negative_slack -max]]}]
set hold_wns [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -min]]}]
set hold_tns [expr {1e12 * [sta::time_ui_sta [sta::total_negative_slack -min]]}]
puts [format "final: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

clock_report [file join $reports final_clocks.rpt] [file join $layout_dir final_clocks.json]
puts [read [open [file join $reports final_clocks.rpt]]]

# Area, cells and routing
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set violations 0
set drc_file [file join $reports route_eco_drc.rpt]
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $drc_file]]]
}
puts [format "final: %d cells, %.1f um2, SLVT %.1f%%, %d router violations" $cells $cell_area \
  [expr {100.0 * $slvt / $cells}] $violations]

write_json [file join $layout_dir final.json] [format {{
  "setup_wns_ps": %.1f,
  "setup_tns_ps": %.1f,
  "hold_wns_ps": %.1f,
  "hold_tns_ps": %.1f,
  "cells": %d,
  "cell_area_um2": %.1f,
  "slvt_pct": %.2f,
  "router_violations": %d
}} $setup_wns $setup_tns $hold_wns $hold_tns $cells $cell_area [expr {100.0 * $slvt / $cells}] $violations]

save_stage final
