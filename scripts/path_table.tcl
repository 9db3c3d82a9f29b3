#!/usr/bin/env tclsh
# Table of the worst paths from the path report's sessions:
# tclsh scripts/path_table.tcl -rpt FILE -json FILE PIECE.json...

package require json

proc fail {message} {
  puts stderr "path_table: $message"
  exit 1
}

set pieces {}
set option {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {$word in {-rpt -json}} {
    set argv [lassign $argv value]
    dict set option $word $value
  } else {
    lappend pieces $word
  }
}
foreach key {-rpt -json} {
  if {![dict exists $option $key]} {
    fail "missing $key"
  }
}
if {![llength $pieces]} {
  fail "no report of the sessions given"
}

set rows {}
set entries {}
foreach piece $pieces {
  if {[catch {open $piece} channel]} {
    fail "cannot read $piece"
  }
  set text [string trim [read $channel]]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    fail "$piece is no JSON: $report"
  }
  foreach key {mode check corner paths} {
    if {![dict exists $report $key]} {
      fail "$piece has no $key"
    }
  }
  set mode [dict get $report mode]
  set check [dict get $report check]
  if {[llength [dict get $report paths]] < 3} {
    fail "$piece holds [llength [dict get $report paths]] paths, not 3"
  }
  lappend entries [format {"%s_%s": %s} $mode $check $text]

  foreach path [dict get $report paths] {
    set slack [dict get $path slack_ps]
    if {![string is double -strict $slack]} {
      fail "$piece: slack $slack is no number"
    }
    set cause [dict get $path cause]
    if {$cause eq "logic depth"} {
      append cause ", [dict get $path cells] cells"
    }
    set dominant [dict get $path dominant]
    set stage [format "%s %.1f ps %s (%s)" [dict get $dominant kind] [dict get $dominant delay_ps] \
      [dict get $dominant instance] [dict get $dominant master]]
    lappend rows [format "%-5s %-5s %-6s %d %9.1f  %-27s %s" $mode $check [dict get $report corner] \
      [dict get $path rank] $slack $cause $stage]
    lappend rows [format "%32s%s -> %s" "" [dict get $path startpoint] [dict get $path endpoint]]
  }
}

set out [open [dict get $option -rpt] w]
puts $out [format "%-5s %-5s %-6s %s %9s  %-27s %s" mode check corner # slack_ps cause "dominant stage"]
puts $out [join $rows \n]
close $out

set out [open [dict get $option -json] w]
puts $out "{\n[join $entries ",\n"]\n}"
close $out
