# ----------------------------------------------------------------------
# dcu_fast_b0_func.sdc    Functional constraints of revision B0's layout
# ----------------------------------------------------------------------

# The spare flop regions come first, as at sign-off, so that the port
# budgets count from the mean arrival with the parked flops clocked.
# They are made after global placement, so a reading before then finds
# no region gate.
if {[llength [get_pins -quiet spare_region_*_gate/GATE]] > 0} {
    source [file join [file dirname [info script]] dcu_spare_regions.sdc]
}

source [file join [file dirname [info script]] dcu_fast_func.sdc]
