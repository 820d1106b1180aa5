# ----------------------------------------------------------------------
# dcu_compact.toml    Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------

include = ["signoff/dcu_compact.limits.toml", "signoff/power/dcu_compact.$span.toml",
           "signoff/decks/$decks.toml"]
design  = "designs/dcu_compact.json"
patience = 3

# Trials of the layout run as flow variants of their own. The SRAM
# power additions are those of the whole workload run, or with
# span = "window" those of its sustained-rate window. A release run
# of this open level takes decks = "release".
[vars]
span    = "run"
decks   = "all"
variant = "compact"

# The A1 RTL synthesized at 7.143 ns, laid out anew in the compact slot
[files]
synth = "build/synth_a1/echinus_dcu.v"
def   = "build/flow/results/ihp-sg13g2/echinus_dcu/$variant/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/echinus_dcu/$variant/6_final.gds"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx  = "build/kit_fast/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx  = "build/kit_fast/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx  = "build/kit_fast/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------
# Compact slot
# ----------------------------------------------------------------------

# The derivative keeps revision B0's ports, each on its edge and in its
# order along it. The outline, the pin positions and the TopMetal1
# straps are the compact slot's, held by the outline goals of the limits
# and by the floorplan check.
[frozen]
start  = "build/flow/results/ihp-sg13g2/echinus_dcu/b0/6_final.def"
keep   = ["ports", "pin_order"]
reason = "compact derivative of revision B0: the same ports on the same edges in the same order, in a smaller outline"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcu_spare_regions.sdc", "constraints/dcu_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_spare_regions.sdc", "constraints/dcu_shift.sdc"]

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
files    = ["tb/models/sg13g2_slgcp_1.v", "build/a1/tb/dcu_reset_release_tb.sv"]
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
