# Worst setup slack into the SRAM enables and the accumulator's valid gates, placed, clocks ideal, at SS

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
load_stage placed
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

proc worst {label pins} {
  if {[llength $pins] == 0} {
    error "enable_paths: no pins for $label"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "enable_paths: no timed path into $label"
  }
  puts [format "enable_paths: %-38s %3d pins  %+7.1f ps  %s -> %s" $label [llength $pins] \
    [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# Since 2.1 each SRAM's chip enable is also its clock gate's enable.
foreach {group name} {u_acc accumulator u_pose_store "pose store" u_factor_buf "factor buffer"} {
  worst "$name SRAM clock-gate enables" [get_pins -quiet $group.*.u_clock_gate.u_icg/ENA]
  worst "$name chip enables" [get_pins -quiet $group.*.u_ram/ce_in]
}
worst "accumulator valid gates" [get_pins -quiet {u_acc.g_valid*.u_gate.u_icg/ENA}]
