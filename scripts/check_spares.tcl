# ----------------------------------------------------------------------
# check_spares.tcl    Spare clusters of a layout, and their reach
# ----------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set def_file [setting CHECK_DEF $root/build/flow/results/ihp-sg13g2/echinus_dcu/fast/6_final.def]
set reach_um [setting CHECK_SPARE_REACH 150]
set channel_reach_um [setting CHECK_CHANNEL_REACH 500]
set used_max [setting CHECK_SPARES_USED 0]
set regions  [setting CHECK_SPARE_REGIONS 0]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set ::failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set banned {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ties   {sg13g2_tiehi sg13g2_tielo}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ======================================================================
# Spares by cluster and type
# ======================================================================

set instances 0
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  incr instances
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
    lappend spares $inst
    lappend members($cluster) $inst
    dict incr by_type $master
  }
}
check [expr {[llength $spares] > 0}] "spare cells found ([llength $spares])"
if {[llength $spares] == 0} {
  puts "Spare check: $::failures failed"
  exit 1
}
puts [format "Spare cells: %d of %d instances (fill aside), %.2f%%, in %d clusters" \
  [llength $spares] $instances [expr {100.0 * [llength $spares] / $instances}] [array size members]]
foreach master [lsort [dict keys $by_type]] {
  puts [format "  %-18s %4d" $master [dict get $by_type $master]]
}
set banned_spares [lmap master [dict keys $by_type] {expr {$master in $banned ? $master : [continue]}}]
check [expr {[llength $banned_spares] == 0}] "no spare is a cell that the kit update bans ($banned_spares)"

# ======================================================================
# Ties, flops and use
# ======================================================================

# A gate is used once an input leaves its tie. Diodes are used once
# joined to a net.
set used {}
set tie_over {}
set flop_faults {}
set region_flops {}
foreach inst $spares {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master getName] in $ties} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net ne "NULL"} {
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads > 8} {
        lappend tie_over "$name ($loads)"
      }
    }
    continue
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    # Clock back to the port through buffers, and through a spare
    # region's gate where the flops are parked by region
    set net [[$inst findITerm CLK] getNet]
    set gates {}
    for {set depth 0} {$depth < 32 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set cell [$source getInst]
      if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $cell
        set net [[$cell findITerm CLK] getNet]
        continue
      }
      set net [[$cell findITerm A] getNet]
    }
    set root [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 ? [[lindex [$net getBTerms] 0] getName] : ""}]
    set region_gates [lmap cell $gates {expr {[string match spare_region_*_gate [$cell getName]] ? $cell : [continue]}}]
    if {$root ne "core_clk" || [llength $gates] != [llength $region_gates] || [llength $gates] != ($regions ? 1 : 0)} {
      lappend flop_faults "$name clock ($root, [llength $gates] gates, [llength $region_gates] of a region)"
    } elseif {$regions} {
      set gate [lindex $region_gates 0]
      dict lappend region_flops [$gate getName] $name
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [driver $reset] eq "NULL" || [[[[driver $reset] getInst] getMaster] getName] ne "sg13g2_tiehi"} {
      lappend flop_faults "$name reset"
    }
    set scan [[$inst findITerm SCD] getNet]
    set q    [[$inst findITerm Q] getNet]
    if {$scan eq "NULL" || $q eq "NULL"} {
      lappend flop_faults "$name chain"
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [driver $data] ne "NULL" && [[[[driver $data] getInst] getMaster] getName] ni $ties} {
      lappend used $name
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$master getName] eq "sg13g2_antennanp"} {
      if {$net ne "NULL"} {
        lappend used $name
      }
      continue
    }
    if {$net eq "NULL" || [driver $net] eq "NULL" || [[[[driver $net] getInst] getMaster] getName] ni $ties} {
      lappend used $name
      break
    }
  }
}
check [expr {[llength $tie_over] == 0}] "every spare tie drives 8 inputs at most ([lrange $tie_over 0 4])"
if {!$regions} {
  check [expr {[llength $flop_faults] == 0}] \
    "every spare flop is on the ungated core clock, with its reset tied high and its scan pins joined ([lrange $flop_faults 0 4])"
} else {
  check [expr {[llength $flop_faults] == 0}] \
    "every spare flop is clocked through one spare region gate on the core clock, with its reset tied high and its scan pins joined ([lrange $flop_faults 0 4])"

  # Each region's gate: enable on a tie (off, or on once a change opens
  # the region), test enable on scan_en through its buffers
  set region_faults {}
  set region_open {}
  foreach gate_name [lsort [dict keys $region_flops]] {
    set gate [$block findInst $gate_name]
    set enable [[$gate findITerm GATE] getNet]
    set enable_cell [expr {$enable eq "NULL" || [driver $enable] eq "NULL" ? "" : [[[[driver $enable] getInst] getMaster] getName]}]
    if {$enable_cell eq "sg13g2_tiehi" || $enable_cell ni $ties} {
      lappend region_open $gate_name
    }
    set net [[$gate findITerm SCE] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
      lappend region_faults "$gate_name test enable"
    }
    puts [format "  %-26s %3d flops, enable on %s" $gate_name [llength [dict get $region_flops $gate_name]] \
      [expr {$enable_cell eq "" ? "nothing" : $enable_cell}]]
  }
  check [expr {[dict size $region_flops] > 0 && [llength $region_faults] == 0}] \
    "spare flop regions: [dict size $region_flops], each gate's test enable on scan_en ([lrange $region_faults 0 4])"
  check [expr {[llength $region_open] <= $used_max}] \
    "spare regions opened: [llength $region_open] (at most $used_max) $region_open"
}
set used [lsort -unique $used]
check [expr {[llength $used] <= $used_max}] "spares in use: [llength $used] (at most $used_max) [lrange $used 0 19]"

# ======================================================================
# Reach
# ======================================================================

# Largest distance from a logic cell to the nearest cluster's centre.
# Cells in the channels between the macros, under soft blockages, are
# the macros' pin cells, and are given apart.
foreach cluster [array names members] {
  set xs {}
  set ys {}
  foreach inst $members($cluster) {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cluster_at($cluster) [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set worst(logic)   {0 ""}
set worst(channel) {0 ""}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e12
  foreach cluster [array names cluster_at] {
    lassign $cluster_at($cluster) cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set kind logic
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set kind channel
      break
    }
  }
  if {$nearest > [lindex $worst($kind) 0]} {
    set worst($kind) [list $nearest [$inst getName]]
  }
  incr counted
}
set logic_reach   [expr {[lindex $worst(logic) 0] / $dbu}]
set channel_reach [expr {[lindex $worst(channel) 0] / $dbu}]
puts [format "Largest distance to a cluster: %.1f um from a logic cell (%s), %.1f um from a channel cell (%s)" \
  $logic_reach [lindex $worst(logic) 1] $channel_reach [lindex $worst(channel) 1]]
check [expr {$logic_reach <= $reach_um}] [format "every logic cell outside the channels within %.0f um of a cluster (%.1f)" \
  $reach_um $logic_reach]
check [expr {$channel_reach <= $channel_reach_um}] [format "every cell in the channels within %.0f um of a cluster (%.1f)" \
  $channel_reach_um $channel_reach]

puts "Spare check: $::failures failed"
exit [expr {$::failures > 0}]
