# ----------------------------------------------------------------------
# scan_trace.tcl    Netlist walks shared by the scan scripts
# ----------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters pass a scan path, and their count of inverters
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$inputs != 1 || $outputs != 1 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  return [expr {[string match *_inv_* [[$inst getMaster] getName]] ? 1 : 0}]
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set iterm $clock
    } elseif {[repeater $inst] ne ""} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Scan data pins and ports that a net reaches through repeaters, as
# {kind object inversions}.
proc scan_loads {net} {
  set loads {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
          lappend loads [list flop $inst $inversions]
          continue
        }
        set inverts [repeater $inst]
        if {$inverts ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inversions + $inverts}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return $loads
}
