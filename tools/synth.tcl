# ----------------------------------------------------------------------
# synth.tcl    gatesyn script for echinus_dcu at the slow corner
# ----------------------------------------------------------------------

set top  echinus_dcu
set out  $::env(SYNTH_DIR)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ======================================================================
# Libraries
# ======================================================================

# The cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Macros of a derivative, where it has more
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}

# Wires from the technology, in place of the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Every cell of the installed kit is open to synthesis but these. The
# design has no latch or three-state net, so those cells are barred to
# keep them out of the netlist. Scan flops come from the swap after the
# floorplan, and the layout platform bars sg13g2_dfrbp_2 and the hold
# cell.
set barred_cells {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_sdf*
    sg13g2_dfrbp_2
}

# A grade on the updated kit also bars the cells that the update bans.
if {[info exists ::env(SYNTH_BANNED_FILE)] && $::env(SYNTH_BANNED_FILE) ne ""} {
    set channel [open $::env(SYNTH_BANNED_FILE) r]
    lappend barred_cells {*}[string trim [read $channel]]
    close $channel
}

set_dont_use $barred_cells

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ======================================================================
# Design
# ======================================================================

set_thread_count $::env(THREADS)

# Registers keep their names and are not joined, so that equivalence and
# the sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LAG_SECTIONS=$::env(LAG_SECTIONS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis spends spare time on area. Half a nanosecond more setup
# uncertainty on the core clock keeps that much for the wires, the scan
# muxes and the clock skew that placement adds.
set_clock_uncertainty -setup $::env(SYNTH_CORE_UNCERTAINTY) [get_clocks core_clk]

# Clock gates placed by the RTL wrapper stay, the always enabled ones too.
set_dont_touch [get_cells -hierarchical *.u_icg]

# ======================================================================
# Synthesis
# ======================================================================

synthesize -stages $out/stages

report_results
report_design_area
report_checks -path_count 5

write_netlist $out/$top.v
