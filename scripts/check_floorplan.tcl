# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

# Inputs, from the environment or from the build folder
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set def_file [setting CHECK_DEF $root/build/flow/results/ihp-sg13g2/echinus_dcu/base/3_3_place_gp.def]
set netlist  [setting CHECK_NETLIST [file join [file dirname $def_file] 1_2_yosys.v]]
set config   [setting CHECK_CONFIG $root/flow/config.mk]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set ::failures 0
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ======================================================================
# Flow settings
# ======================================================================

# A grade's settings include those of the 120 MHz grade, and its own
# lines come after them.
proc settings_text {path} {
  set text [read [open $path]]
  regsub -all {\\\n} $text " " text
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*include\s+.*?([A-Za-z_0-9.]+\.mk)\s*$} $line -> included]} {
      lappend lines {*}[split [settings_text [file join [file dirname $path] $included]] \n]
    } else {
      lappend lines $line
    }
  }
  return [join $lines \n]
}
set text [settings_text $config]
foreach line [split $text \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set settings($name) [regsub -all {\s+} $value " "]
  }
}
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_PLACE_HALO MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V SRAM_MACROS PRE_DETAIL_PLACE_TCL} {
  if {![info exists settings($name)]} {
    check 0 "flow setting $name is given"
    set settings($name) ""
  }
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {$settings(MIN_ROUTING_LAYER) in $signal_layers && $settings(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing on $settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER), within Metal1 to Metal5"
check [expr {$settings(IO_PLACER_H) in $signal_layers && $settings(IO_PLACER_V) in $signal_layers}] \
  "pins on $settings(IO_PLACER_H) and $settings(IO_PLACER_V)"
set ::tie_cells {sg13g2_tiehi sg13g2_tielo}
set banned {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {![info exists settings(DONT_USE_CELLS)]} {
  set settings(DONT_USE_CELLS) ""
}
# On the installed kit the banned cells stay open and get room for their
# replacements. On the updated kit the flow bars them.
set updated_kit [info exists settings(LAYER_PARASITICS_FILE)]
if {$updated_kit} {
  check [string match *banned_cells.txt* $settings(DONT_USE_CELLS)] \
    "the kit update's banned cells are barred from the flow ($settings(DONT_USE_CELLS))"
  check [expr {[string match *corner_rc.tcl $settings(LAYER_PARASITICS_FILE)] ||
               [string match *setRC.tcl $settings(LAYER_PARASITICS_FILE)]}] \
    "placement RC of the kit update ($settings(LAYER_PARASITICS_FILE))"
} else {
  set listed [lmap cell $banned {expr {$cell in $settings(DONT_USE_CELLS)}}]
  check [expr {1 ni $listed}] "smallest buffer, inverter and delay cells stay open to the flow"
  check [string match *cell_padding.tcl $settings(PRE_DETAIL_PLACE_TCL)] \
    "room beside the smallest buffer and inverter at detailed placement"
}

# ======================================================================
# Design
# ======================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $settings(SRAM_MACROS) {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
# Flops by their pins, as the kit names them: clocked, with an output Q
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# Buffers and inverters: single-input cells
# Whether a net reaches a bank pin through at most depth repeaters
proc reaches_bank {net bank_nets depth} {
  if {[dict exists $bank_nets $net]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [reaches_bank [$output getNet] $bank_nets [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $inst]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs  [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ======================================================================
# Outline and utilization
# ======================================================================

# Area of the synthesized netlist, from its instances and the LEF sizes
set netlist_area 0.0
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $source

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
if {[info exists settings(CORE_SITES)]} {
  # The core is the frozen slot, and the utilization follows.
  set site_width  [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set site_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  check [expr {abs($core_width - $settings(CORE_SITES) * $site_width) < 0.01 &&
               abs($core_height - $settings(CORE_ROWS) * $site_height) < 0.01}] \
    [format "core of %s sites by %s rows" $settings(CORE_SITES) $settings(CORE_ROWS)]
  if {[info exists settings(CORE_UTILIZATION_MAX)] && $settings(CORE_UTILIZATION_MAX) ne ""} {
    check [expr {$utilization <= $settings(CORE_UTILIZATION_MAX)}] \
      [format "utilization at the floorplan %.2f%%, derived from the slot (at most %s%%)" $utilization \
        $settings(CORE_UTILIZATION_MAX)]
  } else {
    # A slot of its own (the compact): the utilization that its outline
    # gives, within half a point
    check [expr {abs($utilization - $settings(CORE_UTILIZATION)) <= 0.5}] \
      [format "utilization at the floorplan %.2f%% in the frozen outline (target %s%%)" $utilization \
        $settings(CORE_UTILIZATION)]
  }
} else {
  check [expr {abs($utilization - $settings(CORE_UTILIZATION)) <= 0.5}] \
    [format "utilization at the floorplan %.2f%% (target %s%%)" $utilization $settings(CORE_UTILIZATION)]
}
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio * $settings(CORE_ASPECT_RATIO) - 1.0) <= 0.01 && $core_width > $core_height}] \
  [format "core %.2f x %.2f um, %.3f:1 with the long side west to east" $core_width $core_height $ratio]

# ======================================================================
# Macros
# ======================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
source $root/flow/sram_macros.tcl
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found [expr {![catch {array set macro [find_srams]} message]}]
# Revision C0 has seven SRAMs, its queues in single-port macros.
set single_port [expr {$found && [info exists macro(in,0)]}]
if {$single_port} {
  check [expr {[llength $macros] == 7}] "seven SRAMs, found by master and hierarchy"
  foreach {key want} {in,0 RM_IHPSG13_1P_256x64_c2_bm_bist in,1 RM_IHPSG13_1P_256x64_c2_bm_bist
                      out,0 RM_IHPSG13_1P_512x64_c2_bm_bist} {
    check [expr {[[$macro($key) getMaster] getName] eq $want}] "[$macro($key) getName]: master $want"
  }
} else {
  check [expr {$found && [llength $macros] == 8}] "eight SRAMs, found by master and hierarchy [expr {$found ? {} : $message}]"
}

# Edge of the macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set gaps [list [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N \
                 [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set expected {in,lo {R0 S} in,hi {R0 S} out,lo {MX N} out,hi {MX N}
              in,0 {R0 S} in,1 {R0 S} out,0 {MX N}
              bank,0 {MX N} bank,1 {MX N} bank,2 {R0 S} bank,3 {R0 S}}
foreach {key want} $expected {
  if {![info exists macro($key)]} {
    continue
  }
  set inst $macro($key)
  set box  [$inst getBBox]
  lassign $want orient side
  check [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}] \
    "[$inst getName]: [$inst getOrient], pins facing [pin_side $inst] (want $orient, $side)"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set inside  [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                     [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check [expr {$on_grid && $inside}] "[$inst getName]: inside the core, on the manufacturing grid"
}

if {$single_port && [array size macro] == 7} {
  # Both input banks side by side from the west end, one halo pair
  # apart; the output macro in the south-east corner
  set gap [expr {[[$macro(in,1) getBBox] xMin] - [[$macro(in,0) getBBox] xMax]}]
  set flush_north [expr {[[$macro(in,0) getBBox] yMax] == [$core yMax] && [[$macro(in,1) getBBox] yMax] == [$core yMax]}]
  check [expr {$flush_north && [[$macro(in,0) getBBox] xMin] == [$core xMin]}] \
    "input queue banks flush with the north edge at its west end"
  check [expr {abs($gap - 2 * round([lindex $settings(MACRO_PLACE_HALO) 0] * $dbu)) <= $grid}] \
    [format "input banks %.2f um apart, two side halos" [expr {double($gap) / $dbu}]]
  check [expr {[[$macro(out,0) getBBox] yMin] == [$core yMin] && [[$macro(out,0) getBBox] xMax] == [$core xMax]}] \
    "output queue in the south-east corner"
}
if {[array size macro] == 8 || ($single_port && [array size macro] == 7)} {
  if {!$single_port} {
    set flush_north [expr {[[$macro(in,lo) getBBox] yMax] == [$core yMax] && [[$macro(in,hi) getBBox] yMax] == [$core yMax]}]
    check [expr {$flush_north && [[$macro(in,lo) getBBox] xMin] == [$core xMin]}] \
      "input queue flush with the north edge at its west end"
    set flush_south [expr {[[$macro(out,lo) getBBox] yMin] == [$core yMin] && [[$macro(out,hi) getBBox] yMin] == [$core yMin]}]
    check [expr {$flush_south && [[$macro(out,hi) getBBox] xMax] == [$core xMax]}] \
      "output queue flush with the south edge at its east end"
  }

  set cluster_x [expr {([[$macro(bank,0) getBBox] xMin] + [[$macro(bank,3) getBBox] xMax]) / 2.0}]
  set cluster_y [expr {([[$macro(bank,0) getBBox] yMin] + [[$macro(bank,3) getBBox] yMax]) / 2.0}]
  set offset    [expr {hypot($cluster_x - [$core xCenter], $cluster_y - [$core yCenter]) / $dbu}]
  check [expr {$offset <= 5.0}] [format "residual cluster %.1f um from the core's centre" $offset]
  set channel [expr {double([[$macro(bank,2) getBBox] yMin] - [[$macro(bank,0) getBBox] yMax]) / $dbu}]
  if {[info exists settings(MACRO_BANK_CHANNEL)]} {
    # A level that derives its own channel is held to it.
    check [expr {abs($channel - $settings(MACRO_BANK_CHANNEL)) <= 1.0}] \
      [format "residual channel %.1f um between the pin rows (want %s um)" $channel $settings(MACRO_BANK_CHANNEL)]
  } else {
    check [expr {abs($channel - 200.0) <= 20.0}] [format "residual channel %.1f um between the pin rows" $channel]
  }
}

# ======================================================================
# Halos, keep-outs and fences
# ======================================================================

# West and east of each macro, then north and south of it (the pin side
# and the side opposite); one figure serves both when only one is given.
lassign $settings(MACRO_PLACE_HALO) halo_x halo_y
if {$halo_y eq ""} {
  set halo_y $halo_x
}
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst $macros {
  set box [$inst getHalo]
  if {$halo_x == $halo_y} {
    check [expr {$box ne "NULL" && min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) >= $halo_x}] \
      "[$inst getName]: halo of [um $halo_x] um"
  } else {
    check [expr {$box ne "NULL" && [$box xMin] == $halo_x && [$box xMax] == $halo_x &&
                 [$box yMin] == $halo_y && [$box yMax] == $halo_y}] \
      "[$inst getName]: halo of [um $halo_x] um west and east, [um $halo_y] um on the pin side and opposite"
  }
}

# Cells on a row site are legalized, and are held to the keep-outs.
# Global placement leaves the others free, and they are only counted.
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc legalized {inst} {
  set box [$inst getBBox]
  if {![dict exists $::rows_at [$box yMin]]} {
    return 0
  }
  foreach row [dict get $::rows_at [$box yMin]] {
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    if {[$box xMin] >= [[$row getBBox] xMin] && [$box xMax] <= [[$row getBBox] xMax] &&
        ([$box xMin] - $origin) % $site == 0} {
      return 1
    }
  }
  return 0
}

# Keep-out of each macro: its outline and halo
set row_hits  0
set intruders 0
set floating  0
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst [legalized $inst]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
      incr row_hits
    }
  }
  foreach {cell legal} $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x2 && [$c xMax] > $x1 && [$c yMin] < $y2 && [$c yMax] > $y1} {
      incr [expr {$legal ? "intruders" : "floating"}]
    }
  }
}
check [expr {$row_hits == 0}] "no row within a macro's halo ($row_hits)"
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 14 * $dbu} {
    incr short_rows
  }
}
check [expr {$short_rows == 0}] "no row piece under 14 um beside a macro ($short_rows)"
check [expr {$intruders == 0}] \
  "no legalized cell within a macro's halo ($intruders; $floating still at global-placement positions there)"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    incr soft
  }
}
if {[info exists settings(MACRO_CORRIDORS)] && !$settings(MACRO_CORRIDORS)} {
  # Corridors open to cells: the residual channel's blockage alone
  check [expr {$soft >= 1}] "soft placement blockage over the residual channel ($soft)"
} else {
  check [expr {$soft >= 3}] "soft placement blockages in the channels between macros ($soft)"
}

