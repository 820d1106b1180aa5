# ----------------------------------------------------------------------
# a1_final.tcl    Checks, timing and views of the spliced layout
# ----------------------------------------------------------------------

set work_dir $::env(A1_WORK_DIR)
set tag      $::env(A1_TAG)
set kit_dir  $::env(A1_KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $work_dir

source $::env(A1_TOOL_TCL)

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

set summary {}
proc note {label value} {
  lappend ::summary [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}

# ======================================================================
# Layout with the updated kit
# ======================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
if {[info exists ::env(A1_DB)]} {
  read_db $::env(A1_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $::env(A1_DEF)
}
set block [ord::get_db_block]

# Functional mode with the built tree, scan held off
set ::clock_tree_built 1
source $::env(A1_SDC)
source $kit_dir/setRC.tcl

# ======================================================================
# Unused spares
# ======================================================================

# The DEF carries no dont_touch, so the database is given it again as
# the base flow set it: gates, diodes and ties, with the ties' nets.
# Flops stay free. A gate is unused while every input is on a tie and no
# output has a load, a diode while it is open, and a tie while it feeds
# spares alone. Used spares are logic now and stay free.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

proc unused_spares {block} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set unused 1
    set tie_net NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net ne "NULL" && ![tie_driver $net]} {
          set unused 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set tie_net $net
        foreach load [$net getITerms] {
          if {$load ne $iterm && ([llength $inputs] > 0 || ![string match spare_* [[$load getInst] getName]])} {
            set unused 0
          }
        }
      }
    }
    if {$unused} {
      lappend kept $inst
      if {[llength $inputs] == 0 && $tie_net ne "NULL"} {
        lappend kept $tie_net
      }
    }
  }
  return $kept
}

# ======================================================================
# Routing and antenna checks
# ======================================================================

# Run on the result, and alone as a check that fails on any fault. The
# written database is also checked for unused spares without dont_touch.
set checks_only [expr {[info exists ::env(A1_CHECKS_ONLY)] && $::env(A1_CHECKS_ONLY)}]
if {$checks_only || [info exists ::env(A1_RESULTS_DIR)]} {
  set faults 0
  foreach {label count} [list "router violations" [a1_route_check $work_dir/${tag}_drc.rpt] \
                              "antenna violations" [check_antennas -report_file $work_dir/${tag}_antenna.rpt] \
                              "wiring faults" [a1_wiring_check]] {
    note $label $count
    incr faults $count
  }
  if {[info exists ::env(A1_DB)]} {
    set loose 0
    foreach object [unused_spares $block] {
      if {![$object isDoNotTouch]} {
        incr loose
        puts "no dont_touch: [$object getName]"
      }
    }
    note "spares without dont_touch" $loose
    incr faults $loose
  }
  if {$checks_only} {
    puts "[expr {$faults == 0 ? "pass" : "FAIL"}]  router, antenna, wiring and dont_touch checks of the result"
    exit [expr {$faults > 0}]
  }
}

# ======================================================================
# Timing of the changed nets
# ======================================================================

# Sign-off extracts with the rules' capacitance times 1.12 at the slow
# corner and 0.88 at the fast one.
set corner_scales {slow 1.12 fast 0.88}
dict for {corner scale} $corner_scales {
  set kind ""
  set lines {}
  foreach line [read_lines $kit_dir/IHP_rcx_patterns.rules] {
    regexp -- {^Metal \d+ (\S+)} $line -> kind
    if {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line spacing coupling fringe resistance
      set line "$spacing [format %g [expr {$coupling * $scale}]] [format %g [expr {$fringe * $scale}]] $resistance"
    }
    lappend lines $line
  }
  set channel [open $work_dir/rules_$corner.rules w]
  puts $channel [join $lines \n]
  close $channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $work_dir/rules_$corner.rules
  write_spef $work_dir/${tag}_$corner.spef
  read_spef -corner $corner $work_dir/${tag}_$corner.spef
}

note "setup, whole block (ns)" [format %.3f [sta::worst_slack -max]]
note "hold, whole block (ns)"  [format %.3f [sta::worst_slack -min]]

# Worst setup and hold through each changed net, at its driver
set table [open $work_dir/${tag}_net_timing.txt w]
puts $table [format "%-48s %9s %9s %9s" net "wire um" "setup ns" "hold ns"]
foreach name [read_lines $::env(A1_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $table [format "%-48s %9s" $name absent]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [$iterm getName]]
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  if {$driver eq ""} {
    puts $table [format "%-48s %9.1f %9s %9s" $name $length - -]
    continue
  }
  set setup [get_property $driver slack_max]
  set hold  [get_property $driver slack_min]
  puts $table [format "%-48s %9.1f %9.3f %9.3f" $name $length $setup $hold]
}
close $table

# ======================================================================
# Views
# ======================================================================

if {[info exists ::env(A1_RESULTS_DIR)]} {
  set results_dir $::env(A1_RESULTS_DIR)
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  set kept [unused_spares $block]
  foreach object $kept {
    $object setDoNotTouch 1
  }
  note "spares and tie nets kept" [llength $kept]
  write_db $results_dir/6_final.odb
  write_verilog -remove_cells $physical_only $results_dir/6_final.v
}

set channel [open $work_dir/${tag}_summary.txt w]
puts $channel [join $summary \n]
close $channel
