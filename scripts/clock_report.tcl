# Insertion delay and skew of the clock trees, from the loaded design's timing
#
# clock_report FILE JSON [RAMS] writes a table by clock and corner: the
# register clock pins' arrivals (midway between early and late, as the port
# budgets count them), their spread, the offset between the two trees' means,
# and for each SRAM its clock pin's lead on the core register mean and the
# hold slack at its inputs. Fails when a clock has no register, a pin has no
# arrival or an SRAM input no hold check, or when it finds fewer than RAMS
# SRAMs (ten by default).

proc clock_report_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_report: no rising arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

# The SRAMs are the instances of a block master. Liberty marks the fakeram as
# a memory, not as a macro, so is_macro is false for them.
proc clock_report_rams {} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rams [$inst getName]
    }
  }
  return [lsort $rams]
}

proc clock_report_hold {ram corner} {
  set clock_pin [get_pins $ram/clk]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $ram] -filter "direction == input"] {
    if {$pin ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set worst ""
  foreach end [find_timing_paths -path_delay min -to $inputs -corner $corner -group_path_count 1] {
    set slack [expr {1e12 * [$end slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "clock_report: no hold check at the inputs of $ram ($corner)"
  }
  return $worst
}

proc clock_report {file json_file {ram_count 10} {corners {slow fast}} {clocks {core_clk lite_clk}}} {
  set rams [clock_report_rams]
  if {[llength $rams] < $ram_count} {
    error "clock_report: [llength $rams] SRAMs in the design, expected $ram_count"
  }

  set out [open $file w]
  set json {}
  set ram_json [dict create]
  puts $out [format "%-9s %-5s %7s %9s %9s %9s %9s" clock corner pins min_ps mean_ps max_ps spread_ps]
  foreach corner $corners {
    foreach clock $clocks {
      set values {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [$pin instance]] in $rams} {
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

    # SRAM clock pins and inputs
    set core_mean [dict get $means $corner core_clk]
    puts $out [format "SRAMs at %s, core_clk register mean %.1f ps:" $corner $core_mean]
    puts $out [format "  %-32s %10s %8s %8s" instance arrival_ps lead_ps hold_ps]
    set leads {}
    set holds {}
    foreach ram $rams {
      lassign [clock_report_arrival [get_pins $ram/clk] $corner core_clk] early late
      set arrival [expr {($early + $late) / 2.0}]
      set lead [expr {$core_mean - $arrival}]
      set hold [clock_report_hold $ram $corner]
      lappend leads $lead
      lappend holds $hold
      puts $out [format "  %-32s %10.1f %8.1f %8.1f" $ram $arrival $lead $hold]
      dict set ram_json $ram $corner [format {{"arrival_ps": %.1f, "lead_ps": %.1f, "hold_slack_ps": %.1f}} \
        $arrival $lead $hold]
    }
    set leads [lsort -real $leads]
    set holds [lsort -real $holds]
    puts $out [format "SRAM lead at %s: %.1f to %.1f ps; worst hold slack at their inputs %.1f ps" $corner \
      [lindex $leads 0] [lindex $leads end] [lindex $holds 0]]
    lappend json [format {"ram_lead_%s_ps": [%.1f, %.1f]} $corner [lindex $leads 0] [lindex $leads end]]
    lappend json [format {"ram_hold_%s_ps": %.1f} $corner [lindex $holds 0]]
  }
  close $out

  set entries {}
  dict for {ram by_corner} $ram_json {
    set fields [lmap {corner text} $by_corner {format {"%s": %s} $corner $text}]
    lappend entries [format {    "%s": {%s}} $ram [join $fields ", "]]
  }
  lappend json "\"rams\": {\n[join $entries ",\n"]\n  }"
  set out [open $json_file w]
  puts $out "{\n  [join $json ",\n  "]\n}"
  close $out
}
