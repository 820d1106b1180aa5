# ----------------------------------------------------------------------
# eco.tcl    Kit update ECO on the frozen routed database
# ----------------------------------------------------------------------

set kit_dir     $::env(ECO_KIT_DIR)
set work_dir    $::env(ECO_WORK_DIR)
set results_dir $::env(ECO_RESULTS_DIR)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams       {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $work_dir $results_dir

set repair_options {}
if {[info exists ::env(ECO_TOOL_TCL)] && $::env(ECO_TOOL_TCL) ne ""} {
  source $::env(ECO_TOOL_TCL)
  set repair_options $::eco_repair_options
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# Pin order follows the master, so a swapped cell's pins are sorted.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [lsort -stride 2 -index 0 $pins]
}

proc count_insts {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# ======================================================================
# Frozen design under the updated kit
# ======================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Port budgets follow the built tree, and both test inputs stay free
# so that the shift paths are repaired for hold as in the flow.
set ::clock_tree_built 1
set ::env(DCU_SCAN_FREE) 1
source $::env(ECO_SDC)
source $kit_dir/setRC.tcl

set banned_cells [read_lines $kit_dir/banned_cells.txt]
set_dont_use $banned_cells

# Corner rules
# Sign-off takes the nominal rules with their capacitance times 1.12
# at the slow corner and 0.88 at the fast one, and the repair has to
# see the same wires.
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
}

proc extract_corners {tag} {
  foreach corner {slow fast} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::work_dir/rules_$corner.rules
    write_spef $::work_dir/${tag}_$corner.spef
    read_spef -corner $corner $::work_dir/${tag}_$corner.spef
  }
}

proc report_slack {tag} {
  set setup [format %.3f [sta::worst_slack -max]]
  set hold  [format %.3f [sta::worst_slack -min]]
  puts "slack $tag: setup $setup ns, hold $hold ns"
  lappend ::summary [format "%-24s %8s %8s" "slack $tag (ns)" $setup $hold]
}

set summary {}
extract_corners frozen
report_slack frozen
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ======================================================================
# Frozen placement and connections
# ======================================================================

# Fill is placed again at the end and is not counted.
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set frozen([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
                                    [$inst getOrient] [pin_nets $inst]]
}

# ======================================================================
# Banned cells
# ======================================================================

# No allowed cell has a delay cell's footprint, so each one becomes the
# smallest buffer in place and hold repair adds the delay back.
set replacements {
  sg13g2_buf_1         sg13g2_buf_2
  sg13g2_inv_1         sg13g2_inv_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set swapped 0
foreach cell $banned_cells {
  set swaps($cell) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned_cells} {
    replace_cell [$inst getName] [dict get $replacements $master]
    incr swaps($master)
    incr swapped
  }
}
foreach cell $banned_cells {
  lappend summary [format "%-24s %8d  to %s" $cell $swaps($cell) [dict get $replacements $cell]]
}
puts "banned instances swapped: $swapped"
lappend summary [format "%-24s %8d" "banned swapped" $swapped]
# Timed on the frozen wires' parasitics, since the nets are unchanged
# and the new pins would short the old wires in an extraction.
report_slack swapped

# ======================================================================
# Repair under the new RC
# ======================================================================

remove_fillers
global_route -start_incremental

# Logic stays as synthesized: no cones rebuilt and no buffer taken out,
# so that the frozen netlist still holds up to sizes and buffers.
set count [count_insts]
repair_design
lappend summary [format "%-24s %8d" "added by design repair" [expr {[count_insts] - $count}]]

set count [count_insts]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_remap -skip_buffer_removal -skip_last_gasp {*}$repair_options
lappend summary [format "%-24s %8d" "added by setup repair" [expr {[count_insts] - $count}]]

set count [count_insts]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_remap -skip_buffer_removal -skip_last_gasp {*}$repair_options
lappend summary [format "%-24s %8d" "added by hold repair" [expr {[count_insts] - $count}]]

# ======================================================================
# Legalize new and resized cells only
# ======================================================================

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists frozen($name)]} {
    lappend added $inst
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $frozen($name) 0]} {
    lappend resized $inst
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

# ======================================================================
# Touched nets
# ======================================================================

set moved {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists frozen($name)]} {
    continue
  }
  lassign $frozen($name) master location orient pins
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $inst
    continue
  }
  if {[[$inst getMaster] getName] eq $master && [pin_nets $inst] ne $pins} {
    lappend rewired $inst
  }
}
set removed 0
foreach name [array names frozen] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set touched_nets [dict create]
foreach inst [concat $added $resized $moved $rewired] {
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

set frozen_count [array size frozen]
set kept [expr {$frozen_count - [llength $moved] - $removed}]
foreach {label value} [list "frozen instances" $frozen_count "added" [llength $added] \
                            "resized" [llength $resized] "moved" [llength $moved] \
                            "removed" $removed "rewired in place" [llength $rewired] \
                            "nets touched" [dict size $touched_nets]] {
  lappend summary [format "%-24s %8d" $label $value]
}
lappend summary [format "%-24s %8.2f" "kept share (%)" [expr {100.0 * $kept / $frozen_count}]]

# ======================================================================
# Routing
# ======================================================================

global_route -end_incremental
set count [count_insts]
detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
lappend summary [format "%-24s %8d" "antenna diodes added" [expr {[count_insts] - $count}]]
set antenna_violations [check_antennas -report_file $work_dir/antenna.rpt]
lappend summary [format "%-24s %8d" "antenna violations" $antenna_violations]

# ======================================================================
# Fill and supplies
# ======================================================================

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Timing after the repair
# ======================================================================

extract_corners final
report_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# ======================================================================
# Results
# ======================================================================

# The netlist leaves out fill and antenna cells, as the flow's does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}

write_db  $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $physical_only $results_dir/6_final.v

# Nominal parasitics of the updated rules, as the flow writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $results_dir/6_final.spef

set channel [open $work_dir/eco_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
