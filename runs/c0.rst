.. ======================================================================
.. c0.rst    Floorplan trials and sign-off of revision C0
.. ======================================================================

================================
Revision C0, dcu_compact_c0
================================

Revision C0 lays the C0 netlist (A1's RTL with the queues in single-port
SRAM banks, synthesized at 7.143 ns, 49,524 cells) out in the compact's
slot: the same core of 3,914 sites by 355 rows, pins and TopMetal1 straps.
Every trial ran the flow as a variant of its own (``make c0-flow-place
C0_VARIANT=NAME`` with the trial's settings on the command line), and
was judged with ``make c0-screen``. The final layout is that of trial D3,
which is what ``make c0-flow-finish`` builds from ``flow/config_c0.mk``.

1 Method
========

The screen is that of the compact (``runs/compact.rst``, section 1): global
route with the flow's layers and adjustments, then setup at the slow
corner on global-route parasitics by the plan's four path classes, with
the seven SRAM clock pins at their planned lead of 0.7 ns
(``constraints/dcu_compact_c0_place.sdc``). A trial is held to the
compact's placed figures of trial C10, read again with the same script on
C10's placement, each class within 0.15 ns or better. The screen now also
writes the worst path of the lag loop and of the jump length with the
place of each cell on it (``paths.txt``), which is how the cause of D1's
lag loop figure was found.

2 Trials
========

The trials differ only in the settings named. Free area and the minimum
feasible density are the global placer's (GPL-1003 and GPL-1004), and
overflow is the screen's final total over gcell edges.

.. table:: Floorplan trials at global route, setup by class (ns), against C10

   ===== ============================ ========= ======= ======== ====== ====== ====== ======
   Trial Change                       Free mm²  Density Overflow Lag    Jump   Gates  Reads
   ===== ============================ ========= ======= ======== ====== ====== ====== ======
   C10   the compact, for reference   ..        ..      2        -0.217 +0.068 +3.485 +0.361
   D1    plan section 14 as written   1.274     0.676   0        -0.489 +0.168 +3.686 +0.515
   D2    D1, placement density 0.72   1.274     0.679   2        -0.954 -1.239 +4.277 +0.515
   D3    D1, south corridor blocked   1.127     0.765   1        -0.366 +0.104 +4.334 +0.515
   ===== ============================ ========= ======= ======== ====== ====== ====== ======

D1 placed the plan's floorplan with the compact's settings. It routed
globally with no overflow (26.2% of the resources used), and the macro
read paths (+0.515 ns), the queue gate enables (+3.686 ns) and the jump
length (+0.168 ns) were all better than C10's, but the lag loop was
0.27 ns worse. Its worst path ran from
``u_lag.lag_section[0].u_section_x.state_decayed[10]`` at (1328.6,
245.7) um to logic 400 um west at y 160 to 245 um, and ended at
``u_lag.u_settle.metric_sum_x[16]``. The lag registers' centroid had
moved from y 935 um in C10 to y 506 um: the single output macro leaves
the south edge open from the host pins to its halo, where the compact's
output pair stood, and the lag and settle logic stretched along that
strip, 250 um high and 600 um long.

D2 tested whether the lower density of C0 (the global placer's target
was 0.64 against 0.72 in C10) spread the loop: at 0.72 the lag loop fell
to -0.954 ns and the jump length to -1.239 ns, with the loop's gain
multiplier 370 um from one of its gain registers. The density was not
the cause, and the setting was dropped.

D3 carries the lower corridor's soft blockage down to the core's edge
west of the output macro's halo (``MACRO_SOUTH_CORRIDOR``, x 494.7 to
1086.2 um and up to 266.5 um on the die). The lag loop rose to -0.366
ns, within 0.15 ns of C10's, and every other class stayed better than
C10's. One gcell edge overflowed by one track (vertical, at 396 um,
871 um, among nets of the settle table), against two in C10; it was
left, since the router clears such edges after the tree, as it did for
C10. D3 is C0's floorplan.

.. table:: Global route of the trials

   ===== ============= ==================
   Trial Usage         Wire length (um)
   ===== ============= ==================
   D1    26.21%        4,285,856
   D2    26.38%        4,303,092
   D3    26.69%        4,340,837
   ===== ============= ==================

The channel cut of D1 (``scripts/channel_cut.py``) counted 243 nets at
the west mouth, 187 to 217 along the middle and 165 at the east mouth,
against 227 at the middle of B0's that the 140 um channel was derived
from.

The placement picture of D3 (``build/flow/reports/.../c0/3_3_place_gp.png``)
shows the cells west and east of the cluster and above the output macro,
the corridors and the south strip empty, and the residual channel holding
only its pin cells.

3 Routed trials and sign-off
============================

D1 was routed first (at eight threads, which the release build does not
use) to find problems past the screen: its flow ended at +0.69 ns of
setup and no router violation, and its sign-off run passed every check
it reached before it was stopped in the kit's extra DRC rules. D3 was
routed at the pinned four threads (+0.44 ns in the flow's own report, no
router violation). Its own spare check failed:

.. code-block:: text

   Largest distance to a cluster: 149.3 um from a logic cell (scan_enable_tree_60), 511.0 um from a channel cell (u_residual.u_bank0.u_macro_509)
   FAIL  every cell in the channels within 500 um of a cluster (511.0)

