# ----------------------------------------------------------------------
# layout_tool.tcl    Settings of the layout tool's own commands
# ----------------------------------------------------------------------

# The resizer's noise cures put about 300 buffers into chains of 13 to 31
# levels on the reset tree, and no limit asks for them. The database keeps
# this setting for the later stages.
set_signoff_parts -noise_cures 0
