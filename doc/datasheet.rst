.. ======================================================================
.. datasheet.rst    Targets and measured results of every level
.. ======================================================================

=====================
Echinus-DCU Datasheet
=====================

Echinus-DCU is one flat block on IHP SG13G2 with eight SRAM macros, signed
off at eight levels that fit one of two slots. The 120 MHz grade is
frozen on the kit as installed and then updated to the new kit by an ECO.
The 140 MHz grade is built on the updated kit with spare cells, and its
revisions A1 and B0 change its function and its clock power. The compact
derivative lays B0 out in the smaller slot of a second chip, its
revision C0 builds the queues from single-port macros, and revision C1
adds a queue bypass and residual node reuse to C0. Power counts the SRAM
macros from their accesses at every level (section 11.12). The runs named
below are recorded in ``runs/``.

1 Overview of levels
====================

The levels and the sign-off runs of their layouts are listed below.

.. table:: Levels

   ================== ======= ============ ======================================= ===============================
   Level              Clock   Layout       Design                                  Sign-off configuration
   ================== ======= ============ ======================================= ===============================
   ``dcu``            120 MHz S8 (run 15)  Frozen design, kit as installed         ``signoff/dcu.toml``
   ``dcu_eco``        120 MHz E4           Kit-update ECO of the frozen layout     ``signoff/dcu_eco.toml``
   ``dcu_fast``       140 MHz F9           Base with spares (revision A0)          ``signoff/dcu_fast.toml``
   ``dcu_fast_a1``    140 MHz M2 (run D7)  Revision A1, metal-only change of F9    ``signoff/dcu_fast_a1.toml``
   ``dcu_fast_b0``    140 MHz B7           Revision B0, A1 laid out for power      ``signoff/dcu_fast_b0.toml``
   ``dcu_compact``    140 MHz K2 (C10)     B0 in the compact slot                  ``signoff/dcu_compact.toml``
   ``dcu_compact_c0`` 140 MHz D4 (K3)      Compact with single-port queue macros   ``signoff/dcu_compact_c0.toml``
   ``dcu_compact_c1`` 140 MHz G3h (K5)     C0 with queue bypass and node reuse     ``signoff/dcu_compact_c1.toml``
   ================== ======= ============ ======================================= ===============================

The 120 MHz levels ``dcu`` and ``dcu_eco`` hold the RTL of commit 614bd48
and the scripts of release 1.1, and their layouts have the sums of 1.1
(DR-22). The 140 MHz base ``dcu_fast`` holds the same RTL (revision A0)
and is rebuilt with spare cells. ``dcu_fast_a1`` is revision A1, a
metal-only change of that base: the A0 RTL with ``eco/a1/rtl.patch``
(commit 98e3f32) applied, and the base's routed layout changed by the
scripted stage of ``eco/a1_eco.mk``. ``dcu_fast_b0`` is revision B0, a
new all-layer layout of the same A1 sources with the spare flops parked
by region and the clock tree rebuilt for power (``flow/config_b0.mk``).
A change to the 120 MHz grade still needs every mask, since its layouts
hold no spare cell.

The figures of sections 2 to 7 come from the sign-off runs S8, E4, F9,
M2, B7 and K2 (``runs/README.rst``), except where a row names one of the
project's own checks or the stage's summary. R3 gave the same figures as
S8, E4, F9 and M2 (to the six digits of ``runs/signoff.csv``), but for
the mutant share at the release bars. A routed layout of the 120 MHz
grade (run 13) is shown below.

.. image:: ../runs/layout.png
   :width: 480

1.1 Releases
------------

The releases and their release runs are listed below (``runs/README.rst``,
sections 6 to 10).

.. table:: Releases

   ======= ======= =========== ====== =======
   Release Commit  Release run Levels Minutes
   ======= ======= =========== ====== =======
   1.0     147484a R1          2      57.3
   1.1     4a35c2d R2          3      47.0
   1.2     e1f26e5 R3          4      70.0
   1.3     7c6ebe1 R4          5      140.7
   1.4     dd05470 R5          6      203.1
   1.5     0d9b552 R6          7      154.8
   ======= ======= =========== ====== =======

Release 1.6 is in progress. It counts the SRAM power of every level from
the macros' accesses (section 11.12) and adds revision C1 of the compact
(section 9), and its release run has not been made. The power figures of
the seven released levels below come from runs P1 to P7 and W1 to W7 on
the layouts of release 1.5, which are unchanged.

Release 1.5 is commit 0d9b552. It added revision C0 of the compact
(``dcu_compact_c0``, section 8) to the six levels of release 1.4, which
stayed as released. The release run R6, one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 0d9b552 with an empty
build folder, built the layouts three at a time at four threads and ran
the seven levels three at a time at five jobs each, and ended with exit 0
after 154.8 minutes (a CI run shared the machine for 27 of them): SIGNOFF
PASS at ``dcu`` (30 checks), ``dcu_eco``, ``dcu_fast``, ``dcu_fast_a1``,
``dcu_fast_b0``, ``dcu_compact`` (31 each) and ``dcu_compact_c0`` (32),
every record passing, every own check passing, the hand-off views of all
seven layouts built and read back, the twelve released sums equal to
those of 1.4 and C0's equal to those of D4. At the release bars 29 of 30
mutants were caught at every level, the survivor being
``u_core_reset_sync.stage1`` as in 1.3 and 1.4 (section 11.7), and
C0's queue bench caught the planted write-priority fault.

