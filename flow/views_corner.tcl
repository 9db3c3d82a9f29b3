# Parasitics of one corner

source [file join [file dirname [info script]] views_setup.tcl]
set corner $::env(VIEW_CORNER)
load_final $corner

extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef [view_file spef feu_$corner.spef]
puts "views: $corner parasitics written"
