# ----------------------------------------------------------------------
# a1_patch.tcl    Netlist patch of revision A1 mapped onto spares
# ----------------------------------------------------------------------

set work_dir $::env(A1_WORK_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
file mkdir $work_dir

source $::env(A1_EDITS)

set summary {}
proc note {text} {
  lappend ::summary $text
  puts $text
}

# ======================================================================
# Base layout
# ======================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(A1_BASE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count [llength [$block getInsts]]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ======================================================================
# Free spares
# ======================================================================

# A tie net is driven by a cell without inputs. A spare is free while
# every data input is tied and no output drives anything but scan
# inputs, directly or through buffers that hold repair put into the
# chain. Clock, scan and reset pins of a spare flop keep what the base
# gave them.
set kept_pins {CLK SCE SCD RESET_B}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

proc scan_loads_only {net driver} {
  foreach load [$net getITerms] {
    if {$load eq $driver || [[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach iterm [[$load getInst] getITerms] {
      incr inputs [$iterm isInputSignal]
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
      return 0
    }
    set output [lindex $outputs 0]
    if {[$output getNet] eq "NULL" || ![scan_loads_only [$output getNet] $output]} {
      return 0
    }
  }
  return 1
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$pin ni $::kept_pins && ($net eq "NULL" || ![tie_net $net])} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![scan_loads_only $net $iterm]} {
      return 0
    }
  }
  return 1
}

# Spares whose pins the router found shut in by held wiring, from
# earlier rounds, are passed over.
set blocked {}
if {[file exists $work_dir/blocked_spares.txt]} {
  set channel [open $work_dir/blocked_spares.txt r]
  set blocked [split [string trim [read $channel]] \n]
  close $channel
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $blocked && [free_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
foreach name $blocked {
  note "passed over, pins shut in: $name"
}
dict for {master insts} $free {
  note [format "free spares %-20s %4d" $master [llength $insts]]
}

# ======================================================================
# Spares by role
# ======================================================================

# Places are base pins, the drivers of the nets at base pins, or roles
# already taken. Each role takes the free spare of its master with the
# least summed distance to its places, so that a gate put into a net
# stands between the net's driver and its load.
set roles [dict create]
note [format "%-10s %-28s %-18s %10s %10s %9s" role spare master "x um" "y um" "to um"]
foreach {role master places} $a1_spares {
  set points {}
  foreach place $places {
    if {[llength $place] == 1} {
      lappend points [centre [dict get $roles $place]]
      continue
    }
    set iterm [find_pin [find_inst [lindex $place end-1]] [lindex $place end]]
    if {[lindex $place 0] eq "driver"} {
      set net [$iterm getNet]
      set iterm NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq "NULL"} {
        error "no driver on the net at $place"
      }
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }

  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master for $role"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance 0
    foreach point $points {
      lassign $point x y
      incr distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set roles $role $best
  lassign [centre $best] spare_x spare_y
  note [format "%-10s %-28s %-18s %10.1f %10.1f %9.1f" $role [$best getName] $master \
    [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

proc owner {name} {
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  return [find_inst $name]
}

# ======================================================================
# Nets of the edits
# ======================================================================

# Every net is found on the base before the first edit. An output of a
# spare without a net gets a new one, named after its role.
set new_nets [dict create]
proc net_at {reference} {
  lassign $reference name pin
  set iterm [find_pin [owner $name] $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    return $net
  }
  if {![dict exists $::roles $name] || ![$iterm isOutputSignal]} {
    error "$name/$pin has no net"
  }
  set key a1_${name}_[string tolower $pin]
  if {![dict exists $::new_nets $key]} {
    set net [odb::dbNet_create $::block $key]
    dict set ::new_nets $key $net
    $iterm connect $net
  }
  return [dict get $::new_nets $key]
}

proc pin_set {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set plan {}
set touched [dict create]
foreach {name pin reference} $a1_edits {
  set iterm [find_pin [owner $name] $pin]
  set net [net_at $reference]
  lappend plan $iterm $net
  foreach candidate [list [$iterm getNet] $net] {
    if {$candidate ne "NULL" && ![dict exists $touched [$candidate getName]]} {
      dict set touched [$candidate getName] [pin_set $candidate]
    }
  }
}

# ======================================================================
# Edits
# ======================================================================

foreach {iterm net} $plan {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A net whose pins changed loses its wire and is routed again. A new
# net is changed by definition.
set changed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {[dict exists $new_nets $name] || [pin_set $net] ne $pins} {
    lappend changed $net
  }
}
foreach net $changed {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1} {
    error "[$net getName] has $drivers drivers after the patch"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {role inst} $roles {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "$role ([$inst getName]) has [[$iterm getMTerm] getName] open"
    }
  }
}
if {[llength [$block getInsts]] != $cell_count} {
  error "the patch changed the cell count"
}

note [format "%-28s %d" "edits" [expr {[llength $plan] / 2}]]
note [format "%-28s %d" "nets changed" [llength $changed]]
note [format "%-28s %d" "  of them new" [dict size $new_nets]]
foreach net $changed {
  note "  [$net getName] ([llength [$net getITerms]] pins)"
}

set channel [open $::env(A1_CHANGED_NETS) w]
puts $channel [join [lmap net $changed {$net getName}] \n]
close $channel

write_def $::env(A1_PATCHED_DEF)

set channel [open $work_dir/patch_summary.txt w]
puts $channel [join $summary \n]
close $channel
