#!/usr/bin/env tclsh
# Copy a gate netlist with output ports of its top turned into inner wires:
# tclsh scripts/drop_ports.tcl IN OUT TOP PORT...

proc fail {message} {
    puts stderr "drop_ports: $message"
    exit 1
}

if {[llength $argv] < 4} { fail "usage: tclsh scripts/drop_ports.tcl IN OUT TOP PORT..." }
lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Header and body of the top module
set pattern [string map [list TOP [string map {. \\.} $top]] {(?:^|\n)\s*module\s+\\?TOP\s*\(([^;]*)\)\s*;}]
if {![regexp -indices $pattern $text match list]} { fail "$source has no non-ANSI module $top" }
set body_start [expr {[lindex $match 1] + 1}]
if {![regexp -indices -start $body_start {\mendmodule\M} $text end]} { fail "module $top has no endmodule" }
set body_end [expr {[lindex $end 0] - 1}]
set header [string range $text {*}$list]
set body [string range $text $body_start $body_end]

foreach port $ports {
    set names [lmap word [split $header ,] { string trim $word }]
    set at [lsearch -exact $names $port]
    if {$at < 0} { fail "$top has no port $port" }
    set header [join [lreplace $names $at $at] ", "]

    set declaration [string map [list PORT $port] {(^|\n)(\s*)output\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)PORT\s*;}]
    if {![regexp -indices $declaration $body found]} { fail "$top declares no output $port" }
    if {[regexp [string map [list PORT $port] {(?:^|\n)\s*wire\s+(?:\[[^\]]*\]\s*)?PORT\s*;}] $body]} {
        set body [string replace $body {*}$found "\n"]
    } else {
        regsub $declaration $body "\\1\\2wire \\3$port;" body
    }
}

set result [string range $text 0 [expr {[lindex $list 0] - 1}]]
append result $header
append result [string range $text [expr {[lindex $list 1] + 1}] [expr {$body_start - 1}]]
append result $body
append result [string range $text [expr {$body_end + 1}] end]

set channel [open $target w]
puts -nonewline $channel $result
close $channel
