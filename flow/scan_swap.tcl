# ----------------------------------------------------------------------
# scan_swap.tcl    Replace every flop by its scan twin
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan twin of sg13g2_NAME is sg13g2_sNAME, with the scan
# data input SCD and the scan enable SCE added to the same pins.
proc scan_twin {master} {
  regsub {^([^_]+_)} [$master getName] {\1s} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return NULL
    }
  }
  return $twin
}

# Flops of the netlist
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}

# Swap each in place
set swapped 0
set missing {}
foreach inst $flops {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }

  # odb swaps masters only between equal pin lists, so the twin is a
  # new instance under the old name, on the old nets.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$dont_touch} {
    $inst setDoNotTouch 1
  }
  incr swapped
}

# Exceptions hold the cells that they name, and lose them when a cell
# is replaced. The step's constraints are read again, so that they name
# the twins before the stage writes them out.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

if {[llength $missing] > 0} {
  utl::error FLW 901 "Flops without a scan twin: [join [lrange $missing 0 9] {, }]"
}
puts "Scan swap: $swapped flops replaced by their scan twins"
