# ----------------------------------------------------------------------
# damage_chain.tcl    Netlist copy with a broken scan chain
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_trace.tcl]

proc scan_pin {chain position} {
  set net [port_net "scan_in\[$chain\]"]
  for {set i 0} {$i <= $position} {incr i} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      utl::error FLW 930 "Chain $chain has no flop at position $i"
    }
    set flop [lindex $loads 0 1]
    set net [[$flop findITerm Q] getNet]
  }
  return [$flop findITerm SCD]
}

switch -- $::env(SCAN_DAMAGE) {
  swap {
    # Chain 2 continues into the tail of chain 5 and the other way round
    set first  [scan_pin 2 100]
    set second [scan_pin 5 600]
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "Scan data of [[$first getInst] getName] and [[$second getInst] getName] swapped"
  }
  cut {
    set pin [scan_pin 3 400]
    $pin disconnect
    puts "Scan data of [[$pin getInst] getName] cut"
  }
  default {
    utl::error FLW 931 "SCAN_DAMAGE must be swap or cut"
  }
}

write_verilog $::env(SCAN_DAMAGED)
