# Standalone constraints of one mode, as the block was closed

source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)

# The budgets count from the mean clock arrival, which is taken from the
# built tree on extracted wires at the slow and fast corners, as in the flow.
load_final {ss ff}
extract_parasitics -for_timing -ext_model_file $tech(rcx_rules)
set ::clock_tree_built 1
read_sdc $sdc

# write_sdc lists the libraries it was read with in its header. They are no
# part of the view set, so that line gives way to our own.
# It also names a library in each driving cell (the slow corner's) and lib
# cell query. Those names are dropped, so that the top finds the cells in the
# libraries of its own corner and gets no slow driver at FF.
set raw [view_file check feu_${mode}_raw.sdc]
write_sdc -digits 4 $raw
set in [open $raw]
set lines [split [read $in] \n]
close $in
set out [open [view_file sdc feu_$mode.sdc] w]
puts $out "# feu $mode mode as closed, written by flow/views_sdc.tcl from $sdc (ps, fF)"
foreach line $lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  regsub -all {(get_lib_(?:cells|pins) \{?)[^\s/{}]+/} $line {\1*/} line
  puts $out $line
}
close $out
puts "views: feu_$mode.sdc written"
