# ----------------------------------------------------------------------
# eco.mk    Kit update ECO on the frozen routed database
# ----------------------------------------------------------------------

ECO_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef LAYOUT_TOOL
include $(ECO_SOURCE)/../tools/tools.mk
endif

ECO_DIR     ?= $(BUILD)/eco
ECO_FROZEN  ?= $(FLOW_RESULTS)
ECO_KIT     := $(ECO_DIR)/kit
ECO_START   := $(ECO_DIR)/frozen
ECO_WORK    := $(ECO_DIR)/work
ECO_RESULTS := $(ECO_DIR)/results
ECO_LOGS    := $(ECO_DIR)/logs

# ======================================================================
# Repair settings
# ======================================================================

# The ECO repairs to the limits. Its own setup reads about 85 ps below
# sign-off's, so no setup margin is added. Its hold after rerouting read
# 18 ps above sign-off's, so hold is repaired to 0.03 ns.
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN  ?= 0.03
ECO_FILL_CELLS   ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_KEEP_SHARE   ?= 95
ECO_CHECK_DEF    ?= $(ECO_RESULTS)/6_final.def

# ======================================================================
# GDS stream, as the flow's final step
# ======================================================================

ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_SRAMS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
ECO_LEFS     := $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/lef/$(sram).lef)
ECO_GDS_IN   := $(ECO_PLATFORM)/gds/sg13g2_stdcell.gds \
                $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM_DIR)/gds/$(sram).gds)

# The SRAMs' bit-cell kit cells have no layout of their own.
ECO_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

ECO_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ECO_KLAYOUT ?= klayout

# ======================================================================
# Targets
# ======================================================================

.PHONY: eco eco-checks eco-kit

# The updated kit alone, for the early constraint check in CI
eco-kit:
	mkdir -p $(ECO_KIT) $(ECO_LOGS)
	tclsh $(ECO_SOURCE)/kit_update.tcl $(ECO_KIT) > $(ECO_LOGS)/kit_update.log

# Every run starts again from the frozen database as the flow left it.
eco:
	rm -rf $(ECO_KIT) $(ECO_START) $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_START) $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.def $(ECO_START)/
	tclsh $(ECO_SOURCE)/kit_update.tcl $(ECO_KIT) > $(ECO_LOGS)/kit_update.log
	cat $(ECO_LOGS)/kit_update.log
	cd $(ECO_WORK) && \
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_KIT_DIR=$(ECO_KIT) ECO_WORK_DIR=$(ECO_WORK) \
	ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_SDC=$(ROOT)/constraints/dcu_func.sdc \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_TOOL_TCL=$(TOOLS_DIR)/eco_tool.tcl \
	$(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS) $(ECO_SOURCE)/eco.tcl \
		> $(ECO_LOGS)/eco.log 2>&1 || { tail -40 $(ECO_LOGS)/eco.log; exit 1; }
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ECO_PLATFORM)/sg13g2.lyt --output $(ECO_WORK)/klayout.lyt \
		--lef-files $(ECO_LEFS) --reference-dir $(ECO_RESULTS) \
		--map-files $(ECO_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' $(ECO_KLAYOUT) -zz -rd design_name=$(TOP) \
		-rd in_def=$(ECO_RESULTS)/6_final.def -rd in_files="$(ECO_GDS_IN)" \
		-rd seal_file="" -rd out_file=$(ECO_RESULTS)/6_final.gds \
		-rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	cat $(ECO_WORK)/eco_summary.txt

eco-checks:
	tclsh $(ECO_SOURCE)/eco_checks.tcl $(ECO_START)/6_final.def $(ECO_CHECK_DEF) \
		$(ECO_KIT)/banned_cells.txt $(ECO_KEEP_SHARE)
