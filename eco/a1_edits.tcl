# ----------------------------------------------------------------------
# a1_edits.tcl    Netlist patch of revision A1 on spare cells
# ----------------------------------------------------------------------

# Names are written as the routed DEF of the 140 MHz base holds them,
# with the brackets of flattened buses escaped.

# ======================================================================
# Spares
# ======================================================================

# Each role takes the free spare of its master with the least summed
# distance to its places: pins of the base (instance and pin), the
# driver of the net at such a pin, or roles already taken. The hold
# multiplexer stands beside the register that holds CAL, whose output
# also selects the uncorrected position and has the least slack of its
# inputs, and the CAL register beside the multiplexer. Each OR gate
# stands beside the register whose data input it drives, where the base
# keeps a cluster for the settle unit's registers, so that the net's
# small driver (a one-drive NAND or OAI gate) keeps about its old load.
# The roles choose in table order, the paths with the least slack first.
set a1_spares {
  mux       sg13g2_mux2_2     {{{lag_word\[53\]$_DFF_P_} Q}}
  cal       sg13g2_sdfrbpq_2  {mux}
  or_mox    sg13g2_or2_2      {{{u_lag.u_settle.metric_over_x$_DFF_P_} D}}
  or_jl0    sg13g2_or2_2      {{{u_lag.u_settle.jump_length\[0\]$_DFF_P_} D}}
  or_jl19   sg13g2_or2_2      {{{u_lag.u_settle.jump_length\[19\]$_DFF_P_} D}}
  or_jl18   sg13g2_or2_2      {{{u_lag.u_settle.jump_length\[18\]$_DFF_P_} D}}
  or_jl17   sg13g2_or2_2      {{{u_lag.u_settle.jump_length\[17\]$_DFF_P_} D}}
  or_jl16   sg13g2_or2_2      {{{u_lag.u_settle.jump_length\[16\]$_DFF_P_} D}}
}

# ======================================================================
# Connections
# ======================================================================

# Each row connects a pin of a role or of a base instance to the net
# found at another pin in the base, before any edit. A spare output
# without a net gets a new one. The CAL register keeps its clock, scan
# pins and tied reset as the base connected them, since the jump
# registers beside it have no reset.
set a1_edits {
  mux       A0  {cal Q}
  mux       A1  {{lag_word\[53\]$_DFF_P_} Q}
  mux       S   {u_lag.u_jump_gate.u_icg GATE}
  cal       D   {mux X}

  or_jl19   A   {{u_lag.u_settle.jump_length\[19\]$_DFF_P_} D}
  or_jl19   B   {cal Q}
  {u_lag.u_settle.jump_length\[19\]$_DFF_P_}  D  {or_jl19 X}

  or_jl18   A   {{u_lag.u_settle.jump_length\[18\]$_DFF_P_} D}
  or_jl18   B   {cal Q}
  {u_lag.u_settle.jump_length\[18\]$_DFF_P_}  D  {or_jl18 X}

  or_jl17   A   {{u_lag.u_settle.jump_length\[17\]$_DFF_P_} D}
  or_jl17   B   {cal Q}
  {u_lag.u_settle.jump_length\[17\]$_DFF_P_}  D  {or_jl17 X}

  or_jl16   A   {{u_lag.u_settle.jump_length\[16\]$_DFF_P_} D}
  or_jl16   B   {cal Q}
  {u_lag.u_settle.jump_length\[16\]$_DFF_P_}  D  {or_jl16 X}

  or_jl0    A   {{u_lag.u_settle.jump_length\[0\]$_DFF_P_} D}
  or_jl0    B   {cal Q}
  {u_lag.u_settle.jump_length\[0\]$_DFF_P_}   D  {or_jl0 X}

  or_mox    A   {{u_lag.u_settle.metric_over_x$_DFF_P_} D}
  or_mox    B   {cal Q}
  {u_lag.u_settle.metric_over_x$_DFF_P_}      D  {or_mox X}
}
