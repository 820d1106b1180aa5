# ----------------------------------------------------------------------
# views.mk    Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS_FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VIEWS_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_TCL         := $(VIEWS_FLOW_DIR)/views.tcl
VIEWS_RUN          = $(LAYOUT_TOOL) -exit -no_splash -no_init $(VIEWS_TCL)
VIEWS_NETLIST_TCL := $(VIEWS_FLOW_DIR)/views_netlist.tcl
VIEWS_SDC_TCL     := $(VIEWS_FLOW_DIR)/handoff_sdc.tcl
VIEWS_CHECK       := $(ROOT)/scripts/check_handoff_sdc.tcl
VIEWS_MODES       := func shift
STA               ?= sta

# ======================================================================
# Levels
# ======================================================================

# Routed database, folder, kit RC and extraction rules, and the source
# SDC of each mode. The 140 MHz grade's functional SDC sources the
# 120 MHz one beside it, so its views read the two joined.
VIEWS_LEVEL ?= base

VIEWS_SOURCE_base    ?= $(FLOW_RESULTS)
VIEWS_DIR_base       ?= $(BUILD)/views
VIEWS_RC_base        ?= $(VIEWS_PLATFORM)/setRC.tcl
VIEWS_RULES_base     ?= $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_SDC_base_func  ?= $(ROOT)/constraints/dcu_func.sdc
VIEWS_SDC_base_shift ?= $(ROOT)/constraints/dcu_shift.sdc

VIEWS_SOURCE_eco     ?= $(BUILD)/eco/results
VIEWS_DIR_eco        ?= $(BUILD)/views_eco
VIEWS_RC_eco         ?= $(BUILD)/eco/kit/setRC.tcl
VIEWS_RULES_eco      ?= $(BUILD)/eco/kit/IHP_rcx_patterns.rules
VIEWS_SDC_eco_func   ?= $(ROOT)/constraints/dcu_func.sdc
VIEWS_SDC_eco_shift  ?= $(ROOT)/constraints/dcu_shift.sdc

VIEWS_SOURCE_fast    ?= $(FAST_FLOW_RESULTS)
VIEWS_DIR_fast       ?= $(BUILD)/views_fast
VIEWS_RC_fast        ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_fast     ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_fast_func  ?= $(FAST_SYNTH_SDC)
VIEWS_SDC_fast_shift ?= $(ROOT)/constraints/dcu_shift.sdc

VIEWS_SOURCE_a1      ?= $(BUILD)/a1/results
VIEWS_DIR_a1         ?= $(BUILD)/views_a1
VIEWS_RC_a1          ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_a1       ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_a1_func    ?= $(FAST_SYNTH_SDC)
VIEWS_SDC_a1_shift   ?= $(ROOT)/constraints/dcu_shift.sdc

VIEWS_SOURCE_b0      ?= $(B0_FLOW_RESULTS)
VIEWS_DIR_b0         ?= $(BUILD)/views_b0
VIEWS_RC_b0          ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_b0       ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_b0_func    ?= $(BUILD)/views_b0_sdc/dcu_b0_func.sdc
VIEWS_SDC_b0_shift   ?= $(BUILD)/views_b0_sdc/dcu_b0_shift.sdc

VIEWS_SOURCE_compact    ?= $(COMPACT_FLOW_RESULTS)
VIEWS_DIR_compact       ?= $(BUILD)/views_compact
VIEWS_RC_compact        ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_compact     ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_compact_func  ?= $(BUILD)/views_b0_sdc/dcu_b0_func.sdc
VIEWS_SDC_compact_shift ?= $(BUILD)/views_b0_sdc/dcu_b0_shift.sdc

VIEWS_SOURCE_c0    ?= $(C0_FLOW_RESULTS)
VIEWS_DIR_c0       ?= $(BUILD)/views_c0
VIEWS_RC_c0        ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_c0     ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_c0_func  ?= $(BUILD)/views_b0_sdc/dcu_b0_func.sdc
VIEWS_SDC_c0_shift ?= $(BUILD)/views_b0_sdc/dcu_b0_shift.sdc

VIEWS_SOURCE_c1    ?= $(C1_HOLD_RESULTS)
VIEWS_DIR_c1       ?= $(BUILD)/views_c1
VIEWS_RC_c1        ?= $(FAST_KIT)/setRC.tcl
VIEWS_RULES_c1     ?= $(FAST_KIT)/IHP_rcx_patterns.rules
VIEWS_SDC_c1_func  ?= $(BUILD)/views_b0_sdc/dcu_b0_func.sdc
VIEWS_SDC_c1_shift ?= $(BUILD)/views_b0_sdc/dcu_b0_shift.sdc

