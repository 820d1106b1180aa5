# ----------------------------------------------------------------------
# config_fast.mk    Layout flow settings of the 140 MHz grade
# ----------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SDC_FILE        = $(PROJECT_DIR)/constraints/dcu_fast_func.sdc
export DESIGN_SDC_FILE = $(SDC_FILE)

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# Banned cells, placement RC and extraction rules of the kit update,
# written from the installed kit into FAST_KIT
export FAST_KIT ?= $(PROJECT_DIR)/build/kit_fast

export DONT_USE_CELLS        = $(shell cat $(FAST_KIT)/banned_cells.txt)

# The updated RC at each corner as sign-off extracts it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/corner_rc.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The grade takes the 120 MHz grade's core, so the utilization follows
# from the netlist. The floorplan check fails it past 56%, two points
# over the 120 MHz grade's target, whose layout routed clean at 62% with
# the tree and repairs in.
export CORE_UTILIZATION_MAX = 56

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired 0.15 ns ahead. At 0.1 ns the last global-route repair
# left a scan input into a late-clocked queue flop at +0.009 ns at
# sign-off (run F4), since routing moves the fast corner's clock arrivals.
export HOLD_SLACK_MARGIN = 0.15

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spare clusters for metal-only revisions, added after global placement
# and spliced into the chains (place_spares.tcl, spare_cells.tcl,
# spare_chains.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_spares.tcl
