# ----------------------------------------------------------------------
# clock_repair.tcl    Timing repair behind the built clock tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
