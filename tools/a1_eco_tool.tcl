# ----------------------------------------------------------------------
# a1_eco_tool.tcl    Router options and checks of the metal-only revision
# ----------------------------------------------------------------------

# Left to itself, the router cures antenna faults with diodes or
# repeaters, which would add cells to a metal-only revision. Metal
# bridges alone are allowed, and what they leave is cured by joining a
# spare diode.
set ::a1_route_options {-bridge_antennas}

# Hold on a new path is mended by wire: the router adds turns until the
# net is at least this long (um).
proc a1_min_wire {net length} {
  set_net_routing -min_length $length [$net getName]
}

# Rule check of the routed layout without routing; returns the count of
# violations and writes them to the report.
proc a1_route_check {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Opens and dead ends by metal alone
proc a1_wiring_check {} {
  return [check_wiring]
}

# Pins that the router found no way into, as instance and pin pairs.
# The router names them only in its log.
proc a1_shut_in_pins {log} {
  flush stdout
  set channel [open $log r]
  set pins {}
  foreach {line inst pin} [regexp -all -inline -line {No access point for ([^/ ]+)/(\S+)} [read $channel]] {
    lappend pins $inst $pin
  }
  close $channel
  return $pins
}
