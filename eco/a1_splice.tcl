# ----------------------------------------------------------------------
# a1_splice.tcl    Changed nets' wiring spliced into the patched DEF
# ----------------------------------------------------------------------

# tclsh a1_splice.tcl PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def

lassign $argv patched_def routed_def nets_file out_def

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Net entries of a DEF's NETS section by name. An entry runs from its
# "- NAME" line to the first line that ends in a semicolon.
proc net_entries {lines wanted} {
  set entries [dict create]
  set inside 0
  set name ""
  foreach line $lines {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {$name eq ""} {
      if {[regexp {^END NETS} $line]} {
        break
      }
      if {[regexp {^\s+-\s+(\S+)} $line -> candidate] && [dict exists $wanted $candidate]} {
        set name $candidate
        set entry {}
      } else {
        continue
      }
    }
    lappend entry $line
    if {[regexp {;\s*$} $line]} {
      dict set entries $name $entry
      set name ""
    }
  }
  return $entries
}

set wanted [dict create]
foreach name [split [string trim [read_file $nets_file]] \n] {
  if {$name ne ""} {
    dict set wanted $name 1
  }
}

set routed [net_entries [split [read_file $routed_def] \n] $wanted]
dict for {name flag} $wanted {
  if {![dict exists $routed $name]} {
    error "$routed_def: no entry for changed net $name"
  }
}

# ======================================================================
# Splice
# ======================================================================

# Lines of the patched DEF are copied as they are, except each changed
# net's entry, which is taken whole from the routed DEF.
set lines [split [read_file $patched_def] \n]
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set output [open $out_def w]
set section ""
set skipping 0
set spliced 0
foreach line $lines {
  if {$skipping} {
    if {[regexp {;\s*$} $line]} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^(NETS|END NETS)} $line -> section]} {
    puts $output $line
    continue
  }
  if {$section eq "NETS" && [regexp {^\s+-\s+(\S+)} $line -> name] && [dict exists $routed $name]} {
    puts $output [join [dict get $routed $name] \n]
    incr spliced
    set skipping [expr {![regexp {;\s*$} $line]}]
    continue
  }
  puts $output $line
}
close $output

if {$spliced != [dict size $wanted]} {
  error "spliced $spliced of [dict size $wanted] changed nets"
}
puts "spliced $spliced nets into $out_def"