# Residual channel: its DOUT capture flops inside, and otherwise only
# cells on the banks' nets and tie cells.
if {[array size macro] == 8 || ($single_port && [array size macro] == 7)} {
  set channel_x1 [[$macro(bank,0) getBBox] xMin]
  set channel_x2 [[$macro(bank,1) getBBox] xMax]
  set channel_y1 [expr {[[$macro(bank,0) getBBox] yMax] + $halo_y}]
  set channel_y2 [expr {[[$macro(bank,2) getBBox] yMin] - $halo_y}]
  set bank_nets {}
  foreach key {bank,0 bank,1 bank,2 bank,3} {
    foreach iterm [$macro($key) getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set bank_nets [$iterm getNet] [$iterm isOutputSignal]
      }
    }
  }
  set on_bank {}
  foreach {cell legal} $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $bank_nets [$iterm getNet]]} {
        dict set on_bank $cell 1
      }
    }
  }
  set captures  0
  set outside   0
  set strangers 0
  set loose     0
  foreach {cell legal} $cells {
    set c [$cell getBBox]
    set inside [expr {[$c xMin] >= $channel_x1 && [$c xMax] <= $channel_x2 &&
                      [$c yMin] >= $channel_y1 && [$c yMax] <= $channel_y2}]
    set serves [expr {[dict exists $on_bank $cell] || [[$cell getMaster] getName] in $::tie_cells}]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $bank_nets $net] && [dict get $bank_nets $net] &&
          [is_flop $cell] && [$iterm isInputSignal]} {
        incr captures
        incr outside [expr {!$inside}]
      }

      # A flop that drives a bank pin through buffers or inverters, of
      # which timing-driven placement may put a chain of two or three
      if {[$iterm isOutputSignal] && [reaches_bank $net $bank_nets 3]} {
        set serves 1
      }
    }
    set overlaps [expr {[$c xMin] < $channel_x2 && [$c xMax] > $channel_x1 &&
                        [$c yMin] < $channel_y2 && [$c yMax] > $channel_y1}]
    if {$overlaps && !$serves} {
      incr [expr {$legal ? "strangers" : "loose"}]
    }
  }
  check [expr {$captures > 0 && $outside == 0}] "$captures DOUT capture flops of the banks, $outside outside the residual channel"
  check [expr {$strangers == 0}] \
    "residual channel holds only the banks' own cells ($strangers others; $loose still at global-placement positions)"
}

