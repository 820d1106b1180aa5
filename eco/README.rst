.. ======================================================================
.. README.rst    Kit-update ECO of the frozen layout
.. ======================================================================

==============
Kit update ECO
==============

The kit update is applied to Echinus-DCU as an ECO on the frozen routed
database. The frozen RTL, constraints and flow scripts stay as they are,
and ``make eco`` starts each time from the database that the flow left in
``build/flow``. The update is written from the installed kit into
``build/eco/kit`` at run time, and no kit file is kept in the repository.

1 What the update changes
-------------------------

The release bans five cells: sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1,
sg13g2_dlygate4sd3_1, sg13g2_buf_1 and sg13g2_inv_1. The frozen design is
built on the kit as installed, so it holds all five, and the ECO replaces
every one of them.

The release also raises the capacitance per unit length of Metal2 to Metal5
by 10%. The placement RC (``setRC.tcl``) changes as in the table below, in
fF/um. The signal and clock values are averages over the routing layers,
which carry nearly all of the capacitance on Metal2 to Metal5, so they rise
by the same 10%.

=========  =========  =========
Layer      Before     After
=========  =========  =========
Metal2     0.1691     0.1860
Metal3     0.1828     0.2011
Metal4     0.1665     0.1831
Metal5     0.0857     0.0943
signal     0.1731     0.1904
clock      0.1448     0.1593
=========  =========  =========

In the extraction rules (``IHP_rcx_patterns.rules``), the coupling and fringe
values of every pattern table of a wire on Metal2 to Metal5 are multiplied by
1.10, which changes 865 rows. Resistance, Metal1 and the top metals are
unchanged. Sign-off reads the updated rules at all three corners, as
``signoff/dcu_eco.toml`` states.

2 ECO round
-----------

The script ``eco.tcl`` reads the frozen database with the updated RC and
extracts it with the updated rules at the slow and fast corners, with
sign-off's factors of 1.12 and 0.88 on the capacitance. It then works in
this order:

1. The banned cells are barred, and every banned instance is swapped in
   place: sg13g2_buf_1 for sg13g2_buf_2 and sg13g2_inv_1 for
   sg13g2_inv_2, each one site wider with the same origin, into the site
   that the frozen placement left free on its right. No allowed cell has
   a delay cell's footprint, so each delay cell becomes an sg13g2_buf_2,
   which is narrower, and hold repair adds back what delay is missing.
2. Fill is removed and an incremental global route is opened.
3. Slew, capacitance and fanout are repaired, then setup and hold at both
   corners. No logic cone is rebuilt and no buffer is removed.
4. Every unchanged cell is locked, so that legalization moves only new and
   resized cells.
5. The wires of every net whose cells were added, resized, moved or
   rewired are removed. The global route is closed and the router finishes
   those nets.
6. Fill without decap cells is placed again and the supplies are connected.

The repair works to the limits. Setup is repaired with no margin, because
the ECO's own timing reads about 85 ps below sign-off's. Hold is repaired
to 0.03 ns, because after rerouting the ECO's own hold read 18 ps above
sign-off's (run E1). The frozen flow's 0.1 ns hold margin is not used:
at E1 it added 665 buffers that no limit asked for.

The layout tool's own repair options, which keep its repair from moving
cells, are set in ``tools/eco_tool.tcl``. The GDS is streamed from the DEF
with the flow's own script and the kit's layer table, as in the flow's final
step.

3 Results
---------

The ECO ran on the frozen layout of sign-off run S8, which release 1.1
rebuilds (RTL of commit 614bd48, outline and pins frozen at release 1.0).
Its own summary (``build/eco/work/eco_summary.txt``) lists what each
banned cell became:

.. table:: Banned instances and their replacements

   ======================== ======= ================
   Banned cell              Count   Replaced by
   ======================== ======= ================
   sg13g2_buf_1             4,646   sg13g2_buf_2
   sg13g2_inv_1             5,406   sg13g2_inv_2
   sg13g2_dlygate4sd1_1     20      sg13g2_buf_2
   sg13g2_dlygate4sd2_1     12      sg13g2_buf_2
   sg13g2_dlygate4sd3_1     18      sg13g2_buf_2
   ======================== ======= ================

The changes to the 59,309 frozen instances (fill aside) are given below,
each class with its cause (``make eco-checks`` and the summary).

.. table:: Changed and added cells

   ============================== ======= ============================================
   Class                          Count   Cause
   ============================== ======= ============================================
   Resized in place               10,089  Banned cell swapped into its free site
   Resized and moved              15      Banned cell at a row's end beside a macro
                                          halo or the core edge, where the padding
                                          site lies outside the row
   Added hold buffers             116     Hold under 0.03 ns once the delay cells
                                          lost their delay and the larger drives
                                          sped up their paths
   Added antenna diodes           2       The router's antenna repair on
                                          rerouted nets
   Added by design or setup       0       No slew, load, fanout or setup miss
   repair
   Removed                        0
   ============================== ======= ============================================

The ECO rerouted the 13,765 nets of the swapped, added and rewired cells.
Its kept share is 99.97% (59,294 of 59,309 instances at their frozen
locations), against the required 95%, and no banned instance is left.

The slacks before and after the repair are given below. The first three
columns are the ECO's own timing, with the updated rules, and the last is
the sign-off command's.

.. table:: Slack through the ECO (ns)

   ==================== ============ ============ ============ ============
   Figure               Frozen, new  Swapped, no  ECO          ECO,
                        RC           repair                    sign-off
   ==================== ============ ============ ============ ============
   Setup, slow corner   +0.033       -0.025       +0.217       +0.319
   Hold, fast corner    +0.085       -0.046       +0.087       +0.082
   ==================== ============ ============ ============ ============

The swapped column times the frozen wires with the new pins, before any
rerouting. The swapped delay cells take hold below zero, which the hold
repair brings back to its margin, and the repair's resizing recovers the
setup that the new RC took. The frozen layout signs off with setup
+0.356 ns and hold +0.077 ns (run S8). The ECO's own timing reads about
0.1 ns below sign-off's on setup, so no setup margin is added. The
runs of the ECO are recorded in ``runs/eco.rst``.

4 Make targets
--------------

Both targets are listed below.

===============  =====================================================
Target           Action
===============  =====================================================
``eco``          Writes the updated kit copy, runs the ECO on a copy of
                 the frozen database, and writes ``6_final`` odb, DEF,
                 netlist, SPEF and GDS into ``build/eco/results``
``eco-checks``   Compares the ECO's DEF with the frozen one, prints the
                 counts, and fails if under 95% of the frozen instances
                 keep their location or if any banned instance is left
===============  =====================================================

The repair margins (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) and the kept
share (``ECO_KEEP_SHARE``) can be set on the make command line.
