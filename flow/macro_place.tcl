# ----------------------------------------------------------------------
# macro_place.tcl    SRAM placement by data flow
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] sram_macros.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
array set macro [find_srams]

# Halos west and east of a macro, and north and south of it (its pin
# side and the side opposite). The residual channel between the banks'
# pin rows is 200 um unless a level sets its own.
lassign $::env(MACRO_PLACE_HALO) keep_x keep_y
if {$keep_y eq ""} {
  set keep_y $keep_x
}
set keep_x       [expr {round($keep_x * $dbu)}]
set keep_y       [expr {round($keep_y * $dbu)}]
set channel      [expr {[info exists ::env(MACRO_BANK_CHANNEL)] ? $::env(MACRO_BANK_CHANNEL) : 200}]
set queue_gap    [expr {2 * $keep_x}]
set bank_gap     [expr {2 * $keep_x}]
set bank_channel [expr {round($channel * $dbu)}]

# Hooks run inside a proc, so what the procs share is global.
set ::manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]

proc snap {value} {
  set grid $::manufacturing_grid
  return [expr {int(round(double($value) / $grid)) * $grid}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [snap $x] [snap $y]
  $inst setPlacementStatus FIRM
}

set bank_width   [[$macro(bank,0) getMaster] getWidth]
set bank_height  [[$macro(bank,0) getMaster] getHeight]

if {[info exists macro(in,lo)]} {
  set queue_width  [[$macro(in,lo) getMaster] getWidth]
  set queue_height [[$macro(in,lo) getMaster] getHeight]

  # Input queue: north edge, west end, pins facing south
  set y [expr {[$core yMax] - $queue_height}]
  place_sram $macro(in,lo) [$core xMin] $y R0
  place_sram $macro(in,hi) [expr {[$core xMin] + $queue_width + $queue_gap}] $y R0

  # Output queue: south edge, east end, pins facing north
  set x [expr {[$core xMax] - 2 * $queue_width - $queue_gap}]
  place_sram $macro(out,lo) $x [$core yMin] MX
  place_sram $macro(out,hi) [expr {$x + $queue_width + $queue_gap}] [$core yMin] MX
} else {
  # Input queue banks side by side along the north edge from its west
  # end, pins facing south
  set queue_width [[$macro(in,0) getMaster] getWidth]
  set y [expr {[$core yMax] - [[$macro(in,0) getMaster] getHeight]}]
  place_sram $macro(in,0) [$core xMin] $y R0
  place_sram $macro(in,1) [expr {[$core xMin] + $queue_width + $queue_gap}] $y R0

  # Output queue in the south-east corner, pins facing north
  set x [expr {[$core xMax] - [[$macro(out,0) getMaster] getWidth]}]
  place_sram $macro(out,0) $x [$core yMin] MX
}
lassign [queue_keys [array get macro]] in_key out_key

# Residual banks: a 2x2 cluster at the core's centre, bank {j[0], i[0]}
# in row j[0] and column i[0]. Both rows face their pins into one channel.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set west_x   [expr {$centre_x - $bank_gap / 2 - $bank_width}]
set east_x   [expr {$centre_x + $bank_gap / 2}]
set upper_y  [expr {$centre_y + $bank_channel / 2}]
set lower_y  [expr {$centre_y - $bank_channel / 2 - $bank_height}]
place_sram $macro(bank,0) $west_x $lower_y MX
place_sram $macro(bank,1) $east_x $lower_y MX
place_sram $macro(bank,2) $west_x $upper_y R0
place_sram $macro(bank,3) $east_x $upper_y R0

# The cluster must clear both queues with their halos.
set cluster_top    [expr {$upper_y + $bank_height + $keep_y}]
set cluster_bottom [expr {$lower_y - $keep_y}]
if {$cluster_top > [[$macro($in_key) getBBox] yMin] - $keep_y ||
    $cluster_bottom < [[$macro($out_key) getBBox] yMax] + $keep_y} {
  utl::error FLW 911 "Core too small: the residual cluster meets a queue's halo"
}

# Halos
foreach key [array names macro] {
  odb::dbBox_create $macro($key) $keep_x $keep_y $keep_x $keep_y
}
