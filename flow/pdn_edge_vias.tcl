# ----------------------------------------------------------------------
# pdn_edge_vias.tcl    Doubled TopVia1 arrays at a strap on the core's edge
# ----------------------------------------------------------------------

# Each Metal5 strap lies centred on a rail of its own net, and where a
# TopMetal1 strap crosses it, the strap's Metal5 to TopMetal1 via array
# and the rail's via stack put their cuts in the same places. At the
# core's top or bottom edge the TopMetal1 strap ends half a strap's width
# past the rail, and the strap's array, clipped to that end, stands off
# the stack's by a fraction of a cut: the cuts overlap (the router's
# "Cut Short" on TopVia1). The compact's 355 rows put its last VDD strap
# on the top rail. The strap's own array is taken off there; the rail's
# stack passes through Metal5 and joins strap, rail and TopMetal1.

set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend arrays $box
    }
  }
  set doomed {}
  foreach a $arrays {
    foreach b $arrays {
      if {$a eq $b || [$a yMax] - [$a yMin] <= [$b yMax] - [$b yMin]} {
        continue
      }
      # The taller array (the strap's) overlaps a shorter one (the
      # rail's) without sharing its centre line: cuts that overlap.
      set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
      set centred [expr {[$a yMin] + [$a yMax] == [$b yMin] + [$b yMax]}]
      if {$overlap && !$centred && $a ni $doomed} {
        lappend doomed $a
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "Doubled TopVia1 arrays at the core's edge taken off: $removed"
