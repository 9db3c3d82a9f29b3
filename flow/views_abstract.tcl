# Abstract and netlists of the final database

source [file join [file dirname [info script]] views_setup.tcl]
read_db $::env(FINAL_DB)

# Every layer in use is blocked over the whole die. scripts/abstract_lef.py
# then takes the notch out of those blockages.
write_abstract_lef -bloat_occupied_layers [view_file check feu_abstract.lef]

write_verilog -remove_cells [concat $layout(fillers) $layout(tap_master)] [view_file netlist feu.v]
write_verilog [view_file netlist feu_physical.v]
puts "views: abstract and netlists written"
