.. ======================================================================
.. c1.rst    Layout trials and sign-off of revision C1
.. ======================================================================

================================
Revision C1, dcu_compact_c1
================================

Revision C1 lays the C1 netlist (C0's RTL with the queue bypass and the
residual node reuse, synthesized at 7.143 ns, 49,733 cells in the
synthesis log) out on C0's floorplan and settings (trial D4): the
compact's core of 3,914 sites by 355 rows, its pins and TopMetal1 straps,
and C0's seven macros, corridors and lead constraints
(``flow/config_c1.mk``). Every trial ran as a flow variant of its own and
was judged with ``make c1-screen`` against C0's placement read by the
same script.

1 Screen at global route
========================

The screen is C0's (``c0.rst``, section 1) with one more class, the
paths into the residual banks' enable registers, where C1's reuse
compare ends. C0's placement (D4) was read again with it.

.. table:: Placement at global route, setup by class (ns), against D4

   ===== ================================ ======== ====== ====== ====== ====== ======== =========
   Trial Change                           Overflow Lag    Jump   Gates  Reads  Enables  Wire (um)
   ===== ================================ ======== ====== ====== ====== ====== ======== =========
   D4    C0, for reference                0        -0.405 +0.132 +4.370 +0.519 +2.414   4,342,644
   G1    C0's settings                    6        -0.406 -0.359 +4.305 +0.515 +1.081   4,274,157
   ===== ================================ ======== ====== ====== ====== ====== ======== =========

G1 met D4 in the lag loop, the queue gate enables and the macro read
paths, and the reuse compare kept +1.081 ns into the bank enables. The
jump length class was 0.49 ns worse. The placer had mirrored the
units: the distortion unit stood at x 1,543 to 1,889 um, by the shot
outputs, and the lag sections at x 20 to 1,730 um (median 265 um), where
D4 has the distortion unit by the shot inputs (x 13 to 421 um) and the
lag sections to the east (median 1,668 um). Its wire length was 2.5%
lower at global placement (2,988,130 against 3,063,342 um) and 1.6%
lower at global route. Six gcell edges overflowed by one track
(Metal2, Metal4, Metal5), against none in D4.

2 Routed trials
===============

G1 was routed at four threads beside the G2 attempt: no router
violation, +0.42 ns of setup in the flow's own report. Its sign-off run
K4 passed every check (SIGNOFF PASS, 31 checks, setup +0.183 ns, hold
+0.019 ns), but the own insertion check failed at the slow corner:

.. code-block:: text

   core_clk   6833 clock pins, insertion 0.530 to 2.748 ns, mean 1.981 ns
             latest u_lag.lag_section[1].u_section_x.gained_jump[12]$_DFF_P_/CLK
   FAIL  core_clk insertion delay 2.748 ns, limit 2.70 ns

The latest sink sits behind a copy of its lag section's entry gate,
whose duty on the bench (0.079) is below 20%, so it was copied only
where its loads spread past the idle span of 1,000 um. That copy drove
0.087 pF (0.52 ns, with a slew of 0.55 ns) into a buffer of 0.44 ns.
The mirrored lag sections spread over about 1,400 um, twice D4's
central span.

G2 tried to hold the units to their sides of the data flow with
placement fences (the distortion unit in the west 32% of the core, the
lag sections in the east 79%). The placer refused before global
placement, since fences reserve their rows for their own cells:

.. code-block:: text

   [ERROR GPL-0303] Region top-level has no free row area for its instances.

Fences large enough for these units leave the rest of the logic too
little room, so they were not pursued.

G3 kept G1's placement and copied low-duty gates at a span of 600 um
(``CLOCK_IDLE_GATE_SPAN``): 85 gate copies against G1's 44. The
insertion delay fell to 2.536 ns (slow) and 1.096 ns (fast), and the
SRAM leads stayed above 0.7 ns. Its sign-off timing run (parasitics,
slack, clocks) gave +0.212 ns of setup and one hold miss:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.003962 ns (at least 0), shot_in_data[11] to input_word[11]$_DFF_P_/D

The flow repairs hold with both corners loaded, and there the port
budgets' reference arrival takes the slow corner's latency, so an input
port path that passes in the flow can miss at sign-off's fast corner
(0.798 ns for its reference register). The hold stage
``eco/hold_eco.tcl`` (``make c1-hold-eco``) loads the fast corner alone,
extracts as sign-off does, repairs hold to 0.03 ns and routes the new
cells only. On G3 it added 150 buffers and moved no cell, with no router
violation or antenna fault, and took the stage's own hold from -0.016 to
+0.129 ns in 45 s. The result, G3h, is C1's layout.

