.. ======================================================================
.. compact.rst    Floorplan trials of the compact derivative
.. ======================================================================

===============================
Compact derivative, dcu_compact
===============================

The compact derivative lays revision B0 (the A1 netlist synthesized at
7.143 ns, 48,697 cells) out in a slot about 15% smaller: a core of 3,914
sites by 355 rows (1878.72 x 1341.90 um) in a die of 1902.72 x 1372.14
um. Every trial ran the flow as a variant of its own (``make
compact-flow-place COMPACT_VARIANT=NAME``), with the settings of
``flow/config_compact.mk`` at the time of the trial. The final layout is
that of trial C10, which is what ``make compact-flow-finish`` builds.

1 Method
========

A trial is judged at global route before any clock tree
(``make compact-screen``, ``scripts/trial_screen.tcl``): the placed
database is routed globally with the flow's layers and adjustments, and
its overflow, congestion report and tightest area are read with the
placement picture of the flow's report folder. Then setup at the slow
corner on global-route parasitics, with ideal clocks, the spare region
gates held open as at sign-off and the SRAM clock pins at their planned
lead of 0.7 ns, is taken by the plan's four path classes:

- lag loop: the lag sections, the settle unit and ``output_settle``
  among themselves, the jump length aside (about 4,000 cells);
- jump length: paths into and out of ``u_lag.u_settle.jump_length``;
- queue gate enables: the GATE pins of both queues' clock gates;
- macro read paths: paths from the twelve SRAM clock pins.

The same script on B0's placement (trial B7's ``3_place.odb``, placed in
the released slot without the lead in its constraints, read with the
same constraints and settings) gives the figures that a trial is held to,
each class within 0.15 ns. ``scripts/channel_cut.py`` counts the nets
whose global-route guides cross north to south cuts of the residual
channel, at its west mouth, every tenth of its length and its east
mouth.

2 Trials
========

Halos are given west and east / north and south of each macro (um); the
channel is the distance between the banks' pin rows. "Corridors" says
whether the corridors between the queues and the residual cluster carry
their soft placement blockages (as in the released slot) or are open to
cells. Free area and density are the global placer's (GPL-1003 and
GPL-1004). Overflow is the screen's final total over gcell edges, with
the largest horizontal and vertical overflow of one edge.

.. table:: Floorplan trials at global route, setup by class (ns)

   ===== ======= ======= ========== ========= ======= =========== ====== ====== ====== ======
   Trial Halos   Channel Corridors  Free mm²  Density Overflow    Lag    Jump   Gates  Reads
   ===== ======= ======= ========== ========= ======= =========== ====== ====== ====== ======
   B0    40/40   200     blocked    1.349     0.62    0           -0.660 -0.426 +3.523 +0.347
   C1    10/20*  120     blocked    0.978     0.86    6 (1 H)     -0.550 -0.450 +3.976 +0.364
   C2    10/20*  140     blocked    0.977     0.86    1 (1 V)     -1.019 -0.713 +3.122 +0.361
   C3    10/20*  140     open       1.030     0.81    5 (2 V)     -0.757 +0.014 +3.207 +0.362
   C4    10/20*  140     open (a)   1.326     0.63    31 (3 H)    -0.948 -0.777 +2.976 +0.364
   C5    15/20   140     open       1.309     0.64    19 (3 V)    -0.237 +0.129 +3.996 +0.361
   C6    20/20   140     open       1.291     0.65    73 (4 H)    -0.461 +0.047 +3.587 +0.363
   C7    20/20   140     blocked    1.091     0.76    2 (1 V)     -0.217 +0.068 +3.485 +0.361
   C8    20/20   140     50% (b)    1.191     0.70    2,711       -14.52 -0.859 +1.345 +0.363
   C10   20/20   140     blocked    1.091     0.76    2 (1 V)     -0.217 +0.068 +3.485 +0.361
   ===== ======= ======= ========== ========= ======= =========== ====== ====== ====== ======

(a) Corridors open and the macro placer's soft halos taken off.
(b) Corridors as partial blockages of at most 50% cell density.

\* Trials C1 to C4 ran with a fault in ``flow/macro_place.tcl``: the
script, which the stock macro placement step sources into its own scope,
set variables named ``halo_x`` and ``halo_y`` in database units, so the
stock step passed halos of 10,000 and 20,000 um to the macro placer,
which then soft-blocked up to 78 um round each macro and left the cells
0.81 to 0.86 of the free rows. The variables were renamed before C5, and
B0's placement rebuilt with the changed scripts had the same DEF sum
(``3af61a8e``) as B7's.

- C1: the 120 um channel of the plan's table overflowed on Metal3 at the
  channel's west mouth, where 407 nets crossed (B0: 329 at its west
  mouth, 227 at its middle, 197 at its east mouth). The channel was
  derived anew from B0's counts (Design Specification, section 11.2):
  140 um.
- C2: the channel cleared, but the lag loop was 0.36 ns and the jump
  length 0.29 ns worse than B0's, with the cells at 86% of the free rows.
- C3: the corridors opened to cells; 5 edges overflowed, in the gap
  between the lower banks (20 um wide).
