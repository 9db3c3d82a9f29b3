# The routed netlist's own timing at its ports, for the model check

source [file join [file dirname [info script]] views_setup.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
load_final $corner
read_spef [file join $views_dir spef feu_$corner.spef]
read_sdc $::env(VIEW_MODEL_SDC)

# The first timing update prints its notes here, not into the report.
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [sta::worst_slack -max] \
  [sta::worst_slack -min]]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set report [open [view_file check ports_${mode}_$corner.rpt] w]

proc port_paths {label args} {
  puts $::report "views: $label"
  with_output_to_variable text {report_checks {*}$args -format full -digits 3}
  puts $::report [string trim $text]
}

# Inputs to registers
# Output ports are held out, so that each input's worst path in a clock's
# group ends at a register, as the model's setup and hold arcs do.
set_false_path -to [all_outputs]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    port_paths "input $name $edge setup" -${edge}_from $port -path_delay max
    port_paths "input $name $edge hold" -${edge}_from $port -path_delay min
  }
}
unset_path_exceptions -to [all_outputs]

# Registers to outputs
set_false_path -from $inputs
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      port_paths "output $name [get_name $clock] $edge late" -from $clock -${edge}_to $port -path_delay max
      port_paths "output $name [get_name $clock] $edge early" -from $clock -${edge}_to $port -path_delay min
    }
  }
}
unset_path_exceptions -from $inputs

# Inputs through to outputs
set_false_path -from [all_registers -clock_pins]
foreach port [all_outputs] {
  set starts {}
  foreach path [find_timing_paths -from $inputs -to $port -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    dict set starts [get_full_name [get_property $path startpoint]] 1
  }
  set name [get_full_name $port]
  foreach input [dict keys $starts] {
    foreach edge {rise fall} {
      port_paths "through $input $name $edge late" -from [get_ports $input] -${edge}_to $port -path_delay max
      port_paths "through $input $name $edge early" -from [get_ports $input] -${edge}_to $port -path_delay min
    }
  }
}
close $report

# Insertion delay of the trees
unset_path_exceptions -from [all_registers -clock_pins]
clock_report [view_file check clocks_${mode}_$corner.rpt] [view_file check clocks_${mode}_$corner.json] 10 $corner
puts "views: port paths and clocks of $mode at $corner written"
