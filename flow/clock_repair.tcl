# ----------------------------------------------------------------------
# clock_repair.tcl    Timing repair behind the built clock tree
# ----------------------------------------------------------------------

# Clock nets over the fanout limit
# The tree builder can leave a small net unbuffered with more sinks than
# the library's limit of eight. Its sinks are split by position under
# buffers of their own.
set clock_fanout_limit 8
set clock_nets {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} {
    dict set clock_nets [get_full_name $net] $net
  }
}
set split_count 0
dict for {name net} $clock_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set placed {}
  foreach load $loads {
    set iterm [[ord::get_db_block] findITerm [get_full_name $load]]
    lappend placed [list $load [lindex [[$iterm getInst] getLocation] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {([llength $placed] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size   [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group \
      -buffer_name clock_split -net_name clock_split
    incr split_count
  }
  puts "Clock net $name: [llength $loads] sinks split under $groups buffers"
}
puts "Clock fanout repair: $split_count buffers"

# A level whose placement constraints gave the SRAM clock pins their
# planned lead as a latency (PLACEMENT_LEAD_SDC) loses it here: the tree
# now gives the lead.
if {[info exists ::env(PLACEMENT_LEAD_SDC)] && $::env(PLACEMENT_LEAD_SDC) ne ""} {
  unset_clock_latency [get_pins {*/A_CLK */B_CLK}]
  puts "Placement lead of the SRAM clock pins taken off"
}

# Port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
