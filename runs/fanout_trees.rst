.. ======================================================================
.. fanout_trees.rst    Scan enable and reset trees at placement
.. ======================================================================

===========================
Scan Enable and Reset Trees
===========================

1 Failure
=========

After global placement and the stock repair, ``scan_en`` reached its
6,468 pins through buffer chains up to 54 levels deep, and the core
reset (the output of the test bypass mux) reached its 3,892 reset pins
through 2 to 19 levels. Once the test inputs were left free in the flow,
the repair buffered ``scan_en`` at all, but along chains.

2 Fix
=====

``flow/fanout_trees.tcl`` runs ahead of the repair step. It takes the
repeaters off each net and builds a tree by location: loads are cut in
four while a group spans over 800 um and then into groups of at most
eight, with a buffer on the load nearest the middle of each group. The
first tree still grew to 13 to 31 levels, because the repair's noise
cures added 301 buffers in 242 nets, most of them on the reset tree
(RSZ-9970, 54 nets ahead of reset pins). With the noise cures turned
off in the layout tool's own settings the same repair added 76 buffers.

The table below compares the reset tree before and after.

.. table:: Core reset tree

   ================================== ============ ============ ============
   Step                               Repeaters    Levels       Repair adds
   ================================== ============ ============ ============
   Stock repair                       639          2 to 19      223
   Own tree, noise cures on           610          13 to 31     301
   Own tree, noise cures off          610          5 to 10      76
   ================================== ============ ============ ============

The placed slack with ideal clocks moved from +0.18 ns to -0.32 ns at
the same time, because the setting also changes timing-driven global
placement. The misses are lag loop paths (``u_lag.u_settle.metric_over_y``,
``u_lag.lag_section[1].u_section_x.gain_scaled[13]``) and one bridge read
path, all closed by the repair after the clock tree.

3 Unchecked
===========

The reset recovery slack was checked (4.1 ns at placement). Neither
tree was timed against the tester's scan enable timing, which no
constraint gives.
