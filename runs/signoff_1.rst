.. ======================================================================
.. signoff_1.rst    First whole sign-off run of the routed design
.. ======================================================================

=====================
First whole sign-off
=====================

The first whole run of the sign-off command took 26.7 minutes on ten
cores, on the routed layout of commit 02ca72c (47,939 cells). It ended
with ``SIGNOFF FAIL``, with 26 checks passed and four failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 34 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], shot_in_data[54], ...
   FAIL  sdc          19 of 21 items passed, 257 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns ...
   FAIL  rtl          7 of 8 items passed, 844 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dcu: run once with --record, and commit it

None of the four came from the layout. ``ahb_htrans[0]`` is not needed to
tell a transfer from IDLE and BUSY, and input bits 63:54 are reserved, so
both are listed with their reasons. The scan ports had budgets only for
the shift mode, and now have their functional ones. ``hresetn`` is
asserted asynchronously and released on ``hclk``, which is an
asynchronous reset in the RTL, so ``design.json`` no longer calls it
synchronous. The record needs a run with ``--record``.

Every other check passed, among them DRC with the extra rules, LVS,
routing, antennas, crossings, equivalence and gate simulation. The main
figures are below.

.. table:: Figures of the first run

   ================================== ==============
   Figure                             Value
   ================================== ==============
   Setup slack, slow corner, func     +0.460 ns
   Hold slack, fast corner            +0.077 ns
   Setup slack, shift, slow           +26.80 ns
   Clock slew at typical              62 ps
   Port register skew                 0.291 ns
   Power on the workload              18.33 mW
   Static IR drop                     0.04%
   Placed cells                       59,115
   Utilization, routed                62.2%
   Mutants caught (all, control)      26 of 30, 19 of 20
   Line and branch coverage           100%, 99.6%
   ================================== ==============

The IR drop is that of straps fed along their whole length, which is how
the chip's TopMetal2 grid joins them. It does not include the chip grid's
own drop. The mutant survivors were answered with better tests in the
bench afterwards.
