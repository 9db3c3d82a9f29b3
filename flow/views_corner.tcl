# Parasitics and timing model of one corner

source [file join [file dirname [info script]] views_setup.tcl]
set corner $::env(VIEW_CORNER)
load_final $corner

# Extraction
set spef [view_file spef feu_$corner.spef]
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $spef
read_spef $spef

# Timing model
# The constraints have no driving cell, which write_timing_model would count
# into every arc. Clocks are propagated through the built tree.
read_sdc $::env(VIEW_MODEL_SDC)
write_timing_model -library_name feu_$corner -cell_name feu [view_file lib feu_$corner.lib]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
