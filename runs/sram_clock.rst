.. ======================================================================
.. sram_clock.rst    SRAM clock lead over the surrounding flops
.. ======================================================================

================
SRAM Clock Lead
================

The macros' input hold (0.95 to 1.00 ns at the slow corner) is met by
clocking every SRAM at least 0.7 ns before the flops that launch into it
or capture from it. All figures below come from the project's insertion
check and from timing on the final DEF with the flow's extracted SPEF,
setup and lead at the slow corner and hold at the fast one.

1 Cause (run 6)
===============

Run 6 is the flow of the present scripts, unchanged, in a work folder of
its own. Its leads on the queues were shorter than those of run 5:

::

   FAIL  u_in_queue.u_ram_hi.u_macro clocked at 1.052 ns, 0.426 ns before its 70 flops (first at 1.478)
   FAIL  u_in_queue.u_ram_lo.u_macro clocked at 0.841 ns, 0.637 ns before its 90 flops (first at 1.478)
   FAIL  u_out_queue.u_ram_hi.u_macro clocked at 1.194 ns, 0.397 ns before its 88 flops (first at 1.591)
   FAIL  u_out_queue.u_ram_lo.u_macro clocked at 1.113 ns, 0.478 ns before its 88 flops (first at 1.591)

The earliest neighbours were few. On the input queue they were
``read_pending``, ``head_valid`` and ``issue_gap[1:0]``, and on the
output queue ``read_pending`` and ``head_valid``, each behind a gate of
two registers (``u_gate_state``, ``u_gate_issue_gap``). The tree builder
puts no buffer below a gate with that few sinks, so these flops came
0.3 ns before the rest (74 registers in the design are clocked straight
from their gate, at 1.46 to 1.65 ns, against a median of 1.90 ns for
those behind two levels of the tree). The macros' own branch also carried two stages that delay it
without need. The last buffer of each queue branch stood beside the
gate, where it drives almost nothing, and the tree builder added a
buffer between the gate and the two clock pins:

::

   0.575  clock_trunk_3/X         (trunk, centre)
   0.746  clock_queue_15/X        (beside the gate)
   0.916  u_in_queue.u_gate_ram.u_icg_part1/GCLK
   1.052  clkbuf_0__00602__part1/X  -> u_in_queue.u_ram_hi.u_macro/A_CLK

2 Fix
=====

``flow/clock_tree.tcl`` now does three things before the tree builder
runs. The changes were applied in this order.

1. Every gate that clocks a neighbour of an SRAM and has no more than
   one leaf of registers (8) gets two sg13g2_buf_8 behind it
   (``CLOCK_PAD_STAGES``) and is left out of the tree builder's nets.
   This applied to 7 gates (run 7).
2. The queue gates drive their macro's clock pins themselves, without a
   tree. The buffers of a queue branch stand between the trunk and the
   gate, none at the gate, so a branch of 1,155 um has one buffer at its
   middle instead of two (run 8).
3. The gates whose registers neighbour a queue wait behind one more
   buffer at their tap (``CLOCK_QUEUE_STAGES``), each buffer driving at
   most 8 gates. Applied to the residual banks' neighbours too (run 9),
   it added 313 hold buffers elsewhere and left 0.021 ns of hold at
   sign-off, and the banks lead by 1.0 ns without it. With a single
   buffer for each quadrant (run 10) one buffer drove 9 gates, which
   failed the fanout limit at sign-off (run 11 splits them).

The output queue's high half is now clocked through this path:

::

   0.559  clock_trunk_17/X        (trunk, centre)
   0.757  clock_queue_27/X        (middle of the branch)
   0.977  u_out_queue.u_gate_ram.u_icg_part1/GCLK -> u_out_queue.u_ram_hi.u_macro/A_CLK

3 Results
=========

The leads, insertion delays and hold buffers of the runs are compared
below. Hold buffers into a macro are the repair's buffers in the fan-in
of its data, address and control pins.

.. table:: SRAM clock lead (ns) and hold buffers

   ================================ ====== ====== ====== ====== ====== ======
   Figure                           Run 6  Run 7  Run 8  Run 9  Run 10 Run 11
   ================================ ====== ====== ====== ====== ====== ======
   Input queue, low half            0.637  1.074  1.055  1.140  1.226  1.150
   Input queue, high half           0.426  0.808  0.808  0.894  0.978  0.905
   Output queue, low half           0.478  0.794  0.791  1.110  1.011  1.019
   Output queue, high half          0.397  0.664  0.756  1.092  0.987  0.989
   Residual banks, worst            0.990  0.998  1.003  1.013  1.028  1.018
   Core insertion delay             2.006  2.028  2.012  2.292  2.209  2.138
   Hold buffers into the macros     190    131    64     0      0      0
   Hold buffers in all              424    430    373    686    466    378
   ================================ ====== ====== ====== ====== ====== ======

The hold buffers into the macros were 41, 17, 103 and 29 on the input
queue's high and low halves and the output queue's high and low halves
in run 6, and none on the banks. In run 8 the 64 left sat on the DIN
bits driven by ``input_word`` and ``result_low``/``result_high``, whose
lead was 0.84 to 0.92 ns at the slow corner but less after the derates.
Run 11 has none, and no delay cell, sg13g2_buf_1 or sg13g2_inv_1 was
placed in any run.

The timing of the runs is given below, from the flow's parasitics and
from the sign-off command's slack, clocks and electrical groups run on
each routed DEF through a copy of the configuration in the run's folder.

.. table:: Timing (ns)

   ============================== ====== ====== ====== ====== ====== ======
   Figure                         Run 6  Run 7  Run 8  Run 9  Run 10 Run 11
   ============================== ====== ====== ====== ====== ====== ======
   Setup, slow, flow              +0.90  +0.75  +0.75  +0.89  +0.82  +0.52
   Hold, fast, flow               +0.070 +0.093 +0.082 +0.038 +0.072 +0.079
   Setup, slow, sign-off          n/a    n/a    +0.622 +0.719 +0.719 +0.343
   Hold, fast, sign-off           n/a    n/a    +0.075 +0.021 +0.055 +0.069
   Hold, slow, sign-off           n/a    n/a    +0.181 +0.263 +0.297 +0.243
   Port register skew, sign-off   n/a    n/a    0.334  n/a    0.335  0.318
   Clock slew at typical (ps)     n/a    n/a    52     n/a    52     53
   ============================== ====== ====== ====== ====== ====== ======

Slack passed at sign-off on runs 8 to 11 and clocks on runs 8, 10 and
11. Electrical passed on run 11 and failed on run 10 for the fanout of
one buffer. Run 11 read:

::

   PASS  slack        42 of 42 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 177 s
   figures: period_ns=8.333 setup_slack_ns=0.34322 hold_slack_ns=0.068686

4 Open items
============

Setup at sign-off fell from 0.72 ns (run 10) to 0.34 ns (run 11). The
worst path of run 11 runs from ``u_lag.lag_section[1].u_section_y.state_decayed[10]``
to ``u_lag.u_settle.metric_sum_y[15]``, and both ends are clocked as in
run 10. Its data path is 0.32 ns longer, with one sg13g2_a22oi_1 at
0.73 ns that the repair did not size up. The change of tree only
reshuffles the repair on these paths, so that margin moves from run to
run. The capture flop sits behind a gate of its own with no buffer
below it (``u_lag.u_settle.u_metric_gate.u_icg_part3``) and comes early.

The slow and fast parasitics come from the one model that the kit's
extraction rules hold. Sign-off was run only for slack, clocks and
electrical; the other groups, the DRC and the antenna checks of the
GDS were not run on these layouts.
