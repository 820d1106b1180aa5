.. ======================================================================
.. power.rst    Power recovery of the 140 MHz grade, revision B0
.. ======================================================================

======================================
Power recovery, revision B0
======================================

Revision B0 lays out the A1 netlist anew to bring the 140 MHz grade's
power on the bench workload from 23.5 mW (F9) to at most 20.0 mW. The
final layout (trial B7, flow variant ``b0``) draws 17.17 mW at sign-off.
Every trial started from the A1 netlist synthesized at 7.143 ns and ran
the flow to GDS or to the clock tree at four threads, each as a flow
variant of its own (``make b0-flow-finish B0_VARIANT=NAME`` with its
settings on the command line).

1 Method
========

Power figures come from sign-off's own power run of the bench workload
(typical corner, extracted parasitics, 7.143 ns), which writes the power
of every instance. ``scripts/power_classes.tcl`` sorts the instances of
a layout into classes by walking the clock network from ``core_clk`` and
``hclk``: the hand-built trunk, H-tree, SRAM branches and delay stages,
the tree builder's cells ahead of every gate (below the quadrant taps),
its cells behind a gate, and the cells whose every sink is a spare flop.
``scripts/power_table.py`` adds up sign-off's instance power by class. A
tree cell counts as toggling on every cycle when its internal power is
at least 90% of that of the busiest cell of its size.

The screen at the clock tree stage runs the same classes in the open
timer on the placement parasitics of the clock tree stage, with the pin
activity of F9's sign-off power run. A tree cell takes the activity of
the nearest gate above it, a copy of a gate that of its original, and a
stopped region nothing. The screen reads the clock nets' switching power
low, since its parasitics are not routed ones: sign-off read 1.96 mW
more than the screen on F9, 1.17 mW on B1 and 0.57 to 0.82 mW on the
later trials.

2 Where F9's power goes
=======================

The split of F9 is below (sign-off power run on the rebuilt F9 layout,
whose sums equal those of release 1.2, 23.466 mW).

.. table:: F9 by class, 23.47 mW

   ====================================================== ====== ====== ====== ======== =========
   Class                                                  Cells  mW     Share  Internal Switching
   ====================================================== ====== ====== ====== ======== =========
   Tree cells ahead of the gates, below the taps          369    6.58   28.0%  3.94     2.63
   Tree cells of the spare flops' branches                60     0.98   4.2%   0.72     0.26
   Hand-built trunk, H-tree, branches and delay stages    55     1.22   5.2%   0.61     0.61
   Clock gates                                            664    1.71   7.3%   1.65     0.06
   Tree cells behind the gates                            2,060  1.72   7.3%   1.20     0.52
   Flip-flops                                             6,188  4.21   18.0%  3.76     0.45
   Spare flip-flops                                       78     0.48   2.0%   0.48     0.00
   Logic                                                  37,159 2.61   11.1%  1.07     1.54
   Data buffers and inverters                             12,639 1.91   8.2%   0.41     1.50
   SRAM macros                                            8      2.04   8.7%   2.04     0.00
   ====================================================== ====== ====== ====== ======== =========

By the activity rule, 361 of the 369 cells ahead of the gates, all 60
spare branch cells and 27 of the 55 hand-built cells toggle on every
cycle: 421 tree cells at 7.48 mW, every one a buf_8 (346 + 49) or a
buf_16. None of the 2,060 cells behind the gates does. With the 664 gate
clock pins (1.71 mW) and the hand-built cells (1.22 mW) the every-cycle
network is 10.4 mW, 44% of the block.

Two facts of F9 set the levers. Of its 664 gates, 382 are copies made by
region, and on the bench workload 255 of the 282 gates of the RTL pass
fewer than one cycle in ten (192 fewer than one in a hundred), from the
gates' clock pin activity in the same run (``flow/gate_duty.tsv``,
written by ``scripts/gate_duty.py``). A copy adds a gate clock pin and
its feed on every cycle and saves gated wire only on the cycles it
passes. The free tree leaves that reach the 78 spare flops carried one
or two sinks each (13 of the 18 leaves of one quadrant's free net had
one sink).

