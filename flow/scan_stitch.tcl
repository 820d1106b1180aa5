# ----------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Hooks run inside a proc, so what the procs share is global.
set ::scan_block $block

proc port_bit {name index} {
  foreach bterm [$::scan_block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "$name\[$index\]"} {
      return $bterm
    }
  }
  utl::error FLW 920 "No port $name\[$index\]"
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      lappend inputs $input
      if {[[$input getMTerm] getSigType] eq "CLOCK" || [[$input getMTerm] getName] eq "CLK"} {
        set next $input
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up one half of the flops' span and down the other, so that a chain
# starts and ends near the scan pins on the south edge.
proc order_chain {flops} {
  set places [lmap inst $flops {list $inst {*}[centre $inst]}]
  set places [lsort -integer -index 1 $places]
  set half   [expr {[llength $places] / 2}]
  set up     [lsort -integer -increasing -index 2 [lrange $places 0 [expr {$half - 1}]]]
  set down   [lsort -integer -decreasing -index 2 [lrange $places $half end]]
  return [lmap place [concat $up $down] {lindex $place 0}]
}

proc q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Cells left driving nothing once a port is moved off their net
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }
}

# Scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_root [$inst findITerm CLK]]
  }
}
set core_flops {}
set host_flops {}
foreach inst $flops {
  switch -- $domain($inst) {
    core_clk { lappend core_flops $inst }
    hclk     { lappend host_flops $inst }
    default  { utl::error FLW 921 "Flop [$inst getName] is clocked by neither core_clk nor hclk" }
  }
}

# A synchronizer's first stage must not end a chain. It is named stage1
# in both synchronizer wrappers, and its data comes from another clock.
proc ends_badly {inst} {
  if {[regexp {(^|[./])stage1([$\[]|$)} [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} {
    foreach iterm [[$d getNet] getITerms] {
      set source [$iterm getInst]
      if {[$iterm isOutputSignal] && [info exists ::scan_domain($source)] &&
          $::scan_domain($source) ne $::scan_domain($inst)} {
        return 1
      }
    }
  }
  # scan_out must be known after reset, so the last flop needs a reset
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    foreach iterm [[$reset getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  set q [[$inst findITerm Q] getNet]
  return [expr {$q ne "NULL" && [llength [$q getBTerms]] > 0}]
}
array set ::scan_domain [array get domain]

# Chains 0 to 6 share the core flops in vertical strips of equal count
set places [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {([llength $places] + 6 - $chain) / 7}]
  set members($chain) [lmap place [lrange $places $start [expr {$start + $length - 1}]] {lindex $place 0}]
  incr start $length
}
set members(7) $host_flops

for {set chain 0} {$chain < 8} {incr chain} {
  set order [order_chain $members($chain)]

  # Move the last flop that may end a chain to its end
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![ends_badly [lindex $order $i]]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 922 "Chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

  # scan_in[k], through the chain, to scan_out[k]
  set previous [[port_bit scan_in $chain] getNet]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [q_net $inst]
  }
  set scan_out [port_bit scan_out $chain]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    sweep $old
  }
  puts "Scan chain $chain: [llength $order] flops on $domain([lindex $order 0])"
}
