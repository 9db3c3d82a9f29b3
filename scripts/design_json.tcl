#!/usr/bin/env tclsh
# Print one key of design.json, a list as words: tclsh scripts/design_json.tcl FILE KEY

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/design_json.tcl FILE KEY"
    exit 2
}
lassign $argv path key
if {[catch {open $path r} channel]} {
    puts stderr "design_json: cannot read $path"
    exit 1
}
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} design]} {
    puts stderr "design_json: $path does not parse: $design"
    exit 1
}
if {![dict exists $design $key]} {
    puts stderr "design_json: $path has no key $key"
    exit 1
}
puts [dict get $design $key]