Release 1.4 is commit dd05470. It added the compact derivative
(``dcu_compact``, section 7) to the five levels of release 1.3, which
stayed as released. Its layouts are those of the sign-off runs S8 and E4
(120 MHz, as released in 1.1), F9 (140 MHz base with spares), M2
(revision A1), B7 (revision B0) and K2 (the compact, trial C10). The
release run R5, one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` on a clean checkout of dd05470 with an empty build
folder, ended with exit 0 after 203.1 minutes (a CI run shared the
machine for 15 of them): SIGNOFF PASS at ``dcu`` (30 checks),
``dcu_eco`` (31), ``dcu_fast`` (31), ``dcu_fast_a1`` (31),
``dcu_fast_b0`` (31) and ``dcu_compact`` (31), every record passing,
every own check passing (the gate duty check among them), the hand-off
views of all six layouts built and read back, the ten released sums
equal to those of 1.3 and the compact's equal to those of C10
(``runs/README.rst``, section 6, and ``runs/handoff.rst``). The later
commits of 1.4 hold docs and the record of R5 only.

2 120 MHz grade, frozen design (dcu)
====================================

The frozen design is built on the kit as installed, so it holds the cells
that the kit update bans, and the ECO replaces every one of them. Its
figures are given below.

.. table:: Targets against measured results, 120 MHz frozen design

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Core clock setup slack, slow corner       >= 0 at 8.333 ns   +0.356 ns (S8)
   Hold slack, fast corner                   >= 0               +0.077 ns (S8)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 cycles per shot (S8)
   Rate at 3 and 4 sections (rate-sections)  <= 4.0 cycles      4.0 cycles per shot
   Latency into empty queues, bench          <= 28 cycles       24 cycles (24 at 3 and 4)
   Core clock insertion delay (own check)    <= 2.7 ns          2.305 ns slow, 0.983 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          0.947 to 1.226 ns
   Static IR drop, VDD and VSS               <= 3%              0.05% (S8)
   Utilization at the floorplan (own)        54%                54.00%
   Outline, long side west to east           1.4:1              1.40:1, core 2051.04 x 1466.64 um
   Die area                                  <= 3,138,400 um2   3,106,086 um2 (S8)
   Signal layers                             Metal1 to Metal5   Metal2 to Metal5
   DRC (with the extra rules) and LVS        clean              0 markers, clean (S8)
   Scan chains, shift flush (own check)      8 chains           7 x 869 or 870 core, 103 hclk
   Control outputs known after reset (own)   all                all, scan_out too
   Synthesized cells                         about 48,000       47,498 (S8)
   Power, bench workload, typical            ..                 20.9 mW (P4)
   Power at the sustained rate, typical      ..                 43.8 mW (W4), IR 0.05%
   ========================================= ================== =========================

3 120 MHz grade, kit-update ECO (dcu_eco)
=========================================

The ECO level is signed off at the same limits with the updated
extraction rules at every corner (``signoff/dcu_eco.toml``). Its figures
are given below.

.. table:: Targets against measured results, kit-update ECO

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Setup slack, slow corner, new RC          >= 0               +0.318 ns (E4)
   Hold slack, fast corner, new RC           >= 0               +0.082 ns (E4)
   Banned instances left (own check)         0                  0 of 10,102
   Instances at frozen locations (own)       >= 95%             99.97% (59,294 of 59,309)
   Cells moved, removed (sign-off goals)     <= 2,965, 0        15, 0 (E4)
   Cells added, resized (sign-off)           ..                 116, 10,103 (E4)
   Static IR drop, VDD and VSS               <= 3%              0.05% (E4)
   Power, bench workload, typical            ..                 21.3 mW (P5)
   Power at the sustained rate, typical      ..                 44.7 mW (W5), IR 0.05%
   ========================================= ================== =========================

Every banned instance is replaced: each sg13g2_buf_1 and sg13g2_inv_1 by
the next drive in the free site that the frozen placement keeps beside
it, and each delay cell by an sg13g2_buf_2. The ECO adds 116 hold buffers
and 2 antenna diodes (``eco/README.rst``).

4 140 MHz grade, base with spares (dcu_fast)
============================================

The 140 MHz grade is synthesized at 7.143 ns with the banned cells
barred, and laid out in the 120 MHz grade's outline with its pins, with
the updated placement RC at every stage and the updated extraction rules
at every corner (``signoff/dcu_fast.toml``, ``runs/fast_grade.rst``).
Spare clusters are added after global placement (Design Specification,
section 9.1, and ``runs/spares.rst``), as drawn below.

.. image:: ../runs/spares.png
   :width: 360

The figures of the base are given below.

.. table:: Targets against measured results, 140 MHz base

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.497 ns (F9)
   Hold slack, fast corner                   >= 0               +0.118 ns (F9)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 cycles per shot (F9)
   Latency into empty queues, bench          <= 28 cycles       24 cycles (F9)
   Core clock insertion delay (own check)    <= 2.7 ns          2.495 ns slow, 1.060 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          1.035 to 1.295 ns
   Static IR drop, VDD and VSS               <= 3%              0.05% (F9)
   Die width and height (sign-off goals)     2075.0 to 2075.1,  2075.04 x 1496.88 um (F9)
                                             1496.8 to 1496.9
   Ports, pins, pin order, outline (frozen)  as the 120 MHz     0 changes (F9)
   Banned instances (own check)              0                  0
   Extraction rules at each corner (own)     updated kit        updated at slow, typ, fast
   Utilization at the floorplan (own)        derived, <= 56%    54.85%
   Synthesized cells (size check)            <= 96,000          48,800 (F9)
   DRC (with the extra rules) and LVS        clean              0 markers, clean (F9)
   Scan chains, shift flush (own check)      8 chains           7 x 880 or 881 core, 103 hclk
   Control outputs known after reset (own)   all                all, scan_out too
   Spare cells (own spare check)             about 1%           1,106 of 63,965, 1.73%
   Reach, logic cell to a cluster (own)      about 150 um       148.0 um
   Power, bench workload, typical            ..                 26.8 mW (P6)
   Power at the sustained rate, typical      ..                 55.4 mW (W6), IR 0.07%
   ========================================= ================== =========================

The spares cost the following against the base of release 1.1 (F5).
Setup slack fell from +0.651 to +0.497 ns, on the same lag loop class
(``bound_decayed`` to ``metric_sum_x``). Hold rose from +0.042 to
+0.118 ns. Power rose from 21.6 to 23.5 mW by the check's own SRAM
figures, 1.4 mW of it on the clock,
since the 78 spare flops are on the ungated core clock. Cell area rose by
2.1%, and the core chains grew from 869 or 870 flops to 880 or 881.
The clusters hold 78 each of NAND2, NOR2, AND2, OR2, MUX2, INV2 and
unconnected antenna diodes, 62 each of AOI21, OAI21, XOR2 and BUF2, 16
BUF4, 78 scan flops and 218 tie cells. Reaching every logic cell within
150 um takes 62 clusters, so the spares are 1.73% of the instances
rather than the plan's 1%.

5 140 MHz grade, revision A1 (dcu_fast_a1)
==========================================

Revision A1 gives a calibration shot the settle time of entry 31
(Interface Specification, section 3.5.1). It is signed off at the limits
of the 140 MHz grade, against the A1 RTL synthesized at 7.143 ns, with
the base's layers, clock tree, ports, pins, outline and TopMetal1 held
(``signoff/dcu_fast_a1.toml``, ``runs/a1.rst``). Its figures are given
below.

.. table:: Targets against measured results, revision A1

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.499 ns (M2)
   Hold slack, fast corner                   >= 0               +0.118 ns (M2)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 cycles per shot (M2)
   Latency into empty queues, bench          <= 28 cycles       24 cycles (M2)
   Cells added, removed, resized, moved      0 (goals)          0, 0, 0, 0 (M2)
   Base layers, clock tree, TopMetal1        unchanged (frozen) unchanged (M2)
   Masks changed (stage's GDS comparison)    metal and via only Metal2 to Metal5, Via1 to Via4
   Nets rerouted (stage)                     changed nets only  23, 3,756 um of wire
   Spares used (own spare check)             ..                 8: 1 flop, 1 MUX2, 6 OR2
   Core clock insertion delay (own check)    <= 2.7 ns          2.497 ns slow, 1.060 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          1.035 to 1.295 ns
   Static IR drop, VDD and VSS               <= 3%              0.05% (M2)
   DRC (with the extra rules) and LVS        clean              0 markers, clean (M2)
   Scan chains, shift flush (own check)      8 chains           7 x 880 or 881 core, 103 hclk,
                                                                CAL flop in chain 1
   Control outputs known after reset (own)   all                all, scan_out too
   Mutants, bench of A1 (sign-off)           ..                 100%, 100% in control (M2)
   Power, bench workload, typical            ..                 26.8 mW (P7)
   Power at the sustained rate, typical      ..                 55.5 mW (W7), IR 0.07%
   ========================================= ================== =========================

The new paths keep +0.631 ns of setup and +0.187 ns of hold on the
stage's own extraction, and the block's worst path stays the base's.
The stage and its checks are described in ``eco/README.rst``, section 5.

6 140 MHz grade, revision B0 (dcu_fast_b0)
==========================================

Revision B0 has the function of revision A1 and is laid out anew from
the A1 netlist to recover power in the clock network. It is signed off at
every limit of the 140 MHz grade with one goal added, power at most
20.0 mW on the bench workload (``signoff/dcu_fast_b0.toml``). The slot is
held against the routed 120 MHz layout, its TopMetal1 straps included.
The trials and the class tables are in ``runs/power.rst``. The routed
layout of B7, drawn by ``make b0-layout-picture``, is shown below.

.. image:: ../runs/layout_b0.png
   :width: 360

The figures of B0 are given below.

.. table:: Targets against measured results, revision B0

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Power, bench workload, typical (goal)     <= 20.0 mW         20.51 mW (P3), open;
                                                                F9 26.81
   Power at the sustained rate, typical      ..                 48.1 mW (W3), IR 0.07%
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.345 ns (B7)
   Hold slack, fast corner                   >= 0               +0.080 ns (B7)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 cycles per shot (B7)
   Latency into empty queues, bench          <= 28 cycles       24 cycles (B7)
   Core clock insertion delay (own check)    <= 2.7 ns          2.553 ns slow, 1.105 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          1.050 to 1.333 ns
   Static IR drop, VDD and VSS               <= 3%              0.06% (B7)
   Die width and height (sign-off goals)     2075.0 to 2075.1,  2075.04 x 1496.88 um (B7)
                                             1496.8 to 1496.9
   Ports, pins, pin order, outline,          as the 120 MHz     0 changes (B7)
   TopMetal1 (frozen)
   Banned instances (own check)              0                  0
   Extraction rules at each corner (own)     updated kit        updated at slow, typ, fast
   Utilization at the floorplan (own)        derived, <= 56%    54.77%
   Synthesized cells (size check)            <= 96,000          48,697 (B7)
   DRC (with the extra rules) and LVS        clean              0 markers, clean (B7)
   Scan chains, shift flush (own check)      8 chains           7 x 880 or 881 core, 103 hclk
   Control outputs known after reset (own)   all                all, scan_out too; 80 of
                                                                80 parked flops unknown
   Spare cells (own spare check)             about 1%           1,136 of 62,770, 1.81%
   Reach, logic cell to a cluster (own)      about 150 um       146.5 um
   Spare flop regions (own spare check)      gate per region    8 regions of 7 to 12
                                                                flops, enables tied low
   ========================================= ================== =========================

The power by class of B7 against F9 is given below, from sign-off's
instance power of each run, with the SRAM macros at the check's own
figures. Counted from their accesses (P6, P3) the SRAM class is 5.40 mW
in both, and the totals are 26.81 and 20.51 mW.

.. table:: Power by class, F9 against B7 (mW)

   ====================================================== ====== ====== =======
   Class                                                  F9     B7     Change
   ====================================================== ====== ====== =======
   Tree cells ahead of the gates, below the taps          6.58   2.88   -3.70
   Tree cells of the spare flops' branches                0.98   0.00   -0.98
   Hand-built trunk, H-tree, branches and delay stages    1.22   1.07   -0.15
   Clock gates (B7 with the 8 spare region gates)         1.71   0.87   -0.84
   Tree cells behind the gates                            1.72   1.61   -0.11
   Flip-flops                                             4.21   4.14   -0.07
   Spare flip-flops                                       0.48   0.01   -0.47
   Logic                                                  2.61   2.58   -0.03
   Data buffers and inverters                             1.91   1.98   +0.07
   SRAM macros                                            2.04   2.04   0.00
   Total                                                  23.47  17.17  -6.30
   ====================================================== ====== ====== =======

Three changes made the difference. A gate whose duty on the bench
workload is below 20% is copied by region only past 1000 um, which took
the gates from 664 (382 copies) to 328 and the sinks on the four taps
from 800 to 394. The tree builder may use buf_4 as well as buf_8 and
buf_16, and gathers a leaf's sinks over 150 um. The spare flops are
parked behind one spare clock gate per region, so their clock stops in
functional operation and runs while the chains shift.

For the chip, B0 fits the slot of the other grades with the same ports,
pins, outline, TopMetal1 straps and constraints, and draws 20.5 mW
against 26.8 mW, with the SRAMs counted from their accesses. That misses
its goal of 20.0 mW, which was set on the check's own SRAM figures
(section 11.12), so B0 is not signed off for power. Every mask differs from the base's, so B0 is a new
all-layer tape-out, not a metal change of A1. Its clock arrivals differ
from the base's. The core clock's register mean is 2.169 ns at the slow
corner and the fabric clock's 1.253 ns, which the chip's balancing must
take from ``doc/integration.rst``, section 8. The parked spare flops do
not capture in a test capture cycle. A metal-only change opens one
region at a time, and the dry run that opened region 5 changed Metal2,
Metal3, Via1 and Via2 and cost 0.22 mW (run O1).

7 Compact derivative (dcu_compact)
==================================

The compact derivative is revision B0 (the same A1 netlist, bench,
updated kit, clock tree settings and spare flop regions) laid out in the
slot of a second chip, a die of 1902.72 x 1372.14 um, 15.9% below the
released slot's area. It changes no RTL and no bench. It is signed off at
every limit of the 140 MHz grade but the slot, with the outline goals of
the compact slot and power at most 18.0 mW on the bench workload
(``signoff/dcu_compact.toml``, which includes the locked
``signoff/dcu_compact.limits.toml``). ``[frozen]`` keeps its ports and
their order along each edge against the routed B0 DEF. The Design
Specification, section 11, derives its outline, halos and channel, and
the floorplan trials are in ``runs/compact.rst``. The routed layout of
C10 is drawn by ``make compact-layout-picture`` into
``runs/layout_compact.png``, the picture of the README. The figures of
the compact are given below.

.. table:: Targets against measured results, compact derivative

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Die width and height (goals)              <= 1922.5 x        1902.72 x 1372.14 um (K2)
                                             1373.2 um
   Die area (goal)                           <= 2,640,000 um2   2,610,800 um2 (K2)
   Core, 1.4:1 in whole sites and rows       1.4:1              3,914 x 355, 1878.72 x
   (own floorplan check)                                        1341.90 um, 1.400:1
   Power, bench workload, typical (goal)     <= 18.0 mW         20.72 mW (P1), open;
                                                                B7 20.51
   Power at the sustained rate, typical      ..                 48.5 mW (W1), IR 0.11%
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.562 ns (K2)
   Hold slack, fast corner                   >= 0               +0.028 ns (K2)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 cycles per shot (K2)
   Latency into empty queues, bench          <= 28 cycles       24 cycles (K2)
   Core clock insertion delay (own check)    <= 2.7 ns          2.586 ns slow, 1.080 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          0.912 to 1.331 ns
   Static IR drop, VDD and VSS               <= 3%              0.09% (K2)
   Ports and their order on each edge        as B0              0 changes (K2)
   (frozen)
   Utilization at the floorplan (own)        65.4% (the slot)   65.35%
   Halos, residual channel (own)             20 um, 140 um      20 um each side, 140.0 um
   Banned instances (own check)              0                  0
   Extraction rules at each corner (own)     updated kit        updated at slow, typ, fast
   Synthesized cells (size check)            <= 64,000          48,697 (K2)
   DRC (with the extra rules) and LVS        clean              0 markers, clean (K2)
   Scan chains, shift flush (own check)      8 chains           7 x 879 core, 103 hclk
   Control outputs known after reset (own)   all                all, scan_out too; 67 of
                                                                67 parked flops unknown
   Spare cells (own spare check)             about 1%           949 of 61,313, 1.55%
   Reach, logic cell to a cluster (own)      about 150 um       147.2 um
   Spare flop regions (own spare check)      gate per region    6 regions of 8 to 17
                                                                flops, enables tied low
   ========================================= ================== =========================

The compact is compared with B7 in the table below.

.. table:: The compact against B7

   ============================= ======================== ======================== ==========
   Figure                        B7 (B0, released slot)   C10 (compact)            Run
   ============================= ======================== ======================== ==========
   Die (um)                      2075.04 x 1496.88        1902.72 x 1372.14        B7c, K2
   Die area (um2)                3,106,086                2,610,800 (-15.9%)       B7c, K2
   Core (um)                     2051.04 x 1466.64        1878.72 x 1341.90        B7c, K2
   Starting utilization          54.77%                   65.35%                   own check
   Halos, channel (um)           40, 200                  20, 140                  own check
   Cell area at sign-off (um2)   996,274                  981,823                  B7c, K2
   Wire length (um)              3,720,880                3,301,954                B7c, K2
   Power, bench workload (mW)    20.51                    20.72                    P3, P1
   Setup, slow corner (ns)       +0.345                   +0.562                   B7c, K2
   Hold, fast corner (ns)        +0.080                   +0.028                   B7c, K2
   Insertion, slow / fast (ns)   2.553 / 1.105            2.586 / 1.080            own check
   SRAM lead, slow (ns)          1.050 to 1.333           0.912 to 1.331           own check
   Static IR drop                0.06%                    0.09%                    B7c, K2
   Spares                        1,136 (1.81%), 8 regions 949 (1.55%), 6 regions   own check
   ============================= ======================== ======================== ==========

The released 40 um halos and 200 um channel would have left B7's cells
91% of the area outside the macros, halos and channel in the compact
core. The halos were set to 20 um from the SRAMs' pin access and the
wires through the 40 um gaps between the banks, and the channel to
140 um from the 227 nets that cross it in B0's route, the five rows of
pin cells beside each bank and the two pin-side halos (Design
Specification, section 11.2). Before the clock tree, the SRAM clock pins
carry their planned 0.7 ns lead as a latency in the compact's placement
constraints (DR-32), and each floorplan trial was judged at global route
by path class against B0's placement. C10 is 0.44 ns better in the lag
loop and 0.49 ns in the jump length, 0.04 ns worse in the queue gate
enables (+3.49 ns) and 0.01 ns better in the macro read paths. Ten trials
(C1 to C10) are recorded, failed ones too (``runs/compact.rst``).

For the chip, the compact needs the smaller slot and a new all-layer
tape-out, because every mask differs from B0's. Its pins keep their edges
and order but not their positions, and its TopMetal1 straps keep the
slot's width, pitch and offset (32 VSS and 31 VDD straps). Its clock
arrivals differ from B0's. The core clock's register mean is 2.100 ns at
the slow corner and the fabric clock's 0.920 ns (B0: 2.169 and 1.253),
which the chip must take from ``doc/integration.rst``, section 9. It has
6 spare flop regions instead of 8, and draws 0.2 mW more than B0. At
20.7 mW it misses its goal of 18.0 mW with the SRAMs counted from their
accesses (section 11.12), so the compact is not signed off for power.

8 Revision C0 of the compact (dcu_compact_c0)
=============================================

Revision C0 is the compact derivative with its queues built from
single-port macros, for the same slot of the second chip. It keeps the
compact's outline, ports, pin positions, pin order and TopMetal1 straps,
so that the chip takes it as a drop-in for ``dcu_compact``. The function
is A1's and the ports behave as A1's cycle for cycle, so the A1 bench
judges C0 unchanged. The input queue alternates its words between two
256 x 64 banks, and the output queue is one 512 x 64 macro, so C0 has
seven macros of 655,343 um2 against the compact's eight of 921,480 um2
(Design Specification, section 12). It is held to the compact's limits,
power at most 18.0 mW included, which it misses at 19.90 mW with the
SRAMs counted from their accesses (section 11.12), so C0 is not signed off
for power. Its layout is that of trial D4 (``runs/c0.rst``), and its
figures below come from the sign-off run K3 of that layout and the own
checks on K3's parasitics, and its power from run P2.

.. table:: Targets against measured results, revision C0

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Die area (goal)                           <= 2,640,000 um2   2,610,800 um2 (K3)
   Power, bench workload, typical (goal)     <= 18.0 mW         19.90 mW (P2), open
   Power at the sustained rate, typical      ..                 47.3 mW (W2), IR 0.07%
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.413 ns (K3)
   Hold slack, fast corner                   >= 0               +0.109 ns (K3)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 (K3)
   Latency into empty queues, bench          <= 28 cycles       24 (K3)
   Core clock insertion delay (own check)    <= 2.7 ns          2.534 slow, 1.089 fast (K3)
   SRAM clock lead over neighbours (own)     >= 0.7 ns          0.802 to 1.182 (K3)
   Static IR drop, VDD and VSS               <= 3%              0.05% (K3)
   Ports, pins, pin order, outline (frozen)  as the compact     held (K3)
   TopMetal1 straps (own strap check)        as the compact     63, ends within 0.41 um
   DRC and LVS                               clean              clean (R6)
   ========================================= ================== =========================

Other figures of K3: 49,517 synthesized cells (sign-off's count), cell
area 1,005,294 um2 at sign-off, wire length 3,612,727 um, 0 router
violations, spares 997 of 62,053 instances (1.61%) in 54 clusters with 7
spare flop regions, logic within 147.5 um and channel cells within
477.7 um of a cluster, scan shift through all eight chains (908 or 909
core flops, 103 on ``hclk``), 71 of 71 parked flops unknown after reset,
mutants 100% and control mutants 100% at the normal bars, and the
planted write-priority fault caught by the queue bench. The hand-off
views read back at +0.383 ns of setup (func, slow) and +0.103 ns of hold
(func, fast).

9 Revision C1 of the compact (dcu_compact_c1)
=============================================

Revision C1 is revision C0 with a bypass register in each shot queue and
node reuse in the residual interpolator, which remove SRAM accesses that
carry no new data, so that the drop-in for the compact's slot meets its
goal of 18.0 mW with the SRAMs counted from their accesses. It keeps C0's
macros, floorplan, outline, ports, pin positions, pin order and TopMetal1
straps, and its ports behave as A1's cycle for cycle, so the A1 bench
judges it unchanged (Design Specification, section 13). It is held to
the compact's limits (``signoff/dcu_compact_c1.toml``, which includes
``signoff/dcu_compact.limits.toml`` unchanged). Its layout is trial G3
with the hold stage on it (``runs/c1.rst``), shown below, and its figures
come from the sign-off runs K5 and K6 of that layout (K6: SIGNOFF PASS,
31 checks), the own checks on it and its window run W8.

.. image:: ../runs/layout_c1.png
   :width: 360

.. table:: Targets against measured results, revision C1

   ========================================= ================== =========================
   Target                                    Limit              Measured
   ========================================= ================== =========================
   Die area (goal)                           <= 2,640,000 um2   2,610,800 um2 (K5)
   Power, bench workload, typical (goal)     <= 18.0 mW         16.80 mW (K5)
   Power at the sustained rate, typical      ..                 36.5 mW (W8), IR 0.08%
   Core clock setup slack, slow corner       >= 0 at 7.143 ns   +0.212 ns (K5)
   Hold slack, fast corner                   >= 0               +0.112 ns (K5)
   Sustained rate, bench workload            <= 4.0 cycles      4.0 (K5)
   Latency into empty queues, bench          <= 28 cycles       24 (K5)
   Core clock insertion delay (own check)    <= 2.7 ns          2.538 slow, 1.097 fast
   SRAM clock lead over neighbours (own)     >= 0.7 ns          1.000 to 1.374
   Static IR drop, VDD and VSS               <= 3%              0.05% (K5)
   Ports, pins, pin order, outline (frozen)  as the compact     held (K5)
   TopMetal1 straps (own strap check)        as the compact     63, ends within 0.41 um
   DRC (with the extra rules) and LVS        clean              0 markers, clean (K5)
   Scan chains, shift flush (own check)      8 chains           7 x 926 or 927 core, 103 hclk
   Control outputs known after reset (own)   all                all, scan_out too; 64 of
                                                                64 parked flops unknown
   Spare cells (own spare check)             about 1%           896 of 62,530, 1.43%
   Reach, logic cell to a cluster (own)      about 150 um       147.6 um, channel 492.4 um
   Synthesized cells (size check)            <= 64,000          49,726 (K5)
   ========================================= ================== =========================

Other figures of K5: cell area 1,004,240 um2 at sign-off, wire length
3,453,928 um, 0 router violations, 7 SRAM macros, 49,733 cells in the
synthesis log, mutants and the planted bypass and host-read faults as
``runs/c1.rst`` gives them. The worst setup path runs in the lag loop,
from ``u_lag.lag_section[0].u_section_x.state[5]`` to its
``state_decayed[15]``. The hand-off views read back at +0.125 ns of setup
(func, slow) and +0.129 ns of hold (func, fast).

C1 draws 16.80 mW on the bench workload, 3.10 mW below C0 and 1.20 mW
inside the compact's goal, with its SRAM class at 1.83 mW counted from
the accesses. Every output word takes the bypass, so the output macro is
never enabled, and 88.7% of the shots reuse their nodes. The saving
depends on the workload. For a field whose consecutive shots never share
a cell, C1's power is estimated at about 18.2 mW from the access counts
alone (each residual bank reading for every shot, 1.41 mW more), which
would not meet the goal; a stalled output adds up to C0's 1.66 mW of the
output macro. These are estimates from access counts, not measured runs
(Design Specification, section 13.7).

10 Building and testing
=======================

10.1 Continuous integration
---------------------------

``make ci``, which ``.ci/run`` calls, runs the reference model's tests, the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the bench's
workload and latency runs at three and four lag sections, synthesis and
the layout flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence proof of the placed,
scan-stitched netlist against the RTL, the sign-off command's early
check on the placed DEF and, for the ECO level, the 140 MHz grade and
revision A1, on the synthesized netlist, and the floorplan and scan check
of both grades' placements. For revision A1 it also builds the patched
sources, runs the patched model's tests and runs the lock, design, bench,
coverage and mutant checks on the A1 RTL with its bench. For revision B0
it places the A1 netlist with the spare flop regions, runs the floorplan
and scan check on that placement and the sign-off command's early check
on its DEF. For the compact derivative it places the A1 netlist in the
compact slot, runs the floorplan and scan check on that placement with
the compact's own figures, and the sign-off command's early check on its
DEF. For revision C0 it builds the patched sources and runs the lock,
design, bench, coverage and mutant checks on the C0 RTL, with the A1
bench and the queue bench, places the C0 netlist in the compact slot, and
runs the floorplan and scan check with C0's figures and the early check
on its DEF. For revision C1 it does the same with the queue bench in its
C1 mode, the residual bench and the access probe, and also runs the
queue and residual benches in the simulator on their own. Independent
steps run side by side, five at a time at four threads each
(``CI_JOBS``, ``CI_THREADS``), the four RTL sign-off runs first (C1's
ahead), and no step runs twice.

The measured times of ``.ci/run`` on a clean checkout with an empty HOME
are given below.

.. table:: CI times

   ============ ================ =========================================
   Checkout     Time (s)         Conditions
   ============ ================ =========================================
   f3d10b9      795 (13.3 min)   the machine to itself, 15 cores, five
                                 steps at a time with C1's RTL run first
   7dc00dd      1,227 (20.5 min) the machine to itself, five steps at a
                                 time with C1's RTL run first
   58a9249      1,341 (22.4 min) the machine to itself, four steps at a
                                 time
   7a4f853      1,019 (17.0 min) the machine to itself
   0d9b552      1,609 (26.8 min) beside release run R6, at the lowest
                                 priority (``nice -n 19``)
   b8f44bd      933 (15.6 min)   beside release run R5
   6a6264a      904              beside a whole sign-off run
   release 1.3  1,369 to 1,495   steps one after another
   ============ ================ =========================================

10.2 Sign-off build
-------------------

``make signoff`` first makes the sources and netlists of every level,
one step at a time, then builds the eight layouts three at a time at
four threads each (``LAYOUT_JOBS``), C1's with its hold stage, and then
runs the eight sign-off runs, each followed by its level's own checks,
the SRAM access count and the sustained-rate power run, three at a time
at five jobs each (``LEVEL_JOBS``, ``LEVEL_SIGNOFF_JOBS``). With
``SIGNOFF_FLAGS=--release``, B0, the compact and C0, whose power rows are
open, run without ``--release`` and with the release's rule deck
(``-D decks=release``), since a release run allows nothing open, and
end with SIGNOFF OPEN. Every layout stands
before any sign-off starts, since the frozen start of one level is the
routed layout of another. In all it builds the 120 MHz layout to GDS, runs its whole sign-off
and the own checks on it, runs the kit-update ECO with its sign-off and
checks, builds the 140 MHz base with its spares, its sign-off and own
checks (those of the 120 MHz grade, the kit update's banned cells and
rules, and the spare check), synthesizes the A1 RTL, runs the metal-only
stage of revision A1 on the routed base with its sign-off and own checks
(the stage's checks of cells, held wiring and masks among them), builds
revision B0 to GDS with its sign-off and own checks (those of the base,
with the spare regions and the parked flops), checks the gate duties on
the A1 bench against ``flow/gate_duty.tsv``, builds the compact
derivative to GDS with its sign-off and own checks (those of B0, with the
compact's floorplan figures), builds revision C0 to GDS with its
sign-off and own checks (those of the compact, with C0's floorplan
figures and the strap check), builds revision C1 to GDS with its hold
stage, its sign-off and own checks (those of C0), writes the hand-off
views of all eight layouts and reads their constraints back (``make
handoff``), and prints the sums of the eight layouts. ``make signoff SIGNOFF_FLAGS=--release``
runs every level at the release bars. The layout runs at a fixed thread
count, so a rebuild gives the same layouts.

``make compact-screen`` judges a placed floorplan trial of the compact
at global route (overflow, the channel's nets, setup by path class), and
with ``SCREEN_VARIANT=b0`` gives B0's figures; ``make c0-screen`` does
the same for a trial of C0 (``C0_VARIANT``), and ``make c1-screen`` for
C1 (``C1_VARIANT``) with the bank enables as a fifth class. ``make b0-region-eco``
runs the dry run that opens one spare region of B0 in metal, and it is
not part of the release.

10.3 Folders
------------

The repository is organized as below.

.. table:: Folders

   ================ =============================================================
   Folder           Contents
   ================ =============================================================
   ``rtl/``         SystemVerilog RTL, one module per file
   ``tb/``          Self-checking testbench and its reference model
   ``model/``       Bit-exact reference model, its tests and the case generator
   ``tests/cases/`` Test inputs written by the project (generated stream)
   ``designs/``     Design descriptions of the 140 MHz grade, of revisions A1,
                    B0, C0 and C1 and of the compact derivative
   ``constraints/`` SDC of the functional and scan-shift modes, by grade
   ``flow/``        Layout flow settings, hook scripts and hand-off views
   ``eco/``         Kit-update ECO, revision A1 (patches and metal-only stage),
                    the B0 region dry run, the C0 and C1 patches, C1's hold
                    stage, and their notes
   ``scripts/``     Own checks: floorplan, scan shift, four-state reset, clock,
                    kit update, spares, hand-off SDC read-back, rate by section
                    count; power by class, gate duty and SRAM access count
   ``tools/``       Everything that names the implementation tools
   ``signoff/``     Sign-off configurations, locked limits, SRAM power
                    additions (``power/``), release rule deck and open items
   ``doc/``         Specification, interface, review, integration notes and
                    this datasheet
   ``runs/``        Run table, run records, sign-off figures and the pictures
   ================ =============================================================

11 Open items
=============

Three items of the sign-off are open, the power goals of B0, the compact
and C0 (section 11.12), each with its row in ``signoff/pending``. The
other items below are known limits of the released levels.

11.1 Revision C0: TopMetal1 hold and screen
-------------------------------------------

Sign-off's frozen layer hold of TopMetal1 cannot serve C0: it counts the
TopVia1 arrays under the straps, which are the rail via stacks and stand
where the rows stand, so they differ wherever C0's macros differ from the
compact's, and a strap's end moves by up to 0.41 um where it ends over a
rail via. C0's frozen table keeps ports, pins, pin order and outline,
and the own strap check (``make c0-straps-check``) holds the 63 TopMetal1
straps to the compact's places and widths with their ends within 0.5 um
(``runs/c0.rst``, section 3).

C0's placed screen met the compact's figures within 0.15 ns in every
class (trial D3: lag loop -0.366 against -0.217 ns), with one gcell edge
overflowed by one track at global route, which the router cleared. Its
SRAM class, which the check's own figures put 0.54 mW above the
compact's, is 0.56 mW below it counted from the accesses (section
10.12). The queue gates of C0 are not in
``flow/gate_duty.tsv``, which names A1's gates, so they are copied at the
normal span. The head word of C0's input queue shows bank 0's word after
a core reset while the head is invalid, where the released queue keeps
its last word; nothing reads the head while it is invalid, and the ports
are as A1's (the queue bench counts this and does not fail on it).

11.2 Spare pin access
---------------------

Two of the first eight spares that A1 chose had output pins that the
base's wires shut in, so the stage took the next spare of each kind, and
the OR gate of ``jump_length[16]`` came from 203 um away. Keeping the
router off the open spare pins while the base was routed left hundreds
of router violations and was not kept (review finding R-2,
``runs/spares.rst``, section 4). In B0, 901 of its 1,136 spares have
every pin open by a geometric count (``scripts/spare_access.py``, 884 of
1,106 in F9). Two free sites between spare cells (run B10) routed clean
but left 860, and were not kept (``runs/power.rst``, section 8).

11.3 Antenna fallback of the metal-only stage
---------------------------------------------

The stage's fallback of joining a spare diode to cure an antenna fault
has not been seen to cure a forced fault. No antenna fault came up in
any dry run, where metal bridges sufficed (R-3).

11.4 Extra DRC rules in release runs
------------------------------------

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules, so the release run ran the main rules alone.
Runs S8, E4, F9 and M2 ran the extra rules as well, with no marker.

11.5 Corner timing of the 120 MHz flow
--------------------------------------

The 120 MHz grade's flow is that of 1.0, whose repair times the slow
corner at nominal capacitance. Only the 140 MHz flow times each corner
at sign-off's (``runs/signoff_4.rst``). The 120 MHz flow stays as
released (DR-22).

11.6 Lag loop and read enables
------------------------------

The worst setup paths of every level are in the lag loop, which cannot
be pipelined. The macros' read enables still come from the pointer
compare (review finding G-1).

11.7 Mutants at the release bars
--------------------------------

A release run leaves extra benches out. Its mutant figure counts the
released bench alone, on which ``u_core_reset_sync.stage1`` never reset
survives at every level (29 of 30, 96.7%, in R3, and 100% in control
logic). The extra bench ``dcu_reset_release_tb`` catches it
(``runs/reset_release.rst``), and M2's 100% includes it.

11.8 Equivalence of the routed netlists
---------------------------------------

The equivalence proof run in CI covers the placed, scan-stitched netlist
of the 120 MHz grade. The routed netlists are compared by the sign-off
command's own equiv and rtl checks, which prove all but about 436 of
20,544 compare points and pass the rest on random cycles.

11.9 IR drop without the chip grid
----------------------------------

The IR drop is that of the TopMetal1 straps fed along their length, as
the chip's TopMetal2 grid will join them. The chip grid's own drop adds
to it.

11.10 Parked spare flops in test
--------------------------------

B0's parked spare flops keep their shifted value in
a test capture cycle, so test patterns must treat them as cells that do
not capture.

11.11 Hold margin of the compact
--------------------------------

The compact's worst hold path, +0.028 ns in K2, runs from the port
``ahb_hwdata[14]`` to ``u_host_bridge.host_wdata[14]``. The port budget
counts from the mean ``hclk`` register arrival, and that register is
clocked later. Every register to register hold path keeps +0.148 ns or
more. The margin was left as it is, since the limit is met.

11.12 Power goals counted from SRAM accesses
--------------------------------------------

The sign-off power check weights each SRAM's access energy by state
probabilities taken from its pins' duties as if they were independent.
That holds for the residual banks, whose clocks run every cycle, and
loses almost every access of the gated queue macros, whose enables pulse
together. Counted from their accesses (``scripts/sram_power.py``,
``runs/sram_power.rst``), every level draws about 3 mW more than its
released figure, and the counted difference is given to the command per
master (``signoff/power``). The goals of B0 (20.0 mW), the compact and C0
(18.0 mW) were set on the check's own figures and stay as locked, so
these three levels miss them, as the table below gives. Their layouts are
not changed, and they are not signed off for power. Revision C1 is the
drop-in for the compact's slot that removes the accesses which carry no
new data.

The SRAM class of every level from the check's own figures and from the
count, and its corrected power, are given below (mW, typical corner,
whole bench workload). C1 came after the correction and meets its goal.

.. table:: SRAM class and power of every level, whole workload run (mW)

   ================== ===== ========== ========== ========== =========== ====
   Level              Goal  SRAM,      SRAM,      Power,     Power,      Run
                            check      count      check      corrected
   ================== ===== ========== ========== ========== =========== ====
   ``dcu``            ..    1.83       4.83       17.89      20.87       P4
   ``dcu_eco``        ..    1.83       4.83       18.34      21.33       P5
   ``dcu_fast``       ..    2.04       5.40       23.47      26.81       P6
   ``dcu_fast_a1``    ..    2.04       5.40       23.49      26.83       P7
   ``dcu_fast_b0``    20.0  2.04       5.40       17.17      20.51       P3
   ``dcu_compact``    18.0  2.04       5.40       17.38      20.72       P1
   ``dcu_compact_c0`` 18.0  2.58       4.84       17.66      19.90       P2
   ``dcu_compact_c1`` 18.0  0.83       1.79       15.80      16.80       K5
   ================== ===== ========== ========== ========== =========== ====

Counted one way for every level, B0 draws 23.5% less than the 140 MHz
base (the goal asked for 15%), and the compact 1.0% more than B0 (the
goal asked for 5% less).

11.13 Revision C1: workload, placement and hold stage
-----------------------------------------------------

C1's power rests on the workload. Every output word takes the bypass
only while the output is ready when the word arrives, and the reuse
saves the residual reads only where consecutive shots fall in one cell of
the grid (88.7% of the bench workload's shots). A field of far-apart
shots or a stalled output gives back those accesses, up to C0's figure,
as section 9 estimates. A bypassed push or read still opens its macro's
clock gate for an edge with A_MEN low, since the gates are enabled a
cycle ahead, and the pushed word still drives the output macro's data
pins. These draw about 0.05 mW on the whole run and 0.16 mW over the
window, which the check counts as the macro's own figure.

The placer mirrored C1's units against C0's placement (the lag sections
west and the distortion unit east), with less wire. The jump length class
lost 0.49 ns at global route against C0's and kept its margin once
routed. Low-duty clock gates are copied at 600 um for C1 to keep the
insertion delay within 2.7 ns, and a hold stage on the routed layout
repairs the input port paths that the flow's two-corner repair misses at
the fast corner (``runs/c1.rst``). Inside the residual unit,
``bank_rdata`` reads 0 in the cycle after a reused shot where A1's shows
the capture words. The top samples it only with ``bank_done``, so no
block output changes, and the residual bench compares it in those cycles
only.

12 Notes
========

12.1 Spare share
----------------

The spares of the 140 MHz base are 1.73% of the instances, not the
plan's 1%, because 62 clusters are needed to reach every logic cell
within 150 um. The cells in the channels between the macros lie up to
459 um from a cluster. The compact's spares are 1.55% of its instances,
in 53 clusters, and its cells in the channels lie up to 413.5 um from a
cluster.

12.2 Spare region gates in timing
---------------------------------

The timer ignores a clock gate's test enable, so B0's spare region gates
are held open by case analysis in both modes
(``constraints/dcu_spare_regions.sdc``). The timer then warns once a
gate (STA-1521) that the tie's 0 differs from the case. Without it the
first whole sign-off of B7 found 58 unconstrained scan inputs after
parked flops (``runs/power.rst``, section 6).

12.3 Clock tree and power screen of B0
--------------------------------------

B0's gated tree was left to the tree builder (1,697 cells, 1.61 mW at
low duty), and its hold and slew margins are those of the base. The
goal was met without them (``runs/power.rst``, section 9). The power
screen at the clock tree stage reads the clock nets' switching power low
(0.6 to 2.0 mW below sign-off), so every B0 trial that passed it was
routed and signed off for timing and power.

12.4 Gate duties
----------------

The gate duties that decide which gates B0 and the compact copy were
measured on F9's bench workload (A0), and again on the A1 bench (the
activity of ``dcu_fast_a1``'s power run in release run R4). All 282
duties are equal to six digits. ``flow/gate_duty.tsv`` says so, and
``make gate-duty-check``, which ``make signoff`` runs after A1's
sign-off, fails if they ever differ (it failed, as it must, on a copy
with 190 duties changed).

12.5 Placement of the compact
-----------------------------

The compact's placement was judged at global route with 2 gcell edges
overflowed by one Metal4 track each (0.1% of the die above 100%), where
the TopMetal1 straps' via stacks leave 8 tracks in the settle unit's
cells. They were not cleared before the clock tree. The flow's own
global route after the tree ended with 18 edges (as B7's did) and the
detailed router with 0 violations (``runs/compact.rst``). Trials C1 to
C4 of the compact ran with a fault in the macro placement script (its
variables overwrote the stock step's halo figures). They are recorded as
run, and the fault was fixed before C5.

12.6 Floorplan check of B0
--------------------------

B0's floorplan check follows a bank's own flop to its pin through up to
three repeaters, since B0's placement put two after one write data flop
of bank 1. The released levels pass it as before.

12.7 Scope of the checks
------------------------

The block is flat, so flat timing across a hierarchy does not apply. The
vectors run of the bench uses a stream that the reference model writes
at two sections, so it runs at the built count only.
