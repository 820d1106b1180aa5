# ----------------------------------------------------------------------
# views.mk    Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_SOURCE   ?= $(FLOW_RESULTS)
VIEWS_RC       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
VIEWS_RULES    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_TCL      := $(VIEWS_FLOW_DIR)/views.tcl
VIEWS_RUN       = $(LAYOUT_TOOL) -exit -no_splash -no_init $(VIEWS_TCL)
VIEWS_SDC_TCL  := $(VIEWS_FLOW_DIR)/handoff_sdc.tcl
VIEWS_CHECK    := $(ROOT)/scripts/check_handoff_sdc.tcl
VIEWS_MODES    := func shift
STA            ?= sta

# ======================================================================
# Libraries by corner
# ======================================================================

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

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
# Copies of the layout and netlist
# ======================================================================

$(VIEWS_DIR)/$(TOP).def: $(VIEWS_SOURCE)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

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
$(VIEWS_WORK)/func_views.sdc: $(ROOT)/constraints/dcu_func.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_WORK)/func_views.sdc $(VIEWS_TCL) $(VIEWS_WORK)/rules_%.rules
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

$(VIEWS_DIR)/$(TOP)_%.sdc: $(ROOT)/constraints/dcu_%.sdc $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SDC_TCL) \
		$(foreach corner,$(VIEWS_SDC_CORNERS),$(call views_spef,$(corner)))
	mkdir -p $(VIEWS_WORK)
	VIEWS_NAME=$(TOP) VIEWS_MODE=$* VIEWS_THREADS=$(THREADS) VIEWS_ROOT=$(ROOT) \
	VIEWS_DB=$(VIEWS_SOURCE)/6_final.odb VIEWS_SDC=$< VIEWS_HANDOFF=$@ \
	VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" \
	$(foreach corner,$(VIEWS_SDC_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
		VIEWS_SPEF_$(corner)=$(call views_spef,$(corner))) \
		$(LAYOUT_TOOL) -exit -no_splash -no_init $(VIEWS_SDC_TCL) \
		> $(VIEWS_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_sdc.log; exit 1; }
	grep -E '^$*( [a-z]+)?:' $(VIEWS_WORK)/$*_sdc.log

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
# Views of the kit-update ECO, with the updated RC and extraction rules
# ======================================================================

ECO_VIEWS_SOURCE ?= $(BUILD)/eco/results
ECO_VIEWS_KIT    ?= $(BUILD)/eco/kit
ECO_VIEWS_DIR    ?= $(BUILD)/views_eco
ECO_VIEWS_ARGS    = VIEWS_SOURCE=$(ECO_VIEWS_SOURCE) VIEWS_DIR=$(ECO_VIEWS_DIR) \
                    VIEWS_RC=$(ECO_VIEWS_KIT)/setRC.tcl VIEWS_RULES=$(ECO_VIEWS_KIT)/IHP_rcx_patterns.rules

.PHONY: eco-views eco-views-check handoff-check
eco-views:
	$(MAKE) views $(ECO_VIEWS_ARGS)

eco-views-check:
	$(MAKE) views-check $(ECO_VIEWS_ARGS)

handoff-check: views-check eco-views-check