# Revision B0's modes hold its spare flop regions' gates open for
# timing, so its views read the regions' constraints joined ahead of
# each mode's, as sign-off reads them.
$(BUILD)/views_b0_sdc/dcu_b0_func.sdc: $(ROOT)/constraints/dcu_spare_regions.sdc $(FAST_SYNTH_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(BUILD)/views_b0_sdc/dcu_b0_shift.sdc: $(ROOT)/constraints/dcu_spare_regions.sdc $(ROOT)/constraints/dcu_shift.sdc
	mkdir -p $(@D)
	cat $^ > $@

VIEWS_SOURCE    ?= $(VIEWS_SOURCE_$(VIEWS_LEVEL))
VIEWS_DIR       ?= $(VIEWS_DIR_$(VIEWS_LEVEL))
VIEWS_RC        ?= $(VIEWS_RC_$(VIEWS_LEVEL))
VIEWS_RULES     ?= $(VIEWS_RULES_$(VIEWS_LEVEL))
VIEWS_SDC_func  ?= $(VIEWS_SDC_$(VIEWS_LEVEL)_func)
VIEWS_SDC_shift ?= $(VIEWS_SDC_$(VIEWS_LEVEL)_shift)
VIEWS_WORK      := $(VIEWS_DIR)/work

# ======================================================================
# Libraries by corner
# ======================================================================

VIEWS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS    ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Revisions C0's and C1's macros
VIEWS_SRAMS_c0 := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
             $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_$(2).lib)

VIEWS_LIBS_slow := $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ  := $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast := $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# Extraction rules of each corner: maximum RC at slow and minimum at
# fast, as sign-off takes them from the nominal rules
VIEWS_RC_FACTOR_slow := 1.12
VIEWS_RC_FACTOR_typ  := 1.00
VIEWS_RC_FACTOR_fast := 0.88

.PRECIOUS: $(VIEWS_WORK)/rules_%.rules
$(VIEWS_WORK)/rules_%.rules: $(VIEWS_RULES) $(VIEWS_FLOW_DIR)/corner_rules.tcl
	mkdir -p $(@D)
	tclsh $(VIEWS_FLOW_DIR)/corner_rules.tcl $< $(VIEWS_RC_FACTOR_$*) $@

# Typical parasitics serve the typical model only.
views_spef = $(if $(filter typ,$(1)),$(VIEWS_WORK)/$(TOP)_typ.spef,$(VIEWS_DIR)/$(TOP)_$(1).spef)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.def .gds .lef .v \
           _slow.lib _typ.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEWS_SUMS := $(VIEWS_DIR)/$(TOP).sha256

.PHONY: views
views: $(VIEWS_SUMS)
	@ls -l $(VIEWS)
	@cat $(VIEWS_SUMS)

# The sums of the DEF and GDS compare with those of the signed-off
# layouts. The GDS holds its time of writing, so its sum leaves the dates
# out.
$(VIEWS_SUMS): $(VIEWS) $(ROOT)/scripts/layout_sums.py
	cd $(VIEWS_DIR) && python3 $(ROOT)/scripts/layout_sums.py $(notdir $(VIEWS)) > $(@F)

# ======================================================================
# Copies of the layout, and the netlist
# ======================================================================

$(VIEWS_DIR)/$(TOP).def: $(VIEWS_SOURCE)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The flow's netlist leaves out the antenna diodes with the fill, and the
# parasitics name the diodes' pins, so the netlist is written again.
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_NETLIST_TCL)
	mkdir -p $(VIEWS_WORK)
	VIEWS_THREADS=$(THREADS) VIEWS_DB=$< VIEWS_NETLIST=$@ \
		$(LAYOUT_TOOL) -exit -no_splash -no_init $(VIEWS_NETLIST_TCL) \
		> $(VIEWS_WORK)/netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	grep '^netlist:' $(VIEWS_WORK)/netlist.log

# ======================================================================
# Abstract
# ======================================================================

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_TCL)
	mkdir -p $(VIEWS_WORK)
	VIEWS_NAME=$(TOP) VIEWS_CORNER= VIEWS_THREADS=$(THREADS) VIEWS_DB=$< VIEWS_LEF=$@ \
		$(VIEWS_RUN) > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# ======================================================================
# Timing models and parasitics, one corner a session
# ======================================================================

# The model would count the driving cell of every input into its arcs.
$(VIEWS_WORK)/func_views.sdc: $(VIEWS_SDC_func)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_WORK)/func_views.sdc $(VIEWS_TCL) \
		$(VIEWS_RC) $(VIEWS_WORK)/rules_%.rules
	VIEWS_NAME=$(TOP) VIEWS_CORNER=$* VIEWS_THREADS=$(THREADS) VIEWS_DB=$< \
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc \
	VIEWS_RC=$(VIEWS_RC) VIEWS_RULES=$(VIEWS_WORK)/rules_$*.rules \
	VIEWS_SPEF=$(call views_spef,$*) VIEWS_LIB=$@ \
		$(VIEWS_RUN) > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# Each corner's session writes its parasitics with its model.
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib
	test -s $@

# ======================================================================
# Constraints of each mode, standing alone
# ======================================================================

