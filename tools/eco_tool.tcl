# ----------------------------------------------------------------------
# eco_tool.tcl    Layout tool repair options for the ECO
# ----------------------------------------------------------------------

# Left to itself, the repair also moves cells along late paths and can
# place a crowded die again from where its cells stand. The ECO holds
# the frozen placement, so both are turned off.
set ::eco_repair_options {-skip_cell_moves -skip_placing_again}
