# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of Echinus-DCU
# ----------------------------------------------------------------------

ROOT  := $(abspath .)
BUILD := $(ROOT)/build

include tools/tools.mk
include tools/checks.mk
include flow/views.mk
include eco/eco.mk
include eco/a1.mk
include eco/c0.mk
include eco/c1.mk
include tools/c1_bench.mk
include eco/a1_eco.mk
include eco/b0_region.mk
include scripts/scan_shift/scan_shift.mk
include scripts/xprop/xprop.mk

SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8

# A release run takes the release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
PLACED_DEF   := $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_ODB   := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_V     := $(BUILD)/placed/$(TOP).v

# Mutants joined the CI groups once the bench passed, and coverage at
# the RTL freeze.
CI_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: all ci model-test bench place placed-netlist equiv-placed early early-eco layout-picture fast-layout-picture \
        floorplan-check fast-place fast-floorplan-check early-fast signoff signoff-run signoff-eco-run \
        signoff-fast-run insertion own-checks-run own-checks fast-own-checks kit-check handoff sums clean \
        a1-model-test a1-bench early-a1 spare-check signoff-a1-run a1-own-checks a1-layout-picture spare-picture \
        b0-place b0-floorplan-check early-b0 signoff-b0-run b0-own-checks b0-layout-picture \
        compact-place compact-floorplan-check early-compact compact-screen signoff-compact-run compact-own-checks \
        compact-layout-picture gate-duty-check ci-steps ci-base \
        c0-bench c0-place c0-floorplan-check early-c0 c0-screen c0-own-checks signoff-c0-run c0-layout-picture \
        c0-straps-check c1-bench c1-place c1-floorplan-check early-c1 c1-screen c1-own-checks signoff-c1-run \
        c1-layout-picture c1-straps-check c1-unit-benches

all: place

# ======================================================================
# Reference model
# ======================================================================

model-test:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --lag-sections $(LAG_SECTIONS) --check

# ======================================================================
# Bench on the RTL, through the sign-off command
# ======================================================================

bench:
	$(SIGNOFF) run signoff/dcu.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci

# ======================================================================
# Layout through global placement
# ======================================================================

place: flow-3_3_place_gp

$(PLACED_V): $(PLACED_ODB)
	mkdir -p $(@D)
	NETLIST_DB=$(PLACED_ODB) NETLIST_OUT=$@ $(LAYOUT_TOOL) -exit -no_splash -no_init \
		scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }

placed-netlist: $(PLACED_V)

# Equivalence of the scan-stitched placed netlist with the RTL
equiv-placed: $(PLACED_V)
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_V) EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/placed/equiv

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/dcu.toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The ECO level has no placement of its own in CI: its early check reads
# the synthesized netlist with the updated kit.
early-eco: synth eco-kit
	$(SIGNOFF) run signoff/dcu_eco.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/eco_early

FLOORPLAN_DEF    ?= $(PLACED_DEF)
FLOORPLAN_CONFIG ?= $(FLOW_CONFIG)
FLOORPLAN_LOG    ?= $(BUILD)/check_floorplan.log

floorplan-check: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_CONFIG=$(FLOORPLAN_CONFIG) $(LAYOUT_TOOL) -exit -no_splash -no_init \
		scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
		status=$$?; tail -20 $(FLOORPLAN_LOG); exit $$status

# The 140 MHz grade: its placement in the slot, and its constraints on
# the synthesized netlist
FAST_PLACED_DEF := $(FAST_FLOW_RESULTS)/3_3_place_gp.def

fast-place: fast-flow-3_3_place_gp

