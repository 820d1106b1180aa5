# ----------------------------------------------------------------------
# scan_chains.tcl    Scan chains of a netlist, traced from the ports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_trace.tcl]

set chains 8
set core_chains 7
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# Scan flops by clock domain
set core_count 0
set host_count 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set domain($inst) [clock_root [$inst findITerm CLK]]
  switch -- $domain($inst) {
    core_clk { incr core_count }
    hclk     { incr host_count }
    default  { fault "[$inst getName] is clocked by neither core_clk nor hclk" }
  }
}

# The stitch shares the core flops out in seven, the first chains one
# longer, and gives chain 7 every fabric flop.
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set assigned($chain) [expr {($core_count + $core_chains - 1 - $chain) / $core_chains}]
  set clock($chain) core_clk
}
set assigned(7) $host_count
set clock(7) hclk

# Each chain from scan_in[k] to scan_out[k]
for {set chain 0} {$chain < $chains} {incr chain} {
  set traced($chain) 0
  set inverted($chain) 0
  set net [port_net "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
      fault "chain $chain: [llength $loads] scan loads after $traced($chain) flops ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    incr inverted($chain) $inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at $object"
      }
      break
    }
    if {[info exists member($object)]} {
      fault "chain $chain: [$object getName] is on chain $member($object) already"
      break
    }
    set member($object) $chain
    incr traced($chain)
    if {$domain($object) ne $clock($chain)} {
      fault "chain $chain: [$object getName] is clocked by $domain($object)"
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain: [$object getName] drives nothing"
      break
    }
  }
  if {$traced($chain) != $assigned($chain)} {
    fault "chain $chain: $traced($chain) flops traced, $assigned($chain) assigned"
  }
  if {$inverted($chain) % 2} {
    fault "chain $chain inverts its data"
  }
}

set unchained 0
foreach inst [array names domain] {
  if {![info exists member($inst)]} {
    if {$unchained < 4} {
      fault "[$inst getName] is on no chain"
    }
    incr unchained
  }
}
if {$unchained > 4} {
  fault "[expr {$unchained - 4}] more scan flops on no chain"
}

# Table for the testbench
set table [open $::env(SCAN_TABLE) w]
puts $table "// Scan chains of [file tail $::env(SCAN_NETLIST)]"
puts $table "localparam int ASSIGNED \[8\] = '{[join [lmap chain [lsort -integer [array names assigned]] {set assigned($chain)}] {, }]};"
puts $table "localparam int TRACED   \[8\] = '{[join [lmap chain [lsort -integer [array names traced]] {set traced($chain)}] {, }]};"
puts $table "localparam int STRUCTURE_FAULTS = [llength $faults];"
close $table

puts "Scan flops: $core_count on core_clk, $host_count on hclk"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts [format "Chain %d  %-8s  assigned %5d  traced %5d" $chain $clock($chain) $assigned($chain) $traced($chain)]
}
puts "Structure faults: [llength $faults]"
