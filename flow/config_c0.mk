# ----------------------------------------------------------------------
# config_c0.mk    Layout flow settings of revision C0
# ----------------------------------------------------------------------

# The compact's outline, pins, straps, halos, channel and practice, with
# the queues in single-port SRAMs.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_compact.mk

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The compact's core of 3,914 sites by 355 rows. The synthesized cells
# (742,359 um2) and the seven macros (655,343 um2) fill 55.4% of it at
# the floorplan (Design Specification, section 12).
export CORE_UTILIZATION = 55.4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The seven SRAM clock pins carry the tree's planned lead until it is
# built, as for the compact.
export PLACEMENT_LEAD_SDC = $(PROJECT_DIR)/constraints/dcu_compact_c0_place.sdc

# The single output macro leaves the south edge open west of it, where
# the compact's output pair stood. The lower corridor's soft blockage
# reaches down to the core's edge there (runs/c0.rst, trials D1 and D3).
export MACRO_SOUTH_CORRIDOR = 1
