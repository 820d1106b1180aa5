# ----------------------------------------------------------------------
# placement_checks.tcl    Placed results, and the checks that stop the flow
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hooks run inside a proc, so what the procs share is global.
set ::placement_failures {}

proc fail {text} {
  lappend ::placement_failures $text
  puts "Placement check failed: $text"
}

# Buffers that placement added join the supplies, by the grid's rules.
global_connect

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set def_file $::env(RESULTS_DIR)/3_3_place_gp.def
write_def $def_file

puts "\nPlaced timing, setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout capacitance slew}
report_design_area

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$block getCoreArea]
puts [format "Placed utilization: %.2f%% of the core, cells and macros" \
  [expr {100.0 * $used / (double([$core_box dx]) * [$core_box dy])}]]

# The placer's tool may draw no picture, so the open tool does.
if {[info exists ::env(PICTURE_EXE)] && [auto_execok $::env(PICTURE_EXE)] ne ""} {
  set ::env(PICTURE_DEF) $def_file
  set ::env(PICTURE_PNG) $::env(REPORTS_DIR)/3_3_place_gp.png
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {exec $::env(PICTURE_EXE) -no_init -exit $::env(PICTURE_TCL) 2>@1} message]} {
    puts "Placement picture not drawn: $message"
  } else {
    puts "Placement picture: $::env(PICTURE_PNG)"
  }
}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# The constraint file is read once more with each object query counting
# the patterns that find nothing. Queries with -quiet may find nothing.
# The flow leaves the test inputs free, and this reading holds them as
# the functional mode does, so that the endpoint check below sees the
# constraints of sign-off.
set ::sdc_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::sdc_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::sdc_check_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::sdc_misses [regsub -all {\s+} "QUERY $args" " "]
    }
    return $result
  }]
}
set scan_free [expr {[info exists ::env(DCU_SCAN_FREE)] ? $::env(DCU_SCAN_FREE) : 0}]
set ::env(DCU_SCAN_FREE) 0
set sdc_error [catch {source $::env(DESIGN_SDC_FILE)} sdc_message]
set ::env(DCU_SCAN_FREE) $scan_free
foreach query $queries {
  rename ::$query {}
  rename ::sdc_check_$query ::$query
}
if {$sdc_error} {
  fail "constraints stop with: $sdc_message"
}
foreach miss $::sdc_misses {
  fail "constraint matches nothing: $miss"
}

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

# An endpoint without a finite setup slack is unconstrained, unless its
# value is a constant (tied macro inputs).
set unconstrained {}
foreach pin [sta::endpoints] {
  set is_port [get_property $pin is_port]
  if {!$is_port && [get_property $pin direction] ne "input"} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string is double -strict $slack] && abs($slack) < 1e20} {
    continue
  }
  lappend unconstrained [get_full_name $pin]
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 4] {, }]"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name   [$inst getName]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
      break
    }
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    fail "macro $name has orientation $orient, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name lies on row [$row getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set unplaced 0
set open_supplies {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {[llength $open_supplies] > 0} {
  fail "[llength $open_supplies] supply pins on no supply net, such as [join [lrange $open_supplies 0 4] {, }]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply [$net getName] has no block pin"
  }
  if {[llength [$net getSWires]] == 0} {
    fail "supply [$net getName] has no grid"
  }
}

# Pin shapes of a macro in the block's coordinates
proc pin_boxes {inst mterm} {
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      switch -- [$inst getOrient] {
        MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2 }
      }
      lappend boxes [list [[$shape getTechLayer] getName] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
        [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    }
  }
  return $boxes
}

# Every macro supply pin must carry a via of its own net.
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] &&
            [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
            [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          lappend vias $wire
        }
      }
    }
    set joined 0
    foreach pin [pin_boxes $inst $mterm] {
      lassign $pin layer x1 y1 x2 y2
      foreach via $vias {
        set via_layers [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
        if {[[$via_layers getBottomLayer] getName] eq $layer &&
            [$via xMin] < $x2 && [$via xMax] > $x1 && [$via yMin] < $y2 && [$via yMax] > $y1} {
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      fail "supply pin [$inst getName]/[$mterm getName] does not reach the grid"
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $::placement_failures] > 0} {
  utl::error FLW 930 "[llength $::placement_failures] placement checks failed"
}
puts "Placement checks passed"
