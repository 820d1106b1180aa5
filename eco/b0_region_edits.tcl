# ----------------------------------------------------------------------
# b0_region_edits.tcl    Opening one spare flop region of revision B0
# ----------------------------------------------------------------------

# A spare inverter whose input stays tied low drives the region gate's
# enable high, so the region's clock runs in the functional mode. The
# region's low tie then drives nothing. The gate is named by
# B0_REGION_GATE, as the routed DEF of B0 holds it.
set region_gate $::env(B0_REGION_GATE)

# ======================================================================
# Spares
# ======================================================================

set a1_spares [list \
  high sg13g2_inv_2 [list [list $region_gate GATE]] \
]

# ======================================================================
# Connections
# ======================================================================

set a1_edits [list \
  $region_gate GATE {high Y} \
]
