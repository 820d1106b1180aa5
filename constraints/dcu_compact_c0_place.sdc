# ----------------------------------------------------------------------
# dcu_compact_c0_place.sdc    Planned SRAM clock lead before the clock tree
# ----------------------------------------------------------------------

# Read after the grade's functional constraints in the layout flow of
# revision C0, for placement and its repair only. Until the tree is
# built the clocks are ideal and every sink has the same arrival, so a
# read of the output queue's macro (6.56 ns clock-to-output at the slow
# corner) would miss whatever the floorplan, and the placer and its
# repair would chase it. The tree clocks each SRAM at
# least 0.7 ns before the flops around it (Design Specification, section
# 2.2), so the SRAM clock pins carry that lead here as a negative clock
# latency. The clock repair takes it off once the tree is built
# (flow/clock_repair.tcl), and sign-off never reads this file.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -0.7 [get_pins */A_CLK]
}
