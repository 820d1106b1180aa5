# ----------------------------------------------------------------------
# sram_macros.tcl    The SRAMs by master and hierarchy
# ----------------------------------------------------------------------

# Keys: in,lo in,hi out,lo out,hi for the queue pairs, bank,0 to bank,3
# for the residual banks. Revision C0 has single-port queues instead:
# in,0 and in,1 for the input queue's banks and out,0 for the output
# queue's macro.
proc find_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" &&
        [regexp {(^|[./])u_(in|out)_queue[./].*u_ram_(lo|hi)} $name -> - side half]} {
      dict set found $side,$half $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" &&
              [regexp {(^|[./])u_in_queue[./].*u_bank([01])} $name -> - bank]} {
      dict set found in,$bank $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
              [regexp {(^|[./])u_out_queue[./].*u_ram[./]} $name]} {
      dict set found out,0 $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" &&
              [regexp {(^|[./])u_residual[./].*u_bank([0-3])} $name -> - bank]} {
      dict set found bank,$bank $inst
    }
  }
  if {[dict exists $found in,0] || [dict exists $found in,1] || [dict exists $found out,0]} {
    set keys {in,0 in,1 out,0 bank,0 bank,1 bank,2 bank,3}
  } else {
    set keys {in,lo in,hi out,lo out,hi bank,0 bank,1 bank,2 bank,3}
  }
  foreach key $keys {
    if {![dict exists $found $key]} {
      error "No SRAM found for $key"
    }
  }
  return $found
}

# The first macro of each queue, whose pin edge bounds the corridors
proc queue_keys {macros} {
  if {[dict exists $macros in,0]} {
    return {in,0 out,0}
  }
  return {in,lo out,lo}
}