3 Levers
========

Each lever of the plan was given the figure below before the first
trial, from F9's classes and the Liberty internal energy of the buffers
(buf_4 about half of buf_8 per edge). These are estimates. Together they
reach well beyond the 3.5 mW needed, so the plan was not extended.

.. table:: Levers and their estimated gain

   ================================================= =============== ======================================
   Lever                                             Estimate (mW)   Basis
   ================================================= =============== ======================================
   Every-cycle tree: buf_4 leaves, wider leaves      about 2         half the internal power of 3.94 mW
   Every-cycle tree: no copies of idle gates         about 2         about 350 fewer gate pins (0.9 mW)
                                                                     and their feed
   Spare flops' clock, parked by region              about 1.4       0.98 mW of branches, 0.48 mW of pins
   Gated tree sized to its load                      under 0.5       1.72 mW, mostly at low duty
   Delay stages (queue and free stages)              about 0.2       27 every-cycle hand-built cells
   Margins (hold and slew)                           not estimated   hold buffers are not a class of
                                                                     their own
   ================================================= =============== ======================================

4 Trials
========

The trials are listed below. Setup and hold are sign-off's, insertion
and SRAM lead the own check's on sign-off parasitics at the slow corner.
Runs B2 and B3 stopped at the clock tree stage.

.. table:: Trials of revision B0

   ==== ========================================= ====== ======== ======== ======== ========= ======== ===========
   Run  Change                                    Screen Sign-off Setup    Hold     Insertion SRAM     Result
                                                  (mW)   (mW)     (ns)     (ns)     (ns)      lead (ns)
   ==== ========================================= ====== ======== ======== ======== ========= ======== ===========
   F9   Release 1.2 base                          21.51  23.47    +0.497   +0.118   2.495     1.035    base
   B1   Spare regions, buf_2 and buf_4 in the     19.04  20.21    +0.312   +0.101   2.717     1.186    insertion
        tree
   B2   B1 with leaves over 200 um                18.77  n/a      n/a      n/a      n/a       n/a      stopped
   B3   B1 with idle gates copied past 700 um     16.78  n/a      n/a      n/a      n/a       n/a      stopped
   B4   B3 with leaves over 150 um, idle span     16.34  17.16    +0.339   +0.066   2.582     1.049    passes
        1000 um
   B5   B4 without the queue stage                16.35  16.92    +0.391   +0.080   2.569     0.661    SRAM lead
   B6   B5 without buf_2                          16.35  16.93    +0.390   +0.114   2.564     0.672    SRAM lead
   B7   B4 without buf_2 (the layout of B0)       16.42  17.17    +0.345   +0.080   2.553     1.050    passes
   ==== ========================================= ====== ======== ======== ======== ========= ======== ===========

B1 was the first trial with small tree cells, and was routed and timed
at sign-off before any screen was trusted (DR-30). It saved 3.3 mW, but
its insertion rose from 2.495 to 2.717 ns against the cap of 2.7 ns. The
latest register, ``u_in_queue.head_low[31]``, sat behind three buf_4
levels of the tap's tree, the queue stage and its own tree (buf_16 and a
buf_2 leaf), a gate copy and two levels behind it. B1 also had 744 gates
(462 copies) against F9's 664, since its placement spread the gates'
registers further.

B3 and B4 copy a gate whose bench duty is below 20% only past an idle
span. In B4 that took the copies from 462 to 46 and the gates from 744
to 328, the tap nets' sinks from 727 to 321 and their tree cells from
295 to 126. With fewer copies, fewer gates have eight registers or
fewer beside an SRAM, so the pad stages behind such gates went from 13
gates in F9 to 3 (34 hand-built cells in B7 against 55). Fewer and shallower branches also brought the insertion down
to 2.582 ns, below F9's margin case. B2's wider leaves alone saved
little, since larger leaf loads took larger cells.

