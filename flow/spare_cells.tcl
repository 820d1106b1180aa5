# ----------------------------------------------------------------------
# spare_cells.tcl    Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------

# Clusters are placed after the first global placement, where the logic
# already stands, and fixed, so that the detailed placement moves the
# logic aside. Cluster centres are picked greedily until every logic
# cell outside the macro channels lies within reach of one. The lag unit,
# which holds the settle compare, is the logic most likely to change:
# clusters over it carry twice the gates, and the settle unit's pipeline
# registers each have a cluster close by, since a change there sits in
# the lag loop, which has no cycle to spare for a long detour.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Hooks run inside a proc, so what the procs share is global.
set ::spare_block $block
set ::spare_dbu   $dbu

# ======================================================================
# Settings
# ======================================================================

# Reach in um, from a bin of the cover grid to a cluster centre. The
# bins are 10 um, so a cell lies at most 7 um beyond its bin's reach.
set reach_logic    143
set reach_settle   40
set bin_size       10
set candidate_step 10

# A cluster at the settle registers, or one whose reach holds this share
# of lag unit cells or more (about three times the unit's share of the
# whole logic, 8%), is a lag cluster, with twice the two-input gates,
# multiplexers, inverters, diodes and flops.
set lag_share 0.25

# Cluster contents: master and count
set gates_common {
  sg13g2_nand2_2  1  sg13g2_nor2_2  1  sg13g2_and2_2  1  sg13g2_or2_2  1
  sg13g2_a21oi_2  1  sg13g2_o21ai_1 1  sg13g2_xor2_1  1  sg13g2_mux2_2 1
  sg13g2_inv_2    1  sg13g2_buf_2   1
}
set gates_lag {
  sg13g2_nand2_2  2  sg13g2_nor2_2  2  sg13g2_and2_2  2  sg13g2_or2_2  2
  sg13g2_a21oi_2  1  sg13g2_o21ai_1 1  sg13g2_xor2_1  1  sg13g2_mux2_2 2
  sg13g2_inv_2    2  sg13g2_buf_2   1  sg13g2_buf_4   1
}
set diode_master sg13g2_antennanp
set flop_master  sg13g2_sdfrbpq_2
set tie_low      sg13g2_tielo
set tie_high     sg13g2_tiehi

# Liberty's fanout limit
set tie_fanout 8

# Widest run of a cluster in one row (um)
set row_span 26

# Free sites between neighbouring spare cells of a cluster, for a trial
# of pin access (SPARE_CELL_GAP, none by default)
set ::spare_cell_gap [expr {[info exists ::env(SPARE_CELL_GAP)] ? $::env(SPARE_CELL_GAP) : 0}]

# ======================================================================
# Keep-outs
# ======================================================================

# Macros, and every blockage: the hard ones are the macros' halos and
# the soft ones cover the channels between the macros, which stay clear.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_keep_outs $keep_outs

proc kept_out {x y} {
  foreach box $::spare_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Cover grid
# ======================================================================

# Logic cells by bin, all of them and those of the lag unit (which holds
# the settle unit). Cells in a channel are the macros' pin cells and are
# left to the nearest cluster outside.
set bin     [expr {$bin_size * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows    [expr {int(ceil(double([$core dy]) / $bin))}]
set logic_cells 0
set lag_cells   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[kept_out $x $y]} {
    continue
  }
  set key [expr {int(($x - [$core xMin]) / $bin)}],[expr {int(($y - [$core yMin]) / $bin)}]
  dict incr logic_bins $key
  incr logic_cells
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lag[./]} $name]} {
    dict incr lag_bins $key
    incr lag_cells
  }
  if {[regexp {^u_lag[./]u_settle[./]} $name] && ![regexp {table_entry} $name] &&
      [$master findMTerm CLK] ne "NULL"} {
    dict incr settle_bins $key
  }
}
set all_bins $logic_bins
puts "Spare cells: $logic_cells logic cells to cover, $lag_cells of them in the lag unit"

