# ----------------------------------------------------------------------
# a1_eco.mk    Metal-only revision A1 on the routed 140 MHz base
# ----------------------------------------------------------------------

A1_ECO_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef LAYOUT_TOOL
include $(A1_ECO_SOURCE)/../tools/tools.mk
endif

# The routed, signed-off base of the 140 MHz grade, with its spares
A1_ECO_START   ?= $(FAST_FLOW_RESULTS)
A1_ECO_EDITS   ?= $(A1_ECO_SOURCE)/a1_edits.tcl
A1_ECO_BASE    := $(A1_DIR)/base
A1_ECO_WORK    := $(A1_DIR)/work
A1_ECO_RESULTS := $(A1_DIR)/results
A1_ECO_LOGS    := $(A1_DIR)/logs

# First line of the stage's summary
A1_ECO_TITLE ?= Revision A1

# Optional hold detours: lines of a changed net and its least wire (um)
A1_ECO_MIN_WIRE ?=

# Rounds of patching and routing, each passing over one more spare whose
# pins the held wiring shuts in
A1_ECO_ROUNDS ?= 12

# ======================================================================
# Masks
# ======================================================================

# Only signal metal and its vias may change. Base layers, TopVia1 and
# TopMetal1 (the supply straps) stay as they are.
A1_ECO_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

# ======================================================================
# GDS stream, as the flow's final step
# ======================================================================

A1_ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
A1_ECO_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
A1_ECO_SRAMS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
A1_ECO_LEFS     := $(A1_ECO_PLATFORM)/lef/sg13g2_tech.lef $(A1_ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach sram,$(A1_ECO_SRAMS),$(A1_ECO_SRAM_DIR)/lef/$(sram).lef)
A1_ECO_GDS_IN   := $(A1_ECO_PLATFORM)/gds/sg13g2_stdcell.gds \
                   $(foreach sram,$(A1_ECO_SRAMS),$(A1_ECO_SRAM_DIR)/gds/$(sram).gds)

# The SRAMs' bit-cell kit cells have no layout of their own.
A1_ECO_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

A1_ECO_PYTHON  ?= $(or $(PYTHON_EXE),python3)
A1_ECO_KLAYOUT ?= klayout

A1_ECO_RUN = $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# ======================================================================
# Targets
# ======================================================================

.PHONY: a1-eco a1-eco-checks

