# ----------------------------------------------------------------------
# dcu_compact_c1.run.toml    SRAM power additions (generated)
# ----------------------------------------------------------------------

# Written by scripts/sram_power.py; regenerate, do not edit. Counted on
# the whole workload run of run K4 (C1's layout, trial G1).
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.4939
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.0040
