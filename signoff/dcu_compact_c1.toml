# ----------------------------------------------------------------------
# dcu_compact_c1.toml    Sign-off configuration of revision C1
# ----------------------------------------------------------------------

include = ["signoff/dcu_compact.limits.toml", "signoff/power/dcu_compact_c1.$span.toml"]
design  = "designs/dcu_compact_c1.json"
patience = 3

# Trials of the layout run as flow variants of their own. The SRAM
# power additions are those of the whole workload run, or with
# span = "window" those of its sustained-rate window.
[vars]
span    = "run"
variant = "c1_hold"

# The C1 RTL synthesized at 7.143 ns, laid out on C0's floorplan, with
# the hold stage on the routed layout (variant c1_hold)
[files]
synth = "build/synth_c1/echinus_dcu.v"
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

# C1 is a drop-in for the compact, as C0: the same ports, pin shapes, pin
# order and outline as its routed layout. The TopMetal1 straps are
# compared by the own strap check (make c1-straps-check), since the
# grid's TopVia1 arrays under them follow the rows, and a layer hold
# here counts those vias too.
[frozen]
start  = "build/flow/results/ihp-sg13g2/echinus_dcu/compact/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision C1 takes the compact's slot: the chip's pins and supply grid land on it as on the compact"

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
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Not in C1: the frozen start (the routed compact) places it, and the
# comparison reads its LEF.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
files    = ["tb/models/sg13g2_slgcp_1.v", "build/c1/tb/dcu_reset_release_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# The queue's own bench: C1's queue in both configurations beside the
# released one, with the bypass cases (Design Specification, section
# 13.4). The released queue's wrapper and two-port macro are not in C1's
# design, so they are listed.
[[extra_bench]]
top      = "dcu_queue_tb"
files    = ["tb/models/sg13g2_slgcp_1.v", "build/a1/rtl/dcu_sram_2p_512x32.sv",
            "build/c0_reference/dcu_shot_queue_ref.sv",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            "tb/dcu_queue_tb.sv"]
plusargs = ["+bypass +seed=1", "+bypass +seed=2", "+bypass +seed=3"]

# The residual bench: C1's residual unit beside the released one, with
# node reuse around map switches, host accesses, resets and cell edges
[[extra_bench]]
top      = "dcu_residual_tb"
files    = ["tb/models/sg13g2_slgcp_1.v", "build/c1_reference/dcu_residual_ref.sv", "tb/dcu_residual_tb.sv"]
plusargs = ["+reuse +rdata_at_done +seed=1", "+reuse +rdata_at_done +seed=2", "+reuse +rdata_at_done +seed=3"]

# The locked bench's workload with a probe bound in that fails where the
# output macro is enabled or most shots read the residual banks: the
# bypass and the reuse change no port, so only their accesses show them.
[[extra_bench]]
top      = "dcu_tb"
files    = ["tb/models/sg13g2_slgcp_1.v", "build/c1/tb/dcu_ref_pkg.sv", "build/c1/tb/dcu_tb.sv",
            "tb/dcu_access_probe.sv"]
plusargs = ["+test=workload"]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# The plan's first bypass rule, which frees the register at the capture
# edge (DR-40), must fail the queue bench. The patches' paths are those
# of the C1 copy.
[[fault]]
name    = "c1_bypass_freed_at_capture"
build   = "patch -d build/c1 -p1 --fuzz=0 < tests/cases/c1_bypass_freed_at_capture.patch"
command = "make c1-queue-bench"
says    = "BENCH FAIL"

# Reuse after a host read, which replaces a capture word (DR-41), must
# fail the residual bench.
[[fault]]
name    = "c1_no_clear_on_host_read"
build   = "patch -d build/c1 -p1 --fuzz=0 < tests/cases/c1_no_clear_on_host_read.patch"
command = "make c1-residual-bench"
says    = "BENCH FAIL"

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
