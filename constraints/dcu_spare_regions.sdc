# ----------------------------------------------------------------------
# dcu_spare_regions.sdc    Spare flop regions of revision B0
# ----------------------------------------------------------------------

# A region's gate passes the clock while GATE or SCE is high, but the
# timer takes the gate's enable alone, so with GATE tied low it stops
# the region's clock in every mode, shift included. GATE is set high
# here so that the parked flops and their scan paths are timed as if
# the region were open. In the shift mode that is exact, since SCE is
# high. In the functional mode it times the paths that a metal-only
# change opening a region would start, and the stopped flops' unknown
# values reach no output (four-state reset check).
set_case_analysis 1 [get_pins spare_region_*_gate/GATE]