# Candidate centres on a coarser grid, outside every keep-out by a
# cluster's own size
set margin [expr {round(15 * $dbu)}]
set candidates {}
for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $margin} {incr x [expr {$candidate_step * $dbu}]} {
  for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax] - $margin} {incr y [expr {$candidate_step * $dbu}]} {
    if {![kept_out $x $y] && ![kept_out [expr {$x - $margin}] [expr {$y - $margin}]] &&
        ![kept_out [expr {$x + $margin}] [expr {$y + $margin}]] &&
        ![kept_out [expr {$x - $margin}] [expr {$y + $margin}]] &&
        ![kept_out [expr {$x + $margin}] [expr {$y - $margin}]]} {
      lappend candidates [list $x $y]
    }
  }
}

# Bins within reach of a point
proc bins_near {x y reach} {
  upvar 1 core core bin bin columns columns rows rows
  set reach [expr {$reach * $::spare_dbu}]
  set bins {}
  set c0 [expr {max(0, int(($x - $reach - [$core xMin]) / $bin))}]
  set c1 [expr {min($columns - 1, int(($x + $reach - [$core xMin]) / $bin))}]
  set r0 [expr {max(0, int(($y - $reach - [$core yMin]) / $bin))}]
  set r1 [expr {min($rows - 1, int(($y + $reach - [$core yMin]) / $bin))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    set bx [expr {[$core xMin] + ($c + 0.5) * $bin - $x}]
    for {set r $r0} {$r <= $r1} {incr r} {
      set by [expr {[$core yMin] + ($r + 0.5) * $bin - $y}]
      if {hypot($bx, $by) <= $reach} {
        lappend bins $c,$r
      }
    }
  }
  return $bins
}

# Cover from the edges in: the open bin farthest from every centre so
# far is taken as the anchor, and the candidate within reach of it that
# reaches the most open cells becomes the next centre, until no bin is
# open. Taking the greediest candidate overall instead left a long tail
# of clusters for a few cells each at the regions' edges.
proc cover {bins_name candidates reach} {
  upvar 1 $bins_name open core core bin bin columns columns rows rows
  set reach_dbu [expr {$reach * $::spare_dbu}]
  foreach key [dict keys $open] {
    set far($key) 1e12
  }
  set centres {}
  while {[dict size $open] > 0} {
    set anchor ""
    set anchor_distance -1
    foreach key [dict keys $open] {
      if {$far($key) > $anchor_distance} {
        set anchor $key
        set anchor_distance $far($key)
      }
    }
    lassign [split $anchor ,] c r
    set ax [expr {[$core xMin] + ($c + 0.5) * $bin}]
    set ay [expr {[$core yMin] + ($r + 0.5) * $bin}]
    set best ""
    set best_count 0
    set best_bins {}
    foreach candidate $candidates {
      lassign $candidate x y
      if {abs($x - $ax) > $reach_dbu || abs($y - $ay) > $reach_dbu || hypot($x - $ax, $y - $ay) > $reach_dbu} {
        continue
      }
      set bins [bins_near $x $y $reach]
      set count 0
      foreach key $bins {
        if {[dict exists $open $key]} {
          incr count [dict get $open $key]
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
        set best_bins $bins
      }
    }
    if {$best eq ""} {
      puts [format "Spare cells: no candidate within reach of the cells at %.0f %.0f um" \
        [expr {$ax / $::spare_dbu}] [expr {$ay / $::spare_dbu}]]
      dict unset open $anchor
      continue
    }
    lappend centres $best
    foreach key $best_bins {
      dict unset open $key
    }
    lassign $best x y
    foreach key [dict keys $open] {
      lassign [split $key ,] c r
      set distance [expr {hypot([$core xMin] + ($c + 0.5) * $bin - $x, [$core yMin] + ($r + 0.5) * $bin - $y)}]
      if {$distance < $far($key)} {
        set far($key) $distance
      }
    }
  }
  return $centres
}

# The settle unit's pipeline registers first, the rest of the logic
# after them, less what the settle clusters already reach
set settle_centres [cover settle_bins $candidates $reach_settle]
foreach centre $settle_centres {
  foreach key [bins_near {*}$centre $reach_logic] {
    dict unset logic_bins $key
  }
}
set centres [concat $settle_centres [cover logic_bins $candidates $reach_logic]]

# The macros' pin cells under the soft blockages are left to the nearest
# cluster outside, but the spare check allows them 500 um at most. Where
# the corridors beside a channel are blocked too (revision C0), a channel
# cell can lie farther than that from every cluster, so the channel bins
# beyond reach_channel of every centre so far get clusters of their own.
set reach_channel 480
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channel_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach soft $soft_boxes {
    lassign $soft x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set c [expr {int(($x - [$core xMin]) / $bin)}]
      set r [expr {int(($y - [$core yMin]) / $bin)}]
      set bx [expr {[$core xMin] + ($c + 0.5) * $bin}]
      set by [expr {[$core yMin] + ($r + 0.5) * $bin}]
      set nearest 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($bx - $cx, $by - $cy))}]
      }
      if {$nearest > $reach_channel * $dbu} {
        dict incr channel_bins $c,$r
      }
      break
    }
  }
}
if {[dict size $channel_bins] > 0} {
  set channel_centres [cover channel_bins $candidates $reach_channel]
  puts "Spare cells: [llength $channel_centres] clusters for channel cells beyond $reach_channel um"
  set centres [concat $centres $channel_centres]
}

