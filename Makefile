# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of Echinus-DCU
# ----------------------------------------------------------------------

ROOT  := $(abspath .)
BUILD := $(ROOT)/build

include tools/tools.mk
include tools/checks.mk
include flow/views.mk
include eco/eco.mk
include scripts/scan_shift/scan_shift.mk
include scripts/xprop/xprop.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
PLACED_DEF   := $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_ODB   := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_V     := $(BUILD)/placed/$(TOP).v

# Mutants joined the CI groups once the bench passed, and coverage at
# the RTL freeze.
CI_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: all ci model-test bench place placed-netlist equiv-placed early early-eco layout-picture \
        floorplan-check signoff signoff-run signoff-eco-run insertion own-checks handoff sums clean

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

floorplan-check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=$(FLOW_CONFIG) $(LAYOUT_TOOL) -exit -no_splash -no_init \
		scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
		status=$$?; tail -20 $(BUILD)/check_floorplan.log; exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

ci: model-test bench rate-sections place equiv-placed early early-eco floorplan-check

# ======================================================================
# Sign-off
# ======================================================================

signoff-run:
	$(SIGNOFF) run signoff/dcu.toml -j $(SIGNOFF_JOBS)

# Own checks on the routed layout: insertion delay and SRAM clock lead,
# the scan shift through every chain and the four-state reset
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

insertion:
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		$(LAYOUT_TOOL) -exit -no_splash -no_init scripts/check_insertion.tcl \
		> $(BUILD)/check_insertion_$$corner.log 2>&1; status=$$?; \
		grep -v '^\[INFO\|^read ' $(BUILD)/check_insertion_$$corner.log | sed -n '/^corner /,$$p'; \
		test $$status -eq 0 || exit $$status; \
	done

own-checks: flow-finish
	$(MAKE) floorplan-check
	$(MAKE) insertion
	$(MAKE) scan-shift LAYOUT_DB=$(FINAL_ODB) CHECKS_DIR=$(BUILD)/checks/final
	$(MAKE) xprop LAYOUT_DB=$(FINAL_ODB) CHECKS_DIR=$(BUILD)/checks/final

signoff-eco-run:
	$(SIGNOFF) run signoff/dcu_eco.toml -j $(SIGNOFF_JOBS)

# The kit-update ECO starts from the frozen routed database.
signoff: flow-finish
	$(MAKE) signoff-run
	$(MAKE) own-checks
	$(MAKE) eco
	$(MAKE) signoff-eco-run
	$(MAKE) eco-checks
	$(MAKE) handoff
	$(MAKE) sums

# Sums of the frozen and ECO layouts, to compare a rebuild with the
# signed-off ones in runs/handoff.rst
LAYOUT_SUMS := $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds \
               $(BUILD)/eco/results/6_final.def $(BUILD)/eco/results/6_final.gds

# The GDS holds its time of writing, so its sum leaves the dates out.
sums:
	@cd $(ROOT) && python3 scripts/layout_sums.py $(patsubst $(ROOT)/%,%,$(LAYOUT_SUMS))

# Picture of the routed frozen layout for the README, drawn by OpenROAD
PICTURE_EXE ?= openroad

layout-picture: $(FLOW_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_PNG=$(ROOT)/runs/layout.png QT_QPA_PLATFORM=offscreen \
		$(PICTURE_EXE) -no_init -exit flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1 || \
		{ tail -20 $(BUILD)/layout_picture.log; exit 1; }

# DEF, GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and ECO
# layouts, with their sums, and the SDC read back on the views alone
handoff: handoff-check

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/placed $(BUILD)/signoff