# Every run starts again from a copy of the base as the flow left it.
# The layout tool works from the DEF, since scratch sessions from the
# database have crashed.
a1-eco: $(FAST_KIT_FILES)
	rm -rf $(A1_ECO_BASE) $(A1_ECO_WORK) $(A1_ECO_RESULTS) $(A1_ECO_LOGS)
	mkdir -p $(A1_ECO_BASE) $(A1_ECO_WORK) $(A1_ECO_RESULTS) $(A1_ECO_LOGS)
	cp $(A1_ECO_START)/6_final.def $(A1_ECO_START)/6_final.gds $(A1_ECO_BASE)/
	cp $(A1_ECO_EDITS) $(A1_ECO_WORK)/edits.tcl
	cd $(A1_ECO_WORK) && for round in $$(seq 1 $(A1_ECO_ROUNDS)); do \
		echo "patch and route, round $$round"; \
		A1_BASE_DEF=$(A1_ECO_BASE)/6_final.def A1_EDITS=$(A1_ECO_WORK)/edits.tcl \
		A1_WORK_DIR=$(A1_ECO_WORK) A1_PATCHED_DEF=$(A1_ECO_WORK)/patched.def \
		A1_CHANGED_NETS=$(A1_ECO_WORK)/changed_nets.txt \
		$(A1_ECO_RUN) $(A1_ECO_SOURCE)/a1_patch.tcl \
			> $(A1_ECO_LOGS)/patch.log 2>&1 || { tail -30 $(A1_ECO_LOGS)/patch.log; exit 1; }; \
		A1_PATCHED_DEF=$(A1_ECO_WORK)/patched.def A1_CHANGED_NETS=$(A1_ECO_WORK)/changed_nets.txt \
		A1_WORK_DIR=$(A1_ECO_WORK) A1_ROUTED_DEF=$(A1_ECO_WORK)/routed.def \
		A1_MIN_WIRE=$(A1_ECO_MIN_WIRE) A1_TOOL_TCL=$(TOOLS_DIR)/a1_eco_tool.tcl \
		A1_ROUTE_LOG=$(A1_ECO_LOGS)/route.log \
		$(A1_ECO_RUN) $(A1_ECO_SOURCE)/a1_route.tcl > $(A1_ECO_LOGS)/route.log 2>&1; \
		status=$$?; \
		test $$status -eq 3 && { grep '^shut in' $(A1_ECO_LOGS)/route.log; continue; }; \
		test $$status -eq 0 || { tail -30 $(A1_ECO_LOGS)/route.log; exit 1; }; \
		break; \
	done; \
	test -s $(A1_ECO_WORK)/routed.def || { echo "no spares reachable after $(A1_ECO_ROUNDS) rounds"; exit 1; }
	tclsh $(A1_ECO_SOURCE)/a1_splice.tcl $(A1_ECO_WORK)/patched.def $(A1_ECO_WORK)/routed.def \
		$(A1_ECO_WORK)/changed_nets.txt $(A1_ECO_RESULTS)/6_final.def
	for tag in base a1; do \
		def=$$(test $$tag = a1 && echo $(A1_ECO_RESULTS) || echo $(A1_ECO_BASE))/6_final.def; \
		results=$$(test $$tag = a1 && echo A1_RESULTS_DIR=$(A1_ECO_RESULTS)); \
		cd $(A1_ECO_WORK) && env A1_TAG=$$tag A1_DEF=$$def $$results \
		A1_WORK_DIR=$(A1_ECO_WORK) A1_KIT_DIR=$(FAST_KIT) A1_NETS=$(A1_ECO_WORK)/changed_nets.txt \
		A1_SDC=$(ROOT)/constraints/dcu_fast_func.sdc A1_TOOL_TCL=$(TOOLS_DIR)/a1_eco_tool.tcl \
		$(A1_ECO_RUN) $(A1_ECO_SOURCE)/a1_final.tcl \
			> $(A1_ECO_LOGS)/final_$$tag.log 2>&1 || { tail -30 $(A1_ECO_LOGS)/final_$$tag.log; exit 1; }; \
	done
	$(A1_ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(A1_ECO_PLATFORM)/sg13g2.lyt --output $(A1_ECO_WORK)/klayout.lyt \
		--lef-files $(A1_ECO_LEFS) --reference-dir $(A1_ECO_RESULTS) \
		--map-files $(A1_ECO_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(A1_ECO_GDS_ALLOW_EMPTY)' $(A1_ECO_KLAYOUT) -zz -rd design_name=$(TOP) \
		-rd in_def=$(A1_ECO_RESULTS)/6_final.def -rd in_files="$(A1_ECO_GDS_IN)" \
		-rd seal_file="" -rd out_file=$(A1_ECO_RESULTS)/6_final.gds \
		-rd tech_file=$(A1_ECO_WORK)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(A1_ECO_LOGS)/gds.log 2>&1 || { tail -20 $(A1_ECO_LOGS)/gds.log; exit 1; }
	$(A1_ECO_PYTHON) $(A1_ECO_SOURCE)/a1_masks.py $(A1_ECO_BASE)/6_final.gds $(A1_ECO_RESULTS)/6_final.gds \
		--lyp $(A1_ECO_PLATFORM)/sg13g2.lyp --allowed $(A1_ECO_MASKS) --threads $(THREADS) \
		--report $(A1_ECO_WORK)/masks.txt > $(A1_ECO_LOGS)/masks.log 2>&1 || { tail -20 $(A1_ECO_LOGS)/masks.log; exit 1; }
	{ echo "$(A1_ECO_TITLE) on $(A1_ECO_START)"; echo; \
	  echo "Spares"; cat $(A1_ECO_WORK)/patch_summary.txt; echo; \
	  echo "Routing"; cat $(A1_ECO_WORK)/route_summary.txt; echo; \
	  echo "Base"; cat $(A1_ECO_WORK)/base_summary.txt; echo; \
	  echo "Result"; cat $(A1_ECO_WORK)/a1_summary.txt; echo; \
	  echo "Changed nets, base"; cat $(A1_ECO_WORK)/base_net_timing.txt; echo; \
	  echo "Changed nets, A1"; cat $(A1_ECO_WORK)/a1_net_timing.txt; echo; \
	  echo "Masks"; cat $(A1_ECO_WORK)/masks.txt; } > $(A1_ECO_RESULTS)/a1_summary.txt
	cat $(A1_ECO_RESULTS)/a1_summary.txt

# Cells, held wiring, clock spacing, rule checks of the result, dont_touch
# of the written database and the mask list, each against the copied base
a1-eco-checks:
	tclsh $(A1_ECO_SOURCE)/a1_checks.tcl $(A1_ECO_BASE)/6_final.def $(A1_ECO_RESULTS)/6_final.def \
		$(A1_ECO_WORK)/changed_nets.txt
	$(A1_ECO_PYTHON) $(A1_ECO_SOURCE)/a1_spacing.py $(A1_ECO_RESULTS)/6_final.def $(A1_ECO_WORK)/changed_nets.txt \
		--lef $(A1_ECO_PLATFORM)/lef/sg13g2_tech.lef
	cd $(A1_ECO_WORK) && \
	A1_TAG=check A1_DB=$(A1_ECO_RESULTS)/6_final.odb A1_CHECKS_ONLY=1 \
	A1_WORK_DIR=$(A1_ECO_WORK) A1_KIT_DIR=$(FAST_KIT) A1_SDC=$(ROOT)/constraints/dcu_fast_func.sdc \
	A1_TOOL_TCL=$(TOOLS_DIR)/a1_eco_tool.tcl \
	$(A1_ECO_RUN) $(A1_ECO_SOURCE)/a1_final.tcl > $(A1_ECO_LOGS)/checks.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL)|violations|faults|dont_touch' $(A1_ECO_LOGS)/checks.log; exit $$status
	$(A1_ECO_PYTHON) $(A1_ECO_SOURCE)/a1_masks.py $(A1_ECO_BASE)/6_final.gds $(A1_ECO_RESULTS)/6_final.gds \
		--lyp $(A1_ECO_PLATFORM)/sg13g2.lyp --allowed $(A1_ECO_MASKS) --threads $(THREADS) \
		--report $(A1_ECO_WORK)/masks_check.txt