# Kind of each cluster, by the share of lag unit cells in its reach
set lag_count 0
set clusters {}
foreach centre $centres {
  set all 0
  set lag 0
  foreach key [bins_near {*}$centre $reach_logic] {
    if {[dict exists $all_bins $key]} {
      incr all [dict get $all_bins $key]
    }
    if {[dict exists $lag_bins $key]} {
      incr lag [dict get $lag_bins $key]
    }
  }
  set kind [expr {$centre in $settle_centres || $all > 0 && double($lag) / $all >= $lag_share ? "lag" : "logic"}]
  lappend clusters $kind $centre [expr {$all > 0 ? 100.0 * $lag / $all : 0}]
  incr lag_count [expr {$kind eq "lag"}]
}
puts "Spare cells: [llength $centres] clusters, [llength $settle_centres] of them at the settle registers, $lag_count lag clusters"

# ======================================================================
# Rows and what already stands in them
# ======================================================================

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_row_y [lsort -integer [array names row_at]]

# Fixed cells by row, as x intervals: taps and the pin cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y x0 x1} {
  upvar 1 taken taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

proc span_clear {y x0 x1} {
  foreach x [list $x0 [expr {($x0 + $x1) / 2}] [expr {$x1 - 1}]] {
    if {[kept_out $x $y] || [kept_out $x [expr {$y + 1}]]} {
      return 0
    }
  }
  return 1
}

# ======================================================================
# Clusters
# ======================================================================

# Places for the cells of one cluster near cx cy, as a list of inst x
# y orient, or nothing where they don't fit
proc cluster_places {cells cx cy} {
  upvar 1 taken taken row_at row_at site_width site_width row_height row_height dbu dbu row_span row_span
  set span [expr {round($row_span * $dbu)}]
  set order [lsort -integer -index 1 [lmap y $::spare_row_y {list $y [expr {abs($y + $row_height / 2 - $cy)}]}]]
  set pending [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
  set places {}
  array set used {}
  foreach entry $order {
    if {[llength $pending] == 0 || [lindex $entry 1] > 40 * $dbu} {
      break
    }
    set y [lindex $entry 0]
    set found 0
    foreach segment $row_at($y) {
      lassign $segment row_x0 row_x1 orient
      set x0 [expr {$row_x0 + (($cx - $span / 2 - $row_x0) / $site_width) * $site_width}]
      set x1 [expr {$x0 + $span}]
      if {$x0 >= $row_x0 && $x1 <= $row_x1 && [span_clear $y $x0 $x1]} {
        set found 1
        break
      }
    }
    if {!$found} {
      continue
    }
    set x $x0
    set left {}
    foreach inst $pending {
      set width [[$inst getMaster] getWidth]
      if {$x + $width <= $x1 && [free_span $y $x [expr {$x + $width}]]} {
        lappend places $inst $x $y $orient
        incr x [expr {$width + $::spare_cell_gap * $site_width}]
      } else {
        lappend left $inst
      }
    }
    set pending $left
  }
  return [expr {[llength $pending] == 0 ? $places : {}}]
}


set counts {}
set cluster 0
set flop_count 0
set tie_loads_total 0
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net   [[$block findBTerm core_clk] getNet]

proc spare_inst {master name} {
  set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "Spare cell $name ($master) not created"
  }
  return $inst
}

