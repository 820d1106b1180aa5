# ----------------------------------------------------------------------
# layout_netlist.mk    Netlist of the layout for the gate-level checks
# ----------------------------------------------------------------------

ifndef LAYOUT_NETLIST_MK
LAYOUT_NETLIST_MK := 1

LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT           ?= $(abspath $(LAYOUT_SCRIPTS)/../..)
BUILD          ?= $(ROOT)/build
TOP            ?= echinus_dcu
FLOW_HOME      ?= /opt/orfs/flow
FLOW_RESULTS   ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
CHECKS_DIR     ?= $(BUILD)/checks

export PDK_ROOT ?= /opt/pdk
export TMPDIR   ?= /tmp

# Placed database until the layout is routed, then 6_final.odb
LAYOUT_DB      ?= $(FLOW_RESULTS)/3_3_place_gp.odb
LAYOUT_NETLIST ?= $(CHECKS_DIR)/$(TOP)_layout.v

SRAM_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEFS  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)

# SRAM models, functional view
SRAM_MODELS ?= \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(CHECKS_DIR)/$(TOP)_layout.v: $(LAYOUT_DB) $(LAYOUT_SCRIPTS)/write_netlist.tcl
	@test -n "$(LAYOUT_SHELL)" || { echo "LAYOUT_SHELL is not set"; exit 1; }
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@.part \
	$(LAYOUT_SHELL) $(LAYOUT_SCRIPTS)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 || \
		{ tail -20 $(CHECKS_DIR)/write_netlist.log; exit 1; }
	mv $@.part $@

endif