# ======================================================================
# Pin sides
# ======================================================================

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set gaps [list [expr {[$box yMin] - [$die yMin]}] S [expr {[$die yMax] - [$box yMax]}] N \
                 [expr {[$box xMin] - [$die xMin]}] W [expr {[$die xMax] - [$box xMax]}] E]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set sides {shot_in_* W shot_out_* E ahb_* S hclk S hresetn S test_mode S scan_* S core_clk W core_rst_n W}
foreach {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
      continue
    }
    incr count
    if {[edge_of $bterm] ne $side} {
      lappend wrong $name
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins $pattern on edge $side [lrange $wrong 0 3]"
}

set far 0
set off_middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[string match ahb_* $name] && [$box xMax] > [$die xCenter]} {
    incr far
  }
  if {$name in {core_clk core_rst_n} && abs(([$box yMin] + [$box yMax]) / 2 - [$die yCenter]) > 0.05 * [$die dy]} {
    lappend off_middle $name
  }
}
check [expr {[llength $off_middle] == 0}] "core_clk and core_rst_n at the middle of the west edge $off_middle"
check [expr {$far == 0}] "AHB pins in the south-west ($far east of the middle)"

# ======================================================================
# Routing layers and grid
# ======================================================================

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$net getSigType] ni {POWER GROUND} && $layer ni $signal_layers} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_pins == 0 && $high_wires == 0}] "no signal pin or wire above Metal5 ($high_pins pins, $high_wires wires)"
check [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] "$supply block pins on TopMetal1"
}

