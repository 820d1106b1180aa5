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

# The design never uses the smallest buffer and inverter or the delay
# cells, which the kit update bans. With none placed, the update has
# nothing to grow in place and no neighbour has to move (DR-10).
export DONT_USE_CELLS = sg13g2_buf_1 sg13g2_inv_1 \
                        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core of 1.4:1 (height over width below) at 54% of cells and macros.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.7143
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
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/placement_checks.tcl

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement picture, drawn by the open tool from the placed DEF
export PICTURE_EXE ?= openroad
export PICTURE_TCL  = $(FLOW_DIR)/placement_picture.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
