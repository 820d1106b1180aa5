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
sg13g2_dlygate4sd3_1, sg13g2_buf_1 and sg13g2_inv_1. The frozen design was
built with all five barred, so it contains none of them, and the ECO has no
cell to swap.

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
extracts it with the updated rules at the slow and fast corners. It then
works in this order:

1. The banned cells are barred, and any banned instance is swapped in place
   for the smallest allowed buffer or inverter. A delay cell has no allowed
   cell of its footprint, so it becomes a buffer, and hold repair adds the
   delay back.
2. Fill is removed and an incremental global route is opened.
3. Slew, capacitance and fanout are repaired, then setup and hold at both
   corners. The margins are those of the frozen flow, none for setup and
   0.1 ns for hold. No logic cone is rebuilt and no buffer is removed.
4. Every unchanged cell is locked, so that legalization moves only new and
   resized cells.
5. The wires of every net whose cells were added, resized, moved or
   rewired are removed. The global route is closed and the router finishes
   those nets.
6. Fill without decap cells is placed again and the supplies are connected.

The layout tool's own repair options, which keep its repair from moving
cells, are set in ``tools/eco_tool.tcl``. The GDS is streamed from the DEF
with the flow's own script and the kit's layer table, as in the flow's final
step.

3 Results
---------

The figures below come from the sign-off command. The frozen design under
the new RC was timed without any repair, to show what the update costs.

=================================  ===========  ===========  =========
Figure                             Frozen, old  Frozen, new  ECO
                                   kit          kit
=================================  ===========  ===========  =========
Setup slack, slow corner (ns)      0.343        0.110        0.098
Hold slack, fast corner (ns)       0.069        0.071        0.117
Cells added                        --           --           665
Cells resized                      --           --           0
Cells moved or removed             --           --           0
Nets rerouted                      --           --           3,235
Banned instances                   0            0            0
=================================  ===========  ===========  =========

The update costs about 0.23 ns of setup slack and no limit is broken. Hold
repair adds 665 buffers, most of them ahead of scan data inputs, because the
repair times the shift paths with the test inputs free, as the flow does, and
these paths were under the 0.1 ns margin. Every one of the 58,848 frozen
instances (fill aside) stays at its frozen location, against the required
95%. The whole sign-off of ``signoff/dcu_eco.toml`` passed on the ECO
database (``SIGNOFF PASS dcu_eco``, 30 checks, ``runs/eco.rst``).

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
