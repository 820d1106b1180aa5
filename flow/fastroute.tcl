# ----------------------------------------------------------------------
# fastroute.tcl    Global routing layers and capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows detailed routing most, so it gives up the most.
# Larger cuts (0.65 and 0.5 on Metal2 and Metal3) left overflow at the
# mouths of the channels beside the input queue.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# The repair at global routing legalizes again, so the room beside the
# smallest cells is kept there too.
source [file join [file dirname [info script]] cell_padding.tcl]
