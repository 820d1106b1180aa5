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

# Every input port meets a buffer or inverter of its own before any
# logic (sign-off's port_buffers check). The repair may take a port's
# buffer away to gain time on its path; in the compact it did so on
# shot_out_ready. A level that sets PORT_BUFFERS_KEPT gets a buffer put
# back there, at the core's edge beside the port.
if {[info exists ::env(PORT_BUFFERS_KEPT)] && $::env(PORT_BUFFERS_KEPT)} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [$bterm getName] in {core_clk hclk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set inputs 0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        incr inputs  [expr {[$mterm getIoType] eq "INPUT"}]
        incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
      }
      if {[$master isSequential] || [$master isBlock] || $inputs != 1 || $outputs != 1} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_net
    lappend mended [$bterm getName]
  }
  puts "Port buffers put back: [llength $mended] $mended"
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
