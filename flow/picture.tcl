# Placement picture from the DEF, since openroad does not read the router's database

# The routed DEF's clock rule names the kit's layers above M7, so the kit's
# own technology LEF is read here.
source $::env(LAYOUT_TECH)/layers.tcl
read_lef $tech(kit_lef)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so supply nets are left out.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
