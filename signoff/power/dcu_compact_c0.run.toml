# ----------------------------------------------------------------------
# dcu_compact_c0.run.toml    SRAM power additions (generated)
# ----------------------------------------------------------------------

# Written by scripts/sram_power.py; regenerate, do not edit. Counted on
# the whole workload run of release run R6 (release 1.5).
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.4941
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.2551
