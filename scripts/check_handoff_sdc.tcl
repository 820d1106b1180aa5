# ----------------------------------------------------------------------
# check_handoff_sdc.tcl    Hand-off SDC read back on the hand-off views
# ----------------------------------------------------------------------

set top    $::env(CHECK_TOP)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)

set ::failures 0
proc failed {text} {
  puts "FAIL  $text"
  incr ::failures
}

# Output of a command, which must not raise an error
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    failed "[lindex $command 0]: $result"
  }
  return $text
}

proc warnings {text} {
  lmap line [split $text \n] { if {![regexp {^(Warning|Error)} $line]} continue; set line }
}

# ======================================================================
# Hand-off netlist, the kit's Liberty and the parasitics
# ======================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach line [warnings [captured [list read_verilog $::env(CHECK_NETLIST)]]] {
  failed "netlist: $line"
}
foreach line [warnings [captured [list link_design $top]]] {
  failed "netlist: $line"
}

# Every name of the parasitics that the netlist lacks fails, the pins of
# antenna diodes among them.
foreach line [warnings [captured [list read_spef $::env(CHECK_SPEF)]]] {
  failed "parasitics: $line"
}
set diodes [llength [get_cells -quiet -filter "ref_name =~ *antenna*" *]]

# ======================================================================
# Constraints
# ======================================================================

# The file may read no other file and no setting of the environment.
set ::outside {}
proc sourced {command operation} {
  set path [lindex $command end]
  if {[file normalize $path] ne [file normalize $::sdc]} {
    lappend ::outside "sources $path"
  }
}
proc environment {array name operation} {
  lappend ::outside "reads env($name)"
}
trace add execution source enter sourced
trace add variable ::env read environment

# Pins that the constraints hold by case analysis on purpose
set ::case_pins {}
proc case_set {command operation} {
  foreach object [lindex $command end] {
    catch {lappend ::case_pins [get_full_name $object]}
  }
}
trace add execution set_case_analysis enter case_set

# Every warning fails, among them each get_ports, get_pins, get_cells or
# get_clocks that matches nothing.
foreach line [warnings [captured [list read_sdc $sdc]]] {
  failed "constraints: $line"
}
trace remove execution source enter sourced
trace remove variable ::env read environment
trace remove execution set_case_analysis enter case_set
foreach access [lsort -unique $::outside] {
  failed "constraints: $access"
}

# Routed clocks, timed through the tree
if {![llength [all_clocks]]} {
  failed "constraints: no clock"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    failed "constraints: clock [get_name $clock] is ideal"
  }
}

# Every port and endpoint is constrained.
set unchecked [captured [list check_setup -verbose -no_input_delay -no_output_delay \
  -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]]
# A case analysis that the constraints set on a tied pin on purpose
# (the spare region gates of revision B0) makes the timer warn that the
# tie's value differs. That warning passes for such a pin alone.
foreach line [split [string trim $unchecked] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning 1521: propagated logic value [01] differs from constraint value of [01] on pin (\S+)\.$} \
        $line -> pin] && $pin in $::case_pins} {
    puts "note  case analysis over a tie on $pin"
    continue
  }
  failed "check_setup: $line"
}

# ======================================================================
# Worst slack
# ======================================================================

foreach side {max min} {
  set text [captured [list report_worst_slack -$side -digits 4]]
  if {![regexp "worst slack $side (-?\[0-9\]+\\.\[0-9\]+)" $text -> slack($side)]} {
    failed "no worst $side slack in: [string trim $text]"
    set slack($side) unknown
  }
}

puts [format "handoff %s %s: setup %s ns, hold %s ns, %d antenna diodes in the netlist" \
  $mode $corner $slack(max) $slack(min) $diodes]
if {$::failures} {
  puts "FAIL  $mode $corner: $::failures failures"
  exit 1
}
exit 0
