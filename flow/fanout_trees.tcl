# ----------------------------------------------------------------------
# fanout_trees.tcl    Buffer trees for scan enable and resets
# ----------------------------------------------------------------------

# The scan enable and the resets reach thousands of pins. Global
# placement leaves them as long buffer chains, so each is rebuilt here
# as a tree by location, with at most eight loads on a net as the
# library's fanout limit asks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hooks run inside a proc, so what the procs share is global.
set ::tree_block   $block
set ::tree_fanout  8
set ::tree_count   0
set ::tree_near    [expr {300 * $dbu}]
set ::tree_far     [expr {800 * $dbu}]
set ::tree_small   [[ord::get_db] findMaster sg13g2_buf_4]
set ::tree_large   [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_huge    [[ord::get_db] findMaster sg13g2_buf_16]
set ::tree_invert  [[ord::get_db] findMaster sg13g2_inv_4]

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_inverter]}]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [is_inverter $inst]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads behind a net, through its buffers and inverters, each with its
# polarity, and the repeaters passed
proc tree_leaves {net {inverted 0}} {
  set leaves {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      set output [[buffer_output $inst] getNet]
      if {$output ne "NULL"} {
        lassign [tree_leaves $output [expr {$inverted ^ [is_inverter $inst]}]] more_leaves more_repeaters
        lappend leaves {*}$more_leaves
        lappend repeaters {*}$more_repeaters
      }
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return [list $leaves $repeaters]
}

# Net at the root of the buffers ahead of a pin
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return NULL
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Splits entries {iterm x y} into count groups of nearly equal size,
# cutting across the longer side each time.
proc split_groups {entries count} {
  if {$count <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $entries]
  set first  [expr {$count / 2}]
  set cut    [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Drives the entries from net, through a buffer at the middle of each
# group, with as many levels as the fanout limit needs. Groups that
# span much of the die are cut in four instead, which keeps each net
# short.
# The buffer starts on the load nearest the middle, so that it starts
# on a row and not over a macro.
proc grow_tree {net entries prefix} {
  set size [llength $entries]
  if {$size <= $::tree_fanout} {
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    return
  }
  lassign [group_span $entries] - - span
  if {$span > $::tree_far} {
    set count 4
  } else {
    set reach $::tree_fanout
    while {$reach * $::tree_fanout < $size} {
      set reach [expr {$reach * $::tree_fanout}]
    }
    set count [expr {($size + $reach - 1) / $reach}]
  }
  foreach group [split_groups $entries $count] {
    lassign [group_span $group] x y span
    set master $::tree_small
    if {$span > $::tree_far} {
      set master $::tree_huge
    } elseif {$span > $::tree_near} {
      set master $::tree_large
    }
    set nearest [lindex [lsort -integer -index 0 [lmap entry $group {
      list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] {*}[lrange $entry 1 2]
    }]] 0]

    incr ::tree_count
    set name   ${prefix}_$::tree_count
    set buffer [odb::dbInst_create $::tree_block $master $name]
    set output [odb::dbNet_create $::tree_block ${name}_net]
    [buffer_input $buffer] connect $net
    [buffer_output $buffer] connect $output
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    grow_tree $output $group $prefix
  }
}

# Middle and half perimeter of a group's box
proc group_span {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] \
    [expr {$x_high - $x_low + $y_high - $y_low}]]
}

# Takes the repeaters off a net and builds its tree again. Loads of the
# inverted value, if any, hang on one inverter at the root.
proc rebuild_tree {net prefix} {
  lassign [tree_leaves $net] leaves repeaters
  set true_entries {}
  set inverted_entries {}
  foreach leaf $leaves {
    lassign $leaf iterm inverted
    set entry [list $iterm {*}[pin_place $iterm]]
    if {$inverted} {
      lappend inverted_entries $entry
    } else {
      lappend true_entries $entry
    }
    $iterm disconnect
  }
  foreach inst $repeaters {
    set output [[buffer_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set before $::tree_count
  grow_tree $net $true_entries $prefix
  if {[llength $inverted_entries] > 0} {
    incr ::tree_count
    set name     ${prefix}_$::tree_count
    set inverter [odb::dbInst_create $::tree_block $::tree_invert $name]
    set output   [odb::dbNet_create $::tree_block ${name}_net]
    [buffer_input $inverter] connect $net
    [buffer_output $inverter] connect $output
    lassign [pin_place [lindex $inverted_entries 0 0]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    grow_tree $output $inverted_entries $prefix
  }
  puts [format "Fanout tree %s: %d loads (%d inverted), %d repeaters replaced by %d" \
    [$net getName] [llength $leaves] [llength $inverted_entries] [llength $repeaters] \
    [expr {$::tree_count - $before}]]
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

rebuild_tree [[$block findBTerm scan_en] getNet] scan_enable_tree

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset pin is traced back through its buffers. Roots with more
# loads than one net may drive get a tree. Tie cells, which have no
# input, are left alone.
set roots {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set root [tree_root $reset]
  if {$root ne "NULL"} {
    dict incr roots $root
  }
}
foreach {root pins} $roots {
  set driver [net_driver $root]
  if {$pins <= $::tree_fanout || ($driver ne "NULL" && [buffer_input [$driver getInst]] eq "NULL")} {
    continue
  }
  rebuild_tree $root reset_tree
}

global_connect
