# ----------------------------------------------------------------------
# views_netlist.tcl    Hand-off netlist of the routed block
# ----------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Cells left out
# The antenna diodes stay in the netlist, because they load signal nets
# that the DEF, GDS and parasitics hold. Fill, decap, tap and end cells
# stay out, and any such cell with a signal pin stops the run.
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* $type]} {
      continue
    }
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        puts "ERROR: [$master getName] ($type) has signal pin [$pin getName]"
        exit 1
      }
    }
    lappend left_out [$master getName]
  }
}

write_verilog -remove_cells $left_out $::env(VIEWS_NETLIST)

# Instance counts
set kept    0
set diodes  0
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $left_out} {
    incr dropped
    continue
  }
  incr kept
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "netlist: $kept instances, $diodes antenna diodes, $dropped fill, decap and tap cells left out"
