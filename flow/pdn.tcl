# ----------------------------------------------------------------------
# pdn.tcl    Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 60.00 -offset 15.0 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Coarse Metal5 straps over the cells. They run parallel to the rails,
# so they are a grid of their own: in the core grid the rails would
# count as unconnected channels. Each strap lies centred on a rail of
# its own net (VSS on even rows, VDD on odd), since a strap across a
# rail of the other net would short its vias up to TopMetal1.
define_pdn_grid -name core_straps -voltage_domains CORE
add_pdn_stripe -grid core_straps -layer Metal5 -width 1.60 -pitch 52.92 -offset 7.56 -spacing 9.74
add_pdn_connect -grid core_straps -layers {Metal5 TopMetal1}

# SRAM grid: dense Metal5 straps across the macros' upright Metal4
# supply pins VDD!, VDDARRAY! and VSS!. The offset keeps every VDD
# strap clear of the ends of the short VDD! and VDDARRAY! pins in both
# orientations, where a strap would get no via.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 10.00 -offset 9.5 -spacing 3.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
