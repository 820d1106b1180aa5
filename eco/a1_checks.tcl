# ----------------------------------------------------------------------
# a1_checks.tcl    Cells and held wiring of revision A1 against its base
# ----------------------------------------------------------------------

# tclsh a1_checks.tcl BASE.def A1.def CHANGED_NETS.txt

lassign $argv base_def a1_def nets_file

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Sections of a DEF: statements outside any section by keyword, and the
# entries of each section by name. An entry runs from its "- NAME" line
# to the first line that ends in a semicolon.
proc read_def {path} {
  set statements [dict create]
  set sections [dict create]
  set section ""
  set name ""
  foreach line [read_lines $path] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {$section eq ""} {
      if {[regexp {^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s} $line -> section]} {
        dict set sections $section [dict create]
      } else {
        dict lappend statements [lindex $line 0] $line
      }
      continue
    }
    if {$name eq ""} {
      if {[regexp "^END $section" $line]} {
        set section ""
        continue
      }
      if {![regexp {^\s*-\s+(\S+)} $line -> name]} {
        error "$path: $section: unexpected line: $line"
      }
      set entry {}
    }
    lappend entry $line
    if {[regexp {;\s*$} $line]} {
      dict set sections $section $name [join $entry \n]
      set name ""
    }
  }
  if {![dict exists $sections COMPONENTS] || ![dict exists $sections NETS]} {
    error "$path: no COMPONENTS or NETS"
  }
  return [list $statements $sections]
}

set changed [dict create]
foreach name [read_lines $nets_file] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}

lassign [read_def $base_def] base_statements base
lassign [read_def $a1_def]   a1_statements   a1

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

# ======================================================================
# Outline, rows, tracks and pins
# ======================================================================

set differing {}
foreach keyword [lsort -unique [concat [dict keys $base_statements] [dict keys $a1_statements]]] {
  if {$keyword eq "VERSION"} {
    continue
  }
  set before [expr {[dict exists $base_statements $keyword] ? [dict get $base_statements $keyword] : {}}]
  set after  [expr {[dict exists $a1_statements $keyword] ? [dict get $a1_statements $keyword] : {}}]
  if {$before ne $after} {
    lappend differing $keyword
  }
}
foreach section {NONDEFAULTRULES PINS BLOCKAGES SPECIALNETS} {
  set before [expr {[dict exists $base $section] ? [dict get $base $section] : {}}]
  set after  [expr {[dict exists $a1 $section] ? [dict get $a1 $section] : {}}]
  if {$before ne $after} {
    lappend differing $section
  }
}
verdict [expr {[llength $differing] == 0}] "outline, rows, tracks, pins, blockages and supply wiring unchanged [join $differing { }]"

# Vias that the router may define for new wiring are allowed, but none
# of the base's may change.
set vias_changed 0
set vias_added 0
set base_vias [expr {[dict exists $base VIAS] ? [dict get $base VIAS] : {}}]
set a1_vias   [expr {[dict exists $a1 VIAS] ? [dict get $a1 VIAS] : {}}]
dict for {name text} $base_vias {
  if {![dict exists $a1_vias $name] || [dict get $a1_vias $name] ne $text} {
    incr vias_changed
  }
}
dict for {name text} $a1_vias {
  incr vias_added [expr {![dict exists $base_vias $name]}]
}
verdict [expr {$vias_changed == 0}] "via definitions of the base unchanged ($vias_added added)"

# ======================================================================
# Cells
# ======================================================================

# Fill counts like every other cell: a metal-only revision keeps the
# base layers exactly.
proc placement {text} {
  set master [lindex $text 2]
  set place ""
  regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text -> x y orient
  if {[info exists x]} {
    set place [list $x $y $orient]
  }
  return [list $master $place]
}

set cells_added 0
set cells_removed 0
set cells_moved 0
set cells_resized 0
set cells_other 0
set components_base [dict get $base COMPONENTS]
set components_a1   [dict get $a1 COMPONENTS]
dict for {name text} $components_base {
  if {![dict exists $components_a1 $name]} {
    incr cells_removed
    puts "removed   $name"
    continue
  }
  set now [dict get $components_a1 $name]
  if {$now eq $text} {
    continue
  }
  lassign [placement $text] master place
  lassign [placement $now] master_now place_now
  if {$master ne $master_now} {
    incr cells_resized
    puts "resized   $name $master to $master_now"
  } elseif {$place ne $place_now} {
    incr cells_moved
    puts "moved     $name $place to $place_now"
  } else {
    incr cells_other
    puts "changed   $name"
  }
}
dict for {name text} $components_a1 {
  if {![dict exists $components_base $name]} {
    incr cells_added
    puts "added     $name [lindex $text 2]"
  }
}
puts [format "%-28s %8d" "base cells" [dict size $components_base]]
foreach {label count} [list "cells added" $cells_added "cells removed" $cells_removed \
                            "cells moved" $cells_moved "cells resized" $cells_resized \
                            "cells otherwise changed" $cells_other] {
  puts [format "%-28s %8d" $label $count]
}
verdict [expr {$cells_added + $cells_removed + $cells_moved + $cells_resized + $cells_other == 0}] \
  "no cell added, removed, moved or resized, fill included"

# ======================================================================
# Nets
# ======================================================================

# An entry is its connections, up to the first "+", and its wiring.
proc split_entry {text} {
  set cut [string first " +" $text]
  if {$cut < 0} {
    return [list [string trimright $text " ;"] ""]
  }
  return [list [string range $text 0 [expr {$cut - 1}]] [string range $text $cut end]]
}

set nets_base [dict get $base NETS]
set nets_a1   [dict get $a1 NETS]
set held_changed {}
set rewired 0
set rerouted 0
set new_nets 0
set changed_layers {}
dict for {name text} $nets_a1 {
  if {[dict exists $changed $name]} {
    continue
  }
  if {![dict exists $nets_base $name] || [dict get $nets_base $name] ne $text} {
    lappend held_changed $name
  }
}
set nets_removed 0
dict for {name text} $nets_base {
  if {![dict exists $nets_a1 $name]} {
    incr nets_removed
    lappend held_changed $name
  }
}
dict for {name flag} $changed {
  if {![dict exists $nets_a1 $name]} {
    verdict 0 "changed net $name is missing"
    continue
  }
  lassign [split_entry [dict get $nets_a1 $name]] pins wiring
  if {![dict exists $nets_base $name]} {
    incr new_nets
    incr rerouted [expr {$wiring ne ""}]
  } else {
    lassign [split_entry [dict get $nets_base $name]] base_pins base_wiring
    incr rewired [expr {$pins ne $base_pins}]
    incr rerouted [expr {$wiring ne $base_wiring}]
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $wiring] {
    dict set changed_layers $layer 1
  }
}
set held [expr {[dict size $nets_a1] - [dict size $changed]}]
puts [format "%-28s %8d" "nets held" $held]
puts [format "%-28s %8d" "held nets changed" [llength $held_changed]]
puts [format "%-28s %8d" "changed nets" [dict size $changed]]
puts [format "%-28s %8d" "  with new connections" $rewired]
puts [format "%-28s %8d" "  added by the patch" $new_nets]
puts [format "%-28s %8d" "  rerouted" $rerouted]
puts [format "%-28s %s" "layers of changed nets" [lsort [dict keys $changed_layers]]]
foreach name [lrange $held_changed 0 9] {
  puts "held net changed: $name"
}
verdict [expr {[llength $held_changed] == 0}] "every held net's connections and wiring exactly as in the base"

exit [expr {$failures > 0}]
