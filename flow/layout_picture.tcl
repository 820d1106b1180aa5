# ----------------------------------------------------------------------
# layout_picture.tcl    Picture of the routed DEF with its clock tree
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Macros, cells and the clock nets' wires, without the grid, the other
# nets, the fill and the halos over them
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Reset false} \
  -display_option {Nets/Scan false} \
  -display_option {Nets/Clock true} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {Blockages/Placement false} \
  $::env(PICTURE_PNG)
