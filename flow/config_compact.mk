# ----------------------------------------------------------------------
# config_compact.mk    Layout flow settings of the compact derivative
# ----------------------------------------------------------------------

# Revision B0 (the A1 netlist at 7.143 ns, the updated kit, B0's clock
# tree settings and spare flop regions) in the compact slot.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_b0.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The compact slot: a core of 3,914 sites by 355 rows (1878.72 x
# 1341.90 um, 1.4:1) in a die of 1902.72 x 1372.14 um with the released
# margins. The cells and macros then fill about 65.4% of the core at the
# floorplan; the floorplan check holds the compact to that figure
# (Design Specification, section 11.1).
export CORE_SITES = 3914
export CORE_ROWS  = 355
export CORE_UTILIZATION     = 65.4
export CORE_UTILIZATION_MAX =

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Halos west and east of each macro, then north and south of it (the
# pin side and the side opposite), and the residual channel between the
# banks' pin rows (um), as derived in the Design Specification,
# section 11.2.
export MACRO_PLACE_HALO   = 20 20
export MACRO_BANK_CHANNEL = 140

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The pins of revision B0 on the same edges in the same order, moved
# with the new edges (scripts/compact_pins.py)
export PINS_FROZEN = $(FLOW_DIR)/pins_compact.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Before the clock tree, the SRAM clock pins carry the tree's planned
# lead as a clock latency. The build joins this file to the placement
# constraints, and the clock repair takes the latency off again once the
# tree is built.
export PLACEMENT_LEAD_SDC = $(PROJECT_DIR)/constraints/dcu_compact_place.sdc

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The clock repair took shot_out_ready's port buffer away in trial C9,
# which sign-off's port_buffers check fails; it is put back
# (flow/clock_repair.tcl).
export PORT_BUFFERS_KEPT = 1

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The grid of pdn.tcl, as in the slot. With 355 rows the last Metal5 VDD
# strap lies on the core's top rail, where its own TopVia1 arrays would
# overlap those of the rail's via stacks; they are taken off.
export POST_PDN_TCL = $(FLOW_DIR)/pdn_edge_vias.tcl