B5 and B6 left the queue stage out (lever 4). The input queue's upper
macro then led its registers by 0.661 and 0.672 ns, below the 0.7 ns that
the macros' input hold needs, so the stage stays. B6 showed that buf_2
saves no power against buf_4 here (16.93 against 16.92 mW) and that the
hold slack is 34 ps better without it, so B7 is B4 without buf_2.

The gated tree was left to the tree builder (lever 3): its 1,697 cells
draw 1.61 mW in B7, mostly at low duty, and the goal was met without it.
The hold and slew margins (lever 5) were kept, since B7's hold slack at
sign-off is +0.080 ns against a flow margin of 0.15 ns.

5 Result
========

The class table of B7 against F9 is below (power check of B7c, the
whole sign-off of B7, which passed every check but the record, since
``runs/signoff.csv`` had no row for the level yet).

.. table:: B7 against F9 by class

   ====================================================== ====== ====== ====== ====== =======
   Class                                                  F9     F9 mW  B7     B7 mW  Change
                                                          cells         cells         (mW)
   ====================================================== ====== ====== ====== ====== =======
   Tree cells ahead of the gates, below the taps          369    6.58   178    2.88   -3.70
   Tree cells of the spare flops' branches                60     0.98   70     0.00   -0.98
   Hand-built trunk, H-tree, branches and delay stages    55     1.22   34     1.07   -0.15
   Clock gates                                            664    1.71   328    0.85   -0.86
   Spare region clock gates                               0      0.00   8      0.02   +0.02
   Tree cells behind the gates                            2,060  1.72   1,697  1.61   -0.11
   Flip-flops                                             6,188  4.21   6,189  4.14   -0.07
   Spare flip-flops                                       78     0.48   80     0.01   -0.47
   Logic                                                  37,159 2.61   37,012 2.58   -0.03
   Data buffers and inverters                             12,639 1.91   12,465 1.98   +0.07
   SRAM macros                                            8      2.04   8      2.04   0.00
   Total                                                         23.47         17.17  -6.30
   ====================================================== ====== ====== ====== ====== =======

By the activity rule, 173 of B7's 178 tree cells ahead of the gates
(103 buf_4, 53 buf_8 and 22 buf_16 among the 178) toggle on every cycle,
at 2.83 mW, against F9's 421 every-cycle tree cells at 7.48 mW. With the
26 every-cycle hand-built cells (1.02 mW) and the 336 gate clock pins
(0.87 mW), B7's every-cycle network is 4.7 mW, against 10.4 mW in F9. The spare flops' branches and clock pins no
longer toggle in the functional mode. B7 holds one more flop and 30
more spare cells than F9, since the A1 netlist and the new placement
took 64 clusters and 80 spare flops.

6 Sign-off of B7 and the regions' timing
========================================

The first whole sign-off of B7 failed one check of its own making:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 58 endpoints are unconstrained: flight_second[5]$_DFF_P_/SCD, ...
         fail endpoints/shift: 58 endpoints are unconstrained: flight_second[5]$_DFF_P_/SCD, ...

Each of the 58 is the scan input of a chain flop that follows a parked
spare flop. The region gate passes the clock while GATE or SCE is high,
but the timer takes the gate's enable alone, so with GATE tied low it
held the gate's output at 0 in the shift mode too (the timer read SCE 1,
GATE 0, GCLK 0). The parked flops' scan paths were then untimed in both
modes, in the flow's repair as well as at sign-off, although the scan
shift simulation shifted through them. ``constraints/dcu_spare_regions.sdc``
now sets GATE high on the region gates by case analysis, with its
reason, in both modes at sign-off and in the flow from the clock tree
stage on (``constraints/dcu_fast_b0_func.sdc``). The timer warns once a
gate that the tie's 0 differs from the case (STA-1521). In the shift mode
that case is what the gate does. In the functional mode it times the
paths that opening a region would start. A sign-off run of the timing
groups alone on B7's layout with this file then passed ``constrained``,
``sdc`` and ``exceptions`` (17 exceptions, F9 16), with setup +0.345 ns
and hold +0.080 ns. Run B8 rebuilt B7 with the case in the flow, and its
DEF has the same sum as B7's, so no parked path needed a repair.

