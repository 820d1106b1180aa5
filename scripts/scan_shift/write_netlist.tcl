# ----------------------------------------------------------------------
# write_netlist.tcl    Logical netlist of a layout database
# ----------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

# Cells that drive nothing (fill, decap, tap and antenna diodes) have
# no simulation model, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set drives 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
        set drives 1
      }
    }
    if {!$drives || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    dict incr placed [[$inst getMaster] getName]
  }
}
puts "Physical-only instances left out: [expr {$placed eq {} ? "none" : $placed}]"

write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
puts "Netlist written: $::env(LAYOUT_NETLIST)"
