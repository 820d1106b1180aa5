# ----------------------------------------------------------------------
# sram_macros.tcl    The eight SRAMs by master and hierarchy
# ----------------------------------------------------------------------

# Keys: in,lo in,hi out,lo out,hi for the queue pairs, bank,0 to bank,3
# for the residual banks.
proc find_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" &&
        [regexp {(^|[./])u_(in|out)_queue[./].*u_ram_(lo|hi)} $name -> - side half]} {
      dict set found $side,$half $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" &&
              [regexp {(^|[./])u_residual[./].*u_bank([0-3])} $name -> - bank]} {
      dict set found bank,$bank $inst
    }
  }
  foreach key {in,lo in,hi out,lo out,hi bank,0 bank,1 bank,2 bank,3} {
    if {![dict exists $found $key]} {
      error "No SRAM found for $key"
    }
  }
  return $found
}
