# ----------------------------------------------------------------------
# clock_tree.tcl    Core clock trunk, H-tree and SRAM branches
# ----------------------------------------------------------------------

# core_clk enters on the west edge. A buffered trunk takes it to the
# core's centre, and a two-level H-tree from there to one tap in each
# quadrant. The tree builder then grows the tree below each tap and
# behind each clock gate. The SRAM clocks leave the trunk early, and
# the registers around the queues wait behind a buffer more, so that
# every macro is clocked well before the flops around it, which meets
# the macros' input hold without delay cells.
source [file join [file dirname [info script]] cell_padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Hooks run inside a proc, so what the procs share is global.
set ::clock_block  $block
set ::clock_count  0
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_step   [expr {550 * $dbu}]
set ::clock_reach  [expr {650 * $dbu}]
set ::clock_built  {}
set ::clock_pad_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc gate_output {inst} {
  return [$inst findITerm GCLK]
}

proc is_clock_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# One clock buffer at x y, driven from net, and its new output net
proc clock_buffer {net x y prefix {master ""}} {
  incr ::clock_count
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set name   ${prefix}_$::clock_count
  set inst   [odb::dbInst_create $::clock_block $master $name]
  set output [odb::dbNet_create $::clock_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_built $inst
  return [list $inst $output]
}

# Buffers spaced evenly along an L from one point to another, first
# across and then along the rows, the last one at the far end. With
# inside set, the buffers stand only between the ends and the last
# wire runs to the load. Returns the last net, and the nets with the
# place of their drivers.
proc clock_chain {net from to prefix {step 0} {inside 0}} {
  lassign $from x0 y0
  lassign $to   x1 y1
  if {$step == 0} {
    set step $::clock_step
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil(double($length) / $step)) - $inside)}]
  set taps   {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($length) * $i / ($count + $inside)}]
    set across [expr {abs($x1 - $x0)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $across)}]
    }
    lassign [clock_buffer $net $x $y $prefix] - net
    lappend taps [list $net $x $y]
  }
  return [list $net $taps]
}

# Splits entries {iterm x y} in halves across the longer side until
# each group spans at most limit (half perimeter).
proc split_span {entries limit} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $entries] < 2} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $entries]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_span [lrange $sorted $half end] $limit]]
}

# ----------------------------------------------------------------------
# Clock gates copied by region
# ----------------------------------------------------------------------

# A gate whose registers are spread out would need a deep tree behind
# it, which the insertion delay limit does not allow. Such a gate is
# copied, one copy on the same enable for each region of its loads,
# and each gate or copy starts at the middle of its loads.
set gate_span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set copies 0

# A copy costs one more gate clock pin and its feed on every cycle, and
# saves gated wire only on the cycles that the gate passes. Where the
# bench workload's duty of each gate is given (CLOCK_GATE_DUTY), a gate
# below CLOCK_COPY_DUTY is copied only past the wider idle span.
array set gate_duty {}
if {[info exists ::env(CLOCK_GATE_DUTY)] && $::env(CLOCK_GATE_DUTY) ne ""} {
  set duty_file [open $::env(CLOCK_GATE_DUTY)]
  foreach line [split [read $duty_file] \n] {
    if {[string match #* $line] || [llength $line] < 2} {
      continue
    }
    set gate_duty([lindex $line 0]) [lindex $line 1]
  }
  close $duty_file
  set idle_span [expr {round($::env(CLOCK_IDLE_GATE_SPAN) * $dbu)}]
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_clock_gate $gate]} {
    continue
  }

  # A spare region's gate stays whole beside its tap, so that a
  # metal-only change opens the region at one enable.
  if {[string match spare_region_* [$gate getName]]} {
    continue
  }
  set output [[gate_output $gate] getNet]
  set loads  [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set span   $gate_span
  set key    [string map {\\ {}} [$gate getName]]
  if {[info exists gate_duty($key)] && $gate_duty($key) < $::env(CLOCK_COPY_DUTY)} {
    set span $idle_span
  }
  set groups [split_span [lmap load $loads {list $load {*}[iterm_place $load]}] $span]
  set part 0
  foreach group $groups {
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$output getName]_part$part"]
      $copy_net setSigType CLOCK
      [gate_output $copy] connect $copy_net
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $copy_net
      }
      incr copies
    }
    incr part

    # Gates that the SRAM pin cells fixed stay where they are.
    if {[$copy getPlacementStatus] eq "FIRM" && $copy eq $gate} {
      continue
    }
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    $copy setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $copy setPlacementStatus PLACED
  }
}
puts "Clock gates: $copies copies by region"

# ----------------------------------------------------------------------
# Registers around the SRAMs
# ----------------------------------------------------------------------

