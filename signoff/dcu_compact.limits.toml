# ----------------------------------------------------------------------
# dcu_compact.limits.toml    Compact derivative of the 140 MHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.143
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name     = "shot_in_*"
modes    = ["func"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "shot_out_*"
modes     = ["func"]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# sustained workload, output always ready
[[goal]]
figure = "bench_cycles_per_shot"
max    = 4.0

# one shot into empty queues
[[goal]]
figure = "bench_empty_latency_cycles"
max    = 28

# outline: the compact slot, 1.4:1 and 15% below the released slot
[[goal]]
figure = "die_width_um"
max    = 1922.5

[[goal]]
figure = "die_height_um"
max    = 1373.2

[[goal]]
figure = "die_area_um2"
max    = 2640000

# bench workload at 7.143 ns, typical corner: within 5% of revision B0
[[goal]]
figure = "power_mw"
max    = 18.0
