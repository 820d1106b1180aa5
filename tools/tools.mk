# ----------------------------------------------------------------------
# tools.mk    Synthesis, layout, simulation and equivalence commands
# ----------------------------------------------------------------------

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT         ?= $(abspath $(TOOLS_DIR)/..)
BUILD        ?= $(ROOT)/build
TOP          ?= echinus_dcu
THREADS      ?= 4
LAG_SECTIONS ?= 2

design_json   = $(shell python3 -c "import json; d = json.load(open('$(ROOT)/design.json')); print($(1))")
RTL_FILES    := $(addprefix $(ROOT)/,$(call design_json,' '.join(d['files'])))
BENCH_TOP    := $(call design_json,d['bench']['top'])
BENCH_FILES  := $(addprefix $(ROOT)/,$(call design_json,' '.join(d['bench']['files'])))
BENCH_ARGS   := $(call design_json,' '.join(d['bench']['plusargs']))

export PDK_ROOT ?= /opt/pdk
export TMPDIR   ?= /tmp

# ======================================================================
# Synthesis: gatesyn
# ======================================================================

SYNTH         ?= gatesyn
SYNTH_SCRIPT  := $(TOOLS_DIR)/synth.tcl
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_SDC_SRC ?= $(ROOT)/constraints/dcu_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_LOG     := $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC_SRC) $(ROOT)/design.json
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	cd $(ROOT) && \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC_SRC) RTL_FILES="$(RTL_FILES)" \
	LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) SYNTH_CORE_UNCERTAINTY=0.75 \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_LOG) 2>&1 || { tail -40 $(SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(SYNTH_LOG)

$(SYNTH_SDC): $(SYNTH_SDC_SRC)
	mkdir -p $(SYNTH_DIR)
	cp $< $@

# ======================================================================
# Layout: OpenROAD-flow-scripts with laypnr as its OpenROAD
# ======================================================================

LAYPNR        ?= $(shell command -v laypnr)
# The same executable for the project's own scripts on layout databases
LAYOUT_TOOL   ?= $(LAYPNR)

# Settings of the layout tool's own commands, sourced by the floorplan hook
export LAYOUT_TOOL_TCL := $(TOOLS_DIR)/layout_tool.tcl
FLOW_HOME     ?= /opt/orfs/flow
FLOW_CONFIG   ?= $(ROOT)/flow/config.mk
FLOW_WORK     ?= $(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base

# The netlist and SDC are placed in the results by the rules below, and
# -o keeps the flow from running its own synthesis again on every call.
# The flow's own steps run one at a time (-j 1), also when CI runs levels
# side by side: its makefile is not written for parallel steps.
FLOW = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=base \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The flow's first stage is run again only when the netlist or its SDC
# differs in content, since -o hides their dates from the flow.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }
	touch $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make flow-floorplan, flow-place, flow-cts, flow-route, flow-finish ...
flow-%: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) $*

# ======================================================================
# 140 MHz grade: synthesis and layout on the updated kit
# ======================================================================

# The kit update's run-time files: banned cells, placement RC and
# extraction rules
FAST_KIT          := $(BUILD)/kit_fast
FAST_KIT_FILES    := $(FAST_KIT)/banned_cells.txt $(FAST_KIT)/setRC.tcl $(FAST_KIT)/IHP_rcx_patterns.rules
FAST_SYNTH_DIR    := $(BUILD)/synth_fast
FAST_SYNTH_SDC_SRC = $(ROOT)/constraints/dcu_fast_func.sdc
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_SYNTH_SDC    := $(FAST_SYNTH_DIR)/$(TOP).sdc
FAST_SYNTH_LOG    := $(FAST_SYNTH_DIR)/synth.log
FAST_FLOW_CONFIG  ?= $(ROOT)/flow/config_fast.mk
FAST_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/fast

$(FAST_KIT_FILES) &: $(ROOT)/eco/kit_update.tcl
	mkdir -p $(FAST_KIT)
	tclsh $(ROOT)/eco/kit_update.tcl $(FAST_KIT) > $(FAST_KIT)/kit_update.log
	cat $(FAST_KIT)/kit_update.log

.PHONY: fast-kit fast-synth
fast-kit: $(FAST_KIT_FILES)
fast-synth: $(FAST_SYNTH_NETLIST) $(FAST_SYNTH_SDC)

# Half a nanosecond over the grade's 0.214 ns, as for the 120 MHz grade
$(FAST_SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(FAST_SYNTH_SDC) $(ROOT)/design.json $(FAST_KIT)/banned_cells.txt
	mkdir -p $(FAST_SYNTH_DIR)
	rm -rf $(FAST_SYNTH_DIR)/stages
	cd $(ROOT) && \
	SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_SDC=$(FAST_SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) SYNTH_CORE_UNCERTAINTY=0.714 \
	SYNTH_BANNED_FILE=$(FAST_KIT)/banned_cells.txt \
	$(SYNTH) $(SYNTH_SCRIPT) > $(FAST_SYNTH_LOG) 2>&1 || { tail -40 $(FAST_SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(FAST_SYNTH_LOG)

# The grade's file sources the functional SDC beside it, so the flow
# gets the two joined in one.
$(FAST_SYNTH_SDC): $(FAST_SYNTH_SDC_SRC) $(ROOT)/constraints/dcu_func.sdc
	mkdir -p $(FAST_SYNTH_DIR)
	sed -e '/dcu_func.sdc\]$$/{r $(ROOT)/constraints/dcu_func.sdc' -e 'd}' $(FAST_SYNTH_SDC_SRC) > $@

FLOW_FAST = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FAST_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=fast \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(FAST_SYNTH_NETLIST) FAST_KIT=$(FAST_KIT) \
	RCX_RULES=$(FAST_KIT)/IHP_rcx_patterns.rules \
	-o $(FAST_FLOW_RESULTS)/1_2_yosys.v -o $(FAST_FLOW_RESULTS)/1_2_yosys.sdc

$(FAST_FLOW_RESULTS)/1_2_yosys.v: $(FAST_SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FAST_FLOW_RESULTS)/1_synth.odb; }
	touch $@

$(FAST_FLOW_RESULTS)/1_2_yosys.sdc: $(FAST_SYNTH_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FAST_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make fast-flow-place, fast-flow-finish ...
fast-flow-%: $(FAST_FLOW_RESULTS)/1_2_yosys.v $(FAST_FLOW_RESULTS)/1_2_yosys.sdc $(FAST_KIT_FILES)
	$(FLOW_FAST) $*

# ======================================================================
# Revision A1: the 140 MHz grade's patched RTL
# ======================================================================

# Patched copies of the sources, made by a1-sources in eco/a1.mk. The
# revision's design file names them under build/a1.
A1_DIR       := $(BUILD)/a1
A1_STAMP     := $(A1_DIR)/patched.sha256
A1_DESIGN    := $(ROOT)/designs/dcu_fast_a1.json
A1_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(A1_DESIGN)'))['files']))")
A1_RTL_FILES := $(patsubst build/a1/%,$(A1_DIR)/%,$(A1_FILES))

A1_SYNTH_DIR     := $(BUILD)/synth_a1
A1_SYNTH_NETLIST := $(A1_SYNTH_DIR)/$(TOP).v
A1_SYNTH_LOG     := $(A1_SYNTH_DIR)/synth.log

.PHONY: a1-synth a1-equiv
a1-synth: $(A1_SYNTH_NETLIST)

# The script, SDC, banned cells and uncertainty of the A0 netlist, so
# that the two netlists differ by the patch alone
$(A1_SYNTH_NETLIST): $(A1_STAMP) $(SYNTH_SCRIPT) $(FAST_SYNTH_SDC) $(A1_DESIGN) $(FAST_KIT)/banned_cells.txt
	mkdir -p $(A1_SYNTH_DIR)
	rm -rf $(A1_SYNTH_DIR)/stages
	cd $(ROOT) && \
	SYNTH_DIR=$(A1_SYNTH_DIR) SYNTH_SDC=$(FAST_SYNTH_SDC) RTL_FILES="$(A1_RTL_FILES)" \
	LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) SYNTH_CORE_UNCERTAINTY=0.714 \
	SYNTH_BANNED_FILE=$(FAST_KIT)/banned_cells.txt \
	$(SYNTH) $(SYNTH_SCRIPT) > $(A1_SYNTH_LOG) 2>&1 || { tail -40 $(A1_SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(A1_SYNTH_LOG)

# The A1 netlist against the A1 RTL
a1-equiv: $(A1_SYNTH_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(A1_SYNTH_NETLIST) EQUIV_STAGES=$(A1_SYNTH_DIR)/stages \
		EQUIV_DIR=$(A1_SYNTH_DIR)/equiv RTL_FILES="$(A1_RTL_FILES)"

# ======================================================================
# Revision B0: the A1 netlist laid out anew on the updated kit
# ======================================================================

# Trials run as variants of their own (B0_VARIANT), with their settings
# on the command line over those of the configuration.
B0_VARIANT      ?= b0
B0_FLOW_CONFIG  ?= $(ROOT)/flow/config_b0.mk
B0_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(B0_VARIANT)
B0_FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(B0_VARIANT)

FLOW_B0 = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(B0_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=$(B0_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(A1_SYNTH_NETLIST) FAST_KIT=$(FAST_KIT) \
	RCX_RULES=$(FAST_KIT)/IHP_rcx_patterns.rules \
	-o $(B0_FLOW_RESULTS)/1_2_yosys.v -o $(B0_FLOW_RESULTS)/1_2_yosys.sdc

$(B0_FLOW_RESULTS)/1_2_yosys.v: $(A1_SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(B0_FLOW_RESULTS)/1_synth.odb; }
	touch $@

$(B0_FLOW_RESULTS)/1_2_yosys.sdc: $(FAST_SYNTH_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(B0_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make b0-flow-place, b0-flow-cts, b0-flow-finish ...
b0-flow-%: $(B0_FLOW_RESULTS)/1_2_yosys.v $(B0_FLOW_RESULTS)/1_2_yosys.sdc $(FAST_KIT_FILES)
	$(FLOW_B0) $*

# ======================================================================
# Compact derivative: revision B0 laid out in the compact slot
# ======================================================================

# Trials run as variants of their own (COMPACT_VARIANT), as for B0.
COMPACT_VARIANT      ?= compact
COMPACT_FLOW_CONFIG  ?= $(ROOT)/flow/config_compact.mk
COMPACT_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(COMPACT_VARIANT)
COMPACT_FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(COMPACT_VARIANT)
COMPACT_LEAD_SDC     := $(ROOT)/constraints/dcu_compact_place.sdc

FLOW_COMPACT = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COMPACT_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=$(COMPACT_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(A1_SYNTH_NETLIST) FAST_KIT=$(FAST_KIT) \
	RCX_RULES=$(FAST_KIT)/IHP_rcx_patterns.rules \
	-o $(COMPACT_FLOW_RESULTS)/1_2_yosys.v -o $(COMPACT_FLOW_RESULTS)/1_2_yosys.sdc

$(COMPACT_FLOW_RESULTS)/1_2_yosys.v: $(A1_SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(COMPACT_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# The placement constraints: the grade's, and the SRAM clock pins' lead
$(COMPACT_FLOW_RESULTS)/1_2_yosys.sdc: $(FAST_SYNTH_SDC) $(COMPACT_LEAD_SDC)
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@ && rm -f $(COMPACT_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make compact-flow-place, compact-flow-finish ...
compact-flow-%: $(COMPACT_FLOW_RESULTS)/1_2_yosys.v $(COMPACT_FLOW_RESULTS)/1_2_yosys.sdc $(FAST_KIT_FILES)
	$(FLOW_COMPACT) $*

# ======================================================================
# Revision C0: the compact with its queues in single-port SRAM banks
# ======================================================================

# Patched copies of the A1 sources, made by c0-sources in eco/c0.mk. The
# revision's design file names them under build/c0.
C0_DIR             := $(BUILD)/c0
C0_STAMP           := $(C0_DIR)/patched.sha256
C0_REFERENCE_QUEUE := $(BUILD)/c0_reference/dcu_shot_queue_ref.sv
C0_DESIGN          := $(ROOT)/designs/dcu_compact_c0.json
C0_FILES           := $(shell python3 -c "import json; print(' '.join(json.load(open('$(C0_DESIGN)'))['files']))")
C0_RTL_FILES       := $(patsubst build/c0/%,$(C0_DIR)/%,$(C0_FILES))

C0_SYNTH_DIR     := $(BUILD)/synth_c0
C0_SYNTH_NETLIST := $(C0_SYNTH_DIR)/$(TOP).v
C0_SYNTH_LOG     := $(C0_SYNTH_DIR)/synth.log

# Liberty of the single-port queue macros, read after the released ones
C0_MACRO_LIBS := $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: c0-synth c0-equiv
c0-synth: $(C0_SYNTH_NETLIST)

# The script, SDC, banned cells and uncertainty of the A1 netlist
$(C0_SYNTH_NETLIST): $(C0_STAMP) $(SYNTH_SCRIPT) $(FAST_SYNTH_SDC) $(C0_DESIGN) $(FAST_KIT)/banned_cells.txt
	mkdir -p $(C0_SYNTH_DIR)
	rm -rf $(C0_SYNTH_DIR)/stages
	cd $(ROOT) && \
	SYNTH_DIR=$(C0_SYNTH_DIR) SYNTH_SDC=$(FAST_SYNTH_SDC) RTL_FILES="$(C0_RTL_FILES)" \
	LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) SYNTH_CORE_UNCERTAINTY=0.714 \
	SYNTH_BANNED_FILE=$(FAST_KIT)/banned_cells.txt SYNTH_MACRO_LIBS="$(C0_MACRO_LIBS)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(C0_SYNTH_LOG) 2>&1 || { tail -40 $(C0_SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(C0_SYNTH_LOG)

# The C0 netlist against the C0 RTL
c0-equiv: $(C0_SYNTH_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(C0_SYNTH_NETLIST) EQUIV_STAGES=$(C0_SYNTH_DIR)/stages \
		EQUIV_DIR=$(C0_SYNTH_DIR)/equiv RTL_FILES="$(C0_RTL_FILES)"

# Layout of C0 in the compact slot, in variants of its own (C0_VARIANT)
C0_VARIANT      ?= c0
C0_FLOW_CONFIG  ?= $(ROOT)/flow/config_c0.mk
C0_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(C0_VARIANT)
C0_FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(C0_VARIANT)
C0_LEAD_SDC     := $(ROOT)/constraints/dcu_compact_c0_place.sdc

FLOW_C0 = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(C0_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=$(C0_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(C0_SYNTH_NETLIST) FAST_KIT=$(FAST_KIT) \
	RCX_RULES=$(FAST_KIT)/IHP_rcx_patterns.rules \
	-o $(C0_FLOW_RESULTS)/1_2_yosys.v -o $(C0_FLOW_RESULTS)/1_2_yosys.sdc

$(C0_FLOW_RESULTS)/1_2_yosys.v: $(C0_SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(C0_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# The placement constraints: the grade's, and the SRAM clock pins' lead
$(C0_FLOW_RESULTS)/1_2_yosys.sdc: $(FAST_SYNTH_SDC) $(C0_LEAD_SDC)
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@ && rm -f $(C0_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make c0-flow-place, c0-flow-finish ...
c0-flow-%: $(C0_FLOW_RESULTS)/1_2_yosys.v $(C0_FLOW_RESULTS)/1_2_yosys.sdc $(FAST_KIT_FILES)
	$(FLOW_C0) $*

# ======================================================================
# Revision C1: C0 with the queue bypass and the residual node reuse
# ======================================================================

# Patched copies of the A1 sources (C0's patch, then C1's), made by
# c1-sources in eco/c1.mk. The revision's design file names them under
# build/c1.
C1_DIR                := $(BUILD)/c1
C1_STAMP              := $(C1_DIR)/patched.sha256
C1_REFERENCE_RESIDUAL := $(BUILD)/c1_reference/dcu_residual_ref.sv
C1_DESIGN             := $(ROOT)/designs/dcu_compact_c1.json
C1_FILES              := $(shell python3 -c "import json; print(' '.join(json.load(open('$(C1_DESIGN)'))['files']))")
C1_RTL_FILES          := $(patsubst build/c1/%,$(C1_DIR)/%,$(C1_FILES))

C1_SYNTH_DIR     := $(BUILD)/synth_c1
C1_SYNTH_NETLIST := $(C1_SYNTH_DIR)/$(TOP).v
C1_SYNTH_LOG     := $(C1_SYNTH_DIR)/synth.log

.PHONY: c1-synth c1-equiv
c1-synth: $(C1_SYNTH_NETLIST)

# The script, SDC, banned cells, uncertainty and macro views of C0
$(C1_SYNTH_NETLIST): $(C1_STAMP) $(SYNTH_SCRIPT) $(FAST_SYNTH_SDC) $(C1_DESIGN) $(FAST_KIT)/banned_cells.txt
	mkdir -p $(C1_SYNTH_DIR)
	rm -rf $(C1_SYNTH_DIR)/stages
	cd $(ROOT) && \
	SYNTH_DIR=$(C1_SYNTH_DIR) SYNTH_SDC=$(FAST_SYNTH_SDC) RTL_FILES="$(C1_RTL_FILES)" \
	LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) SYNTH_CORE_UNCERTAINTY=0.714 \
	SYNTH_BANNED_FILE=$(FAST_KIT)/banned_cells.txt SYNTH_MACRO_LIBS="$(C0_MACRO_LIBS)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(C1_SYNTH_LOG) 2>&1 || { tail -40 $(C1_SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(C1_SYNTH_LOG)

# The C1 netlist against the C1 RTL
c1-equiv: $(C1_SYNTH_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(C1_SYNTH_NETLIST) EQUIV_STAGES=$(C1_SYNTH_DIR)/stages \
		EQUIV_DIR=$(C1_SYNTH_DIR)/equiv RTL_FILES="$(C1_RTL_FILES)"

# Layout of C1 on C0's floorplan, in variants of its own (C1_VARIANT)
C1_VARIANT      ?= c1
C1_FLOW_CONFIG  ?= $(ROOT)/flow/config_c1.mk
C1_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(C1_VARIANT)
C1_FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(C1_VARIANT)

FLOW_C1 = $(MAKE) -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(C1_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DESIGN_NICKNAME=$(TOP) FLOW_VARIANT=$(C1_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(C1_SYNTH_NETLIST) FAST_KIT=$(FAST_KIT) \
	RCX_RULES=$(FAST_KIT)/IHP_rcx_patterns.rules \
	-o $(C1_FLOW_RESULTS)/1_2_yosys.v -o $(C1_FLOW_RESULTS)/1_2_yosys.sdc

$(C1_FLOW_RESULTS)/1_2_yosys.v: $(C1_SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(C1_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# The placement constraints: the grade's, and C0's SRAM clock pins' lead
$(C1_FLOW_RESULTS)/1_2_yosys.sdc: $(FAST_SYNTH_SDC) $(C0_LEAD_SDC)
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@ && rm -f $(C1_FLOW_RESULTS)/1_synth.odb; }
	touch $@

# make c1-flow-place, c1-flow-finish ...
c1-flow-%: $(C1_FLOW_RESULTS)/1_2_yosys.v $(C1_FLOW_RESULTS)/1_2_yosys.sdc $(FAST_KIT_FILES)
	$(FLOW_C1) $*

# C1's hold stage on the routed layout (eco/hold_eco.tcl): the flow's
# results copied into a variant of their own, hold repaired there at the
# fast corner alone, and that variant's final report and GDS made by the
# flow from the repaired database
C1_HOLD_VARIANT ?= $(C1_VARIANT)_hold
C1_HOLD_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(C1_HOLD_VARIANT)
C1_HOLD_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(C1_HOLD_VARIANT)
C1_HOLD_MARGIN  ?= 0.03

.PHONY: c1-hold-eco
c1-hold-eco: $(FAST_KIT_FILES)
	rm -rf $(C1_HOLD_RESULTS) $(C1_HOLD_LOGS) $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/$(C1_HOLD_VARIANT) \
		$(FLOW_WORK)/objects/ihp-sg13g2/$(TOP)/$(C1_HOLD_VARIANT)
	mkdir -p $(C1_HOLD_RESULTS) $(C1_HOLD_LOGS)
	cp -p $(C1_FLOW_RESULTS)/1_2_yosys.v $(C1_FLOW_RESULTS)/1_2_yosys.sdc $(C1_FLOW_RESULTS)/3_3_place_gp.def \
		$(C1_FLOW_RESULTS)/5_route.sdc $(C1_HOLD_RESULTS)/
	cd $(ROOT) && HOLD_START_DB=$(C1_FLOW_RESULTS)/6_final.odb HOLD_SDC=$(ROOT)/constraints/dcu_fast_b0_func.sdc \
		HOLD_WORK_DIR=$(C1_HOLD_LOGS)/work HOLD_RESULTS_DIR=$(C1_HOLD_RESULTS) FAST_KIT=$(FAST_KIT) \
		HOLD_SRAMS="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist" \
		HOLD_MARGIN=$(C1_HOLD_MARGIN) HOLD_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		$(LAYPNR) -threads $(THREADS) -exit -no_splash -no_init eco/hold_eco.tcl > $(C1_HOLD_LOGS)/hold_eco.log 2>&1 || \
		{ tail -30 $(C1_HOLD_LOGS)/hold_eco.log; exit 1; }
	cat $(C1_HOLD_LOGS)/work/hold_summary.txt
	$(FLOW_C1) FLOW_VARIANT=$(C1_HOLD_VARIANT) -o $(C1_HOLD_RESULTS)/1_2_yosys.v -o $(C1_HOLD_RESULTS)/1_2_yosys.sdc \
		-o $(C1_HOLD_RESULTS)/5_route.sdc -o $(C1_HOLD_RESULTS)/6_1_fill.odb \
		do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ======================================================================
# Simulation: Poppy
# ======================================================================

SIM      ?= poppy
SIM_SEED ?= 1
SIM_ARGS ?= $(BENCH_ARGS)

# Kit models of the cells and macros that the RTL instantiates
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS  ?= \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sim
sim:
	cd $(ROOT) && $(SIM) sim $(RTL_FILES) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) \
		--top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# The queue bench of revision C0 on the C0 copy as it stands. It does not
# remake the copy, so that a fault planted in it stays.
C0_QUEUE_SEEDS ?= 1 2 3
C0_QUEUE_DIR   ?= $(BUILD)/c0_queue_bench
C0_QUEUE_FILES  = $(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(addprefix $(C0_DIR)/rtl/,dcu_clock_gate.sv dcu_sram_1p_256x64.sv dcu_sram_1p_512x64.sv dcu_shot_queue.sv) \
	$(A1_DIR)/rtl/dcu_sram_2p_512x32.sv $(C0_REFERENCE_QUEUE) $(ROOT)/tb/dcu_queue_tb.sv
C0_QUEUE_MODELS = $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: c0-queue-bench
c0-queue-bench:
	mkdir -p $(C0_QUEUE_DIR)
	for seed in $(C0_QUEUE_SEEDS); do \
		$(SIM) sim $(C0_QUEUE_FILES) $(addprefix -v ,$(C0_QUEUE_MODELS)) --top dcu_queue_tb --seed $$seed \
			+seed=$$seed > $(C0_QUEUE_DIR)/seed$$seed.log 2>&1; status=$$?; \
		grep -E 'BENCH (PASS|FAIL)' $(C0_QUEUE_DIR)/seed$$seed.log || tail -5 $(C0_QUEUE_DIR)/seed$$seed.log; \
		test $$status -eq 0 || exit 1; \
	done

# The window of the workload run for the power at the sustained rate: the
# bench's workload built and seeded as the sign-off power check runs it,
# with a probe bound into the bench that prints the times of the 200th
# shot taken and the last.
WINDOW_DESIGN ?= $(ROOT)/design.json
WINDOW_DIR    ?= $(BUILD)/window/base
WINDOW_SEED   ?= 1
WINDOW_LIST    = python3 -c "import json, sys; d = json.load(open('$(WINDOW_DESIGN)')); \
                 print(' '.join(d['files'] + d['bench']['files']) if sys.argv[1] == 'files' else \
                 d['clocks'][0]['period_ns'] if sys.argv[1] == 'period' else \
                 ' '.join('$(KIT_VERILOG)/sg13g2_sram/verilog/' + m + '.v' for m in d['macros']))"
WINDOW_CORES   = $(foreach core,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
                 $(KIT_VERILOG)/sg13g2_sram/verilog/$(core).v)

.PHONY: window-times
window-times:
	rm -rf $(WINDOW_DIR)
	mkdir -p $(WINDOW_DIR)
	cd $(ROOT) && $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
		--Mdir $(WINDOW_DIR)/obj --top-module dcu_tb -o bench -j $(THREADS) -Itb/models \
		$$($(WINDOW_LIST) macros) $(WINDOW_CORES) $$($(WINDOW_LIST) files) tb/dcu_window_probe.sv \
		> $(WINDOW_DIR)/build.log 2>&1 || { tail -20 $(WINDOW_DIR)/build.log; exit 1; }
	cd $(ROOT) && $(WINDOW_DIR)/obj/bench +verilator+seed+$(WINDOW_SEED) +test=workload \
		+period_ns=$$($(WINDOW_LIST) period) > $(WINDOW_DIR)/workload.log 2>&1 || { tail -20 $(WINDOW_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(WINDOW_DIR)/workload.log
	grep '^WINDOW' $(WINDOW_DIR)/workload.log

# Workload and latency runs at the section counts that the build does not
# use. DCU_LAG_SECTIONS sets both the RTL top and the bench's reference.
RATE_COUNTS ?= 3 4
RATE_RUNS   := workload latency
RATE_DIR    ?= $(BUILD)/rate_sections

.PHONY: rate-sections
rate-sections:
	mkdir -p $(RATE_DIR)
	cd $(ROOT) && for count in $(RATE_COUNTS); do \
		for run in $(RATE_RUNS); do \
			log=$(RATE_DIR)/lag$${count}_$$run.log; \
			$(SIM) sim $(RTL_FILES) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) \
				--top $(BENCH_TOP) --seed $(SIM_SEED) -D DCU_LAG_SECTIONS=$$count +test=$$run \
				--threads $(THREADS) --build-threads $(THREADS) > $$log 2>&1; \
			echo "Simulator exit code $$?" >> $$log; \
		done; \
	done
	python3 $(ROOT)/scripts/check_rate.py $(RATE_DIR) $(RATE_COUNTS)

# ======================================================================
# Equivalence: eqcheck
# ======================================================================

EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_STAGES   ?= $(SYNTH_STAGES)
EQUIV_DIR      ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN     ?= 0
EQUIV_BUDGET_S ?= 3600

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_STAGES=$(EQUIV_STAGES) \
	EQUIV_SCAN=$(EQUIV_SCAN) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) RTL_FILES="$(RTL_FILES)" \
	TOP=$(TOP) LAG_SECTIONS=$(LAG_SECTIONS) THREADS=$(THREADS) \
	bash $(TOOLS_DIR)/equiv.sh
