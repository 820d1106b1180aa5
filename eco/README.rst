.. ======================================================================
.. README.rst    Kit-update ECO and the metal-only revision A1
.. ======================================================================

================================
Kit update ECO and revision A1
================================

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

5 Revision A1
-------------

Revision A1 is a metal-only change of the routed 140 MHz base (level
``dcu_fast``), made on its spare cells (the Design Specification,
section 9). The A0 sources stay as they are. ``make a1-sources`` copies
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into ``build/a1`` and
applies ``a1/rtl.patch``, ``a1/model.patch`` and ``a1/bench.patch`` in
that order, without fuzz, and the patched model writes the A1 stream
there. ``designs/dcu_fast_a1.json`` names the copies.

The reference model and the bench of the copy give calibration shots
``W[31]``, and the bench's scoreboard also compares the SETTLE field of
every calibration shot with ``W[31]`` directly. The bench adds the run
``+test=calibration``, which sends calibration shots through unsorted
tables, back to back and after gaps, with field starts and underrun
shots among them, and fails unless it has scored at least the counts of
each case that the patched ``tb/README.rst`` lists (section 2.1 of the
copy). The settle run's threshold cases, which used calibration shots to
land on each threshold, use shots with CAL = 0 in the copy. The A1 bench
fails on the A0 RTL (10 of its 12 runs), and the A0 bench fails on the
A1 RTL.

5.1 Netlist patch
~~~~~~~~~~~~~~~~~

The patch is a table of edits in ``a1_edits.tcl``, made at nets that
exist in the base and in the resynthesized A1 netlist. Each role takes
a free spare of its master by distance, and the roles with the least
slack choose first. The edits are given below.

.. table:: Edits of revision A1

   ========================= ========= =======================================
   Role                      Spare     Connections
   ========================= ========= =======================================
   CAL register              flop      D from the hold multiplexer; clock,
                                       scan pins and tied reset as in the base
   Hold multiplexer          mux2      A0 from the CAL register, A1 from
                                       ``lag_word[53]`` (CAL into ``u_lag``),
                                       S from the enable of ``u_lag.u_jump_gate``
   Forced length, 5 bits     or2 (5)   A from the old D net of
                                       ``jump_length[19:16]`` and ``[0]``,
                                       B from the CAL register, X to D
   Forced magnitude          or2       The same for ``metric_over_x``
   ========================= ========= =======================================

A used spare leaves its tie on the reconnected pins only. Unused spares,
the ties and every other cell stay as they are, fill included.

5.2 Routing with the wiring held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router left to itself rewires neighbouring nets and clock trunks. The
stage therefore routes in a scratch session from the patched DEF, in
which every other net is held as special wiring, shape by shape, and
only the changed nets are routed. Their wiring is then spliced into the
patched DEF (``a1_route.tcl``, ``a1_splice.tcl``). Antenna faults may be
cured by metal bridges only, since a diode or a repeater would add a
cell. A spare whose pins the held wiring shuts in is passed over in the
next round, which takes the next spare of its master, and a shut-in
spare diode is passed over in the same way.

Held wiring has no non-default rule, so every clock segment routed under
``CTS_NDR_0`` is covered by a routing obstruction on its layer, widened
by the rule's spacing less the layer's default. The changed nets thus
keep 0.56 um from clock wires on Metal2 and Metal4 and 0.44 um on Metal3
and Metal5. The router reports the held wires against their own
obstructions, so only violations that name a changed net are counted in
the routing session.

5.3 Checks of the stage
~~~~~~~~~~~~~~~~~~~~~~~

``a1_final.tcl`` checks the result's rules, antennas and wiring, extracts
it with the updated rules at 1.12 (slow) and 0.88 (fast) times the
capacitance, and times every changed net at both corners, on the base
and on the result. Before the database is written, every unused spare
gate, diode and tie, and each unused tie's net, is set dont_touch as in
the base. The check of the written database fails on any of them
without it. ``a1_spacing.py`` fails on any changed-net segment that runs
beside a wire of a non-default rule, on the same layer, closer than the
rule's spacing. ``a1_checks.tcl`` compares the result's DEF with the
base's entry by entry and fails on any cell added, removed, moved or
resized, and on any change to a net that was not patched. ``a1_masks.py``
compares the two GDS streams layer by layer and lists the masks that
changed. It fails on any change outside Metal1 to Metal5 and Via1 to
Via4.

5.4 Make targets
~~~~~~~~~~~~~~~~

The targets of the revision are listed below.

=================  ======================================================
Target             Action
=================  ======================================================
``a1-sources``     Patched copies of the A0 sources and the A1 stream
``a1-synth``       The A1 RTL synthesized at 7.143 ns (``files.synth``)
``a1-eco``         The metal-only stage on a copy of the routed base, into
                   ``build/a1/results`` (DEF, GDS, odb, netlist, summary)
``a1-eco-checks``  Cells, held wiring, rules and masks against the base
=================  ======================================================

6 Opening a spare region of revision B0
=======================================

Revision B0 parks its spare flops behind one spare clock gate per
region, with the gate's enable on a low tie of its own. A later
metal-only change that uses a spare flop first opens the flop's region.
``make b0-region-eco`` does this as a dry run on the routed B0 layout,
with the stage of revision A1 and the edits of ``b0_region_edits.tcl``:
a spare inverter whose input stays on its low tie drives the region
gate's enable, and the gate's own tie is left without a load. The
region is named by ``B0_REGION`` (default 5). The result goes to
``build/b0_region/results`` and is copied to the flow variant
``b0_open``, so that the B0 configuration can time it and read its power
with ``signoff run signoff/dcu_fast_b0.toml -D variant=b0_open``. The
dry run is not part of the release. Its figures are in
``runs/power.rst``, section 7.