The blocked corridors north and south of the residual cluster (the
south one now down to the core's edge) leave no spare cluster within
500 um of the middle of the residual channel. Channel cells are left to
the nearest cluster outside, so ``flow/spare_cells.tcl`` now adds
clusters for channel cells beyond 480 um of every cluster chosen for
the logic. D4 is D3 with that change: one cluster more (54), the
farthest channel cell 477.7 um from a cluster, and the layouts of the
released levels unchanged (the 140 MHz base, B0 and the compact were
rebuilt with the change and had their released sums; their channel cells
lie within 460 um). D4 is C0's layout.

D4's sign-off run K3 (``signoff run signoff/dcu_compact_c0.toml
--record --only`` every group but DRC, which the release run makes)
passed every check it ran but ``frozen``, whose TopMetal1 layer item
failed:

.. code-block:: text

   fail layer/TopMetal1: 2 changes: VDD (via5_6_4000_1600_1_4_840_840 new at 37 1145.34), VSS (via5_6_4000_1600_1_4_840_840 new at 27 1134)

A layer hold counts the TopVia1 arrays under the straps, and those are
the rail via stacks, which stand where the rows stand, so they differ
wherever C0's macros differ from the compact's. The straps' ends also
move by up to 0.41 um where a strap ends over a rail via. The chip's
grid lands on the straps along their length, so the frozen table keeps
ports, pins, pin order and outline, and the own strap check
(``scripts/check_straps.py``, ``make c0-straps-check``) holds the 63
TopMetal1 straps to the compact's places and widths with their ends
within 0.5 um. It passes on D4 (ends within 0.41 um) and was seen to
fail against B0's layout, whose straps differ, and with the end
tolerance cut to 0.1 um.

The floorplan check passes on D4 (79 items) and was seen to fail on a
copy of D4's placement with the output macro moved 100 um west
("output queue in the south-east corner" and "no row within a macro's
halo").

.. table:: Routed and signed-off figures, the compact (K2) against C0 (K3)

   =============================== ===================== =====================
   Figure                          Compact, K2           C0, K3
   =============================== ===================== =====================
   Macros                          8, 921,480 um²        7, 655,343 um²
   Utilization at the floorplan    65.35%                55.44%
   Area left to cells              1.325 mm²             1.615 mm²
   Synthesized cells               48,697                49,517
   Cell area at sign-off (um²)     981,823               1,005,294
   Wire length (um)                3,301,954             3,612,727
   Power, bench workload (mW)      17.38                 17.66
   SRAM class of it (mW)           2.04                  2.58
   Both, SRAMs counted (mW)        20.72, 5.40 (P1)      19.90, 4.84 (P2)
   Setup, slow corner (ns)         +0.562                +0.413
   Hold, fast corner (ns)          +0.028                +0.109
   Insertion, slow / fast (ns)     2.586 / 1.080         2.534 / 1.089
   SRAM lead, slow (ns)            0.912 to 1.331        0.802 to 1.182
   Static IR drop                  0.09%                 0.05%
   Spares                          949 of 61,313         997 of 62,053
                                   (1.55%)               (1.61%)
   Spare reach, logic / channel    147.2 / 413.5         147.5 / 477.7
   Spare flop regions              6                     7 (71 flops)
   =============================== ===================== =====================

The compact's figures are those of ``runs/compact.rst``. C0's come from
K3 and from the own checks on K3's parasitics: insertion and SRAM lead
(``make insertion``), the floorplan and scan check, the scan shift
through all eight chains (908 or 909 core flops a chain, 103 on
``hclk``), the four-state reset (71 of 71 parked flops unknown, every
control output and ``scan_out`` known), and the spare check. The output
macro, whose gate is fed from the trunk by the longest branch, has the
smallest lead of the seven (0.802 ns at the slow corner). The synthesized
cell count of K3 (49,517) is sign-off's own count of the netlist; the
synthesis log counts 49,524 with its buffers left to layout.

By the check's own SRAM figures, power was 0.28 mW above the compact's
and 0.34 mW inside the goal of 18.0 mW, with the SRAM class 0.54 mW above
the compact's although the single-port macros' energy per access is
lower. The check loses almost every access of the gated queue macros
(``sram_power.rst``). Counted from the accesses, C0's SRAM class is
0.56 mW below the compact's (4.84 against 5.40 mW), and C0 draws
19.90 mW against 20.72 mW, which misses the goal of 18.0 mW (run P2).

Setup is 0.149 ns below the compact's, and its worst path is the host
read path from ``u_regfile.cfg_addr[2]`` to
``u_host_bridge.read_data[12]`` (+0.413 ns). Hold is 0.081 ns better.
The worst hold path at the fast corner is now a port path,
``shot_in_data[44]`` to ``input_word[44]`` (+0.109 ns); the compact's,
from ``ahb_hwdata[14]``, is no longer the worst.

The release run R6 rebuilt D4 from a clean checkout of 0d9b552 with the
same sums (``7b46bc7b`` DEF, ``2e0d9950`` GDS, dates left out) and signed
it off at the release bars: SIGNOFF PASS with 32 checks, DRC and LVS
clean, the frozen ports, pins, pin order and outline held, the record
equal to K3's, 29 of 30 mutants caught (the survivor is the reset
synchronizer's first stage, as at every level) and the planted
write-priority fault caught by the queue bench. Every own check of C0
passed on R6's parasitics, the strap check among them.
