# Insertion delay and skew of the clock trees, from the loaded design's timing
#
# clock_report FILE JSON writes a table by clock and corner: the register
# clock pins' arrivals (midway between early and late, as the port budgets
# count them), their spread, the SRAM clock pins against the core registers,
# and the offset between the two trees' means. Fails when a clock has no
# register or a pin has no arrival.

proc clock_report_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_report: no rising arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

proc clock_report {file json_file {corners {slow fast}} {clocks {core_clk lite_clk}}} {
  set out [open $file w]
  set json {}
  puts $out [format "%-9s %-5s %7s %9s %9s %9s %9s" clock corner pins min_ps mean_ps max_ps spread_ps]
  foreach corner $corners {
    foreach clock $clocks {
      set values {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
          continue
        }
        lassign [clock_report_arrival $pin $corner $clock] early late
        lappend values [expr {($early + $late) / 2.0}]
      }
      if {![llength $values]} {
        error "clock_report: $clock has no register at $corner"
      }
      set sorted [lsort -real $values]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $corner $clock $mean
      puts $out [format "%-9s %-5s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $mean $high \
        [expr {$high - $low}]]
      lappend json [format {"%s_%s": {"pins": %d, "min_ps": %.1f, "mean_ps": %.1f, "max_ps": %.1f}} \
        $clock $corner [llength $values] $low $mean $high]
    }
    set offset [expr {[dict get $means $corner lite_clk] - [dict get $means $corner core_clk]}]
    puts $out [format "lite_clk - core_clk mean at %s: %.1f ps" $corner $offset]
    lappend json [format {"tree_offset_%s_ps": %.1f} $corner $offset]

    # SRAM clock pins
    set leads {}
    foreach cell [get_cells *] {
      if {![get_property $cell is_macro]} {
        continue
      }
      set pin [get_pins -of_objects $cell -filter "name == clk"]
      lassign [clock_report_arrival $pin $corner core_clk] early late
      set lead [expr {[dict get $means $corner core_clk] - ($early + $late) / 2.0}]
      lappend leads $lead
      puts $out [format "  %-36s %s ahead by %.1f ps" [get_full_name $cell] $corner $lead]
    }
    if {[llength $leads]} {
      set sorted [lsort -real $leads]
      lappend json [format {"ram_lead_%s_ps": [%.1f, %.1f]} $corner [lindex $sorted 0] [lindex $sorted end]]
    }
  }
  close $out
  set out [open $json_file w]
  puts $out "{\n  [join $json ",\n  "]\n}"
  close $out
}
