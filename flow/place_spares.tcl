# ----------------------------------------------------------------------
# place_spares.tcl    Spare clusters and chains after global placement
# ----------------------------------------------------------------------

# The spare flops join the chains, so the chains are stitched again by
# location before the placed results are written and checked.
set hook_dir [file dirname [info script]]
source $hook_dir/spare_cells.tcl
source $hook_dir/scan_stitch.tcl
source $hook_dir/placement_checks.tcl
