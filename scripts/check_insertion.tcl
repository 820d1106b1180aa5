# ----------------------------------------------------------------------
# check_insertion.tcl    Clock insertion delay and SRAM clock lead
# ----------------------------------------------------------------------

# Inputs, from the environment or from the build folder
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set results  $root/build/flow/results/ihp-sg13g2/echinus_dcu/base
set def_file [setting CHECK_DEF $results/6_final.def]
set spef     [setting CHECK_SPEF ""]
set sdc      [setting CHECK_SDC $root/constraints/dcu_func.sdc]
set limit    [setting INSERTION_LIMIT_NS 2.7]
set lead     [setting SRAM_LEAD_NS 0.7]
set corner   [setting CHECK_CORNER slow]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set ::failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ======================================================================
# Design at one corner
# ======================================================================

# One corner a session, so that no view mixes the corners' delays
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  puts "FAIL  unknown corner $corner"
  exit 1
}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
puts "corner $corner"

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_def $def_file

# The functional mode, with the tree built, as sign-off reads it
set ::clock_tree_built 1
set ::env(DCU_SCAN_FREE) 0
source $sdc
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ======================================================================
# Insertion delay to every clock pin
# ======================================================================

# Every clock pin that a clock reaches: registers, clock gates and
# macros. The late arrival of the rising edge is the insertion delay,
# with the derate.
set pins [get_pins -hierarchical -filter "is_clock == 1" *]
foreach pin $pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set register [expr {[get_property $cell is_memory] != 1 && [get_property $cell is_macro] != 1 &&
                      [llength [get_pins -of_objects $cell -filter "name == Q"]] > 0}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set arrival [get_property $pin arrival_max_rise]
    lappend sinks($name) [list [get_full_name $pin] $arrival]
    if {$register} {
      lappend registers($name) $arrival
    }
    set clock_arrival([get_full_name $pin]) $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach name {core_clk hclk} {
  if {![info exists sinks($name)]} {
    check 0 "$name reaches no clock pin"
    continue
  }
  set sorted [lsort -real -index 1 $sinks($name)]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set all_mean [mean [lmap sink $sorted {lindex $sink 1}]]
  puts [format "%-9s %5d clock pins, insertion %.3f to %.3f ns, mean %.3f ns" \
    $name [llength $sorted] $early $late $all_mean]
  puts [format "          latest %s" $late_pin]
  if {![info exists registers($name)]} {
    check 0 "$name reaches no register"
  } else {
    puts [format "          %d registers, mean arrival %.3f ns" [llength $registers($name)] [mean $registers($name)]]
  }
  check [expr {$late <= $limit}] [format "%s insertion delay %.3f ns, limit %.2f ns" $name $late $limit]
}

# ======================================================================
# SRAM clock lead over the flops around each macro
# ======================================================================

# The flops around a macro launch into its inputs or capture its
# outputs. Each macro clock pin must come at least the lead before the
# earliest of them. The lead is a slow-corner figure, so the fast corner
# only reports it.
foreach inst [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1" *] {
  set name [get_full_name $inst]
  set clock_pins {}
  set data_in {}
  set data_out {}
  foreach pin [get_pins -of_objects $inst] {
    set full [get_full_name $pin]
    if {[info exists clock_arrival($full)]} {
      lappend clock_pins $full
    } elseif {[get_property $pin direction] eq "input"} {
      lappend data_in $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data_out $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  set neighbours {}
  if {[llength $data_in] > 0} {
    lappend neighbours {*}[get_fanin -to $data_in -startpoints_only -only_cells -flat]
  }
  if {[llength $data_out] > 0} {
    lappend neighbours {*}[get_fanout -from $data_out -endpoints_only -only_cells -flat]
  }
  set flop_arrivals {}
  foreach cell $neighbours {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set full [get_full_name $pin]
      if {[info exists clock_arrival($full)] && [get_property $cell is_memory] != 1} {
        lappend flop_arrivals $clock_arrival($full)
      }
    }
  }
  set macro_late [tcl::mathfunc::max {*}[lmap pin $clock_pins {set clock_arrival($pin)}]]
  if {[llength $flop_arrivals] == 0} {
    check 0 "$name has no clocked neighbour"
    continue
  }
  set flop_early [tcl::mathfunc::min {*}$flop_arrivals]
  check [expr {$corner ne "slow" || $flop_early - $macro_late >= $lead}] \
    [format "%s clocked at %.3f ns, %.3f ns before its %d flops (first at %.3f), lead %.2f ns" \
      $name $macro_late [expr {$flop_early - $macro_late}] [llength $flop_arrivals] $flop_early \
      [expr {$corner eq "slow" ? $lead : 0.0}]]
}

# ======================================================================
# Verdict
# ======================================================================

if {$::failures > 0} {
  puts "check_insertion: $::failures checks failed at the $corner corner"
  exit 1
}
puts "check_insertion: all checks passed at the $corner corner"
