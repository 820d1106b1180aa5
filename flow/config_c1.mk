# ----------------------------------------------------------------------
# config_c1.mk    Layout flow settings of revision C1
# ----------------------------------------------------------------------

# C0's floorplan and settings (trial D4): the compact's outline, pins and
# straps, C0's seven macros, lead constraints and corridors.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_c0.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The same core of 3,914 sites by 355 rows. The synthesized cells
# (750,372 um2) and the seven macros (655,343 um2) fill 55.8% of it at
# the floorplan (Design Specification, section 13).
export CORE_UTILIZATION = 55.8


# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# C1's lag sections spread over about 1,400 um (runs/c1.rst, trial G1),
# and a copy of a low-duty gate serving loads up to 1,000 um apart drove
# 0.087 pF, which took the core clock's insertion delay to 2.748 ns.
# Copies of such gates serve at most 600 um here.
export CLOCK_IDLE_GATE_SPAN = 600
