# ----------------------------------------------------------------------
# scan_shift.mk    Scan shift simulation through every chain
# ----------------------------------------------------------------------

SCAN_SHIFT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SCAN_SHIFT_SCRIPTS)/layout_netlist.mk

SCAN_SHIFT_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_SHIFT_WORK    ?= $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_SEED    ?= 1

# Cell models from the Liberty file, with a clock gate of our own
CELL_LIBERTY ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS  := $(SCAN_SHIFT_WORK)/sg13g2_cells.v

$(CELL_MODELS): $(CELL_LIBERTY) $(SCAN_SHIFT_SCRIPTS)/cell_models.tcl
	mkdir -p $(@D)
	CELL_LIBERTY=$< CELL_MODELS=$@ yosys -q -c $(SCAN_SHIFT_SCRIPTS)/cell_models.tcl \
		> $(SCAN_SHIFT_WORK)/cell_models.log 2>&1 || { tail -20 $(SCAN_SHIFT_WORK)/cell_models.log; exit 1; }

# ======================================================================
# Check
# ======================================================================

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_NETLIST) $(CELL_MODELS)
	@test -n "$(LAYOUT_SHELL)" -a -n "$(if $(value gate_sim),yes)" || { echo "SCAN SHIFT FAIL: no simulator commands"; exit 1; }
	mkdir -p $(SCAN_SHIFT_WORK)
	rm -f $(SCAN_SHIFT_WORK)/scan_chains.svh $(SCAN_SHIFT_WORK)/simulation.log
	LEF_FILES="$(CHECK_LEFS)" SCAN_NETLIST=$(abspath $(SCAN_SHIFT_NETLIST)) TOP=$(TOP) \
	SCAN_TABLE=$(SCAN_SHIFT_WORK)/scan_chains.svh \
	$(LAYOUT_SHELL) $(SCAN_SHIFT_SCRIPTS)/scan_chains.tcl > $(SCAN_SHIFT_WORK)/scan_chains.log 2>&1 || \
		{ tail -20 $(SCAN_SHIFT_WORK)/scan_chains.log; echo "SCAN SHIFT FAIL: chains not traced"; exit 1; }
	grep -E '^(FAULT|Scan flops|Chain|Structure)' $(SCAN_SHIFT_WORK)/scan_chains.log | head -40
	printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_SHIFT_WORK) \
		$(abspath $(SCAN_SHIFT_NETLIST)) $(CELL_MODELS) $(SCAN_SHIFT_SCRIPTS)/sg13g2_slgcp_1.v \
		$(SRAM_MODELS) $(SCAN_SHIFT_SCRIPTS)/scan_shift_tb.sv > $(SCAN_SHIFT_WORK)/files.f
	$(call gate_sim,$(SCAN_SHIFT_WORK),files.f,scan_shift_tb,$(SCAN_SHIFT_SEED),simulation.log) || \
		echo "Simulator exit code $$?" >> $(SCAN_SHIFT_WORK)/simulation.log
	@grep -q '^Scan shift:' $(SCAN_SHIFT_WORK)/simulation.log || tail -20 $(SCAN_SHIFT_WORK)/simulation.log
	@sed -n '/^Scan shift:/,/^SCAN SHIFT/p' $(SCAN_SHIFT_WORK)/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_WORK)/simulation.log && \
	! grep -q -E '^SCAN SHIFT FAIL|^ERROR|^Simulator exit code' $(SCAN_SHIFT_WORK)/simulation.log || \
		{ echo "SCAN SHIFT FAIL: see $(SCAN_SHIFT_WORK)/simulation.log"; exit 1; }

# ======================================================================
# Damaged copies
# ======================================================================

# make scan-shift SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_WORK)/damaged_swap.v
# must fail, and so must damaged_cut.v.
$(SCAN_SHIFT_WORK)/damaged_%.v: $(LAYOUT_NETLIST) $(SCAN_SHIFT_SCRIPTS)/damage_chain.tcl
	mkdir -p $(@D)
	LEF_FILES="$(CHECK_LEFS)" SCAN_NETLIST=$(abspath $<) TOP=$(TOP) SCAN_DAMAGE=$* SCAN_DAMAGED=$@ \
	$(LAYOUT_SHELL) $(SCAN_SHIFT_SCRIPTS)/damage_chain.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	grep '^Scan data of' $(@:.v=.log)
