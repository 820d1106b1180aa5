# ----------------------------------------------------------------------
# kit_update.tcl    Run-time copy of the updated kit
# ----------------------------------------------------------------------

# tclsh kit_update.tcl OUTPUT_DIR

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir  [file normalize [lindex $argv 0]]
file mkdir $out_dir

# The release
set banned_cells {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  sg13g2_buf_1
  sg13g2_inv_1
}
set raised_layers {2 3 4 5}
set cap_scale     1.10

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ======================================================================
# Banned cells
# ======================================================================

write_file $out_dir/banned_cells.txt "[join $banned_cells \n]\n"

# ======================================================================
# Placement RC
# ======================================================================

# The per-layer values rise on the raised layers. The single signal
# and clock values are averages over the routing layers, whose share
# of capacitance is nearly all on Metal2 to Metal5, so they rise alike.
set lines {}
foreach line [split [read_file $platform/setRC.tcl] \n] {
  set raise 0
  if {[regexp -- {^set_layer_rc -layer (Metal(\d))\M} $line -> label number]} {
    set raise [expr {$number in $raised_layers}]
  } elseif {[regexp -- {^set_wire_rc -(\S+)} $line -> label]} {
    set raise 1
  }
  if {$raise && [regexp -- {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
    set new [format %.5E [expr {$value * $cap_scale}]]
    puts [format "setRC     %-8s %s -> %s" $label $value $new]
    set line $head$new$tail
  }
  lappend lines $line
}
write_file $out_dir/setRC.tcl [join $lines \n]

# ======================================================================
# Extraction rules
# ======================================================================

# Each pattern row reads: spacing, coupling, fringe, resistance. Only
# the tables of a wire on a raised layer change, and the resistance
# tables (RESOVER) hold spacings in those columns, so they are kept.
set lines {}
set raise 0
set changed 0
foreach line [split [read_file $platform/IHP_rcx_patterns.rules] \n] {
  if {[regexp -- {^Metal (\d+) (\S+)} $line -> number kind]} {
    set raise [expr {$number in $raised_layers && $kind ne "RESOVER"}]
  } elseif {$raise && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line spacing coupling fringe resistance
    set line [format "%s %s %s %s" $spacing \
      [format %g [expr {$coupling * $cap_scale}]] \
      [format %g [expr {$fringe * $cap_scale}]] $resistance]
    incr changed
  }
  lappend lines $line
}
write_file $out_dir/IHP_rcx_patterns.rules [join $lines \n]
puts "rules     $changed pattern rows scaled by $cap_scale on Metal[join $raised_layers {, Metal}]"
puts "banned    [llength $banned_cells] cells"
