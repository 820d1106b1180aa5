# ----------------------------------------------------------------------
# cell_padding.tcl    Room beside the smallest buffer and inverter
# ----------------------------------------------------------------------

# The kit update bans sg13g2_buf_1 and sg13g2_inv_1, and the next drive
# of each is one site wider with the same origin. Each keeps a free site
# on its right through every legalization, so the swap fits in place and
# moves no neighbour.
set ::padded_masters {sg13g2_buf_1 sg13g2_inv_1}
set_placement_padding -masters $::padded_masters -right 1
