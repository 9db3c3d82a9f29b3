# Negative runs of the clock report: an SRAM count above the design's, and
# an SRAM whose clock pin is cut off its net. Each must end in an error.

source [file join [file dirname [info script]] .. .. flow layout_setup.tcl]
source [file join [file dirname [info script]] .. .. scripts clock_report.tcl]
set_thread_count 4
load_stage final both
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef [file join $layout_dir final.spef]
set scratch [file join $layout_dir reports clock_report_fail]
file mkdir $scratch

proc expect_refusal {label pattern command} {
  if {![catch {uplevel #0 $command} message]} {
    puts "clock_report_fail: $label was accepted"
    exit 1
  }
  if {![regexp $pattern $message]} {
    puts "clock_report_fail: $label failed for another reason: $message"
    exit 1
  }
  puts "clock_report_fail: $label refused: $message"
}

set rams [clock_report_rams]
expect_refusal "eleven SRAMs expected" {10 SRAMs in the design, expected 11} \
  [list clock_report $scratch/count.rpt $scratch/count.json 11]

set ram [lindex $rams 0]
[[[ord::get_db_block] findInst $ram] findITerm clk] disconnect
expect_refusal "$ram/clk disconnected" "no rising arrival of core_clk at [string map {. \\.} $ram]/clk" \
  [list clock_report $scratch/cut.rpt $scratch/cut.json]