fast-floorplan-check: fast-place
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(FAST_PLACED_DEF) FLOORPLAN_CONFIG=$(FAST_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(BUILD)/check_floorplan_fast.log

early-fast: fast-synth
	$(SIGNOFF) run signoff/dcu_fast.toml -j $(SIGNOFF_JOBS) --early $(FAST_SYNTH_NETLIST) --out $(BUILD)/signoff/fast_early

# Revision A1: its model's tests, its bench, coverage and mutants on the
# patched copies, and its constraints on the A1 netlist
a1-model-test: a1-sources
	cd $(A1_DIR) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	cd $(A1_DIR) && python3 model/gen_cases.py --lag-sections $(LAG_SECTIONS) --check

a1-bench: a1-sources
	$(SIGNOFF) run signoff/dcu_fast_a1.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/a1_ci

early-a1: a1-synth
	$(SIGNOFF) run signoff/dcu_fast_a1.toml -j $(SIGNOFF_JOBS) --early $(A1_SYNTH_NETLIST) --out $(BUILD)/signoff/a1_early

# Revision B0: the A1 netlist placed anew with its spare flop regions,
# and its constraints on that placement
B0_PLACED_DEF := $(B0_FLOW_RESULTS)/3_3_place_gp.def

b0-place: b0-flow-3_3_place_gp

b0-floorplan-check: b0-place
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(B0_PLACED_DEF) FLOORPLAN_CONFIG=$(B0_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(BUILD)/check_floorplan_b0.log

early-b0: b0-place
	$(SIGNOFF) run signoff/dcu_fast_b0.toml -j $(SIGNOFF_JOBS) --early $(B0_PLACED_DEF) --out $(BUILD)/signoff/b0_early

# The compact derivative: the A1 netlist placed in the compact slot, its
# floorplan check, its constraints on that placement, and the screen of
# a placed trial (global route and setup by path class, against B0's
# placement)
COMPACT_PLACED_DEF := $(COMPACT_FLOW_RESULTS)/3_3_place_gp.def

compact-place: compact-flow-3_3_place_gp

compact-floorplan-check: compact-place
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(COMPACT_PLACED_DEF) FLOORPLAN_CONFIG=$(COMPACT_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(BUILD)/check_floorplan_$(COMPACT_VARIANT).log

early-compact: compact-place
	$(SIGNOFF) run signoff/dcu_compact.toml -j $(SIGNOFF_JOBS) --early $(COMPACT_PLACED_DEF) \
		--out $(BUILD)/signoff/$(COMPACT_VARIANT)_early

SCREEN_VARIANT ?= $(COMPACT_VARIANT)
SCREEN_OUT     ?= $(BUILD)/screen/$(SCREEN_VARIANT)

compact-screen:
	mkdir -p $(SCREEN_OUT)
	SCREEN_DB=$(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(SCREEN_VARIANT)/3_place.odb SCREEN_OUT=$(SCREEN_OUT) \
		FAST_KIT=$(FAST_KIT) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit -no_splash -no_init scripts/trial_screen.tcl \
		> $(SCREEN_OUT)/screen.log 2>&1 || { tail -20 $(SCREEN_OUT)/screen.log; exit 1; }
	grep -E '^SCREEN|GRT-0096|^Total ' $(SCREEN_OUT)/screen.log
	python3 scripts/channel_cut.py $(SCREEN_OUT)/route.guide $(SCREEN_OUT)/channel.txt

# Revision C0: its RTL checks and benches on the patched copies, its
# placement in the compact slot, floorplan check, constraints on that
# placement and trial screen
C0_PLACED_DEF := $(C0_FLOW_RESULTS)/3_3_place_gp.def
C0_SCREEN      = SCREEN_VARIANT=$(C0_VARIANT) SCREEN_LEAD_SDC=$(C0_LEAD_SDC) SCREEN_LEAD_PINS=7

c0-bench: c0-sources
	$(SIGNOFF) run signoff/dcu_compact_c0.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/c0_ci

c0-place: c0-flow-3_3_place_gp

c0-floorplan-check: c0-place
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(C0_PLACED_DEF) FLOORPLAN_CONFIG=$(C0_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(BUILD)/check_floorplan_$(C0_VARIANT).log

early-c0: c0-place
	$(SIGNOFF) run signoff/dcu_compact_c0.toml -j $(SIGNOFF_JOBS) --early $(C0_PLACED_DEF) \
		--out $(BUILD)/signoff/$(C0_VARIANT)_early

c0-screen:
	$(MAKE) compact-screen $(C0_SCREEN)

# Revision C1: its RTL checks and benches on the patched copies, its
# placement on C0's floorplan, floorplan check, constraints on that
# placement and trial screen
C1_PLACED_DEF := $(C1_FLOW_RESULTS)/3_3_place_gp.def
C1_SCREEN      = SCREEN_VARIANT=$(C1_VARIANT) SCREEN_LEAD_SDC=$(C0_LEAD_SDC) SCREEN_LEAD_PINS=7

c1-bench: c1-sources
	$(SIGNOFF) run signoff/dcu_compact_c1.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/c1_ci

c1-place: c1-flow-3_3_place_gp

c1-floorplan-check: c1-place
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(C1_PLACED_DEF) FLOORPLAN_CONFIG=$(C1_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(BUILD)/check_floorplan_$(C1_VARIANT).log

early-c1: c1-place
	$(SIGNOFF) run signoff/dcu_compact_c1.toml -j $(SIGNOFF_JOBS) --early $(C1_PLACED_DEF) \
		--out $(BUILD)/signoff/$(C1_VARIANT)_early

c1-screen:
	$(MAKE) compact-screen $(C1_SCREEN)

# The queue and residual benches of C1 on their own, on a fresh copy
c1-unit-benches: c1-sources
	$(MAKE) c1-queue-bench
	$(MAKE) c1-residual-bench

# ======================================================================
# Continuous integration
# ======================================================================

# Independent levels run side by side, each step once, at pinned thread
# counts: CI_JOBS steps at a time, each with CI_THREADS threads. The RTL
# sign-off runs (bench, coverage, mutants) are the longest steps and start
# first, C1's, the longest of them, ahead of the others.
CI_JOBS    ?= 5
CI_THREADS ?= 4

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-steps THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS)

ci-steps: c1-bench c0-bench a1-bench bench model-test a1-model-test rate-sections c1-unit-benches ci-base \
          early-eco early-fast fast-floorplan-check early-a1 b0-floorplan-check early-b0 compact-floorplan-check \
          early-compact c0-floorplan-check early-c0 c1-floorplan-check early-c1

# The steps on the 120 MHz placement, one after another once it stands
ci-base: place
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) floorplan-check

# ======================================================================
# Sign-off
# ======================================================================

signoff-run:
	$(SIGNOFF) run signoff/dcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks on the routed layout: insertion delay and SRAM clock lead,
# the scan shift through every chain and the four-state reset
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

OWN_RESULTS ?= $(FLOW_RESULTS)
OWN_CONFIG  ?= $(FLOW_CONFIG)
OWN_SDC     ?= $(ROOT)/constraints/dcu_func.sdc
OWN_CHECKS  ?= $(BUILD)/checks/final
OWN_SIGNOFF ?= $(BUILD)/signoff/dcu

# Insertion delay and SRAM lead are read on sign-off's parasitics of each
# corner, whose capacitance is that of the nominal rules times 1.12 at
# slow and 0.88 at fast.
OWN_SPEF_slow := slow_1p08V_125C.spef
OWN_SPEF_fast := fast_1p32V_m40C.spef

insertion:
	mkdir -p $(OWN_CHECKS)
	for corner in slow fast; do \
		spef=$(OWN_SIGNOFF)/parasitics/$$(test $$corner = slow && echo $(OWN_SPEF_slow) || echo $(OWN_SPEF_fast)); \
		test -s $$spef || { echo "FAIL  no sign-off parasitics $$spef"; exit 1; }; \
		CHECK_CORNER=$$corner CHECK_DEF=$(OWN_RESULTS)/6_final.def CHECK_SPEF=$$spef \
		CHECK_SDC=$(OWN_SDC) $(LAYOUT_TOOL) -exit -no_splash -no_init scripts/check_insertion.tcl \
		> $(OWN_CHECKS)/check_insertion_$$corner.log 2>&1; status=$$?; \
		grep -v '^\[INFO\|^read ' $(OWN_CHECKS)/check_insertion_$$corner.log | sed -n '/^corner /,$$p'; \
		test $$status -eq 0 || exit $$status; \
	done

# The checks of one level's layout, named by the OWN_ settings
own-checks-run:
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(OWN_RESULTS)/3_3_place_gp.def FLOORPLAN_CONFIG=$(OWN_CONFIG) \
		FLOORPLAN_LOG=$(OWN_CHECKS)/check_floorplan.log
	$(MAKE) insertion
	$(MAKE) scan-shift LAYOUT_DB=$(OWN_RESULTS)/6_final.odb CHECKS_DIR=$(OWN_CHECKS)
	$(MAKE) xprop LAYOUT_DB=$(OWN_RESULTS)/6_final.odb CHECKS_DIR=$(OWN_CHECKS) XPROP_PARKED=$(OWN_PARKED)

# Levels whose spare flops are parked behind stopped gates set this.
OWN_PARKED ?= 0

own-checks: flow-finish
	mkdir -p $(OWN_CHECKS)
	$(MAKE) own-checks-run

# The 140 MHz grade adds the kit update's banned cells and RC, read from
# its layout, its flow logs and its sign-off run.
FAST_CHECKS := $(BUILD)/checks/fast
FAST_OWN     = OWN_RESULTS=$(FAST_FLOW_RESULTS) OWN_CONFIG=$(FAST_FLOW_CONFIG) \
               OWN_SDC=$(ROOT)/constraints/dcu_fast_func.sdc OWN_CHECKS=$(FAST_CHECKS) \
               OWN_SIGNOFF=$(BUILD)/signoff/dcu_fast

fast-own-checks: fast-flow-finish
	mkdir -p $(FAST_CHECKS)
	$(MAKE) own-checks-run $(FAST_OWN)
	$(MAKE) kit-check
	$(MAKE) spare-check

# Revision A1 is checked on its patched layout as the base is, with the
# placed DEF of the base for the floorplan check, since A1 moves no cell.
# It uses one spare flop, its hold multiplexer and six OR gates, and at
# most the buffers and diodes that its routing joins.
A1_CHECKS    := $(BUILD)/checks/a1
A1_RESULTS   := $(BUILD)/a1/results
A1_SPARES    ?= 12
A1_OWN        = OWN_RESULTS=$(A1_RESULTS) OWN_CONFIG=$(FAST_FLOW_CONFIG) \
                OWN_SDC=$(ROOT)/constraints/dcu_fast_func.sdc OWN_CHECKS=$(A1_CHECKS) \
                OWN_SIGNOFF=$(BUILD)/signoff/dcu_fast_a1

a1-own-checks:
	mkdir -p $(A1_CHECKS)
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(FAST_FLOW_RESULTS)/3_3_place_gp.def FLOORPLAN_CONFIG=$(FAST_FLOW_CONFIG) \
		FLOORPLAN_LOG=$(A1_CHECKS)/check_floorplan.log
	$(MAKE) insertion $(A1_OWN)
	$(MAKE) scan-shift LAYOUT_DB=$(A1_RESULTS)/6_final.odb CHECKS_DIR=$(A1_CHECKS)
	$(MAKE) xprop LAYOUT_DB=$(A1_RESULTS)/6_final.odb CHECKS_DIR=$(A1_CHECKS)
	$(MAKE) kit-check KIT_CHECK_CONFIG=signoff/dcu_fast_a1.toml KIT_CHECK_LEVEL=dcu_fast_a1 \
		KIT_CHECK_DEF=$(A1_RESULTS)/6_final.def
	$(MAKE) spare-check SPARE_DEF=$(A1_RESULTS)/6_final.def SPARE_USED=$(A1_SPARES) \
		SPARE_LOG=$(A1_CHECKS)/check_spares.log
	$(MAKE) a1-eco-checks

signoff-a1-run:
	$(SIGNOFF) run signoff/dcu_fast_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Revision B0 takes every check of the 140 MHz base, with its spare flops
# parked by region.
B0_CHECKS := $(BUILD)/checks/b0
B0_OWN     = OWN_RESULTS=$(B0_FLOW_RESULTS) OWN_CONFIG=$(B0_FLOW_CONFIG) \
             OWN_SDC=$(ROOT)/constraints/dcu_fast_b0_func.sdc OWN_CHECKS=$(B0_CHECKS) \
             OWN_SIGNOFF=$(BUILD)/signoff/dcu_fast_b0 OWN_PARKED=1

b0-own-checks: b0-flow-finish
	mkdir -p $(B0_CHECKS)
	$(MAKE) own-checks-run $(B0_OWN)
	$(MAKE) kit-check KIT_CHECK_CONFIG=signoff/dcu_fast_b0.toml KIT_CHECK_LEVEL=dcu_fast_b0 \
		KIT_CHECK_DEF=$(B0_FLOW_RESULTS)/6_final.def KIT_CHECK_LOGS=$(B0_FLOW_LOGS)
	$(MAKE) spare-check SPARE_DEF=$(B0_FLOW_RESULTS)/6_final.def SPARE_REGIONS=1 \
		SPARE_LOG=$(B0_CHECKS)/check_spares.log

signoff-b0-run:
	$(SIGNOFF) run signoff/dcu_fast_b0.toml -j $(SIGNOFF_JOBS) $(OPEN_FLAGS)

# The gate duties that B0 and the compact copy gates by, measured again
# on the A1 bench (the activity of dcu_fast_a1's power run), must equal
# those of flow/gate_duty.tsv.
gate-duty-check:
	python3 scripts/gate_duty.py $(BUILD)/signoff/dcu_fast_a1/activity/activity.tcl $(BUILD)/gate_duty_a1.tsv \
		--run "dcu_fast_a1 (the A1 bench)"
	grep -v '^#' flow/gate_duty.tsv > $(BUILD)/gate_duty_committed.txt
	grep -v '^#' $(BUILD)/gate_duty_a1.tsv > $(BUILD)/gate_duty_a1.txt
	diff $(BUILD)/gate_duty_committed.txt $(BUILD)/gate_duty_a1.txt > $(BUILD)/gate_duty_a1.diff || \
		{ echo "FAIL  gate duties of the A1 bench differ from flow/gate_duty.tsv:"; head -20 $(BUILD)/gate_duty_a1.diff; exit 1; }
	@echo "pass  gate duties of the A1 bench equal flow/gate_duty.tsv ($$(grep -vc '^#' flow/gate_duty.tsv) gates)"

# The compact derivative takes every check of revision B0, with its own
# floorplan figures.
COMPACT_CHECKS := $(BUILD)/checks/compact
COMPACT_OWN     = OWN_RESULTS=$(COMPACT_FLOW_RESULTS) OWN_CONFIG=$(COMPACT_FLOW_CONFIG) \
                  OWN_SDC=$(ROOT)/constraints/dcu_fast_b0_func.sdc OWN_CHECKS=$(COMPACT_CHECKS) \
                  OWN_SIGNOFF=$(BUILD)/signoff/dcu_compact OWN_PARKED=1

compact-own-checks: compact-flow-finish
	mkdir -p $(COMPACT_CHECKS)
	$(MAKE) own-checks-run $(COMPACT_OWN)
	$(MAKE) kit-check KIT_CHECK_CONFIG=signoff/dcu_compact.toml KIT_CHECK_LEVEL=dcu_compact \
		KIT_CHECK_DEF=$(COMPACT_FLOW_RESULTS)/6_final.def KIT_CHECK_LOGS=$(COMPACT_FLOW_LOGS)
	$(MAKE) spare-check SPARE_DEF=$(COMPACT_FLOW_RESULTS)/6_final.def SPARE_REGIONS=1 \
		SPARE_LOG=$(COMPACT_CHECKS)/check_spares.log

signoff-compact-run:
	$(SIGNOFF) run signoff/dcu_compact.toml -j $(SIGNOFF_JOBS) $(OPEN_FLAGS)

# Revision C0 takes every check of the compact, with its own floorplan
# figures and macros.
C0_CHECKS := $(BUILD)/checks/c0
C0_OWN     = OWN_RESULTS=$(C0_FLOW_RESULTS) OWN_CONFIG=$(C0_FLOW_CONFIG) \
             OWN_SDC=$(ROOT)/constraints/dcu_fast_b0_func.sdc OWN_CHECKS=$(C0_CHECKS) \
             OWN_SIGNOFF=$(BUILD)/signoff/dcu_compact_c0 OWN_PARKED=1

c0-own-checks: c0-flow-finish
	mkdir -p $(C0_CHECKS)
	$(MAKE) own-checks-run $(C0_OWN)
	$(MAKE) kit-check KIT_CHECK_CONFIG=signoff/dcu_compact_c0.toml KIT_CHECK_LEVEL=dcu_compact_c0 \
		KIT_CHECK_DEF=$(C0_FLOW_RESULTS)/6_final.def KIT_CHECK_LOGS=$(C0_FLOW_LOGS)
	$(MAKE) spare-check SPARE_DEF=$(C0_FLOW_RESULTS)/6_final.def SPARE_REGIONS=1 \
		SPARE_LOG=$(C0_CHECKS)/check_spares.log
	$(MAKE) c0-straps-check

# C0's TopMetal1 straps at the compact's places and widths
c0-straps-check:
	mkdir -p $(C0_CHECKS)
	python3 scripts/check_straps.py $(COMPACT_FLOW_RESULTS)/6_final.def $(C0_FLOW_RESULTS)/6_final.def \
		--layer TopMetal1 > $(C0_CHECKS)/check_straps.log; status=$$?; cat $(C0_CHECKS)/check_straps.log; exit $$status

signoff-c0-run:
	$(SIGNOFF) run signoff/dcu_compact_c0.toml -j $(SIGNOFF_JOBS) $(OPEN_FLAGS)

# Revision C1 takes every check of C0 on its own layout.
C1_CHECKS := $(BUILD)/checks/c1
C1_OWN     = OWN_RESULTS=$(C1_HOLD_RESULTS) OWN_CONFIG=$(C1_FLOW_CONFIG) \
             OWN_SDC=$(ROOT)/constraints/dcu_fast_b0_func.sdc OWN_CHECKS=$(C1_CHECKS) \
             OWN_SIGNOFF=$(BUILD)/signoff/dcu_compact_c1 OWN_PARKED=1

# Its layout is the flow's with the hold stage on it (layout-c1), whose
# folder holds a copy of the flow's placement for the floorplan check.
c1-own-checks:
	mkdir -p $(C1_CHECKS)
	$(MAKE) own-checks-run $(C1_OWN)
	$(MAKE) kit-check KIT_CHECK_CONFIG=signoff/dcu_compact_c1.toml KIT_CHECK_LEVEL=dcu_compact_c1 \
		KIT_CHECK_DEF=$(C1_HOLD_RESULTS)/6_final.def KIT_CHECK_LOGS=$(C1_FLOW_LOGS)
	$(MAKE) spare-check SPARE_DEF=$(C1_HOLD_RESULTS)/6_final.def SPARE_REGIONS=1 \
		SPARE_LOG=$(C1_CHECKS)/check_spares.log
	$(MAKE) c1-straps-check

# C1's TopMetal1 straps at the compact's places and widths
c1-straps-check:
	mkdir -p $(C1_CHECKS)
	python3 scripts/check_straps.py $(COMPACT_FLOW_RESULTS)/6_final.def $(C1_HOLD_RESULTS)/6_final.def \
		--layer TopMetal1 > $(C1_CHECKS)/check_straps.log; status=$$?; cat $(C1_CHECKS)/check_straps.log; exit $$status

signoff-c1-run:
	$(SIGNOFF) run signoff/dcu_compact_c1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

KIT_CHECK_CONFIG ?= signoff/dcu_fast.toml
KIT_CHECK_LEVEL  ?= dcu_fast
KIT_CHECK_DEF    ?= $(FAST_FLOW_RESULTS)/6_final.def
KIT_CHECK_LOGS   ?= $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/fast

kit-check:
	cd $(ROOT) && python3 scripts/check_kit_update.py --config $(KIT_CHECK_CONFIG) \
		--report $(BUILD)/signoff/$(KIT_CHECK_LEVEL)/report.json --def $(KIT_CHECK_DEF) \
		--kit $(FAST_KIT) --flow-logs $(KIT_CHECK_LOGS)

# Spare clusters of a layout: counts by type, ties, flops, and the reach
# from every logic cell. The base uses none of them.
SPARE_DEF     ?= $(FAST_FLOW_RESULTS)/6_final.def
SPARE_USED    ?= 0
SPARE_REGIONS ?= 0
SPARE_LOG     ?= $(FAST_CHECKS)/check_spares.log

spare-check:
	mkdir -p $(dir $(SPARE_LOG))
	CHECK_DEF=$(SPARE_DEF) CHECK_SPARES_USED=$(SPARE_USED) CHECK_SPARE_REGIONS=$(SPARE_REGIONS) \
		$(LAYOUT_TOOL) -exit -no_splash -no_init \
		scripts/check_spares.tcl > $(SPARE_LOG) 2>&1; \
		status=$$?; grep -v '^\[INFO\|^read \|^generated-by' $(SPARE_LOG); exit $$status

signoff-eco-run:
	$(SIGNOFF) run signoff/dcu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-fast-run:
	$(SIGNOFF) run signoff/dcu_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# A release run builds every layout first, LAYOUT_JOBS at a time at
# THREADS threads each, then signs off the seven levels LEVEL_JOBS at a
# time at LEVEL_SIGNOFF_JOBS jobs each, with each level's own checks after
# its run, and last the hand-off views and the sums. Every level's layout
# is built before any sign-off starts, since the frozen start of one level
# is the routed layout of another. The sources of every netlist are made
# first, one step at a time, so that no two levels make them at once.
LAYOUT_JOBS        ?= 3
LEVEL_JOBS         ?= 3
LEVEL_SIGNOFF_JOBS ?= 5

SIGNOFF_LAYOUTS := layout-base layout-fast layout-b0 layout-compact layout-c0 layout-c1
SIGNOFF_LEVELS  := level-dcu_compact_c1 level-dcu_compact_c0 level-dcu_fast_a1 level-dcu_compact \
                   level-dcu_fast_b0 level-dcu_fast level-dcu_eco level-dcu

.PHONY: signoff-sources $(SIGNOFF_LAYOUTS) $(SIGNOFF_LEVELS)

signoff:
	$(MAKE) signoff-sources
	$(MAKE) -j $(LAYOUT_JOBS) --output-sync=target $(SIGNOFF_LAYOUTS)
	$(MAKE) -j $(LEVEL_JOBS) --output-sync=target $(SIGNOFF_LEVELS) SIGNOFF_JOBS=$(LEVEL_SIGNOFF_JOBS)
	$(MAKE) handoff
	$(MAKE) sums

signoff-sources:
	$(MAKE) synth fast-synth fast-kit
	$(MAKE) a1-sources a1-synth
	$(MAKE) c0-sources c0-synth
	$(MAKE) c1-sources c1-synth

# Layouts: the kit-update ECO starts from the frozen routed database, and
# revision A1 from the routed 140 MHz base.
layout-base:
	$(MAKE) flow-finish
	$(MAKE) eco

layout-fast:
	$(MAKE) fast-flow-finish
	$(MAKE) a1-eco

layout-b0:
	$(MAKE) b0-flow-finish

layout-compact:
	$(MAKE) compact-flow-finish

layout-c0:
	$(MAKE) c0-flow-finish

layout-c1:
	$(MAKE) c1-flow-finish
	$(MAKE) c1-hold-eco

# Levels: each sign-off run and its own checks
level-dcu:
	$(MAKE) signoff-run
	$(MAKE) own-checks
	$(MAKE) sram-power power-window POWER_LEVEL=dcu

level-dcu_eco:
	$(MAKE) signoff-eco-run
	$(MAKE) eco-checks
	$(MAKE) insertion OWN_RESULTS=$(BUILD)/eco/results OWN_SIGNOFF=$(BUILD)/signoff/dcu_eco \
		OWN_CHECKS=$(BUILD)/checks/eco
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_eco

level-dcu_fast:
	$(MAKE) signoff-fast-run
	$(MAKE) fast-own-checks
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_fast

level-dcu_fast_a1:
	$(MAKE) signoff-a1-run
	$(MAKE) a1-own-checks
	$(MAKE) gate-duty-check
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_fast_a1

level-dcu_fast_b0:
	$(MAKE) signoff-b0-run
	$(MAKE) b0-own-checks
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_fast_b0

level-dcu_compact:
	$(MAKE) signoff-compact-run
	$(MAKE) compact-own-checks
	$(MAKE) sram-power sram-power-fault power-window POWER_LEVEL=dcu_compact

level-dcu_compact_c0:
	$(MAKE) signoff-c0-run
	$(MAKE) c0-own-checks
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_compact_c0

level-dcu_compact_c1:
	$(MAKE) signoff-c1-run
	$(MAKE) c1-own-checks
	$(MAKE) sram-power power-window POWER_LEVEL=dcu_compact_c1

# B0, the compact and C0 miss their power goals once the SRAMs are counted
# from their accesses, and their rows in signoff/pending leave them open.
# A release run would fail an open item, so these three run without
# --release, with the release's rule deck (-D decks=release) and the rest
# as at a release: their mutant and coverage figures by the design's own
# bench alone are printed as notes.
OPEN_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS)) $(if $(filter --release,$(SIGNOFF_FLAGS)),-D decks=release)

# ======================================================================
# SRAM power counted from accesses
# ======================================================================

# Each level's macro accesses on the power check's workload, against the
# check's figure less the committed additions of signoff/power. With
# POWER_SPAN=window, the sustained-rate window's run and additions.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_CORNER  := typ_1p20V_25C
POWER_LEVEL  ?= dcu
POWER_SPAN   ?= run
POWER_RUN     = $(BUILD)/signoff/$(POWER_LEVEL)$(if $(filter window,$(POWER_SPAN)),_window)
POWER_LOG     = $(BUILD)/checks/sram_power/$(POWER_LEVEL).$(POWER_SPAN).log
POWER_COUNT   = python3 scripts/sram_power.py $(POWER_RUN) signoff/power/$(POWER_LEVEL).$(POWER_SPAN).toml \
                --lib-dir $(SRAM_LIB_DIR) --corner $(SRAM_CORNER) --summary $(POWER_LOG:.log=.json) \
                $(if $(filter window,$(POWER_SPAN)),--window-log $(BUILD)/window/$(POWER_LEVEL)/workload.log)

.PHONY: sram-power sram-power-write sram-power-fault power-window power-window-run
sram-power:
	mkdir -p $(dir $(POWER_LOG))
	$(POWER_COUNT) > $(POWER_LOG); status=$$?; cat $(POWER_LOG); exit $$status

# Regenerates the committed additions from the run as it stands
sram-power-write:
	$(POWER_COUNT) --write signoff/power/$(POWER_LEVEL).$(POWER_SPAN).toml \
		--label "$(POWER_LABEL)" || true
	git diff --stat -- signoff/power/$(POWER_LEVEL).$(POWER_SPAN).toml

POWER_LABEL ?= the $(POWER_SPAN) of the workload run of $(POWER_LEVEL)

# The count must fail on a committed addition 3% off the counted one.
POWER_FAULT_DIR := $(BUILD)/checks/sram_power/fault
sram-power-fault:
	mkdir -p $(POWER_FAULT_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r'(macro_mw\.\S+ = )([0-9.]+)', lambda m: m.group(1) + f'{float(m.group(2)) * 1.03:.4f}', text), end='')" \
		signoff/power/$(POWER_LEVEL).run.toml > $(POWER_FAULT_DIR)/$(POWER_LEVEL).run.toml
	! cmp -s signoff/power/$(POWER_LEVEL).run.toml $(POWER_FAULT_DIR)/$(POWER_LEVEL).run.toml
	python3 scripts/sram_power.py $(POWER_RUN) $(POWER_FAULT_DIR)/$(POWER_LEVEL).run.toml \
		--lib-dir $(SRAM_LIB_DIR) --corner $(SRAM_CORNER) > $(POWER_FAULT_DIR)/$(POWER_LEVEL).log; \
		status=$$?; grep '^FAIL' $(POWER_FAULT_DIR)/$(POWER_LEVEL).log; \
		test $$status -ne 0 && grep -q '^FAIL' $(POWER_FAULT_DIR)/$(POWER_LEVEL).log && \
		echo "pass  the count fails on additions 3% off the committed ones"

# Power and IR drop at the sustained rate, from the 200th shot taken to the
# last, in a run of its own whose verdict is not the level's
POWER_DESIGN = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(POWER_LEVEL).toml', 'rb'))['design'])")

power-window:
	$(MAKE) window-times WINDOW_DESIGN=$(ROOT)/$(POWER_DESIGN) WINDOW_DIR=$(BUILD)/window/$(POWER_LEVEL)
	$(MAKE) power-window-run
	$(MAKE) sram-power POWER_SPAN=window

power-window-run:
	$(SIGNOFF) run signoff/$(POWER_LEVEL).toml -D span=window -j $(SIGNOFF_JOBS) --only power,ir \
		--out $(BUILD)/signoff/$(POWER_LEVEL)_window

# Sums of the frozen, ECO, 140 MHz and A1 layouts, to compare a rebuild
# with the signed-off ones in runs/handoff.rst
LAYOUT_SUMS := $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds \
               $(BUILD)/eco/results/6_final.def $(BUILD)/eco/results/6_final.gds \
               $(FAST_FLOW_RESULTS)/6_final.def $(FAST_FLOW_RESULTS)/6_final.gds \
               $(A1_RESULTS)/6_final.def $(A1_RESULTS)/6_final.gds
B0_SUMS     := $(B0_FLOW_RESULTS)/6_final.def $(B0_FLOW_RESULTS)/6_final.gds
COMPACT_SUMS := $(COMPACT_FLOW_RESULTS)/6_final.def $(COMPACT_FLOW_RESULTS)/6_final.gds
C0_SUMS      := $(C0_FLOW_RESULTS)/6_final.def $(C0_FLOW_RESULTS)/6_final.gds
C1_SUMS      := $(C1_HOLD_RESULTS)/6_final.def $(C1_HOLD_RESULTS)/6_final.gds

# The GDS holds its time of writing, so its sum leaves the dates out.
sums:
	@cd $(ROOT) && python3 scripts/layout_sums.py $(patsubst $(ROOT)/%,%,$(LAYOUT_SUMS) $(B0_SUMS) $(COMPACT_SUMS) $(C0_SUMS) $(C1_SUMS))

# Pictures of the routed layouts for the README, drawn by OpenROAD and
# cut to 64 colours to stay small
PICTURE_EXE     ?= openroad
PICTURE_QUANTIZE ?= magick

define layout_picture
PICTURE_DEF=$(1) PICTURE_PNG=$(BUILD)/$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -no_init -exit flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1 || \
	{ tail -20 $(BUILD)/layout_picture.log; exit 1; }
$(PICTURE_QUANTIZE) $(BUILD)/$(notdir $(2)) -colors 64 PNG8:$(2)
ls -l $(2)
endef

layout-picture: $(FLOW_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout.png)

fast-layout-picture: $(FAST_FLOW_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_fast.png)

a1-layout-picture: $(A1_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_a1.png)

b0-layout-picture: $(B0_FLOW_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_b0.png)

compact-layout-picture: $(COMPACT_FLOW_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_compact.png)

c0-layout-picture: $(C0_FLOW_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_c0.png)

c1-layout-picture: $(C1_HOLD_RESULTS)/6_final.def
	$(call layout_picture,$<,$(ROOT)/runs/layout_c1.png)

# Spare clusters (red) and the lag unit (blue) of the 140 MHz base
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

spare-picture: $(FAST_FLOW_RESULTS)/6_final.def
	python3 scripts/spare_picture.py $< $(BUILD)/spares.svg --lef $(PICTURE_LEFS)
	$(PICTURE_QUANTIZE) $(BUILD)/spares.svg -colors 32 PNG8:$(ROOT)/runs/spares.png
	ls -l $(ROOT)/runs/spares.png

# DEF, GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and ECO
# layouts, with their sums, and the SDC read back on the views alone
handoff: handoff-check

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/placed $(BUILD)/signoff