- C4: the macro placer's soft halos taken off as well
  (``MACRO_SOFT_HALOS = 0``, kept in ``flow/macro_surroundings.tcl`` and
  set by no level): 31 edges overflowed beside the cluster, and the lag
  loop was 0.29 ns worse than B0's.
- C5: with the halos passed correctly and 15 um side halos (a 30 um gap
  between the banks of a row), 67 nets crossed the upper gap against
  about 90 tracks, and its north mouth and the cluster's upper corners
  overflowed (19 edges). Timing was the best of all trials.
- C6: 20 um side halos cleared the gaps, but with the corridors open the
  wires between west and east had to cross rows of cells, and the
  corridor north-east of the cluster overflowed (73 edges).
- C7: the corridors blocked again as in the released slot, with 20 um
  halos and the 140 um channel: 2 edges of one track each on Metal4,
  where the TopMetal1 straps' via stacks leave 8 tracks in a gcell
  (x 1587 and 1717 um, y 500 um, in the settle unit's cells of the east
  column); 0.1% of the die above 100%. Every class is within 0.15 ns of
  B0's or better: lag loop +0.443, jump length +0.494, gate enables
  -0.038 and reads +0.014 ns against B0. C7 was taken forward.
- C8: the corridors as partial blockages of 50% density (a working copy
  of the script, not kept) broke placement: 2,711 overflowed edges and a
  lag loop of -14.5 ns.

The two edges left in C7 were not cleared before the clock tree. B0's
own flow global route after the clock tree and repair ended with 18
overflowed edges and routed clean; the compact's ended with 14 (C9) and
18 (C10), and the detailed router ended at 0 violations in both.

3 Routed trials
===============

C9 is C7 routed, with one fix. With 355 rows the last Metal5 VDD strap
of the core grid falls on the core's top rail, where its own TopVia1
arrays, clipped by the TopMetal1 straps' ends, stood off those of the
rail's via stacks by a fraction of a cut: the router reported 28 "Cut
Short" markers on TopVia1 in C7's routed layout, all on VDD at y =
1357 um. ``flow/pdn_edge_vias.tcl`` (POST_PDN_TCL of the compact) takes
the 7 doubled arrays off; the rail's stacks join strap, rail and
TopMetal1 there. C9's router ended at 0 violations.

C9's whole sign-off (run K1) failed on two items: ``record`` (no row
yet) and ``electrical``: ``shot_out_ready`` met logic with no buffer.
The clock repair had taken the port's buffer away to gain time on its
path (the port's input budget is 4.2 ns). C10 puts a buffer back on any
input port whose buffer the repair took (``PORT_BUFFERS_KEPT``,
``flow/clock_repair.tcl``): one, on ``shot_out_ready``. C10's placement
and screen are those of C7.

.. table:: Routed and signed-off figures, B7 against the compact

   =============================== ===================== =====================
   Figure                          B7 (dcu_fast_b0)      C10 (dcu_compact)
   =============================== ===================== =====================
   Die (um)                        2075.04 x 1496.88     1902.72 x 1372.14
   Die area (um²)                  3,106,086             2,610,800 (-15.9%)
   Core (um)                       2051.04 x 1466.64     1878.72 x 1341.90
   Utilization at the floorplan    54.77%                65.35%
   Halos, channel (um)             40, 200               20, 140
   Cell area at sign-off (um²)     996,274               981,823
   Wire length (um)                3,720,880             3,301,954
   Power, bench workload (mW)      17.17                 17.38
   Setup, slow corner (ns)         +0.345                +0.562
   Hold, fast corner (ns)          +0.080                +0.028
   Insertion, slow / fast (ns)     2.553 / 1.105         2.586 / 1.080
   SRAM lead, slow (ns)            1.050 to 1.333        0.912 to 1.331
   Static IR drop                  0.06%                 0.09%
   Spares                          1,136 of 62,770       949 of 61,313
                                   (1.81%)               (1.55%)
   Spare reach (um)                146.5                 147.2
   Spare flop regions              8                     6 (8 to 17 flops)
   =============================== ===================== =====================

The compact's figures come from its whole sign-off, run K2 (``signoff
run signoff/dcu_compact.toml -D variant=c10 --record``: SIGNOFF PASS,
30 checks passed, DRC with the kit's extra rules and LVS clean), and
its own checks on K2's parasitics: insertion and SRAM lead (``make
insertion``), the floorplan and scan check, the scan shift through all
eight chains (7 x 879 core flops, 103 on ``hclk``), the four-state reset
(every control output and ``scan_out`` known, 67 of 67 parked flops
unknown), the kit update's banned cells and rules, and the spare check
(all passed). B7's are those of ``runs/README.rst``.

Power is 0.20 mW above B7's and 0.62 mW inside the goal of 18.0 mW. Hold
is thinner than B7's: the worst hold path runs from the port
``ahb_hwdata[14]`` to ``u_host_bridge.host_wdata[14]`` (+0.028 ns in K2,
+0.007 ns in C9's run K1), whose budget counts from the mean ``hclk``
register arrival while that register is clocked later than the mean;
every register to register hold path keeps at least +0.148 ns at the
fast corner. Setup is 0.217 ns better than B7's, the lag loop being
shorter in the smaller die.

The layout of C10 has the sums ``fc43ab5b`` (DEF) and ``9db6d5d5`` (GDS,
dates left out).