# A gate with no more registers than one leaf gets no buffer from the
# tree builder, so its registers come about 0.3 ns before the rest.
# Where they launch into an SRAM or capture from one, that eats the
# SRAM's lead. Such a gate gets buffers of its own behind it and no
# tree, which brings its registers level with the others.
proc register_gates {cells} {
  set gates {}
  foreach cell $cells {
    set inst [$::clock_block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && $driver eq [gate_output [$driver getInst]]} {
        lappend gates [$driver getInst]
      }
    }
  }
  return $gates
}

# Gates of the registers around each SRAM. Those of the queues, whose
# clock comes through a gate of their own, are kept apart.
set neighbour_gates {}
set queue_side_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs  {}
  set outputs {}
  set gated   0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && $driver eq [gate_output [$driver getInst]]} {
      set gated 1
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set gates [register_gates [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]]
  lappend neighbour_gates {*}$gates
  if {$gated} {
    lappend queue_side_gates {*}$gates
  }
}
set neighbour_gates  [lsort -unique $neighbour_gates]
set queue_side_gates [lsort -unique $queue_side_gates]

set ::clock_untreed {}
set pad_count 0
foreach gate $neighbour_gates {
  set output [[gate_output $gate] getNet]
  set loads  [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  foreach load $loads {
    $load disconnect
  }
  lassign [$gate getLocation] x y
  set net $output
  for {set stage 0} {$stage < $::env(CLOCK_PAD_STAGES)} {incr stage} {
    lassign [clock_buffer $net $x $y clock_pad $::clock_pad_buffer] - net
  }
  foreach load $loads {
    $load connect $net
  }
  lappend ::clock_untreed [$output getName]
  incr pad_count
}
puts "Clock gates beside the SRAMs: $pad_count with buffers of their own"

# ----------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set root_net   [$clock_port getNet]
set sinks      [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# SRAM clock pins, and the gates that clock nothing but SRAMs
set bank_pins   {}
set queue_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins $iterm
    continue
  }
  if {![is_clock_gate $inst]} {
    continue
  }
  set loads [lmap load [[[gate_output $inst] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set blocks [lmap load $loads {expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}}]
  if {[llength $loads] > 0 && [llength $blocks] == [llength $loads]} {
    lappend queue_gates [list $iterm $loads]
  }
}

# ----------------------------------------------------------------------
# Trunk: west pin to the core's centre
# ----------------------------------------------------------------------

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_x [expr {[$core dx] / 4}]
set quarter_y [expr {[$core dy] / 4}]

set pin_box [lindex [$clock_port getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr {max([$pin_box xMax], [$core xMin])}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The trunk's own nets carry nothing else, so its first buffer stands
# at the pin and the last at the centre.
foreach iterm $sinks {
  $iterm disconnect
}
lassign [clock_buffer $root_net $pin_x $pin_y clock_trunk] - trunk_net
set first_tap [list $trunk_net $pin_x $pin_y]
lassign [clock_chain $trunk_net [list $pin_x $pin_y] [list $centre_x $centre_y] clock_trunk] trunk_net trunk_taps
set trunk_taps [linsert $trunk_taps 0 $first_tap]

# ----------------------------------------------------------------------
# H-tree: centre to the quadrant taps
# ----------------------------------------------------------------------

# The trunk's last buffer, at the centre, drives both arms.
foreach side {-1 1} {
  set arm_x [expr {$centre_x + $side * $quarter_x}]
  lassign [clock_chain $trunk_net [list $centre_x $centre_y] [list $arm_x $centre_y] clock_htree] arm_net
  foreach half {-1 1} {
    set tap_y [expr {$centre_y + $half * $quarter_y}]
    lassign [clock_chain $arm_net [list $arm_x $centre_y] [list $arm_x $tap_y] clock_htree] tap_net
    set tap([expr {$side > 0 ? "east" : "west"}],[expr {$half > 0 ? "north" : "south"}]) $tap_net
  }
}

# ----------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------

# Residual banks: one buffer off the end of the trunk, in the channel
# that their pins face.
if {[llength $bank_pins] > 0} {
  set places [lmap iterm $bank_pins {iterm_place $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  lassign [clock_buffer $trunk_net $x $y clock_banks] - bank_net
  foreach iterm $bank_pins {
    $iterm connect $bank_net
  }
}

# Queue pairs: each gate already stands at its macros' clock pins, and
# is fed from the nearest point of the trunk. A buffer beside the gate
# would only add its own delay, so the branch's buffers stand between
# the ends. The gate drives both clock pins of its macro itself, since
# a tree below it would only delay them too.
foreach entry $queue_gates {
  lassign $entry iterm loads
  lappend ::clock_untreed [[[gate_output [$iterm getInst]] getNet] getName]
  lassign [iterm_place $iterm] x y

  set best {}
  foreach trunk_tap $trunk_taps {
    lassign $trunk_tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $tap_x $tap_y]
    }
  }
  lassign $best - net tap_x tap_y
  lassign [clock_chain $net [list $tap_x $tap_y] [list $x $y] clock_queue $::clock_reach 1] branch_net
  $iterm connect $branch_net
}

# ----------------------------------------------------------------------
# Quadrants
# ----------------------------------------------------------------------

# Registers without a gate would come a gate and its tree earlier than
# the rest, and earlier than the SRAMs allow, so in each quadrant they
# hang on a net of their own behind a few buffers at the tap.
set sram_gates [lmap entry $queue_gates {lindex $entry 0}]
foreach iterm $sinks {
  if {$iterm in $bank_pins || $iterm in $sram_gates} {
    continue
  }
  lassign [iterm_place $iterm] x y
  set quadrant [expr {$x >= $centre_x ? "east" : "west"}],[expr {$y >= $centre_y ? "north" : "south"}]
  if {[$iterm getInst] in $queue_side_gates && $::env(CLOCK_QUEUE_STAGES) > 0} {
    lappend queue_side($quadrant) $iterm
  } elseif {[is_clock_gate [$iterm getInst]]} {
    $iterm connect $tap($quadrant)
  } else {
    lappend free($quadrant) $iterm
  }
}

# The gates of the registers around the queues wait behind buffers of
# their own at the tap, which meets the queue inputs' hold without hold
# buffers at the macros. The tree builder leaves a net of a few sinks
# alone, so each chain drives one leaf's worth of gates, taken by x.
set leaf $::env(CTS_CLUSTER_SIZE)
foreach quadrant [array names queue_side] {
  set driver [net_driver $tap($quadrant)]
  lassign [[$driver getInst] getLocation] x y
  set gates [lsort -integer -index 1 [lmap iterm $queue_side($quadrant) {list $iterm {*}[iterm_place $iterm]}]]
  for {set first 0} {$first < [llength $gates]} {incr first $leaf} {
    set net $tap($quadrant)
    for {set stage 0} {$stage < $::env(CLOCK_QUEUE_STAGES)} {incr stage} {
      lassign [clock_buffer $net $x $y clock_queue_side] - net
    }
    foreach entry [lrange $gates $first [expr {$first + $leaf - 1}]] {
      [lindex $entry 0] connect $net
    }
    set free_net(queue,$quadrant,$first) $net
  }
}
foreach quadrant [array names free] {
  set driver [net_driver $tap($quadrant)]
  lassign [[$driver getInst] getLocation] x y
  set net $tap($quadrant)
  for {set stage 0} {$stage < $::env(CLOCK_FREE_STAGES)} {incr stage} {
    lassign [clock_buffer $net $x $y clock_free] - net
  }
  foreach iterm $free($quadrant) {
    $iterm connect $net
  }
  set free_net($quadrant) $net
}

# ----------------------------------------------------------------------
# Host clock
# ----------------------------------------------------------------------

# The host clock is built by the tree builder from its pin. Its
# registers without a gate wait behind buffers as in the core, which
# keeps the AHB port registers near the clock's mean arrival.
set host_net  [[$block findBTerm hclk] getNet]
set host_free [lmap iterm [$host_net getITerms] {
  expr {[$iterm isInputSignal] && ![is_clock_gate [$iterm getInst]] ? $iterm : [continue]}
}]
if {[llength $host_free] > 0} {
  set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$pin_box yMax], [$core yMin])}]
  foreach iterm $host_free {
    $iterm disconnect
  }
  set net $host_net
  for {set stage 0} {$stage < $::env(CLOCK_FREE_STAGES)} {incr stage} {
    lassign [clock_buffer $net $x $y clock_host] - net
  }
  foreach iterm $host_free {
    $iterm connect $net
  }
  set free_net(host) $net
}

