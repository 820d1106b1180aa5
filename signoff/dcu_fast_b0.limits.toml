# ----------------------------------------------------------------------
# dcu_fast_b0.limits.toml    Revision B0 of the 140 MHz grade
# ----------------------------------------------------------------------

# Every limit and goal of the 140 MHz grade
include = "signoff/dcu_fast.limits.toml"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# bench workload at 7.143 ns, typical corner: 15% below release 1.2 (F9)
[[goal]]
figure = "power_mw"
max    = 20.0
