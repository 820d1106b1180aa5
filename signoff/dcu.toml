# ----------------------------------------------------------------------
# dcu.toml    Sign-off configuration of the frozen design
# ----------------------------------------------------------------------

include = ["signoff/dcu.limits.toml", "signoff/power/dcu.$span.toml"]
design  = "design.json"
patience = 3

# SRAM power additions of the whole workload run, or with
# span = "window" those of its sustained-rate window
[vars]
span = "run"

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
