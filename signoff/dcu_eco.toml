# ----------------------------------------------------------------------
# dcu_eco.toml    Sign-off configuration of the kit update ECO
# ----------------------------------------------------------------------

include = ["signoff/dcu.limits.toml", "signoff/power/dcu_eco.$span.toml"]
design  = "design.json"
patience = 3

# SRAM power additions of the whole workload run, or with
# span = "window" those of its sustained-rate window
[vars]
span = "run"

# The ECO changes no logic, so the frozen synthesized netlist stands.
[files]
synth = "build/synth/echinus_dcu.v"
def   = "build/eco/results/6_final.def"
gds   = "build/eco/results/6_final.gds"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# Extraction rules of the updated kit, written by the ECO's kit update.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# Banned cells are swapped and timing is repaired: cells are resized and
# buffers added, the clock tree, ports, pins and outline stay as they
# were. Placement is held by the goals below, since the specification
# lets up to 5% of the instances move: a swapped cell at a row's end has
# no free site on its right and is legalized beside its place.
[frozen]
start  = "build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit update ECO: timing repair under the new RC with the placement held"

# At least 95% of the frozen design's 59,309 instances (fill aside) stay
# where they were: at most 2,965 may move, and none is taken out.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 2965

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

# Scan ports in the functional mode carry nothing, and keep a quarter of
# their chain clock's period.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]

# Scan ports: a quarter of the 25 MHz shift period.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Reset release bench
# ----------------------------------------------------------------------

# Release edges of both resets and short core reset pulses, at the
# ports alone (Interface Specification, section 5)
[[extra_bench]]
top      = "dcu_reset_release_tb"
files    = ["tb/models/sg13g2_slgcp_1.v", "tb/dcu_reset_release_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_bridge.request", "u_host_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the host bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_host_bridge.host_write", "u_host_bridge.host_addr", "u_host_bridge.host_wdata",
          "u_host_bridge.read_data"]
reason = "held while the request or acknowledge is in flight, and read only after it has been synchronized"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "asynchronous core reset, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n"]
reason = "test_mode bypasses the reset synchronizers, and the reset is held static while the chains shift"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst and protection signals carry nothing that the slave uses"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are told apart from IDLE and BUSY by bit 1 alone, and the slave treats both alike"

[[allow]]
what   = "unread_input"
names  = ["shot_in_data[54]", "shot_in_data[55]", "shot_in_data[56]", "shot_in_data[57]", "shot_in_data[58]",
          "shot_in_data[59]", "shot_in_data[60]", "shot_in_data[61]", "shot_in_data[62]", "shot_in_data[63]"]
reason = "reserved flags of the input word, which are not passed on"
