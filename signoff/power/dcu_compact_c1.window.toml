# ----------------------------------------------------------------------
# dcu_compact_c1.window.toml    SRAM power additions (generated)
# ----------------------------------------------------------------------

# Written by scripts/sram_power.py; regenerate, do not edit. Counted on
# the sustained-rate window of the workload run of C1's layout (G3 with its hold stage).
[power]
from_ns = 185060.844
to_ns = 265062.444
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9086
