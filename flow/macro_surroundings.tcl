# ----------------------------------------------------------------------
# macro_surroundings.tcl    Keep-outs, channels and the cells at SRAM pins
# ----------------------------------------------------------------------

# This runs after the stock macro placer, which stops on placement
# blockages and on fixed cells beside fixed macros.
source [file join [file dirname [info script]] sram_macros.tcl]
source [file join [file dirname [info script]] cell_padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
array set macro [find_srams]

# Halos west and east of a macro, and north and south of it
lassign $::env(MACRO_PLACE_HALO) keep_x keep_y
if {$keep_y eq ""} {
  set keep_y $keep_x
}
set keep_x   [expr {round($keep_x * $dbu)}]
set keep_y   [expr {round($keep_y * $dbu)}]
set pin_band [expr {round(40 * $dbu)}]

# Cluster and channel edges, from the placed banks
set west_x         [[$macro(bank,0) getBBox] xMin]
set east_x         [[$macro(bank,1) getBBox] xMin]
set bank_width     [[$macro(bank,0) getBBox] getDX]
set cluster_top    [expr {[[$macro(bank,2) getBBox] yMax] + $keep_y}]
set cluster_bottom [expr {[[$macro(bank,0) getBBox] yMin] - $keep_y}]
set channel_bottom [expr {[[$macro(bank,0) getBBox] yMax] + $keep_y}]
set channel_top    [expr {[[$macro(bank,2) getBBox] yMin] - $keep_y}]

# The stock macro placer soft-blocks each fixed macro with its halo.
# MACRO_SOFT_HALOS = 0 takes those blockages off; no level sets it (the
# compact's trial C4 did, and overflowed more: runs/compact.rst).
if {[info exists ::env(MACRO_SOFT_HALOS)] && !$::env(MACRO_SOFT_HALOS)} {
  set removed 0
  foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {[$blockage isSoft] && $owner ne "NULL" && [[$owner getMaster] isBlock]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "Soft blockages of the macro placer taken off: $removed"
}

# Halos as hard placement blockages, which the global placer keeps
# cells out of as it does the macros.
foreach key [array names macro] {
  set box [$macro($key) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keep_x, [$core xMin])}] [expr {max([$box yMin] - $keep_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keep_x, [$core xMax])}] [expr {min([$box yMax] + $keep_y, [$core yMax])}]
}

# Soft blockages over the corridors between the queues and the cluster,
# which carry the wires between west and east. A band along each
# queue's pin row stays open for its pin cells and the queue's logic.
set cluster_west [expr {$west_x - $keep_x}]
set cluster_east [expr {$east_x + $bank_width + $keep_x}]
lassign [queue_keys [array get macro]] in_key out_key
set corridors [list \
  $cluster_top [expr {[[$macro($in_key) getBBox] yMin] - $keep_y - $pin_band}] \
  [expr {[[$macro($out_key) getBBox] yMax] + $keep_y + $pin_band}] $cluster_bottom]
# MACRO_CORRIDORS = 0 leaves them open to cells; no level sets it (the
# compact's trials C3 to C6 did: runs/compact.rst).
set corridors_blocked [expr {![info exists ::env(MACRO_CORRIDORS)] || $::env(MACRO_CORRIDORS)}]
foreach {bottom top} $corridors {
  if {$corridors_blocked && $top > $bottom} {
    set blockage [odb::dbBlockage_create $block $cluster_west $bottom $cluster_east $top]
    $blockage setSoft
  }
}

# Where the output queue leaves the south edge west of it open (revision
# C0's single macro), MACRO_SOUTH_CORRIDOR = 1 carries the lower
# corridor's soft blockage down to the core's edge there, so that the
# lag and settle logic does not stretch along that strip.
if {[info exists ::env(MACRO_SOUTH_CORRIDOR)] && $::env(MACRO_SOUTH_CORRIDOR)} {
  set strip_east [expr {min($cluster_east, [[$macro($out_key) getBBox] xMin] - $keep_x)}]
  set strip_top  [expr {[[$macro($out_key) getBBox] yMax] + $keep_y + $pin_band}]
  if {$strip_east > $cluster_west} {
    set blockage [odb::dbBlockage_create $block $cluster_west [$core yMin] $strip_east $strip_top]
    $blockage setSoft
    puts [format "South corridor: soft blockage %.1f to %.1f um, up to %.1f um" \
      [expr {double($cluster_west) / $dbu}] [expr {double($strip_east) / $dbu}] [expr {double($strip_top) / $dbu}]]
  }
}

