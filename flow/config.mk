# ----------------------------------------------------------------------
# config.mk    Layout flow settings for echinus_dcu
# ----------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME      = echinus_dcu
export DESIGN_NICKNAME  = echinus_dcu
export PLATFORM         = ihp-sg13g2
export WORK_HOME       ?= $(PROJECT_DIR)/build/flow
export NUM_CORES       ?= 4

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/echinus_dcu.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/dcu_func.sdc

# The stock flow drops SDC_FILE after synthesis, and the placement
# checks read the file again to find constraints that match nothing.
export DESIGN_SDC_FILE     ?= $(SDC_FILE)

# scan_en and test_mode stay free in the flow, so that hold is repaired
# on the shift paths too. Sign-off holds them by mode.
export DCU_SCAN_FREE = 1

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist

# The platform folder lacks the 512x32 views, so they come from the kit.
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# The flow takes every cell of the installed kit but those that the
# platform bars. The kit update will ban the delay cells and the smallest
# buffer and inverter, so the layout leaves room for their replacements
# (cell_padding.tcl) instead of avoiding them.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core of 1.4:1 (height over width below) at 54% of cells and macros.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.7143

# The outline was frozen with the RTL of release 1.0: a core of 4,273
# sites by 388 rows, 2051.04 x 1466.64 um in a die of 2075.04 x 1496.88 um.
# It is the slot of the chip for both grades, so later netlists keep it
# and the floorplan check holds their utilization to the target.
export CORE_SITES = 4273
export CORE_ROWS  = 388
export CORE_MARGIN        = 12
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl

export MACRO_PLACE_HALO     = 40 40
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_surroundings.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pin_place.tcl

# Pin placement frozen with the outline, written from the routed DEF of
# release 1.0 by scripts/freeze_pins.py
export PINS_FROZEN = $(FLOW_DIR)/pins_frozen.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/placement_checks.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/cell_padding.tcl

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan enable and reset trees by location, ahead of the repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_trees.tcl

# The repair keeps 60% of the library's 2.5 ns slew limit in hand. Left
# at the limit, it kept long lag loop nets on small drivers (0.21 pF on
# an sg13g2_inv_2 at 0.67 ns, 0.23 pF on an sg13g2_nand2_2 at 1.12 ns),
# whose delay the kit update's 10% more wire capacitance would stretch.
export SLEW_MARGIN = 60

# Placement picture, drawn by the open tool from the placed DEF
export PICTURE_EXE ?= openroad
export PICTURE_TCL  = $(FLOW_DIR)/placement_picture.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The trunk and H-tree are built by hand, and the tree builder works
# below the quadrant taps and behind the clock gates. Eight sinks at
# most on a leaf, as the library's fanout limit asks.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_BUF_LIST           = sg13g2_buf_8 sg13g2_buf_16

# No skew on purpose: delaying a register's clock would take it past
# the insertion delay limit.
export CTS_MAX_SKEW           = 0

# Largest half perimeter of the registers behind one clock gate (um),
# and the buffers ahead of the registers that have no gate
export CLOCK_GATE_SPAN        = 300
export CLOCK_FREE_STAGES      = 2

# Buffers behind a gate of one leaf whose registers face an SRAM, and
# ahead of every gate whose registers face a queue
export CLOCK_PAD_STAGES       = 2
export CLOCK_QUEUE_STAGES     = 1

# Hold is repaired with a margin, since the SRAM inputs rest on skew.
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The database keeps the floorplan's layer adjustments, so global
# routing sets them again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill without decap cells, which break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