# Reference pins are chosen at the corners whose parasitics are handed off.
VIEWS_SDC_CORNERS := slow fast

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SDC_TCL) \
		$(foreach corner,$(VIEWS_SDC_CORNERS),$(call views_spef,$(corner)))
	mkdir -p $(VIEWS_WORK)
	VIEWS_NAME=$(TOP) VIEWS_MODE=$* VIEWS_THREADS=$(THREADS) VIEWS_ROOT=$(ROOT) \
	VIEWS_DB=$(VIEWS_SOURCE)/6_final.odb VIEWS_SDC=$(VIEWS_SDC_$*) VIEWS_HANDOFF=$@ \
	VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" \
	$(foreach corner,$(VIEWS_SDC_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
		VIEWS_SPEF_$(corner)=$(call views_spef,$(corner))) \
		$(LAYOUT_TOOL) -exit -no_splash -no_init $(VIEWS_SDC_TCL) \
		> $(VIEWS_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_sdc.log; exit 1; }
	grep -E '^$*( [a-z]+)?:' $(VIEWS_WORK)/$*_sdc.log

# Source SDC of each mode
$(VIEWS_DIR)/$(TOP)_func.sdc:  $(VIEWS_SDC_func)
$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_SDC_shift)

# ======================================================================
# Read-back of the constraints on the hand-off views alone
# ======================================================================

# One timer session for each mode and corner, with the netlist, the
# kit's Liberty and the parasitics
define views_check
CHECK_TOP=$(TOP) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc \
	CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	CHECK_LIBS="$(VIEWS_LIBS_$(2))" $(STA) -no_splash -threads $(THREADS) -exit $(VIEWS_CHECK) \
	> $(VIEWS_WORK)/check_$(1)_$(2).log 2>&1 || { grep -E '^(FAIL|Error)' $(VIEWS_WORK)/check_$(1)_$(2).log; exit 1; }

endef

.PHONY: views-check
views-check: views
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(call views_check,$(mode),$(corner))))
	@echo "Read-back of $(VIEWS_DIR)"
	@grep -h '^handoff' $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_$(mode)_slow.log $(VIEWS_WORK)/check_$(mode)_fast.log)
	@awk '/^handoff/ { sub(":", "", $$3); slack[$$2, $$3, "setup"] = $$5; slack[$$2, $$3, "hold"] = $$8 } \
		END { printf "%-6s %-16s %s\n", "mode", "setup slow (ns)", "hold fast (ns)"; \
		split("$(VIEWS_MODES)", modes, " "); \
		for (i = 1; i in modes; i++) printf "%-6s %-16s %s\n", modes[i], \
			slack[modes[i], "slow", "setup"], slack[modes[i], "fast", "hold"] }' \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_$(mode)_slow.log $(VIEWS_WORK)/check_$(mode)_fast.log)

# ======================================================================
# Views of the kit-update ECO, the 140 MHz grade and revisions A1 and B0
# ======================================================================

# Each level's settings go to its own make, so that none of another
# level's given on the command line reaches it.
views_args = VIEWS_LEVEL=$(1) \
             $(foreach item,SOURCE DIR RC RULES,VIEWS_$(item)=$(VIEWS_$(item)_$(1))) \
             $(foreach mode,$(VIEWS_MODES),VIEWS_SDC_$(mode)=$(VIEWS_SDC_$(1)_$(mode)))

.PHONY: eco-views eco-views-check fast-views fast-views-check a1-views a1-views-check b0-views b0-views-check \
        compact-views compact-views-check c0-views c0-views-check c1-views c1-views-check handoff-check
eco-views:
	$(MAKE) views $(call views_args,eco)

eco-views-check:
	$(MAKE) views-check $(call views_args,eco)

fast-views:
	$(MAKE) views $(call views_args,fast)

fast-views-check:
	$(MAKE) views-check $(call views_args,fast)

a1-views:
	$(MAKE) views $(call views_args,a1)

a1-views-check:
	$(MAKE) views-check $(call views_args,a1)

b0-views:
	$(MAKE) views $(call views_args,b0)

b0-views-check:
	$(MAKE) views-check $(call views_args,b0)

compact-views:
	$(MAKE) views $(call views_args,compact)

compact-views-check:
	$(MAKE) views-check $(call views_args,compact)

c0-views:
	$(MAKE) views $(call views_args,c0) VIEWS_SRAMS="$(VIEWS_SRAMS_c0)"

c0-views-check:
	$(MAKE) views-check $(call views_args,c0) VIEWS_SRAMS="$(VIEWS_SRAMS_c0)"

c1-views:
	$(MAKE) views $(call views_args,c1) VIEWS_SRAMS="$(VIEWS_SRAMS_c0)"

c1-views-check:
	$(MAKE) views-check $(call views_args,c1) VIEWS_SRAMS="$(VIEWS_SRAMS_c0)"

handoff-check: views-check eco-views-check fast-views-check a1-views-check b0-views-check compact-views-check \
               c0-views-check c1-views-check
