# ----------------------------------------------------------------------
# a1_route.tcl    Routes the changed nets with all other wiring held
# ----------------------------------------------------------------------

set work_dir $::env(A1_WORK_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
file mkdir $work_dir

source $::env(A1_TOOL_TCL)

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

proc elapsed {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set summary {}
proc note {label value} {
  lappend ::summary [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}

# ======================================================================
# Patched layout
# ======================================================================

# A scratch session from the DEF: the patched DEF carries the new
# connections, and the changed nets have no wire.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(A1_PATCHED_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set changed {}
foreach name [read_lines $::env(A1_CHANGED_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has its wire"
  }
  dict set changed $name $net
}
note "nets rerouted" [dict size $changed]

# ======================================================================
# Held wiring
# ======================================================================

# The router moves sound wires of other nets to make way, and clock
# wires with them. Every other net is therefore made special, with its
# wire copied shape by shape into special wiring, which the router takes
# as fixed metal. Nets without a wire are made special too, so that
# nothing else is routed.

# Special wiring carries no non-default rule, so the router would keep
# only the default spacing from a held clock wire. Every segment routed
# under a rule therefore gets an obstruction on its layer, widened by
# the rule's spacing less the layer's, which the router keeps its
# default spacing from. Tapers near the pins have no rule and get none.
proc keep_rule_spacing {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule NULL
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VWIRE]} {
      set rule NULL
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [$decoder getLayer]
      if {$rule ne "NULL" && [llength $last] == 2 && [$rule getLayer] eq $layer} {
        set extra [expr {[$rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
          set bloat [expr {[$rule getWidth] / 2 + $extra}]
          lassign $last x0 y0
          lassign $point x1 y1
          lappend ::rule_obstructions [odb::dbObstruction_create $::block $layer \
            [expr {min($x0, $x1) - $bloat}] [expr {min($y0, $y1) - $bloat}] \
            [expr {max($x0, $x1) + $bloat}] [expr {max($y0, $y1) + $bloat}]]
        }
      }
      set last $point
    }
  }
}

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr ::held_wires
    if {[$net getNonDefaultRule] ne "NULL"} {
      keep_rule_spacing $wire
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
        incr ::held_vias
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr ::held_segments
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}

set start [clock milliseconds]
set held {}
set held_wires 0
set held_segments 0
set held_vias 0
set rule_obstructions {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_net $net
  lappend held $net
}
note "nets held" [llength $held]
note "held nets with wire" $held_wires
note "held segments and vias" "$held_segments $held_vias"
note "rule spacing obstructions" [llength $rule_obstructions]
note "wiring held in (s)" [elapsed $start]

# Hold detours, by net: the router adds turns up to the given length.
if {[info exists ::env(A1_MIN_WIRE)] && $::env(A1_MIN_WIRE) ne ""} {
  foreach line [read_lines $::env(A1_MIN_WIRE)] {
    lassign $line name length
    a1_min_wire [dict get $changed $name] $length
    note "least wire $name (um)" $length
  }
}

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal Metal2-Metal5

set start [clock milliseconds]
global_route -verbose
note "global route (s)" [elapsed $start]

# Held wiring lies inside its own spacing obstructions, which the
# router reports by the thousand. Only violations that name a changed
# net are counted, and the spliced result is checked again in full.
proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path r]
  set count 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
    foreach source [regexp -all -inline {\S+} [string map {\\ {}} $sources]] {
      if {[string match net:* $source] && [string range $source 4 end] in $::changed_names} {
        incr count
        break
      }
    }
  }
  close $channel
  return $count
}
set changed_names [lmap name [dict keys $changed] {string map {\\ {}} $name}]

# Held wiring can pass over a spare output that the base left open, so
# that the router finds no way into it. Such spares are recorded, and
# the caller patches again with the next nearest ones (exit code 3).
proc route_changed {report} {
  if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}$::a1_route_options} message]} {
    return
  }
  set shut_in {}
  foreach {inst pin} [a1_shut_in_pins $::env(A1_ROUTE_LOG)] {
    if {[string match spare_* $inst]} {
      dict set shut_in $inst $pin
    }
  }
  if {[dict size $shut_in] == 0} {
    error $message
  }
  set channel [open $::work_dir/blocked_spares.txt a]
  dict for {spare pin} $shut_in {
    puts $channel $spare
    puts "shut in: $spare/$pin"
  }
  close $channel
  exit 3
}

set start [clock milliseconds]
route_changed $work_dir/route_drc.rpt
note "detailed route (s)" [elapsed $start]
note "router violations" [count_violations $work_dir/route_drc.rpt]

# ======================================================================
# Antennas
# ======================================================================

# A net that the bridges leave over the ratio takes the nearest free
# spare diode in metal, and is routed again. Diodes are never added, and
# one found shut in by an earlier round is passed over.
set blocked_spares {}
if {[file exists $work_dir/blocked_spares.txt]} {
  set blocked_spares [read_lines $work_dir/blocked_spares.txt]
}

proc free_diodes {} {
  set diodes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || ![string match spare_* [$inst getName]]
        || [$inst getName] in $::blocked_spares} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend diodes $inst
    }
  }
  return $diodes
}

# The diode goes beside the gate that breaks the ratio, as the check's
# report names it.
proc violating_pins {net} {
  set report $::work_dir/antenna_net.rpt
  check_antennas -net [$net getName] -report_file $report
  set channel [open $report r]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    regexp {^\s*Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

proc nearest_diode {net diodes} {
  set best ""
  set best_distance 1e18
  set pins [violating_pins $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ([llength $pins] > 0 && [$iterm getName] ni $pins)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach diode $diodes {
      set box [$diode getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

set start [clock milliseconds]
set antenna_rounds 2
for {set round 0} {1} {incr round} {
  set violating {}
  dict for {name net} $changed {
    if {[check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  if {[llength $violating] == 0 || $round == $antenna_rounds} {
    break
  }
  set diodes [free_diodes]
  foreach net $violating {
    lassign [nearest_diode $net $diodes] diode distance
    if {$diode eq ""} {
      puts "no free spare diode for [$net getName]"
      continue
    }
    foreach iterm [$diode getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    odb::dbWire_destroy [$net getWire]
    note "diode joined" [format "%s to %s, %.1f um" [$diode getName] [$net getName] [expr {double($distance) / $::dbu}]]
  }
  global_route -verbose
  route_changed $work_dir/route_drc_$round.rpt
  note "router violations, round $round" [count_violations $work_dir/route_drc_$round.rpt]
}
set antenna_violations [check_antennas -report_file $work_dir/antenna.rpt]
note "antenna violations" $antenna_violations
note "antenna time (s)" [elapsed $start]

# ======================================================================
# Routed nets
# ======================================================================

set total 0.0
set lengths {}
dict for {name net} $changed {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set total [expr {$total + $length}]
  lappend lengths [format "  %-44s %9.1f um" $name $length]
}
note "wire routed (um)" [format %.1f $total]
lappend summary {*}$lengths

# Held nets go back to plain nets without wire, and the spacing
# obstructions are removed, before the DEF is written, since only the
# changed nets' wiring is taken from it and some held patches are too
# narrow for a special path.
foreach obstruction $rule_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
}
write_def $::env(A1_ROUTED_DEF)

set channel [open $work_dir/route_summary.txt w]
puts $channel [join $summary \n]
close $channel
