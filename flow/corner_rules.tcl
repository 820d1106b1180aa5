# ----------------------------------------------------------------------
# corner_rules.tcl    Extraction rules scaled for one corner
# ----------------------------------------------------------------------

# The kit's rules hold one nominal model. Sign-off takes maximum RC at
# the slow corner and minimum RC at the fast one as the nominal
# capacitance times a factor, and the hand-off parasitics follow it.
# Usage: tclsh corner_rules.tcl NOMINAL.rules FACTOR OUT.rules
lassign $argv nominal factor target

set channel [open $nominal r]
set text [read $channel]
close $channel

# Pattern rows read: spacing, coupling, fringe, resistance. The
# resistance tables (RESOVER) hold spacings in those columns and stay.
set kind ""
set lines {}
set changed 0
foreach line [split $text \n] {
  regexp -- {^Metal \d+ (\S+)} $line -> kind
  if {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line spacing coupling fringe resistance
    set line [format "%s %s %s %s" $spacing [format %g [expr {$coupling * $factor}]] \
      [format %g [expr {$fringe * $factor}]] $resistance]
    incr changed
  }
  lappend lines $line
}
if {$changed == 0} {
  puts stderr "corner_rules: no pattern rows in $nominal"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "corner_rules: $changed rows of $nominal times $factor"
