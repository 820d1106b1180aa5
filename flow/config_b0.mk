# ----------------------------------------------------------------------
# config_b0.mk    Layout flow settings of revision B0, 140 MHz grade
# ----------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_fast.mk

# The grade's constraints, and from global placement on the spare flop
# regions' gates held open for timing (dcu_spare_regions.sdc)
export SDC_FILE        = $(PROJECT_DIR)/constraints/dcu_fast_b0_func.sdc
export DESIGN_SDC_FILE = $(SDC_FILE)

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The spare flops are parked behind one spare clock gate per region of
# about this many clusters (spare_cells.tcl).
export SPARE_REGION_CLUSTERS = 8

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree builder sizes each cell to its load, so buf_4 lets the tree
# below the taps shrink where the slew allows. With buf_2 as well, run
# B6 drew no less power than B5 and lost 34 ps of hold.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Gate clock pins are light loads, so a leaf may gather its eight sinks
# from a wider span.
export CTS_CLUSTER_DIAMETER = 150

# A copy of a gate costs one more gate clock pin and its feed on every
# cycle, and saves gated wire only on the cycles that the gate passes.
# A gate whose duty in the bench workload is below 20% is therefore
# copied only past the idle span (um). The duty of each gate is that of
# run F9 (A0) and, equal to six digits, of the A1 bench in release run R4
# (gate_duty.tsv, written by scripts/gate_duty.py; make gate-duty-check).
export CLOCK_GATE_DUTY      = $(FLOW_DIR)/gate_duty.tsv
export CLOCK_COPY_DUTY      = 0.2
export CLOCK_IDLE_GATE_SPAN = 1000
