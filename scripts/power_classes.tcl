# ----------------------------------------------------------------------
# power_classes.tcl    Power class of every instance, and a power screen
# ----------------------------------------------------------------------

# Writes one row per leaf instance: its cell, its class, and for a clock
# tree cell the clock, the gates above it and whether only spare flops
# lie below it. With CLASS_ACTIVITY set (the activity script of a
# sign-off power run), it also estimates each instance's power at the
# typical corner on placement parasitics, as a screen at the clock tree
# stage. A tree cell takes the activity of the nearest gate above it, so
# a copy of a gate takes that of the gate it was copied from.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set out_file      $::env(CLASS_OUT)
set activity_file [setting CLASS_ACTIVITY ""]

# A database of the router's own, or a DEF with the kit's LEFs for the
# open tool, which can't read that database
if {[info exists ::env(CLASS_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  read_def $::env(CLASS_DEF)
} else {
  read_db $::env(CLASS_DB)
}
set block [ord::get_db_block]

# ======================================================================
# Clock network
# ======================================================================

proc is_clock_gate {master} {
  expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc is_repeater {inst} {
  set inputs  [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  expr {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]}
}

# Walk down from each clock port through repeaters and gates. Each tree
# cell keeps its clock and the number of gates above it, and each gate
# the name of the gate whose enable it shares.
set pending {}
foreach port {core_clk hclk} {
  lappend pending [list [[$block findBTerm $port] getNet] $port 0 ""]
}
array set tree {}
array set gate_source {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net clock gates source
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      regsub {_part[0-9]+$} $name {} original
      set gate_source($name) [list $clock $original]
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $clock [expr {$gates + 1}] $name]
      }
    } elseif {[is_repeater $inst] && ![info exists tree($name)]} {
      set tree($name) [list $clock $gates $source]
      set output [lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $clock $gates $source]
      }
    }
  }
}

# A tree cell is on a spare branch when every sink below it is a spare
# flop or a spare region's gate.
proc sinks_below {inst} {
  set result {}
  set nets [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? [$it getNet] : [continue]}}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[info exists ::tree([$load getName])]} {
        lappend nets {*}[lmap it [$load getITerms] {expr {[$it isOutputSignal] ? [$it getNet] : [continue]}}]
      } else {
        lappend result [$load getName]
      }
    }
  }
  return $result
}

set hand_pattern {^clock_(trunk|htree|banks|queue|pad|free|queue_side|host)_[0-9]+$}
foreach name [array names tree] {
  set spare 1
  foreach sink [sinks_below [$block findInst $name]] {
    if {![string match spare_* $sink]} {
      set spare 0
      break
    }
  }
  lappend tree($name) $spare
}

# ======================================================================
# Classes
# ======================================================================

proc instance_class {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[is_clock_gate $master]} {
    return [expr {[string match spare_region_* $name] ? "spare_gate" : "gate"}]
  }
  if {[info exists ::tree($name)]} {
    lassign $::tree($name) clock gates source spare
    if {[regexp $::hand_pattern $name]} {
      return hand_tree
    }
    if {$spare} {
      return spare_tree
    }
    return [expr {$gates > 0 ? "gated_tree" : "free_tree"}]
  }
  if {[$master isSequential] || [$master findMTerm CLK] ne "NULL"} {
    return [expr {[string match spare_*_flop_* $name] ? "spare_flop" : "flop"}]
  }
  if {[string match spare_* $name]} {
    return spare_cell
  }
  if {[regexp {^sg13g2_(fill|decap|antenna|tie)} $cell] || [$master getType] ne "CORE"} {
    return other
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    return data_buffer
  }
  return logic
}

# ======================================================================
# Power screen
# ======================================================================

set estimate [expr {$activity_file ne ""}]
if {$estimate} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_typ_1p20V_25C.lib
  }
  source $::env(CLASS_SDC)
  source $::env(CLASS_RC)
  estimate_parasitics -placement

  # Activity of the workload by pin name, then that of each tree cell
  # and gate copy from the nearest gate above it
  namespace eval ::so {}
  source $activity_file
  set period  [get_property [get_clocks core_clk] period]
  set running [list [expr {2.0 / ($period * 1e-9)}] 0.5]
  set stopped {0 0}
  proc gate_activity {gate} {
    if {$gate eq ""} {
      return $::running
    }
    if {[string match spare_region_* $gate]} {
      return $::stopped
    }
    lassign $::gate_source($gate) clock original
    set key "[string map {/ . \\ {}} $original].GCLK"
    if {[info exists ::so::activity($key)]} {
      return $::so::activity($key)
    }
    return $::running
  }
  # The spare flops behind a region's gate stop with it.
  foreach name [array names tree] {
    lassign $tree($name) clock gates source spare
    if {$clock ne "core_clk"} {
      continue
    }
    set activity [gate_activity $source]
    foreach pin [get_pins -of_objects [get_cells $name]] {
      sta::set_power_pin_activity $pin {*}$activity
    }
    if {[string match spare_region_* $source]} {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter direction==input] {
        sta::set_power_pin_activity $pin {*}$stopped
      }
    }
  }
  foreach name [array names gate_source] {
    if {[string match spare_region_* $name]} {
      set pin [get_pins $name/GCLK]
      sta::set_power_pin_activity $pin {*}$stopped
    } elseif {[regexp {_part[0-9]+$} $name]} {
      set pin [get_pins $name/GCLK]
      sta::set_power_pin_activity $pin {*}[gate_activity $name]
    }
  }
}

# ======================================================================
# Table
# ======================================================================

set out [open $out_file w]
puts $out [join {instance cell class clock gates spare internal_w switching_w leakage_w total_w} \t]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set class [instance_class $inst]
  lassign [expr {[info exists tree($name)] ? $tree($name) : {- - - -}}] clock gates source spare
  set row [list $name [[$inst getMaster] getName] $class $clock $gates $spare]
  if {$estimate} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 1 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend row {*}[sta::instance_power $cell [sta::cmd_scene]]
    } else {
      lappend row 0 0 0 0
    }
  }
  puts $out [join $row \t]
}
close $out
puts "Classes written to $out_file: [llength [$block getInsts]] instances, [array size tree] tree cells"
