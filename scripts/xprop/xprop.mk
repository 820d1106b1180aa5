# ----------------------------------------------------------------------
# xprop.mk    Four-state reset check of the layout netlist
# ----------------------------------------------------------------------

XPROP_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(XPROP_SCRIPTS)/../scan_shift/layout_netlist.mk

XPROP_NETLIST ?= $(LAYOUT_NETLIST)
XPROP_WORK    ?= $(CHECKS_DIR)/xprop
XPROP_SEED    ?= 1

# Spare flops parked behind stopped clock gates, by instance name: each
# must still be unknown at the end (make xprop XPROP_PARKED=1)
XPROP_PARKED       ?= 0
XPROP_PARKED_NAMES ?= spare_c[0-9]+_flop_[0-9]+
XPROP_PARKED_LIST  := $(XPROP_WORK)/xprop_parked.svh

# The kit's own cell models, whose tables give X where a real cell's
# output is unknown.
KIT_CELL_MODELS ?= $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

# ======================================================================
# Check
# ======================================================================

.PHONY: xprop
xprop: $(XPROP_NETLIST)
	@test -n "$(if $(value gate_sim),yes)" || { echo "XPROP FAIL: no simulator commands"; exit 1; }
	mkdir -p $(XPROP_WORK)
	rm -f $(XPROP_WORK)/simulation.log
	rm -f $(XPROP_PARKED_LIST)
	if [ "$(XPROP_PARKED)" = 1 ]; then \
		grep -oE '^ *sg13g2_[a-z0-9_]+ ($(XPROP_PARKED_NAMES)) ' $(abspath $(XPROP_NETLIST)) | awk '{print $$2}' | \
		awk 'BEGIN {count = 0} {names[count++] = $$1} END { \
			print "    localparam int PARKED = " count ";"; \
			print "    wire [PARKED-1:0] parked;"; \
			for (position = 0; position < count; position++) print "    assign parked[" position "] = dut." names[position] ".Q;" }' \
			> $(XPROP_PARKED_LIST); \
		grep -q 'PARKED = [1-9]' $(XPROP_PARKED_LIST) || { echo "XPROP FAIL: no parked flops found"; exit 1; }; \
	fi
	printf '%s\n' +define+FUNCTIONAL $(if $(filter 1,$(XPROP_PARKED)),+define+XPROP_PARKED +incdir+$(XPROP_WORK)) \
		$(abspath $(XPROP_NETLIST)) $(KIT_CELL_MODELS) \
		$(SRAM_MODELS) $(XPROP_SCRIPTS)/xprop_tb.sv > $(XPROP_WORK)/files.f
	$(call gate_sim,$(XPROP_WORK),files.f,xprop_tb,$(XPROP_SEED),simulation.log) || \
		echo "Simulator exit code $$?" >> $(XPROP_WORK)/simulation.log
	@grep -q '^Four-state reset:' $(XPROP_WORK)/simulation.log || tail -20 $(XPROP_WORK)/simulation.log
	@sed -n '/^Four-state reset:/,/^XPROP/p' $(XPROP_WORK)/simulation.log
	@grep -q '^XPROP PASS' $(XPROP_WORK)/simulation.log && \
	! grep -q -E '^XPROP FAIL|^ERROR|^Simulator exit code' $(XPROP_WORK)/simulation.log || \
		{ echo "XPROP FAIL: see $(XPROP_WORK)/simulation.log"; exit 1; }

# ======================================================================
# Damaged copy
# ======================================================================

# make xprop XPROP_NETLIST=$(XPROP_WORK)/damaged_reset.v must fail
XPROP_DAMAGED_OUTPUT ?= shot_out_valid

$(XPROP_WORK)/damaged_reset.v: $(LAYOUT_NETLIST) $(XPROP_SCRIPTS)/remove_reset.tcl
	mkdir -p $(@D)
	LEF_FILES="$(CHECK_LEFS)" SCAN_NETLIST=$(abspath $<) TOP=$(TOP) \
	RESET_OUTPUT=$(XPROP_DAMAGED_OUTPUT) DAMAGED_NETLIST=$@ \
	$(LAYOUT_SHELL) $(XPROP_SCRIPTS)/remove_reset.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	grep 'reset removed' $(@:.v=.log)