# The frozen design takes the cells that the kit update will ban, and the
# ECO replaces them, so they are counted here and judged only on the
# updated kit.
foreach cell $banned {
  set banned_count($cell) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    incr banned_count($master)
  }
}
set banned_text [join [lmap cell $banned {format "%s %d" $cell $banned_count($cell)}] {, }]
if {$updated_kit} {
  set banned_total [tcl::mathop::+ {*}[lmap cell $banned {set banned_count($cell)}]]
  check [expr {$banned_total == 0}] "no cell that the kit update bans ($banned_text)"
} else {
  puts "note  cells that the kit update bans: $banned_text"
}

# ======================================================================
# Scan chains
# ======================================================================

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Scan inputs and ports reached from a net, through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Source port of a net, back through repeaters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ([is_repeater $inst] || [[$input getMTerm] getName] eq "CLK")} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_bit {name index} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "$name\[$index\]"} {
      return $bterm
    }
  }
  return NULL
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[is_flop $inst]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "every flop is a scan flop ([llength $scan_flops] scan, $plain_flops not)"

set off_enable 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr off_enable
  }
}
check [expr {$off_enable == 0}] "every scan enable comes from scan_en ($off_enable not)"

# Each chain from scan_in[k] to scan_out[k]
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  set end ""
  set start [port_bit scan_in $chain]
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  while {$net ne "NULL" && [llength $order] <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [string map {\\ {}} [$load getName]]
      break
    }
    set inst [$load getInst]
    if {$inst in $chained} {
      break
    }
    lappend order $inst
    lappend chained $inst
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique [lmap inst $order {source_port [[$inst findITerm CLK] getNet]}]]
  set want   [expr {$chain < 7 ? "core_clk" : "hclk"}]
  check [expr {$end eq "scan_out\[$chain\]" && $clocks eq $want}] \
    "chain $chain: scan_in\[$chain\] to $end, [llength $order] flops on $clocks (want $want)"

  # The last flop before scan_out is no synchronizer's first stage.
  if {[llength $order] > 0} {
    set last [lindex $order end]
    set crossing [regexp {(^|[./])stage1([$\[]|$)} [string map {\\ {}} [$last getName]]]
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]] &&
          [source_port [[[$iterm getInst] findITerm CLK] getNet]] ne $want} {
        set crossing 1
      }
    }
    check [expr {!$crossing}] "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
  if {$chain < 7} {
    lappend lengths [llength $order]
  }
}
check [expr {[llength $chained] == [llength $scan_flops]}] \
  "every scan flop on a chain ([llength $chained] of [llength $scan_flops])"
set lengths [lsort -integer $lengths]
check [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] "core chains balanced ($lengths)"

# ======================================================================
# Verdict
# ======================================================================

if {$::failures > 0} {
  puts "Floorplan check: $::failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