# ----------------------------------------------------------------------
# Cells at the macro pins
# ----------------------------------------------------------------------

# The DOUT capture flops, the flops that drive the macros' inputs and
# their tie cells are placed here, each under its pin in the rows
# nearest the macro's pin edge, and fixed. In the residual channel they
# are the only cells, and a soft blockage keeps the global placer from
# filling the rest of it.
set blockage [odb::dbBlockage_create $block $west_x $channel_bottom [expr {$east_x + $bank_width}] $channel_top]
$blockage setSoft

proc driving_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

set ::tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getName] in $::tie_masters}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Cells of one macro, each with the x of the pin that it serves
proc pin_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [pin_x $iterm]

    # Capture flops on each DOUT bit
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend cells [$load getInst] $x
        }
      }
      continue
    }

    # Drivers of each input, through one buffer or inverter
    set driver [driving_inst $iterm]
    if {$driver eq "NULL"} {
      continue
    }
    if {[is_flop $driver] || [is_tie $driver]} {
      lappend cells $driver $x
    } elseif {[set input [single_input $driver]] ne "NULL"} {
      set source [driving_inst $input]
      if {$source ne "NULL" && [is_flop $source]} {
        lappend cells $driver $x $source $x
      }
    }
  }

  # Tie cells on the flops' own inputs, beside their flop
  foreach {inst x} $cells {
    if {![is_flop $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set driver [driving_inst $iterm]] ne "NULL" && [is_tie $driver]} {
        lappend cells $driver $x
      }
    }
  }
  return $cells
}

# Rows between two heights, nearest to the first one first
proc rows_between {near far} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= min($near, $far) && [$box yMax] <= max($near, $far)} {
      lappend rows [list $row [expr {abs([$box yMin] - $near)}]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
}

# Each cell in order of its pin, to the row and site nearest the pin
proc place_at_pins {macro rows cells} {
  set box    [$macro getBBox]
  set site   [[[lindex $rows 0] getSite] getWidth]
  set height [[[lindex $rows 0] getBBox] dy]
  set origin [lindex [[lindex $rows 0] getOrigin] 0]
  set left   [expr {$origin + (([$box xMin] - $origin + $site - 1) / $site) * $site}]
  set right  [$box xMax]
  set cursor [lrepeat [llength $rows] $left]
  set count  0
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set room  [expr {[[$inst getMaster] getName] in $::padded_masters ? $site : 0}]
    set want  [expr {min(max($x - $width / 2, $left), $right - $width - $room)}]
    set want  [expr {$origin + (($want - $origin) / $site) * $site}]
    set best  ""
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set at [expr {max([lindex $cursor $r], $want)}]
      if {$at + $width + $room > $right} {
        continue
      }
      set cost [expr {abs($at - $want) + 4 * $r * $height}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $r $at]
      }
    }
    if {$best eq ""} {
      utl::error FLW 912 "No room for the pin cells of [$macro getName]"
    }
    lassign $best - r at
    set row [lindex $rows $r]
    $inst setOrient [$row getOrient]
    $inst setLocation $at [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset cursor $r [expr {$at + $width + $room}]
    incr count
  }
  return $count
}

# Bands beside each pin edge: half the channel for a bank, the open
# band of the corridor for a queue
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set in_edge  [expr {[[$macro($in_key) getBBox] yMin] - $keep_y}]
set out_edge [expr {[[$macro($out_key) getBBox] yMax] + $keep_y}]
set bands {}
foreach key {in,lo in,hi in,0 in,1} {
  if {[info exists macro($key)]} {
    lappend bands $key $in_edge [expr {$in_edge - $pin_band}]
  }
}
foreach key {out,lo out,hi out,0} {
  if {[info exists macro($key)]} {
    lappend bands $key $out_edge [expr {$out_edge + $pin_band}]
  }
}
lappend bands \
  bank,0 $channel_bottom $channel_middle \
  bank,1 $channel_bottom $channel_middle \
  bank,2 $channel_top    $channel_middle \
  bank,3 $channel_top    $channel_middle

set placed {}
foreach {key near far} $bands {
  set cells {}
  foreach {inst x} [pin_cells $macro($key)] {
    if {$inst ni $placed} {
      lappend placed $inst
      lappend cells [list $inst $x]
    }
  }
  set count [place_at_pins $macro($key) [rows_between $near $far] $cells]
  puts "Pin cells: $count at [$macro($key) getName]"
}
