# ----------------------------------------------------------------------
# dcu.toml    Sign-off configuration of the frozen design
# ----------------------------------------------------------------------

include = "signoff/dcu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/echinus_dcu.v"
def   = "build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Port budgets that the specification sets
# ----------------------------------------------------------------------

# The pattern path is adjacent, as for the shot inputs.
[[timing.port]]
name      = "shot_in_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 3.3]

# The DAC interface is farther away, as for the shot outputs.
[[timing.port]]
name     = "shot_out_ready"
modes    = ["func", "shift"]
input_ns = [0.0, 4.2]

# Released by the fabric on hclk, with the AHB budget.
[[timing.port]]
name     = "hresetn"
modes    = ["func", "shift"]
input_ns = [0.0, 7.5]

[[timing.port]]
name     = "shot_in_*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "shot_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Scan ports: a quarter of the 25 MHz shift period.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
