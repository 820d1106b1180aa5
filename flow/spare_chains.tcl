# ----------------------------------------------------------------------
# spare_chains.tcl    Spare flops spliced into the core scan chains
# ----------------------------------------------------------------------

# The chains were stitched after the first global placement, and the
# ports have their buffers since. Each spare flop is spliced in ahead of
# the nearest flop of a core chain, never at a chain's ends, and the
# spares are shared out so that the chains stay within one flop.
set block [ord::get_db_block]
set ::splice_block $block

proc splice_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next flop or port of a chain: the scan input or scan output that a
# net reaches through buffers and inverters. Timing-driven placement
# puts repeaters on the flops' outputs, scan loads included.
proc splice_next {net} {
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
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      set inputs  [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return {}
}

# Core chains from their scan inputs
set lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set members($chain) {}
  set step [splice_next [$port getNet]]
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    lappend members($chain) $flop
    set step [splice_next [[$flop findITerm Q] getNet]]
  }
  if {$step eq "" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 940 "Chain $chain does not reach scan_out\[$chain\] ([llength $members($chain)] flops, then $step)"
  }
  lappend lengths [llength $members($chain)]
}

# Spare flops by x, in as many groups as chains, the first group to the
# westmost chain. The chains that start shortest take one more.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spares [list $inst {*}[splice_centre $inst]]
  }
}
set spares [lsort -integer -index 1 $spares]
set count  [llength $spares]
set order  [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6} {list $chain [lindex $lengths $chain]}]]
set share  [expr {$count / 7}]
set extra  [expr {$count % 7}]
foreach entry [lrange $order 0 [expr {$extra - 1}]] {
  set takes([lindex $entry 0]) [expr {$share + 1}]
}
for {set chain 0} {$chain < 7} {incr chain} {
  if {![info exists takes($chain)]} {
    set takes($chain) $share
  }
}

# Each spare goes ahead of the nearest flop of its chain, the first
# flop aside.
set first 0
for {set chain 0} {$chain < 7} {incr chain} {
  foreach entry [lrange $spares $first [expr {$first + $takes($chain) - 1}]] {
    lassign $entry spare x y
    set best ""
    set best_distance 0
    foreach flop [lrange $members($chain) 1 end] {
      lassign [splice_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set scan_net [[$best findITerm SCD] getNet]
    set spare_q  [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm Q] connect $spare_q
    [$spare findITerm SCD] connect $scan_net
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $spare_q
    set index [lsearch -exact $members($chain) $best]
    set members($chain) [linsert $members($chain) $index $spare]
  }
  incr first $takes($chain)
  puts "Spare flops: chain $chain takes $takes($chain), [llength $members($chain)] flops"
}
