# ----------------------------------------------------------------------
# placement_picture.tcl    Picture of the placed DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, blockages and pins, without the grid over them
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} \
  $::env(PICTURE_PNG)
