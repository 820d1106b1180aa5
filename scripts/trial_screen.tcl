# ----------------------------------------------------------------------
# trial_screen.tcl    Global route and setup by path class of a placement
# ----------------------------------------------------------------------

# Judges a placed floorplan trial before any clock tree: global routing
# with the flow's layers and adjustments (overflow and the congestion
# report), then setup at the slow corner on global-route parasitics, by
# the plan's path classes, with the SRAM clock pins at their planned
# lead (constraints/dcu_compact_place.sdc, or SCREEN_LEAD_SDC for a level
# with other macros). The same script on an earlier level's placement
# gives the figures that a trial is held to.
#
#   SCREEN_DB    placed database (3_place.odb of a flow variant)
#   SCREEN_OUT   folder for the congestion report and the figures
#   FAST_KIT     the updated kit's run-time files (placement RC)
#   SCREEN_LEAD_SDC, SCREEN_LEAD_PINS  lead constraints and their pin count

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(SCREEN_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out

# ======================================================================
# Design at the flow's corners
# ======================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(SCREEN_DB)

# Functional mode with ideal clocks, the spare regions' gates open as at
# sign-off, and the SRAMs' planned lead
set ::clock_tree_built 0
set ::env(DCU_SCAN_FREE) 0
source $root/constraints/dcu_fast_b0_func.sdc
set lead_sdc [expr {[info exists ::env(SCREEN_LEAD_SDC)] ? $::env(SCREEN_LEAD_SDC) : "$root/constraints/dcu_compact_place.sdc"}]
set lead_count [expr {[info exists ::env(SCREEN_LEAD_PINS)] ? $::env(SCREEN_LEAD_PINS) : 12}]
source $lead_sdc
set lead_pins [get_pins -quiet {*/A_CLK */B_CLK}]
if {[llength $lead_pins] != $lead_count} {
  error "SCREEN: [llength $lead_pins] SRAM clock pins found, $lead_count expected"
}

# Placement RC of the updated kit at each corner, as the flow sets it
set ::env(LAYER_PARASITICS_FILE) $root/flow/corner_rc.tcl
source $root/flow/corner_rc.tcl

# ======================================================================
# Global route
# ======================================================================

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $root/flow/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# The residual channel, for the count of nets across it
source $root/flow/sram_macros.tcl
array set macro [find_srams]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box0 [$macro(bank,0) getBBox]
set box3 [$macro(bank,3) getBBox]
set channel [open $out/channel.txt w]
puts $channel [format "channel %.3f %.3f %.3f %.3f" [expr {double([$box0 xMin]) / $dbu}] \
  [expr {double([$box0 yMax]) / $dbu}] [expr {double([$box3 xMax]) / $dbu}] [expr {double([$box3 yMin]) / $dbu}]]
close $channel

# ======================================================================
# Setup by path class at the slow corner
# ======================================================================

estimate_parasitics -global_routing

proc cells_matching {patterns {except {}}} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      set skip 0
      foreach other $except {
        if {[string match $other $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Lag loop: the lag sections, the settle unit and the output settle
# register, among themselves, without the jump length
set lag [cells_matching {u_lag.lag_section* u_lag.u_settle.* u_lag.output_settle*} {*jump_length*}]
# Jump length: into and out of the settle unit's jump length register
set jump [cells_matching {u_lag.u_settle.jump_length*}]
# Queue gate enables: the GATE pins of both queues' clock gates
set gates [get_pins -quiet {u_in_queue.*u_gate_*/GATE u_out_queue.*u_gate_*/GATE}]
# Bank enables: into the residual banks' enable registers, where C1's
# reuse compare ends
set enables [cells_matching {u_residual.g_bank*.enable*}]

set classes [list \
  "lag loop"            [worst -from $lag -to $lag] [llength $lag] \
  "jump length"         [expr {min([worst -to $jump], [worst -from $jump])}] [llength $jump] \
  "queue gate enables"  [worst -to $gates] [llength $gates] \
  "macro read paths"    [worst -from $lead_pins] [llength $lead_pins] \
  "bank enables"        [worst -to $enables] [llength $enables]]

report_worst_slack -max -digits 3
report_tns -digits 3
puts "SCREEN classes (setup, slow corner, global-route parasitics, ns)"
set table [open $out/classes.tsv w]
puts $table "class\tworst_ns\tobjects"
foreach {name slack count} $classes {
  if {$slack eq "" || $count == 0} {
    error "SCREEN: class $name found no path ($count objects)"
  }
  puts [format "SCREEN %-20s %+.3f  (%d objects)" $name $slack $count]
  puts $table [format "%s\t%.3f\t%d" $name $slack $count]
}
close $table

# ======================================================================
# Worst paths of the lag loop and the jump length, with cell places
# ======================================================================

proc path_places {channel title args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return
  }
  set path [lindex $paths 0]
  puts $channel [format "%s: slack %.3f ns" $title [get_property $path slack]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set place ""
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set place [format "%8.1f %8.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts $channel [format "  %8.3f  %s  %s" [get_property $point arrival] $place [get_full_name $pin]]
  }
}

set report [open $out/paths.txt w]
path_places $report "lag loop" -from $lag -to $lag
path_places $report "jump length (to)" -to $jump
path_places $report "jump length (from)" -from $jump
close $report
