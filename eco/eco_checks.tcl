# ----------------------------------------------------------------------
# eco_checks.tcl    Kept locations and banned cells of the ECO
# ----------------------------------------------------------------------

# tclsh eco_checks.tcl FROZEN.def ECO.def BANNED_CELLS.txt MIN_SHARE_PCT

lassign $argv frozen_def eco_def banned_file min_share

proc read_components {path} {
  set places [dict create]
  set channel [open $path r]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS } $line]
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lassign {} x y orient
      regexp {\+\s+(?:PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $line -> x y orient
      dict set places $name [list $master $x $y $orient]
    }
  }
  close $channel
  if {[dict size $places] == 0} {
    error "$path: no components"
  }
  return $places
}

set channel [open $banned_file r]
set banned_cells [split [string trim [read $channel]] \n]
close $channel

set frozen [read_components $frozen_def]
set eco    [read_components $eco_def]

# ======================================================================
# Kept locations
# ======================================================================

# Fill cells are placed again around the changes and are not counted.
set total 0
set kept 0
set moved 0
set removed 0
set resized 0
dict for {name place} $frozen {
  if {[string match sg13g2_fill_* [lindex $place 0]]} {
    continue
  }
  incr total
  if {![dict exists $eco $name]} {
    incr removed
    continue
  }
  set now [dict get $eco $name]
  if {[lrange $now 1 3] ne [lrange $place 1 3]} {
    incr moved
    continue
  }
  incr kept
  if {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
  }
}
set added 0
dict for {name place} $eco {
  if {![string match sg13g2_fill_* [lindex $place 0]] && ![dict exists $frozen $name]} {
    incr added
  }
}
set share [expr {100.0 * $kept / $total}]

# ======================================================================
# Banned cells
# ======================================================================

set banned 0
dict for {name place} $eco {
  if {[lindex $place 0] in $banned_cells} {
    incr banned
    if {$banned <= 10} {
      puts "banned    $name [lindex $place 0]"
    }
  }
}

# ======================================================================
# Verdict
# ======================================================================

puts [format "%-28s %8d" "frozen instances" $total]
puts [format "%-28s %8d" "kept in place" $kept]
puts [format "%-28s %8d" "  of which resized" $resized]
puts [format "%-28s %8d" "moved" $moved]
puts [format "%-28s %8d" "removed" $removed]
puts [format "%-28s %8d" "added" $added]

set failures 0
if {$share >= $min_share} {
  puts [format "pass  kept share %.2f%% (at least %s%%)" $share $min_share]
} else {
  puts [format "FAIL  kept share %.2f%% (at least %s%%)" $share $min_share]
  incr failures
}
if {$banned == 0} {
  puts "pass  banned instances 0"
} else {
  puts "FAIL  banned instances $banned"
  incr failures
}
exit [expr {$failures > 0}]
