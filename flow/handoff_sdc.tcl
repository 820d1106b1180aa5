# ----------------------------------------------------------------------
# handoff_sdc.tcl    Self-contained hand-off SDC of one mode
# ----------------------------------------------------------------------

set name    $::env(VIEWS_NAME)
set mode    $::env(VIEWS_MODE)
set source  $::env(VIEWS_SDC)
set target  $::env(VIEWS_HANDOFF)
set corners $::env(VIEWS_CORNERS)
set root    $::env(VIEWS_ROOT)
set_thread_count $::env(VIEWS_THREADS)

# A slack is the same when it differs by less than half a picosecond.
set tolerance 0.0005

proc fail {text} {
  puts "ERROR: $text"
  exit 1
}

proc shown {path} {
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return $path
}

# ======================================================================
# Routed layout at every corner
# ======================================================================

foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -name $corner $::env(VIEWS_SPEF_$corner)
}

# ======================================================================
# Source SDC, as the flow reads it once the tree is built
# ======================================================================

set_mode source
foreach corner $corners {
  define_scene source_$corner -mode source -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
}

set ::clock_tree_built 1
set ::env(DCU_SCAN_FREE) 0
set globals [info globals]
source $source
set sdc_globals [lmap variable [info globals] { if {$variable in $globals} continue; set variable }]

# ======================================================================
# Slack of the whole block and of every port
# ======================================================================

proc worst {args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# {corner {item slack}}, where an item is "setup", "hold" or a port
# with the side of its check
proc figures {prefix} {
  set found {}
  foreach corner $::corners {
    set scene ${prefix}_$corner
    dict set found $corner setup [worst -path_delay max -scenes $scene]
    dict set found $corner hold  [worst -path_delay min -scenes $scene]
    foreach side {max min} {
      foreach port [all_inputs -no_clocks] {
        set slack [worst -from $port -path_delay $side -scenes $scene]
        if {$slack ne ""} {
          dict set found $corner "[get_full_name $port] $side" $slack
        }
      }
      foreach port [all_outputs] {
        set slack [worst -to $port -path_delay $side -scenes $scene]
        if {$slack ne ""} {
          dict set found $corner "[get_full_name $port] $side" $slack
        }
      }
    }
  }
  return $found
}

set source_figures [figures source]

# ======================================================================
# Reference pins and their arrivals
# ======================================================================

# Midway between the early and late arrival of the clock's rising edge
proc pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc reference {variable clock} {
  set words [uplevel #0 [list at_mean_arrival $clock]]
  if {$words ne [dict get $::source_values $variable]} {
    fail "$variable changed after the SDC set it"
  }
  set ::$variable $words
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "$clock has no reference pin: is the tree built?"
  }
  set pin [lindex $words $index+1]
  lappend ::reference_rows [list $clock $pin]
  return "set $variable \[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
}

proc reference_table {} {
  set lines {
    "# Port budgets count from the clock pin of one register, the one whose"
    "# arrival is nearest the mean of the clock's registers at each corner"
    "# below. Arrivals on the routed layout, midway between early and late:"
  }
  lappend lines [format "#   %-10s %-8s %-11s %s" clock corner "mean (ns)" "pin (ns)"]
  foreach row $::reference_rows {
    lassign $row clock pin
    foreach corner $::corners {
      set mean [uplevel #0 [list mean_clock_arrival $clock source_$corner]]
      set at   [pin_arrival $pin $clock source_$corner]
      lappend lines [format "#   %-10s %-8s %-11.3f %.3f" $clock $corner $mean $at]
    }
  }
  return $lines
}

# ======================================================================
# Hand-off text from the source SDC
# ======================================================================

# Comment lines, blank lines and whole commands, in order
proc items {text} {
  set found {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        lappend found [list blank ""]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend found [list comment $line]
        continue
      }
      set command $line
    } else {
      append command \n $line
    }
    if {[info complete $command\n]} {
      lappend found [list command $command]
      set command ""
    }
  }
  if {$command ne ""} {
    fail "unfinished command in $::source: [lindex [split $command \n] 0]"
  }
  return $found
}

proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set depth ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    if {$depth eq "" || [string length $lead] < $depth} {
      set depth [string length $lead]
    }
  }
  join [lmap line $lines { string range $line $depth end }] \n
}

