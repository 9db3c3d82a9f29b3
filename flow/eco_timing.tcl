# Release 1.2: slack at the inputs of the new registers and of the moved pins,
# in one mode and check, one corner a session as in the path reports

source [file join [file dirname [info script]] layout_setup.tcl]
set_thread_count 4
set mode $::env(REPORT_MODE)
set check $::env(REPORT_CHECK)
if {$check eq "setup"} {
  set delay max
  set libs $::env(SLOW_LIBS)
} else {
  set delay min
  set libs $::env(FAST_LIBS)
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [file join $layout_dir final.odb]
source $::tech(set_rc)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef [file join $layout_dir final.spef]

# Endpoints: every data and scan input of a used spare flop and each moved pin
set endpoints {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  lassign $fields kind inst_name pin_name
  set master [expr {$kind eq "" ? "" : [[[ord::get_db_block] findInst $inst_name] getMaster]}]
  if {($kind eq "connect" && [string match SDFH* [$master getName]] && $pin_name in {D SI}) || $kind eq "move"} {
    lappend endpoints "$inst_name/$pin_name"
  }
}
close $handle

set out [open $::env(REPORT_OUT) w]
foreach endpoint [lsort -unique $endpoints] {
  set pin [get_pins $endpoint]
  if {[regexp {/(D|SI)$} $endpoint]} {
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  } else {
    set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  }
  if {[llength $path] == 0} {
    puts $out [format "%-6s %-5s %-44s %s" $mode $check [string map {\\ {}} $endpoint] "untimed"]
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  set end [get_full_name [get_property [lindex $path 0] endpoint]]
  puts $out [format "%-6s %-5s %-44s %7.1f ps  %s to %s" $mode $check [string map {\\ {}} $endpoint] $slack \
    [string map {\\ {}} $start] [string map {\\ {}} $end]]
}
close $out
puts "eco_timing: [llength [lsort -unique $endpoints]] endpoints in $mode $check"
