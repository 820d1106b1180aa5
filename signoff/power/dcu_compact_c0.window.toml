# ----------------------------------------------------------------------
# dcu_compact_c0.window.toml    SRAM power additions (generated)
# ----------------------------------------------------------------------

# Written by scripts/sram_power.py; regenerate, do not edit. Counted on
# the sustained-rate window of the workload run of release 1.5's layout.
[power]
from_ns = 185060.844
to_ns = 265062.444
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9086
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.8607
