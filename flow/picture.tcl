# Placement picture from the DEF, since openroad does not read the router's database

source $::env(LAYOUT_TECH)/layers.tcl
read_lef $tech(lef)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so supply nets are left out.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
