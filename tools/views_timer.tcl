# Timer settings for the hand-off views, sourced by flow/views_setup.tcl
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), and its model writer pairs that
# correction with another of the cell's conditional arcs than its own timer
# does: the model of R24's layout gave rst_n's hold arc 5.7 ps above the
# netlist, through an AO33 whose B1 arcs carry corrections of 1.2 to 17.8 ps.
# The sign-off times inputs one by one, so the views do too.
set_joint_inputs 0