foreach inst $::clock_built {
  $inst setDoNotTouch 1
}
puts [format "Clock trunk and H-tree: %d buffers, %d sinks on four taps, %d bank pins, %d queue gates" \
  [llength $::clock_built] [expr {[llength $sinks] - [llength $bank_pins] - [llength $sram_gates]}] \
  [llength $bank_pins] [llength $sram_gates]]

# ----------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------

# Below the taps, behind every clock gate of either clock, and the host
# clock from its pin. A gated net gets a tree only when it is listed.
set tree_nets [lmap key [lsort [array names tap]] {$tap($key) getName}]
foreach key [array names free_net] {
  lappend tree_nets [$free_net($key) getName]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [[gate_output $inst] getNet] ne "NULL"} {
    set name [[[gate_output $inst] getNet] getName]
    if {$name ni $::clock_untreed} {
      lappend tree_nets $name
    }
  }
}

# The flags that CTS_ARGS replaces are given again, since the library's
# fanout limit of eight binds the tree too.
set ::env(CTS_ARGS) [concat \
  [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)] \
  [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)] \
  [list -buf_list $::env(CTS_BUF_LIST)] \
  [list -max_skew $::env(CTS_MAX_SKEW)] \
  [list -clk_nets [lsort -unique $tree_nets]]]
