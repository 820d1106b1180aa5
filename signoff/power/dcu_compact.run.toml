# ----------------------------------------------------------------------
# dcu_compact.run.toml    SRAM power additions (generated)
# ----------------------------------------------------------------------

# Written by scripts/sram_power.py; regenerate, do not edit. Counted on
# the whole workload run of release run R6 (release 1.5).
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.8349
