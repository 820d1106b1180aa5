# ----------------------------------------------------------------------
# views.tcl    Abstract, timing model and parasitics of the block
# ----------------------------------------------------------------------

set name   $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

# Abstract
if {$corner eq ""} {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  exit
}

# One corner's libraries only. With several corners loaded, the fast
# model was seen to take the slow clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Functional mode with the tree built, as sign-off reads it. The SDC
# has no set_driving_cell, because the model would count the driving
# cell into every arc.
set ::clock_tree_built 1
set ::env(DCU_SCAN_FREE) 0
source $::env(VIEWS_SDC)
source $::env(VIEWS_RC)

# Parasitics
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# Timing model
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${name}_$corner $::env(VIEWS_LIB)
