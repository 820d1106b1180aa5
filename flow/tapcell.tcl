# ----------------------------------------------------------------------
# tapcell.tcl    Rows cut around the macros and their halos
# ----------------------------------------------------------------------

# The kit needs no well taps. Rows end at each macro's halo, and
# macros flush with the core edge leave no short rows beside them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
