# ----------------------------------------------------------------------
# remove_reset.tcl    Netlist copy with one output flop left unreset
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_shift scan_trace.tcl]

# Flop behind the output, through buffers
set net [port_net $::env(RESET_OUTPUT)]
set flop NULL
while {$net ne "NULL"} {
  set source [driver $net]
  if {$source eq "NULL"} {
    break
  }
  set inst [$source getInst]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    set flop $inst
    break
  }
  if {[repeater $inst] ne "0"} {
    break
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$flop eq "NULL"} {
  utl::error FLW 940 "No flop with a reset drives $::env(RESET_OUTPUT)"
}

# Its reset pin goes to a tie-high net
set high NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && [[$inst findITerm L_HI] getNet] ne "NULL"} {
    set high [[$inst findITerm L_HI] getNet]
    break
  }
}
if {$high eq "NULL"} {
  utl::error FLW 941 "No tie-high net"
}
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "[$flop getName] driving $::env(RESET_OUTPUT): reset removed"

write_verilog $::env(DAMAGED_NETLIST)
