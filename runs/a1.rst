.. ======================================================================
.. a1.rst    Revision A1 on the routed 140 MHz base
.. ======================================================================

=====================================
Revision A1, the metal-only change
=====================================

Run D7 is the metal-only stage of revision A1 (``make a1-eco``) on the
routed base of run F9, after the fixes of review findings R-1, R-3, R-4
and R-5 (``doc/design_review.rst``, section 5). Sign-off run M2 judged its
layout. M1 was the same sign-off on the layout of dry run D6 and was
stopped once the fixes changed the stage. It had passed the lock,
design, size, structure, crossings and frozen (7 of 7) groups by then.

1 The stage
===========

The stage took two rounds. In the first, the router found no way into
the outputs of ``spare_c06_or2_2_0`` and ``spare_c07_or2_2_0``, which the
base's wires had shut in, and the second passed over both. The spares
used and their distances from the pins they serve are given below
(``build/a1/results/a1_summary.txt``).

.. table:: Spares used by A1 (D7)

   ========== ====================== ========= ==============
   Role       Spare                  Place um  Distance (um)
   ========== ====================== ========= ==============
   mux        spare_c27_mux2_2_0     413, 890  115.4
   cal        spare_c27_flop_0       402, 890  11.3
   or_mox     spare_c02_or2_2_1      1105, 301 4.0
   or_jl0     spare_c04_or2_2_0      548, 735  16.4
   or_jl19    spare_c06_or2_2_1      485, 573  63.6
   or_jl18    spare_c04_or2_2_1      525, 724  29.0
   or_jl17    spare_c07_or2_2_1      485, 633  105.3
   or_jl16    spare_c00_or2_2_0      508, 456  202.7
   ========== ====================== ========= ==============

Routing held 63,416 nets (561,167 segments and 480,067 vias) and 6,557
obstructions that keep the clock wires' spacing rule, and routed the 23
changed nets, 3,756.4 um of wire, in 4.6 s of detailed routing with no
violation and no antenna fault. The longest new net is the CAL
register's output, 1,405.1 um to the six OR gates and the next flop of
its chain. The stage's own timing of the changed nets, at 1.12 times the
capacitance (slow) and 0.88 times (fast), is given below for the worst
four.

.. table:: Changed nets, stage's own timing (D7)

   ======================= ========= ========== ========= ==========
   Net                     Setup     Setup      Hold      Hold
                           base (ns) A1 (ns)    base (ns) A1 (ns)
   ======================= ========= ========== ========= ==========
   ``net16671`` (D of
   ``metric_over_x``)      +0.950    +0.631     +0.449    +0.527
   ``lag_word[53]``        +0.918    +0.737     +0.214    +0.187
   ``_026350_`` (D of
   ``jump_length[0]``)     +1.166    +0.909     +0.509    +0.604
   ``_032572_``            +1.463    +1.236     +0.526    +0.612
   ======================= ========= ========== ========= ==========

The block's worst setup on the same extraction is +0.490 ns on A1 and
+0.489 ns on the base, on a path that A1 does not touch. No new path
needed a hold detour or a spare buffer.

2 Stage checks
==============

``make a1-eco-checks`` passed. It printed:

.. code-block:: text

   pass  outline, rows, tracks, pins, blockages and supply wiring unchanged
   pass  via definitions of the base unchanged (0 added)
   pass  no cell added, removed, moved or resized, fill included
   pass  every held net's connections and wiring exactly as in the base
   pass  no changed-net segment within the non-default spacing of a ruled wire
   pass  router, antenna, wiring and dont_touch checks of the result
   pass  only Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 changed, all within the allowed metal and via layers

The layer-by-layer comparison of the A1 GDS with the base's found Metal2
to Metal5 and Via1 to Via4 changed, 396 via placements changed, and no
cell placed or drawn differently. Activ, GatPoly, Cont, the wells and
implants, Metal1, TopVia1 and TopMetal1 are unchanged, so A1 needs new
masks for those eight layers alone.

3 Sign-off
==========

M2 gave the figures below, against those of the base (F9).

.. table:: Sign-off of A1 against the base

   ============================== ============ ============
   Figure                         F9 (base)    M2 (A1)
   ============================== ============ ============
   Setup, slow corner (ns)        +0.497       +0.499
   Hold, fast corner (ns)         +0.118       +0.118
   Power, bench workload (mW)     23.5         23.5
   Cells added, removed, resized  ..           0, 0, 0
   and moved                                   and 0
   Nets rerouted (frozen check)   ..           23
   DRC markers, extra rules too   0            0
   Verdict                        30 passed,   30 passed,
                                  record       record
   ============================== ============ ============

Both runs failed only the record: F9 because ``signoff.csv`` held F5's
figures (setup +0.651 ns, 21.6 mW, 1.0077e+06 um2 of cells), and M2
because it had no row for the level. ``signoff.csv`` now holds the
figures of F9 and M2, written by ``scripts/record_signoff.py``. M2's
mutant check caught every drawn mutant (100%, and 100% in control logic)
with the A1 bench and the extra bench, its coverage was 100% of lines and
99.6% of branches, and its equiv check proved the patched layout equal
to the A1 netlist. The setup of A1 is 1.2 ps above the base's, since its
worst path, ``bound_decayed`` to ``metric_sum_x`` in the lag loop, is
one that A1 does not touch. Its power is 0.02 mW above the base's.

The classes of the lag loop that the plan names, and the two classes
that A1 loads, were timed on M2's and F9's slow parasitics by
``scripts/path_classes.tcl``. They are given below.

.. table:: Path classes at the slow corner, sign-off parasitics

   ================================================ ========= =========
   Class                                            F9 (ns)   M2 (ns)
   ================================================ ========= =========
   ``bound_decayed`` to ``metric_sum_x`` (worst)    +0.496    +0.498
   ``bound_decayed`` to ``metric_over_x`` (via OR)  +0.950    +0.626
   ``jump_length`` to ``output_settle`` (cycle 4)   +0.798    +0.796
   ``output_settle`` to ``decay_factor`` (index)    +0.861    +0.861
   ``lag_word`` to ``jump_register_y`` (CAL load)   +0.956    +0.772
   ================================================ ========= =========

4 Own checks
============

The own checks passed on the A1 layout. The core clock's insertion delay
is 2.497 ns at the slow corner and 1.060 ns at the fast one, and the
SRAM clock lead 1.035 to 1.295 ns, read on M2's parasitics. The scan
shift flushed all eight chains (7 x 880 or 881 core flops and 103 fabric
flops, the same lengths as the base, with the CAL register, the spare
flop ``spare_c27_flop_0``, as flop 588 of chain 1).
The four-state reset left no control output unknown. The spare check
found 8 spares in use (one flop, one multiplexer and six OR gates), and
the kit check no banned cell and the updated rules at all three corners.