# The branch of an if command that the flow's settings take
proc branch {command} {
  set words [lrange $command 1 end]
  while {[llength $words]} {
    set words [lassign $words condition]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    if {[uplevel #0 [list expr $condition]]} {
      return $body
    }
    switch -- [lindex $words 0] {
      elseif  { set words [lrange $words 1 end] }
      else    { return [lindex $words 1] }
      ""      { return "" }
      default { fail "unexpected if form: [lindex [split $command \n] 0]" }
    }
  }
  return ""
}

proc helper_file {path} {
  if {![file readable $path]} {
    return 0
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [regexp {proc\s+at_mean_arrival\s} $text]
}

# Output lines for the items. Comment lines right above a command go
# with it: they are dropped with a dropped command, and with an if,
# since they explain the flow's switch and not what it selects.
proc resolve {items} {
  set lines {}
  set above {}
  foreach item $items {
    lassign $item kind text
    switch $kind {
      comment {
        lappend above $text
        continue
      }
      blank {
        lappend lines {*}$above ""
        set above {}
        continue
      }
    }
    set head [string trim $text]
    if {[regexp {^source\s+(\S+)$} $head -> path] && [helper_file $path]} {
      set above {}
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $head -> variable clock]} {
      if {![info exists ::reference_rows]} {
        set ::reference_rows {}
        lappend lines @references@
      }
      lappend lines [reference $variable $clock]
      set above {}
    } elseif {[regexp {^if\s} $head]} {
      set body [branch $head]
      lappend lines {*}[resolve [items [dedent $body]]]
      set above {}
    } elseif {[regexp {^(source|proc|foreach|for|while|switch|eval|uplevel|namespace)\s} $head]} {
      fail "no hand-off form for: [lindex [split $head \n] 0]"
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|::env|clock_tree_built} $head]} {
      fail "flow settings or helper left in: [lindex [split $head \n] 0]"
    } else {
      lappend lines {*}$above {*}[split $text \n]
      set above {}
      if {[regexp {^set\s} $head]} {
        uplevel #0 $text
      }
    }
  }
  lappend lines {*}$above
  return $lines
}

set channel [open $source]
set source_text [read $channel]
close $channel

# An if takes the branch that the source took when it read the if, so
# the variables that the source sets are cleared here and set again, in
# order, as their commands are kept.
set source_values {}
foreach variable $sdc_globals {
  if {[regexp -line "^\\s*set\\s+(::)?$variable\\s" $source_text]} {
    dict set source_values $variable [set ::$variable]
    unset ::$variable
  }
}
set body [resolve [items $source_text]]
dict for {variable value} $source_values {
  if {![info exists ::$variable] || [set ::$variable] ne $value} {
    fail "$variable of the hand-off SDC differs from the source SDC"
  }
}

# The source banner gives way to the hand-off banner.
set rule "# [string repeat - 70]"
if {[lindex $body 0] eq $rule && [lindex $body 2] eq $rule} {
  regexp {^#\s+\S+\s+(.*)$} [lindex $body 1] -> title
  set body [lrange $body 3 end]
} else {
  set title "Constraints of mode $mode"
}

# A source joined from several files keeps only the first banner.
set kept {}
for {set index 0} {$index < [llength $body]} {incr index} {
  if {[lindex $body $index] eq $rule && [lindex $body $index+2] eq $rule} {
    incr index 2
    continue
  }
  lappend kept [lindex $body $index]
}
set body $kept

set database $::env(VIEWS_DB)
set digest [lindex [exec sha256sum $database] 0]
set header [list $rule \
  "# ${name}_$mode.sdc    $title of the routed block" \
  $rule "" \
  "# Generated by flow/handoff_sdc.tcl from [shown $source]" \
  "# on the routed database [shown $database]," \
  "# sha256 $digest."]

set lines {}
foreach line [concat $header $body] {
  if {$line eq "@references@"} {
    lappend lines {*}[reference_table]
  } else {
    lappend lines $line
  }
}
set text [string trimright [join $lines \n] \n]\n
regsub -all {\n{3,}} $text "\n\n" text

foreach word {at_mean_arrival mean_clock_arrival ::env clock_tree_built /opt/signoff} {
  if {[string first $word $text] >= 0} {
    fail "$word is left in the hand-off SDC"
  }
}

set draft $target.draft
set channel [open $draft w]
puts -nonewline $channel $text
close $channel

# ======================================================================
# Hand-off SDC alone, in a mode of its own
# ======================================================================

# Nothing that the source SDC, the flow or the helper left behind may
# serve the hand-off copy.
foreach variable $sdc_globals {
  unset ::$variable
}
unset ::clock_tree_built ::env(DCU_SCAN_FREE)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
}
if {[namespace exists ::clock_arrival]} {
  namespace delete ::clock_arrival
}

set_mode handoff
foreach corner $corners {
  define_scene handoff_$corner -mode handoff -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
}
read_sdc $draft
set handoff_figures [figures handoff]

# ======================================================================
# Comparison
# ======================================================================

set compared 0
set largest 0.0
set mismatches 0
foreach corner $corners {
  set before [dict get $source_figures $corner]
  set after  [dict get $handoff_figures $corner]
  foreach item [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $item] || ![dict exists $after $item]} {
      puts "differs $corner $item: timed in only one of the two"
      incr mismatches
      continue
    }
    set gap [expr {abs([dict get $after $item] - [dict get $before $item])}]
    set largest [expr {max($largest, $gap)}]
    incr compared
    if {$gap >= $tolerance} {
      puts [format "differs %s %s: %.4f against %.4f ns" $corner $item \
        [dict get $after $item] [dict get $before $item]]
      incr mismatches
    }
  }
  puts [format "%s %s: setup %.4f and %.4f ns, hold %.4f and %.4f ns, source and hand-off" \
    $mode $corner [dict get $before setup] [dict get $after setup] \
    [dict get $before hold] [dict get $after hold]]
}
puts [format "%s: %d slacks compared, largest difference %.4f ns" $mode $compared $largest]
if {$mismatches} {
  fail "$mismatches slacks of the hand-off SDC differ from the source SDC"
}

file rename -force $draft $target
puts "wrote $target"
