# ----------------------------------------------------------------------
# corner_rc.tcl    Placement RC of the updated kit, by corner
# ----------------------------------------------------------------------

# Sign-off extracts the slow corner with the rules' capacitance times
# 1.12 and the fast corner times 0.88. The same factors on the updated
# kit's placement RC let the repair see the slow corner's wire delay,
# which nominal values understated by 0.1 to 0.45 ns on the lag loop
# and the queue read enables of trial F1.
set rc_file $::env(FAST_KIT)/setRC.tcl
set corner_scale {slow 1.12 fast 0.88}

set channel [open $rc_file r]
set lines [split [read $channel] \n]
close $channel

foreach {corner scale} $corner_scale {
  foreach line $lines {
    if {![regexp {^set_(layer|wire)_rc } $line]} {
      continue
    }
    if {[regexp -- {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
      set line $head[expr {$value * $scale}]$tail
    }
    eval $line -corner $corner
  }
}
puts "Placement RC: $rc_file, capacitance times [join [lmap {corner scale} $corner_scale {format "%s at %s" $scale $corner}] {, }]"
