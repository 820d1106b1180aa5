# ----------------------------------------------------------------------
# hold_eco.tcl    Hold repair at the fast corner on a routed layout
# ----------------------------------------------------------------------

# The flow repairs hold with both corners in one session, where the port
# budgets' reference arrival comes out at the slow corner's latency, so
# an input port path can pass there and miss at sign-off's fast corner.
# This stage loads the fast corner alone, extracts as sign-off does and
# repairs hold, then legalizes and routes the new cells only.
set work_dir    $::env(HOLD_WORK_DIR)
set results_dir $::env(HOLD_RESULTS_DIR)
set kit_dir     $::env(FAST_KIT)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $work_dir $results_dir

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc count_insts {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# ======================================================================
# Routed design at the fast corner
# ======================================================================

read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $::env(HOLD_SRAMS) {
  read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(HOLD_START_DB)
set block [ord::get_db_block]

# Both test inputs stay free, so that the shift paths are repaired too.
set ::clock_tree_built 1
set ::env(DCU_SCAN_FREE) 1
source $::env(HOLD_SDC)
source $kit_dir/setRC.tcl
set_dont_use [read_lines $kit_dir/banned_cells.txt]

# Sign-off's fast corner takes the nominal rules with their capacitance
# times 0.88.
set lines {}
set kind ""
foreach line [read_lines $kit_dir/IHP_rcx_patterns.rules] {
  regexp -- {^Metal \d+ (\S+)} $line -> kind
  if {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line spacing coupling fringe resistance
    set line "$spacing [format %g [expr {$coupling * 0.88}]] [format %g [expr {$fringe * 0.88}]] $resistance"
  }
  lappend lines $line
}
set channel [open $work_dir/rules_fast.rules w]
puts $channel [join $lines \n]
close $channel

proc extract_fast {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::work_dir/rules_fast.rules
  write_spef $::work_dir/${tag}_fast.spef
  read_spef $::work_dir/${tag}_fast.spef
}

set summary {}
extract_fast routed
set before [format %.3f [sta::worst_slack -min]]
report_checks -path_delay min -format end -group_path_count 5

# ======================================================================
# Repair
# ======================================================================

foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    set routed([$inst getName]) [$inst getLocation]
  }
}

remove_fillers
global_route -start_incremental

set count [count_insts]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_remap -skip_buffer_removal -skip_last_gasp
set added_count [expr {[count_insts] - $count}]

# Only the new cells move.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists routed([$inst getName])]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach name [array names routed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $routed($name)} {
    incr moved
  }
}

# ======================================================================
# Routing of the touched nets
# ======================================================================

set touched_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
set count [count_insts]
detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set diodes [expr {[count_insts] - $count}]
set antenna_violations [check_antennas -report_file $work_dir/antenna.rpt]

filler_placement $::env(HOLD_FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Hold after the repair
# ======================================================================

extract_fast final
set after [format %.3f [sta::worst_slack -min]]
report_checks -path_delay min -format end -group_path_count 5

foreach {label value} [list "hold before (ns)" $before "hold after (ns)" $after \
                            "buffers added" $added_count "cells moved" $moved \
                            "nets touched" [dict size $touched_nets] "antenna diodes added" $diodes \
                            "antenna violations" $antenna_violations] {
  lappend summary [format "%-24s %8s" $label $value]
}

write_db $results_dir/6_1_fill.odb
set channel [open $work_dir/hold_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
