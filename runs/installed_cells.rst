.. ======================================================================
.. installed_cells.rst    Frozen layout on the installed cell set
.. ======================================================================

=====================================
Frozen layout on the installed cells
=====================================

Until run 11 the synthesis script and the flow barred the five cells that
the kit update will ban, so the frozen layout held none of them and the
kit-update ECO had nothing to replace. At the freeze the update is not
yet released, so the frozen design is now built on the kit as installed.
Synthesis bars only latches, three-state cells, scan flops (which come
from the swap after the floorplan) and the two cells that the layout
platform bars. The flow takes the platform's own list.

1 Room for the update
=====================

The update grows sg13g2_buf_1 (1.92 um) to sg13g2_buf_2 (2.40 um) and
sg13g2_inv_1 (1.44 um) to sg13g2_inv_2 (1.92 um), one site each with the
same origin, and replaces each delay cell (3.84 or 4.32 um) by an
sg13g2_buf_2. ``flow/cell_padding.tcl`` sets one site of padding on the
right of both small cells before every legalization (detailed placement,
the clock tree step and the repair at global routing), and the hand
placement of the cells at the SRAM pins leaves the same site.

The first build (run 12) stopped at detailed placement with
``DPL-0011 Padding check failed (4)``: the hand placement beside each
residual bank had put an sg13g2_inv_1 against a tie cell. With the site
left there too, the flow reached GDS.

2 Sign-off of run 12 (S5)
=========================

The whole sign-off run on run 12 ended with ``SIGNOFF FAIL dcu`` on two
groups:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 313 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_host_47/X 13 (at most 8)
   FAIL  record       12 of 17 items passed, 0 s
           fail setup_slack_ns: 0.6454, recorded as 0.34322 (within 0.167)

The tree builder had left the net behind the second buffer at the
``hclk`` pin unbuffered with 13 registers, over the library's fanout
limit of eight. ``flow/clock_repair.tcl`` now splits any clock net over
the limit by position under buffers of its own before the timing repair
(two buffers here). The record group failed because the layout changed,
and ``runs/signoff.csv`` takes the new figures from the run that signs
off. Every other group passed, DRC with the extra rules and LVS among
them, with setup +0.645 ns at the slow corner and hold +0.050 ns at the
fast corner.

3 Lag loop paths
================

The worst setup paths of the lag loop on run 12, in the flow's own
timing, ended at ``u_lag.u_settle.metric_sum_y`` with 0.87 ns of slack.
Each held one long net on a small driver:

.. code-block:: text

   rebuffer8208/Y (sg13g2_inv_2)   cap 0.211 pF  slew 0.665  delay 0.525
   _66140_/X (sg13g2_or2_1)                      slew 0.092  delay 0.411

The net runs 900 um, from x = 462 um to x = 1,366 um. The registers of
both Y sections (``state``, ``state_decayed``, ``bound``, ``gained_jump``)
were placed in the south-west, at x = 90 to 490 um, while their decay
tables and the settle unit stood east of the residual banks at x = 1,500
to 2,046 um, so each cycle of the loop crossed the die. The X sections
were in the east with their tables.

Three placements that hold the loop in the east were tried in a work
folder of their own. The router's regions are closed to every cell
outside their group, whatever their type, and none of the three could
be used:

.. table:: Lag loop region trials

   ===================================== ====================================================
   Region content                        Result
   ===================================== ====================================================
   4,386 registers, tables and gates     Global routing still 246,487 tracks over after its
                                         first rounds, since the loop logic had to stay out
   1,150 loop registers only             ``GPL-0301``: 100.7% utilization outside the region
   4,386 registers and 13,758 cells of   Global routing failed (``GRT-0116``), 3,533 nets
   logic in front of them (375,456 um2,  across a cut with 3,311 tracks, 36% of the die
   59% of the region)                    over capacity
   ===================================== ====================================================

The fix taken works on the drivers. The repair now keeps 60% of the
library's 2.5 ns slew limit in hand (``SLEW_MARGIN = 60``), so that a
long net gets a buffer or a larger driver. A limit on wire length was
also tried and left out: the repair warned that any limit under 1,472 um
lengthens wire delay (``RSZ-0065``), and the loop's worst slack stayed at
0.86 ns.

.. table:: Lag loop, flow timing at the slow corner

   ========================================== ============ =============
   Figure                                     Run 12       Run 13
   ========================================== ============ =============
   Worst lag loop path (ns)                   +0.874       +1.03
   Worst path of the block (ns)               +0.874       +0.912
   ECO's frozen setup under the new RC (ns)   +0.235       +0.396
   Placed instances (fill aside)              58,783       58,176
   ========================================== ============ =============

The worst path of run 13 runs from ``u_lag.jump_register_y`` in the west
to ``u_lag.u_settle.jump_length`` in the east, ahead of the loop. The Y
sections are still placed in the south-west, so the loop keeps its long
wires. They now have drivers that hold their delay, and the setup margin
that the kit update needs is kept (section 4).

4 Setup margin for the update
=============================

The update adds 10% to the wire capacitance of Metal2 to Metal5. Timed
by the ECO with the updated rules and no repair, the frozen layout of
run 13 keeps +0.396 ns of setup slack, and the ECO's own timing reads
about 85 ps below sign-off's. The margin kept is therefore the frozen
sign-off setup slack itself, with no further setup margin in the flow:
run 13 signs off with the figures of ``signoff_3.rst``.

5 Banned cells in the frozen layout
===================================

The counts below are those of the routed DEF of run 13, which is the
signed-off frozen layout.

.. table:: Cells that the kit update bans

   ======================== ======= ============================================
   Cell                     Count   Origin, by instance name
   ======================== ======= ============================================
   sg13g2_buf_1             4,281   Repair 2,905, scan enable and reset trees
                                    1,084, port buffers 102, others 190
   sg13g2_inv_1             5,006   Synthesis 3,021, repair 1,985
   sg13g2_dlygate4sd1_1     24      Hold repair, one of them a port buffer
   sg13g2_dlygate4sd2_1     37      Hold repair, three of them port buffers
   sg13g2_dlygate4sd3_1     14      Hold repair
   ======================== ======= ============================================

None of the 75 delay cells lies within 50 um of a macro or drives a macro
pin, since the SRAM inputs meet hold by clock skew.
