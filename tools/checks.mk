# ----------------------------------------------------------------------
# checks.mk    Layout shell and simulator of the gate-level checks
# ----------------------------------------------------------------------

THREADS ?= 4

# Tcl with OpenROAD's commands, on the layout tool's own databases
LAYOUT_SHELL ?= $(or $(LAYPNR),laypnr) -no_init -exit

# Four-state netlist simulation:
# $(call gate_sim,WORK_DIR,FILE_LIST,TOP,SEED,LOG)
# Timing checks stay off, since the cell models carry no delays.
gate_sim = cd $(1) && poppy sim -f $(2) --top $(3) --seed $(4) -nospecify --timescale 1ns/1ps \
	--threads $(THREADS) --build-threads $(THREADS) > $(5) 2>&1
