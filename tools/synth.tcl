# Synthesis of the block at the slow corner; tools/tools.mk gives the options

foreach {key value} $argv {
    dict set option [string trimleft $key -] $value
}
foreach key {out netlist top sdc sdc_dir tech lefs libs dont_use leak_price threads files} {
    if {![dict exists $option $key]} { error "synth.tcl: missing -$key" }
}
set out [dict get $option out]
set top [dict get $option top]
file mkdir $out

# Libraries
# The first library sets the units (ps, fF), so the macro's view comes last.
foreach lib [dict get $option libs] {
    read_liberty $lib
}
set_dont_use [dict get $option dont_use]

# Layout estimate on the reduced stack
read_lef [file join [dict get $option tech] asap7_tech_m7.lef]
foreach lef [dict get $option lefs] {
    read_lef $lef
}
flow_source [file join [dict get $option tech] setRC.tcl]

# Vt mix
# The leakiest twin of a cell counts as larger by this share, which is what
# keeps SLVT down. The default of 0.04 is written out so that a change shows.
set_layout_estimate -figures [list leak_price [dict get $option leak_price]]

# Registers as the RTL names them
# Sign-off follows registers by name, and the equivalence check pairs them, so
# none is joined, dropped as constant or stored inverted.
set_thread_count [dict get $option threads]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells stay grouped by their RTL instance, which names them in the flat
# netlist (u_front._123_) without fencing logic at the module borders.
set_keep_hierarchy -all -across

# Keyframe count and other defines of the design description
set defines {}
if {[dict exists $option defines]} {
    foreach define [dict get $option defines] {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}[dict get $option files]
read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

synthesize -stages [file join $out stages]

write_netlist -flat -paths [dict get $option netlist]
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out slack.txt]
report_cell_usage -flat > [file join $out cell_usage.txt]
report_self_check > [file join $out self_check.txt]

# Summary
# The estimate is the layout that the build aimed at. The ideal figure takes
# clocks as ideal and wires by fan-out alone.
proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}
set estimate_slack {}
foreach line [read_lines [file join $out estimate.txt]] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} { lappend estimate_slack $slack }
}
foreach line [read_lines [file join $out results.txt]] {
    if {[regexp {^(cells|area|registers) ([0-9.]+)$} $line -> key value]} { set result($key) $value }
}
if {![llength $estimate_slack] || [array size result] != 3} {
    error "synth.tcl: no slack in estimate.txt or no cells, registers and area in results.txt"
}
set channel [open [file join $out summary.txt] w]
puts $channel "cells $result(cells)"
puts $channel "registers $result(registers)"
puts $channel "area_um2 $result(area)"
puts $channel "setup_slack_estimate_ps [lindex [lsort -real $estimate_slack] 0]"
puts $channel "setup_slack_ideal_ps [format %.1f [worst_slack -max]]"
close $channel
