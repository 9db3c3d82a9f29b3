# Clock report on the final database and its extracted parasitics

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count 4
load_stage final both
set reports [file join $layout_dir reports]
set ::clock_tree_built 1
read_spef [file join $layout_dir final.spef]
read_sdc $::env(LAYOUT_SDC)

clock_report [file join $reports final_clocks.rpt] [file join $layout_dir final_clocks.json]
set report [open [file join $reports final_clocks.rpt]]
puts [read $report]
close $report