# Tie cells loaded to the fanout limit. The first is a high tie, which
# takes the flops' resets and then gate inputs, and the rest are low.
proc tie_pins {prefix high_pins low_pins} {
  set pins  [concat $high_pins $low_pins]
  set index 0
  set ties  {}
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set master [expr {$index == 0 ? $::spare_tie_high : $::spare_tie_low}]
    set tie [spare_inst $master ${prefix}_$index]
    set net [odb::dbNet_create $::spare_block ${prefix}_${index}_net]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend ties $tie
    incr index
  }
  return $ties
}
set ::spare_tie_high $tie_high
set ::spare_tie_low  $tie_low
set ::spare_tie_fanout $tie_fanout

foreach {kind centre share} $clusters {
  if 1 {
    set id [format c%02d $cluster]
    incr cluster
    set cells {}
    set untouched {}
    set low_pins {}
    set high_pins {}

    # Gates, inputs tied
    foreach {master count} [expr {$kind eq "lag" ? $gates_lag : $gates_common}] {
      regsub {^sg13g2_} $master {} short
      for {set i 0} {$i < $count} {incr i} {
        set inst [spare_inst $master spare_${id}_${short}_$i]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low_pins $iterm
          }
        }
        lappend cells $inst
        lappend untouched $inst
        dict incr counts $master
      }
    }

    # Diodes, left open for a metal-only fix of an antenna
    for {set i 0} {$i < ($kind eq "lag" ? 2 : 1)} {incr i} {
      set inst [spare_inst $diode_master spare_${id}_diode_$i]
      lappend untouched $inst
      lappend cells $inst
      dict incr counts $diode_master
    }

    # Scan flops on the ungated core clock, with data tied and the reset
    # tied off like the registers without a reset. The tree builder and
    # the chains take them, so they are left free.
    for {set i 0} {$i < ($kind eq "lag" ? 2 : 1)} {incr i} {
      set inst [spare_inst $flop_master spare_${id}_flop_$i]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable
      lappend low_pins  [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      lappend cells $inst
      lappend cluster_flops($id) $inst
      dict incr counts $flop_master
      incr flop_count
    }

    foreach tie [tie_pins spare_${id}_tie $high_pins $low_pins] {
      lappend cells $tie
      dict incr counts [[$tie getMaster] getName]
    }
    incr tie_loads_total [expr {[llength $low_pins] + [llength $high_pins]}]

    # Gates and diodes keep their ties through every repair.
    foreach inst $untouched {
      $inst setDoNotTouch 1
    }

    # Rows nearest the centre, filled outward, each to the row span. A
    # centre whose rows are full of fixed cells moves along x.
    lassign $centre cx cy
    set places {}
    foreach shift {0 -30 30 -60 60 -90 90 -120 120} {
      set places [cluster_places $cells [expr {$cx + round($shift * $dbu)}] $cy]
      if {[llength $places] > 0} {
        break
      }
    }
    if {[llength $places] == 0} {
      utl::error FLW 931 "Spare cluster $id at [expr {$cx / $dbu}] [expr {$cy / $dbu}] um: no room"
    }
    foreach {inst x y orient} $places {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    puts [format "Spare cluster %s (%s, lag unit %.0f%%): %d cells at %.0f %.0f um" $id $kind $share [llength $cells] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
}

# ======================================================================
# Spare flop regions
# ======================================================================

# Where SPARE_REGION_CLUSTERS is set, the spare flops are parked by
# region: the clusters of each quadrant are cut into runs of about that
# many along the quadrant's longer side, and each run's flops are clocked
# through one spare clock gate beside the quadrant's tap, with its enable
# tied low and its test enable on scan_en. Their clock then stops in the
# functional mode and runs while the chains shift. A metal-only change
# that uses a spare flop joins its region's enable to a high tie or a
# function net, which restarts that region alone.
set region_count 0
if {[info exists ::env(SPARE_REGION_CLUSTERS)] && $::env(SPARE_REGION_CLUSTERS) > 0} {
  set region_size   $::env(SPARE_REGION_CLUSTERS)
  set region_gate   sg13g2_slgcp_1
  set core          [$block getCoreArea]
  set centre_x      [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y      [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarter_x     [expr {[$core dx] / 4}]
  set quarter_y     [expr {[$core dy] / 4}]

  # Clusters with flops, by quadrant of their centre
  set index 0
  foreach {kind centre share} $clusters {
    set id [format c%02d $index]
    incr index
    if {![info exists cluster_flops($id)]} {
      continue
    }
    lassign $centre cx cy
    set east  [expr {$cx >= $centre_x}]
    set north [expr {$cy >= $centre_y}]
    lappend quadrant_clusters($east,$north) [list $id $cx $cy]
  }

  foreach quadrant [lsort [array names quadrant_clusters]] {
    lassign [split $quadrant ,] east north
    set region_members $quadrant_clusters($quadrant)
    set xs [lmap entry $region_members {lindex $entry 1}]
    set ys [lmap entry $region_members {lindex $entry 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set region_members [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $region_members]
    set parts [expr {max(1, round(double([llength $region_members]) / $region_size))}]
    set tap_x [expr {$centre_x + ($east ? 1 : -1) * $quarter_x}]
    set tap_y [expr {$centre_y + ($north ? 1 : -1) * $quarter_y}]

    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $region_members] / $parts}]
      set last  [expr {($part + 1) * [llength $region_members] / $parts - 1}]
      set name  spare_region_$region_count
      incr region_count

      set gate [spare_inst $region_gate ${name}_gate]
      set tie  [spare_inst $tie_low ${name}_tie]
      set enable [odb::dbNet_create $block ${name}_enable]
      [$tie findITerm L_LO] connect $enable
      [$gate findITerm GATE] connect $enable
      [$gate findITerm SCE] connect $scan_enable
      [$gate findITerm CLK] connect $clock_net
      set gated [odb::dbNet_create $block ${name}_clock]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      set flops 0
      foreach entry [lrange $region_members $first $last] {
        foreach flop $cluster_flops([lindex $entry 0]) {
          [$flop findITerm CLK] disconnect
          [$flop findITerm CLK] connect $gated
          incr flops
        }
      }
      $enable setDoNotTouch 1
      $tie setDoNotTouch 1
      dict incr counts $region_gate
      dict incr counts $tie_low

      # Beside the tap, moving out along x where the rows are taken
      set places {}
      foreach shift {0 -30 30 -60 60 -90 90 -120 120 -150 150} {
        set places [cluster_places [list $gate $tie] [expr {$tap_x + round($shift * $dbu)}] $tap_y]
        if {[llength $places] > 0} {
          break
        }
      }
      if {[llength $places] == 0} {
        utl::error FLW 932 "Spare region $name: no room near its tap"
      }
      foreach {inst x y orient} $places {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      }
      puts [format "Spare region %s: %d clusters, %d flops, gate at %.0f %.0f um" $name \
        [expr {$last - $first + 1}] $flops [expr {double([lindex $places 1]) / $dbu}] \
        [expr {double([lindex $places 2]) / $dbu}]]
    }
  }
}

# Supplies by the grid's rules
global_connect

set total 0
foreach {master count} $counts {
  puts [format "Spare cells: %-18s %4d" $master $count]
  incr total $count
}
puts "Spare cells: $total in $cluster clusters, $flop_count flops, $tie_loads_total tied pins, $region_count flop regions"
