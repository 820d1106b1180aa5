# ----------------------------------------------------------------------
# a1_database.tcl    Database of the revision A1 layout from its DEF
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(A1_DEF)
write_db $::env(A1_DB)
