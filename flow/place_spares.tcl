# ----------------------------------------------------------------------
# place_spares.tcl    Spare clusters and their flops after global placement
# ----------------------------------------------------------------------

# The spare flops join the chains before the placed results are written
# and checked.
set hook_dir [file dirname [info script]]
source $hook_dir/spare_cells.tcl
source $hook_dir/spare_chains.tcl
source $hook_dir/placement_checks.tcl
