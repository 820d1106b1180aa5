# ----------------------------------------------------------------------
# outline.tcl    Die and core outline from the netlist's area
# ----------------------------------------------------------------------

# The stock floorplan step repairs timing before any step has read the
# flow's dont_use list, and would bring in the cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the layout tool's own, which the database keeps for every
# later step, come from the tool's include.
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Site of the rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

# Area of the synthesized cells and macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size, in whole sites and rows. A grade that fits the slot of
# another gives its core in sites and rows, and its utilization follows.
if {[info exists ::env(CORE_SITES)] && [info exists ::env(CORE_ROWS)]} {
  set sites $::env(CORE_SITES)
  set rows  $::env(CORE_ROWS)
} else {
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect      $::env(CORE_ASPECT_RATIO)
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set sites       [expr {round(sqrt($core_area / $aspect) / $site_width)}]
  set rows        [expr {round($sites * $site_width * $aspect / $site_height)}]
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $site_height}]

# Margin to the die edge, on the site grid
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $site_height) * $site_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The outline is now given by its corners, so the stock method from
# CORE_UTILIZATION must not run as well.
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Outline: utilization %.2f%%, aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