3 Sign-off and the comparison with C0
=====================================

K5 is the whole sign-off run of G3h (``signoff run
signoff/dcu_compact_c1.toml --record``), with every group, DRC with the
kit's extra rules among them. It passed 30 checks and failed the mutant
check alone, whose run could not build the bench with the access probe:

.. code-block:: text

   error run: the bench does not build: %Error: tb/dcu_access_probe.sv:25:17: Can't find definition of 'u_out_queue' in dotted scope/variable: 'dut.u_out_queue'

The mutant run flattens the design, so the probe's hierarchical names
into the top do not exist there. The probe now counts in the SRAM
masters, bound to the macro models, which both builds keep, and it
catches the same two faults. K6, the whole run after that
change (``--record``, 51 minutes), gave SIGNOFF PASS with 31 checks and
the same figures as K5: setup +0.212 ns, hold +0.112 ns, power 16.80 mW,
IR drop 0.05%, DRC with the extra rules and LVS clean, the planted bypass
and host-read faults caught by their benches, and mutants 30 of 30 and 20
of 20 in control logic with the extra benches (93.3% and 100% by the
design's own bench alone, which binds at a release, where
``u_out_queue.bypass_take`` stuck at 0 and the reset mutant of
``u_core_reset_sync.stage1`` survive, since neither shows at a port). C1's own checks on G3h
passed: floorplan and scan check, insertion and SRAM lead, scan shift
through all eight chains, the four-state reset (64 of 64 parked flops
unknown, every control output known), the spare check and the strap
check (63 straps, ends within 0.41 um). The hand-off views were built and
read back (``handoff.rst``).

The accesses of each macro on the bench workload are given below, from
the count of K3 and K5 (millions a second, whole run).

.. table:: SRAM accesses by macro, C0 against C1

   ============================== ================ ================= ==============
   Macro                          C0 writes/reads  C1 writes/reads   C1 count (mW)
   ============================== ================ ================= ==============
   Input banks, each of two       5.55 / 5.55      5.55 / 5.55       0.631
   Output macro                   11.10 / 11.10    0 / 0             0.012
   Residual banks, each of four   0.95 / 11.10     0.95 / 1.25       0.130
   ============================== ================ ================= ==============

C1's figures are compared with C0's below (K3 for C0's timing and cells,
P2 and W2 for its power).

.. table:: Revision C1 against C0

   ================================ ===================== =====================
   Figure                           C0 (D4)               C1 (G3h)
   ================================ ===================== =====================
   Synthesized cells (sign-off)     49,517                49,726
   Cell area at sign-off (um2)      1,005,294             1,004,240
   Wire length (um)                 3,612,727             3,453,928
   Power, whole run (mW)            19.90                 16.80
   SRAM class of it, counted (mW)   4.84                  1.83
   Clock tree ahead of the gates    2.56                  2.91
   Clock gates                      0.93                  0.98
   Tree behind the gates            1.65                  1.41
   Flip-flops                       4.29                  4.21
   Logic, buffers and inverters     4.49                  4.38
   Power, sustained (mW)            47.33                 36.52
   Setup, slow corner (ns)          +0.413                +0.212
   Hold, fast corner (ns)           +0.109                +0.112
   Insertion, slow / fast (ns)      2.534 / 1.089         2.538 / 1.097
   SRAM lead, slow (ns)             0.802 to 1.182        1.000 to 1.374
   Static IR drop, whole run        0.05%                 0.05%
   Spares                           997 of 62,053         896 of 62,530
                                    (1.61%)               (1.43%)
   Spare flop regions               7 (71 flops)          8 (64 flops)
   ================================ ===================== =====================

The power by class comes from ``scripts/power_classes.tcl`` and
``scripts/power_table.py`` on each layout with the instance power of P2
and K5, with the SRAM class counted from the accesses. The SRAM class
fell by 3.01 mW, of which the output macro gives 1.61 mW and the reuse
1.40 mW, close to the plan's 1.65 and 1.41 mW. The tree ahead of the
gates rose by 0.35 mW with C1's 85 gate copies, and the tree behind the
gates fell by 0.24 mW.

Setup at global route was by class as in section 1. K5's worst setup
path is in the lag loop, from
``u_lag.lag_section[0].u_section_x.state[5]`` to its ``state_decayed[15]``
(+0.212 ns). The worst hold path is +0.112 ns at the fast corner.
