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

# Typical parasitics serve the typical model only.
views_spef = $(if $(filter typ,$(1)),$(VIEWS_WORK)/$(TOP)_typ.spef,$(VIEWS_DIR)/$(TOP)_$(1).spef)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v \
           _slow.lib _typ.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

.PHONY: views
views: $(VIEWS)
	@ls -l $(VIEWS)

# ======================================================================
# Copies of the layout, netlist and constraints
# ======================================================================

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(ROOT)/constraints/dcu_%.sdc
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

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_WORK)/func_views.sdc $(VIEWS_TCL)
	VIEWS_NAME=$(TOP) VIEWS_CORNER=$* VIEWS_THREADS=$(THREADS) VIEWS_DB=$< \
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc \
	VIEWS_RC=$(VIEWS_RC) VIEWS_RULES=$(VIEWS_RULES) \
	VIEWS_SPEF=$(call views_spef,$*) VIEWS_LIB=$@ \
		$(VIEWS_RUN) > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# Each corner's session writes its parasitics with its model.
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib
	test -s $@

# ======================================================================
# Views of the kit-update ECO, with the updated RC and extraction rules
# ======================================================================

.PHONY: eco-views
eco-views:
	$(MAKE) views VIEWS_SOURCE=$(BUILD)/eco/results VIEWS_DIR=$(BUILD)/views_eco \
		VIEWS_RC=$(BUILD)/eco/kit/setRC.tcl VIEWS_RULES=$(BUILD)/eco/kit/IHP_rcx_patterns.rules