7 Opening one region
====================

``make b0-region-eco`` runs the metal-only stage of A1 on the routed B0
layout with ``eco/b0_region_edits.tcl``, which joins region 5's gate
enable (12 flops, in the north-east over the lag unit) to a spare
inverter whose input stays tied low. This is a dry run and is not
released. From the stage's summary:

.. code-block:: text

   high       spare_c38_inv_2_0            sg13g2_inv_2           1565.8     1117.0      31.2
   nets changed                 2
     spare_region_5_enable (1 pins)
     a1_high_y (2 pins)
   router violations            0
   antenna violations           0
   wire routed (um)             30.5
   masks changed: Metal2 Metal3 Via1 Via2

A sign-off run of the timing, constraint and power checks on the opened
layout (O1) passed, with 17.396 mW on the bench workload, 0.22 mW more
than B7 (17.174 mW in B8, the same layout): the region's gate now passes
every edge to its tree and to the clock pins of its 12 flops, whose data
stay tied. Setup (+0.345 ns) and hold (+0.080 ns) equal B7's, since B7's
constraints already time every parked flop as if its region were open.

8 Spare pin access (finding R-2)
================================

``scripts/spare_access.py`` counts, on a routed DEF, the spare cells whose
every signal pin can still be reached: a Via1 must land on the pin's
Metal1 shape at a Metal2 track, with its Metal2 pad at Metal2 spacing
from every wire, pad and patch of another net, and its cut at Via1
spacing from every other net's Via1. A pin's own tie does not block it.
This is a geometric estimate, not the router. On F9 it flags both output
pins that A1's stage found shut in (``spare_c06_or2_2_0/X`` and
``spare_c07_or2_2_0/X``).

.. table:: Spares with every pin open, by kind

   ================== ====== ====== ====== ======= =======
   Kind               F9     F9     B7     B7      B10
                      cells  open   cells  open    open
   ================== ====== ====== ====== ======= =======
   sg13g2_nand2_2     78     59     80     65      53
   sg13g2_nor2_2      78     70     80     66      74
   sg13g2_and2_2      78     59     80     64      66
   sg13g2_or2_2       78     58     80     56      28
   sg13g2_a21oi_2     62     46     64     50      49
   sg13g2_o21ai_1     62     57     64     56      57
   sg13g2_xor2_1      62     30     64     32      31
   sg13g2_mux2_2      78     66     80     68      59
   sg13g2_inv_2       78     69     80     64      61
   sg13g2_buf_2       62     48     64     52      56
   sg13g2_buf_4       16     16     16     14      16
   sg13g2_antennanp   78     66     80     71      63
   sg13g2_sdfrbpq_2   78     26     80     24      30
   sg13g2_tiehi       62     62     64     64      61
   sg13g2_tielo       156    152    160    155     156
   All                1,106  884    1,136  901     860
   ================== ====== ====== ====== ======= =======

The flops fare worst, since they have the most pins. As a method other
than the router blockages of release 1.2, run B10 rebuilt B7 with two
free sites between neighbouring spare cells of each cluster
(``SPARE_CELL_GAP=2`` in ``flow/spare_cells.tcl``, off by default).
Routing stayed clean (0 router violations, flow setup +0.59 ns, hold
+0.101 ns), but the count fell from 901 to 860 (OR2 from 56 to 28), so
the gaps did not keep the pins open. It was not kept, and B0 is released
with B7's 901.

9 Not done
==========

The gated tree was not resized. The hold and slew margins were not
changed. The screen at the clock tree stage was not used to reject a
trial on its own: each trial that passed it was routed and signed off
for timing and power.
