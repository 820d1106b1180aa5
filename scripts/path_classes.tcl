# ----------------------------------------------------------------------
# path_classes.tcl    Failing setup paths grouped by register class
# ----------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set db_file  $::env(CLASS_DB)
set sdc      [setting CLASS_SDC $root/constraints/dcu_fast_func.sdc]
set rc_file  [setting CLASS_RC $root/build/kit_fast/setRC.tcl]
set stage    [setting CLASS_STAGE placement]
set limit    [setting CLASS_PATHS 5000]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ======================================================================
# Design at one corner
# ======================================================================

# Setup at the slow corner, or hold at the fast one
set check [setting CLASS_CHECK max]
if {$check eq "max"} {
  lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner sram_corner
} else {
  lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner sram_corner
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $db_file

# Functional mode. Clocks are propagated once the tree is built.
set ::clock_tree_built [expr {$stage ne "placement"}]
set ::env(DCU_SCAN_FREE) 0
source $sdc
source $rc_file
set spef  [setting CLASS_SPEF ""]
set rules [setting CLASS_RULES ""]
if {$spef ne ""} {
  read_spef $spef
} elseif {$rules ne ""} {
  # Extraction alone does not annotate the timer: the parasitics are
  # written and read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef_file [file join [setting TMPDIR /tmp] path_classes_[pid].spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -$check -digits 3
report_tns -$check -digits 3

# ======================================================================
# Classes
# ======================================================================

# A class is the pair of start and end register names with bit indices
# and cell suffixes taken off.
proc class_name {pin} {
  set name [get_full_name $pin]
  regsub {\$.*$} $name {} name
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\.[0-9]+\.} $name {.} name
  return $name
}

set paths [find_timing_paths -path_delay $check -group_path_count $limit -endpoint_path_count 1 -slack_max [setting CLASS_SLACK 0.0]]
set classes [dict create]
foreach path $paths {
  set key "[class_name [get_property $path startpoint]] -> [class_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0]
  }
  lassign [dict get $classes $key] worst count
  dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
}

puts [format "failing endpoints %d" [llength $paths]]
puts [format "%-10s %-9s %s" "worst(ns)" endpoints class]
foreach key [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[lindex [dict get $classes $a] 0] < [lindex [dict get $classes $b] 0] ? -1 : 1}
  }}} [dict keys $classes]] {
  lassign [dict get $classes $key] worst count
  puts [format "%-10.3f %-9d %s" $worst $count $key]
}
