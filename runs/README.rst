.. ======================================================================
.. README.rst    Layout runs of Echinus-DCU
.. ======================================================================

=======================
Echinus-DCU Layout Runs
=======================

The runs take the netlist with two lag sections per axis (47,947 cells,
6,186 registers) from the floorplan to a routed and filled GDS. Every run
used four threads. Setup is the worst slack at the slow corner and hold
the worst slack at the fast corner, both as the flow reports them on its
own parasitics. The routed layout is shown in ``layout.png``.

1 Run table
===========

The runs that decided something are listed below, each with its record.

.. table:: Runs

   === ================== ========== ======== ========= ======== === ======= ========== ================
   Run Stage reached      Setup (ns) TNS (ns) Hold (ns) Overflow DRC Antenna Area (um2) Record
   === ================== ========== ======== ========= ======== === ======= ========== ================
   1   detailed placement -0.29      -1.21    n/a       n/a      n/a n/a     1,798,621  fanout_trees.rst
   2   clock tree         +0.34      0.00     +0.100    n/a      n/a n/a     n/a        clock_tree.rst
   3   clock tree         +0.57      0.00     +0.101    n/a      n/a n/a     n/a        clock_tree.rst
   4   GDS                +0.64      0.00     +0.08     24       0   0       1,892,904  global_route.rst
   5   GDS                +0.61      0.00     +0.07     1        0   0       1,890,858  global_route.rst
   === ================== ========== ======== ========= ======== === ======= ========== ================

Run 5 is the current database. Its placed setup slack was -0.32 ns
(TNS -1.58 ns) with ideal clocks, within the 0.42 ns that 5% of the
period allows. Area is that of every cell and macro, and the routed
utilization is 62% of the core (54% at the floorplan). The whole flow
took 48 s of tool time and 78 s of wall time.

2 Routed figures
================

The figures of run 5 are listed below. Insertion delay and the SRAM
clock lead come from the project's own insertion check on the final
DEF with the extracted SPEF at the slow corner.

.. table:: Run 5

   =========================================== ==================
   Figure                                      Value
   =========================================== ==================
   Core clock insertion delay, all pins        2.037 ns
   Host clock insertion delay, all pins        1.217 ns
   Residual bank clock lead over their flops   1.06 to 1.11 ns
   Input queue clock lead (low, high)          0.76, 0.55 ns
   Output queue clock lead (low, high)         0.50, 0.41 ns
   Global route overflow                       1 edge, free tracks
   Router violations, antenna violations       0, 0
   sg13g2_dlygate4sd1_1, sd2_1, sd3_1          0, 0, 0
   sg13g2_buf_1, sg13g2_inv_1                  0, 0
   =========================================== ==================

3 Sign-off comparison
=====================

The sign-off command's slack, electrical and clocks groups were run on
the routed DEF of runs 4 and 5. Its figures, with its own extraction and
one corner a session, are compared with the flow's below.

.. table:: Flow against sign-off, run 5

   ================================ ========== ==========
   Figure                           Flow       Sign-off
   ================================ ========== ==========
   Setup, slow corner (ns)          +0.61      +0.460
   Hold, fast corner (ns)           +0.07      +0.077
   Hold, slow corner (ns)           n/a        +0.205
   Setup, shift mode, slow (ns)     n/a        +26.80
   Port register skew (ns)          n/a        0.291
   Clock slew at typical (ps)       n/a        62
   ================================ ========== ==========

All three groups passed on run 5. On run 4 the clocks group failed on
one item, ``port_skew/func/slow_1p08V_125C/hclk``: 0.551 ns against
0.500 ns, with ``u_host_bridge.u_acknowledge_sync.stage2`` at 0.432 ns
against a mean of 0.983 ns. The host clock's registers without a gate
now wait behind two buffers at its pin, as in the core, which brought
the port skew to 0.291 ns. The flow reads setup 0.15 ns better than
sign-off at the slow corner, so that margin should be kept.

4 Open items
============

The clock pins of both queue pairs, and the high half of the input
queue, come 0.41 to 0.55 ns before the flops around them, short of the
0.7 ns that the specification asks. Their hold is met, with a margin of
at least 0.07 ns, but partly by hold buffers. Each queue gate is fed by
two or three buffers from the nearest point of the trunk, and the flops
that the queues share with the rest of the logic start at 1.6 ns, so
the lead needs those flops later or the branches shorter
(``clock_tree.rst``).
