# ----------------------------------------------------------------------
# pin_place.tcl    Pin sides by interface
# ----------------------------------------------------------------------

# The pins were frozen with the outline at release 1.0, so that both
# grades fit one slot of the chip. The rules below made them, and still
# serve when no frozen placement is given.
if {[info exists ::env(PINS_FROZEN)] && $::env(PINS_FROZEN) ne ""} {
  source $::env(PINS_FROZEN)
  puts "Pins: [llength [[ord::get_db_block] getBTerms]] block pins, placed from $::env(PINS_FROZEN)"
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Free stretch of each edge, from the core's corners to the first macro
# that is flush with that edge, less its halo.
set west_top   [$core yMax]
set east_floor [$core yMin]
set south_end  [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set keep [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  if {[$box xMin] == [$core xMin]} {
    set west_top [expr {min($west_top, [$box yMin] - $keep)}]
  }
  if {[$box xMax] == [$core xMax]} {
    set east_floor [expr {max($east_floor, [$box yMax] + $keep)}]
  }
  if {[$box yMin] == [$core yMin]} {
    set south_end [expr {min($south_end, [$box xMin] - $keep)}]
  }
}

# Clock and reset of the core: west edge, middle
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
place_pin -pin_name core_clk   -layer $::env(IO_PLACER_H) -location [list [um [$die xMin]] [um $middle]] \
  -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $::env(IO_PLACER_H) -location [list [um [$die xMin]] [um [expr {$middle - 4 * $dbu}]]] \
  -force_to_die_boundary

# Shot input: west edge, below the input queue
set_io_pin_constraint -pin_names [port_names shot_in_*] \
  -region left:[um [$core yMin]]-[um $west_top]

# Corrected output: east edge, above the output queue
set_io_pin_constraint -pin_names [port_names shot_out_*] \
  -region right:[um $east_floor]-[um [$core yMax]]

# Host and test: south edge, west of the output queue, with the AHB
# port under the host logic in the south-west.
set host_pins [concat [port_names ahb_*] hclk hresetn]
set test_pins [concat test_mode [port_names scan_*]]
set split [expr {[$core xMin] + ($south_end - [$core xMin]) * [llength $host_pins] \
  / ([llength $host_pins] + [llength $test_pins])}]
set_io_pin_constraint -pin_names $host_pins -region bottom:[um [$core xMin]]-[um $split]
set_io_pin_constraint -pin_names $test_pins -region bottom:[um $split]-[um $south_end]
