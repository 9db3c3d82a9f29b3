# Timing model of one mode at one corner

source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
load_final $corner
read_spef [file join $views_dir spef feu_$corner.spef]

# The constraints have no driving cell, which write_timing_model would count
# into every arc. Clocks are propagated through the built tree.
read_sdc $::env(VIEW_MODEL_SDC)
set model $::env(VIEW_MODEL)
file mkdir [file dirname $model]
write_timing_model -library_name [file rootname [file tail $model]] -cell_name feu $model
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [sta::worst_slack -max] \
  [sta::worst_slack -min]]
