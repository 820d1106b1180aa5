.. ======================================================================
.. README.rst    Layout runs of Echinus-DCU
.. ======================================================================

=======================
Echinus-DCU Layout Runs
=======================

Runs 1 to 11 took the netlist with two lag sections per axis (47,947
cells, 6,186 registers) with the five cells that the kit update bans
barred. From run 12 on, the netlist is built on the kit as installed
(47,306 cells, 6,186 registers, ``installed_cells.rst``). Each run goes
from the floorplan to a routed and filled GDS, at four threads unless a
row says otherwise. Setup is the worst slack at the slow corner and hold
the worst slack at the fast corner, both as the flow reports them on its
own parasitics. The routed layout of run 13 is shown in ``layout.png``,
with its macros, cells and clock wires and without the power grid. It is
drawn from the final DEF by ``flow/layout_picture.tcl`` in OpenROAD
(``make layout-picture``).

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
   6   GDS                +0.90      0.00     +0.070    1        0   0       1,885,710  sram_clock.rst
   7   GDS                +0.75      0.00     +0.093    1        0   0       1,886,940  sram_clock.rst
   8   GDS                +0.75      0.00     +0.082    1        0   0       1,884,040  sram_clock.rst
   9   GDS                +0.89      0.00     +0.038    1        0   0       1,890,590  sram_clock.rst
   10  GDS                +0.82      0.00     +0.072    1        0   0       1,886,010  sram_clock.rst
   11  GDS                +0.52      0.00     +0.079    1        0   0       1,885,230  sram_clock.rst
   12  GDS                +0.87      0.00     +0.100    0        0   0       1,852,060  installed_cells.rst
   12a global route       n/a        n/a      n/a       246,487  n/a n/a     n/a        installed_cells.rst
   12b global placement   n/a        n/a      n/a       n/a      n/a n/a     n/a        installed_cells.rst
   12c global route       n/a        n/a      n/a       49,522   n/a n/a     n/a        installed_cells.rst
   12d GDS                +0.86      0.00     n/a       0        0   0       n/a        installed_cells.rst
   13  GDS                +0.91      0.00     +0.101    0        0   0       1,848,430  installed_cells.rst
   14  GDS                +0.72      0.00     n/a       0        0   0       n/a        signoff_4.rst
   15  GDS                +0.63      0.00     n/a       0        0   0       n/a        signoff_4.rst
   F1  GDS, 140 MHz       +0.33      0.00     n/a       0        0   0       n/a        fast_grade.rst
   F2  GDS, 140 MHz       +0.47      0.00     n/a       0        0   0       n/a        fast_grade.rst
   F3  GDS, 140 MHz       +0.59      0.00     n/a       0        0   0       n/a        fast_grade.rst
   F4  GDS, 140 MHz       +0.57      0.00     n/a       0        0   0       n/a        fast_grade.rst
   F5  GDS, 140 MHz       see 6      0.00     see 6     0        0   0       n/a        fast_grade.rst
   F6  GDS, spares        +0.61      0.00     n/a       0        0   0       n/a        spares.rst
   F7  GDS, spares        +0.56      0.00     n/a       0        0   0       n/a        spares.rst
   F8  GDS, spares        +0.60      0.00     n/a       0        0   0       n/a        spares.rst
   F9  GDS, spares        +0.55      0.00     see 6     0        0   0       1,950,566  spares.rst
   D7  A1 stage           +0.490     0.00     +0.078    n/a      0   0       n/a        a1.rst
   B1  GDS, B0 trial      +0.46      0.00     +0.109    0        0   0       1,947,090  power.rst
   B2  clock tree, B0     +0.42      0.00     +0.150    n/a      n/a n/a     n/a        power.rst
   B3  clock tree, B0     +0.32      0.00     +0.150    n/a      n/a n/a     n/a        power.rst
   B4  GDS, B0 trial      +0.51      0.00     +0.077    0        0   0       1,920,730  power.rst
   B5  GDS, B0 trial      +0.45      0.00     +0.116    0        0   0       1,921,890  power.rst
   B6  GDS, B0 trial      +0.45      0.00     +0.122    0        0   0       1,923,350  power.rst
   B7  GDS, B0            +0.49      0.00     +0.099    0        0   0       1,917,750  power.rst
   B10 GDS, B0 trial      +0.59      0.00     +0.101    0        0   0       1,918,250  power.rst
   C1  global route, cmp  -0.550     n/a      n/a       6        n/a n/a     n/a        compact.rst
   C2  global route, cmp  -1.019     n/a      n/a       1        n/a n/a     n/a        compact.rst
   C3  global route, cmp  -0.757     n/a      n/a       5        n/a n/a     n/a        compact.rst
   C4  global route, cmp  -0.948     n/a      n/a       31       n/a n/a     n/a        compact.rst
   C5  global route, cmp  -0.237     n/a      n/a       19       n/a n/a     n/a        compact.rst
   C6  global route, cmp  -0.461     n/a      n/a       73       n/a n/a     n/a        compact.rst
   C7  GDS, compact       +0.52      0.00     +0.08     14       28  0       1,904,869  compact.rst
   C8  global route, cmp  -14.52     n/a      n/a       2,711    n/a n/a     n/a        compact.rst
   C9  GDS, compact       +0.52      0.00     +0.08     14       0   0       n/a        compact.rst
   C10 GDS, compact       +0.52      0.00     +0.07     18       0   0       1,903,303  compact.rst
   D1  GDS, C0 trial      +0.69      0.00     n/a       0        0   0       n/a        c0.rst
   D2  global route, C0   -0.954     n/a      n/a       2        n/a n/a     n/a        c0.rst
   D3  GDS, C0 trial      +0.44      0.00     n/a       1        0   0       n/a        c0.rst
   D4  GDS, C0            +0.55      0.00     n/a       3        0   0       1,660,637  c0.rst
   G1  GDS, C1 trial      +0.42      0.00     n/a       6        0   0       n/a        c1.rst
   G2  placement, C1      n/a        n/a      n/a       n/a      n/a n/a     n/a        c1.rst
   G3  GDS, C1 trial      +0.37      0.00     n/a       6        0   0       n/a        c1.rst
   G3h hold stage, C1     +0.37      0.00     n/a       n/a      0   0       n/a        c1.rst
   === ================== ========== ======== ========= ======== === ======= ========== ================

Runs C1 to C10 are the floorplan trials of the compact derivative in the
second chip's slot (``compact.rst``). The rows that stop at global route
give the trial screen's setup (the lag loop at the slow corner, ideal
clocks with the SRAMs' planned lead, global-route parasitics) and its
overflow. The GDS rows give the flow's own figures, and their overflow
is that of the flow's global route after the clock tree (B7's was 18 on
the same count). C7's DRC column counts the router's 28 markers on
TopVia1 at the core's top rail, which C9 removed; C10 is the compact's
layout.

Runs D1 to D4 are the floorplan trials of revision C0 in the compact's
slot (``c0.rst``). D1's GDS row is the flow's own figures of a build at
eight threads, which the release build does not use; D1's and D3's
overflow columns give the screen's overflow at global route, D2's row
stops there, and D4's gives the flow's global route after the clock
tree. D4 is C0's layout.

Runs F6 to F9 rebuild the 140 MHz grade with spare cells, and F9 is the
base of release 1.2. Runs B1 to B7 are the trials of revision B0, each
from the A1 netlist as a flow variant of its own, and B7 is the layout
of B0 (``power.rst``). B2 and B3 stopped at the clock tree stage, whose
hold figure is the flow's margin. Runs B8 and B9 rebuilt B7 with the
spare regions' constraints in the flow, and gave a DEF with the same sum
as B7's. B10 tried gaps between spare cells for pin access (finding R-2)
and was not kept. Dry runs D1 to D6 of revision A1 are listed in
``spares.rst``, and D7, the stage as released, in ``a1.rst``, with the
stage's own extraction. F9's area is that of every cell and macro from
the flow's final report.

Runs 14 and 15 rebuild the 120 MHz grade on the RTL of commit 614bd48,
run 14 with the outline taken from the netlist and run 15 with the 1.0
outline and pins frozen, which is the present flow (``signoff_4.rst``).
Runs F1 to F5 are the 140 MHz grade (``fast_grade.rst``); F5 is its
present flow. From run 14 on, setup and hold figures at sign-off are
those of section 6. Run 13 was the result of the 1.0 scripts. Runs 12a to 12c tried
placement regions for the lag loop and 12d a wire-length limit, each in a
work folder of its own at six threads, and none was kept. Run 12 failed
sign-off on one clock net (S5), and run 13 adds its fix and the repair's
slew margin. Run 13's DEF had the same sha256 at four and at six threads.
Area is that of every cell and macro (run 12's from sign-off), and the
routed utilization of run 13 is 61% of the core (53.94% at the
floorplan). Run 13 took 79 s of wall time. Runs 1 to 11 are described in
their records, and run 11 was the signed-off layout of runs S3 and S4.

2 Routed figures
================

The figures of run 13 are listed below. Insertion delay and the SRAM
clock lead come from the project's own insertion check on the final DEF
with the flow's SPEF, one corner a session.

.. table:: Run 13

   =========================================== ==================
   Figure                                      Value
   =========================================== ==================
   Core clock insertion delay, slow, fast      2.082, 0.906 ns
   Host clock insertion delay, slow, fast      0.883, 0.379 ns
   Residual bank clock lead over their flops   1.08 to 1.15 ns
   Input queue clock lead (low, high)          1.21, 0.97 ns
   Output queue clock lead (low, high)         0.94, 0.92 ns
   Delay cells within 50 um of a macro         0
   Global route overflow                       0
   Router violations, antenna violations       0, 0
   sg13g2_dlygate4sd1_1, sd2_1, sd3_1          24, 37, 14
   sg13g2_buf_1, sg13g2_inv_1                  4,281, 5,006
   =========================================== ==================

3 Sign-off comparison
=====================

The sign-off command's slack, electrical and clocks groups were run on
the routed DEF of runs 4, 5 and 11. Its figures, with its own extraction
and one corner a session, are compared with the flow's below.

.. table:: Flow against sign-off

   ================================ ========== ========== ========== ==========
   Figure                           Run 5 flow Run 5      Run 11     Run 11
                                               sign-off   flow       sign-off
   ================================ ========== ========== ========== ==========
   Setup, slow corner (ns)          +0.61      +0.460     +0.52      +0.343
   Hold, fast corner (ns)           +0.07      +0.077     +0.079     +0.069
   Hold, slow corner (ns)           n/a        +0.205     +0.202     +0.243
   Setup, shift mode, slow (ns)     n/a        +26.80     n/a        +26.84
   Port register skew (ns)          n/a        0.291      n/a        0.318
   Clock slew at typical (ps)       n/a        62         n/a        53
   ================================ ========== ========== ========== ==========

All three groups passed on runs 5 and 11. On run 4 the clocks group
failed on one item, ``port_skew/func/slow_1p08V_125C/hclk``: 0.551 ns
against 0.500 ns, with ``u_host_bridge.u_acknowledge_sync.stage2`` at
0.432 ns against a mean of 0.983 ns. The host clock's registers without
a gate now wait behind two buffers at its pin, as in the core, which
brought the port skew to 0.291 ns. The flow reads setup 0.10 to 0.18 ns
better than sign-off at the slow corner, so that margin should be kept.

4 Hand-off views
================

``make handoff`` writes the views of all five layouts and reads their
constraints back on the views alone (``handoff.rst``). Each corner's
timing model is written in a session of its own with only that corner's
libraries, on an SDC without ``set_driving_cell``. The slow and fast
parasitics are extracted with the nominal rules' capacitance times 1.12
and 0.88, as sign-off takes them.

5 Open items
============

The worst setup path of run 13 at sign-off (+0.689 ns) runs from
``u_lag.jump_register_x`` to ``u_lag.u_settle.jump_length``, ahead of the
lag loop, and the loop's worst is +0.908 ns. The Y lag sections are still
placed in the south-west, away from their tables (``installed_cells.rst``).

6 Sign-off runs
===============

The whole runs of the sign-off command are listed below. Setup is at the
slow corner and hold at the fast corner, in the functional mode, with the
command's own extraction.

.. table:: Sign-off runs

   ====== ============== ============ ========== ========= ======= ==== ======= ================
   Run    Level          Layout       Setup (ns) Hold (ns) Verdict DRC  Minutes Record
   ====== ============== ============ ========== ========= ======= ==== ======= ================
   S1     dcu            02ca72c      +0.460     +0.077    FAIL    0    26.7    signoff_1.rst
   S2     dcu            a425d5f      +0.803     +0.070    PASS    0    23.1    signoff_2.rst
   S3     dcu            c605399      +0.343     +0.069    PASS    0    25.4    signoff_2.rst
   E1     dcu_eco        ECO of S3    +0.098     +0.117    PASS    0    27.9    eco.rst
   S4     dcu            c605399      +0.343     +0.069    PASS    0    22.2    signoff_2.rst
   S5     dcu            run 12       +0.645     +0.050    FAIL    0    24.6    installed_cells.rst
   S6     dcu            afeaa87      +0.689     +0.030    FAIL    0    24.4    signoff_3.rst
   E2     dcu_eco        ECO of S6    +0.761     +0.076    FAIL    0    25.9    eco.rst
   R1     dcu            147484a      +0.689     +0.030    PASS    0    57.3    this file
   R1     dcu_eco        ECO of R1    +0.761     +0.076    PASS    0    57.3    this file
   F1     dcu_fast       run F1       +0.099     +0.066    timing  n/a  2.7     fast_grade.rst
   S7     dcu            run 14       +0.514     +0.089    FAIL    0    23.5    signoff_4.rst
   F3     dcu_fast       run F3       +0.538     +0.062    stopped n/a  n/a     fast_grade.rst
   S8     dcu            run 15       +0.356     +0.077    FAIL    0    23.1    signoff_4.rst
   E4     dcu_eco        ECO of S8    +0.318     +0.082    FAIL    0    22.0    eco.rst
   F4     dcu_fast       run F4       +0.440     +0.009    FAIL    0    22.5    fast_grade.rst
   F5     dcu_fast       run F5       +0.651     +0.042    FAIL    0    23.9    fast_grade.rst
   R2     dcu            4a35c2d      +0.356     +0.077    PASS    0    47.0    this file
   R2     dcu_eco        ECO of R2    +0.318     +0.082    PASS    0    47.0    this file
   R2     dcu_fast       4a35c2d      +0.651     +0.042    PASS    0    47.0    this file
   F7     dcu_fast       run F7       +0.553     +0.050    stopped n/a  n/a     spares.rst
   F9     dcu_fast       run F9       +0.497     +0.118    FAIL    0    29.7    spares.rst
   M1     dcu_fast_a1    run D6       n/a        n/a       stopped n/a  n/a     a1.rst
   M2     dcu_fast_a1    run D7       +0.499     +0.118    FAIL    0    28.7    a1.rst
   R3     dcu            e1f26e5      +0.356     +0.077    PASS    0    70.0    this file
   R3     dcu_eco        ECO of R3    +0.318     +0.082    PASS    0    70.0    this file
   R3     dcu_fast       e1f26e5      +0.497     +0.118    PASS    0    70.0    this file
   R3     dcu_fast_a1    A1 of R3     +0.499     +0.118    PASS    0    70.0    this file
   B1     dcu_fast_b0    run B1       +0.312     +0.101    timing  n/a  n/a     power.rst
   B4     dcu_fast_b0    run B4       +0.339     +0.066    timing  n/a  n/a     power.rst
   B5     dcu_fast_b0    run B5       +0.391     +0.080    timing  n/a  n/a     power.rst
   B6     dcu_fast_b0    run B6       +0.390     +0.114    timing  n/a  n/a     power.rst
   B7a    dcu_fast_b0    run B7       n/a        n/a       stopped n/a  n/a     power.rst
   B7b    dcu_fast_b0    run B7       +0.345     +0.080    timing  n/a  7.0     power.rst
   B8     dcu_fast_b0    run B8       +0.345     +0.080    timing  n/a  9.7     power.rst
   O1     dcu_fast_b0    region open  +0.345     +0.080    timing  n/a  n/a     power.rst
   B7c    dcu_fast_b0    run B7       +0.345     +0.080    FAIL    0    48.0    power.rst
   R4     dcu            7c6ebe1      +0.356     +0.077    PASS    0    140.7   this file
   R4     dcu_eco        ECO of R4    +0.318     +0.082    PASS    0    140.7   this file
   R4     dcu_fast       7c6ebe1      +0.497     +0.118    PASS    0    140.7   this file
   R4     dcu_fast_a1    A1 of R4     +0.499     +0.118    PASS    0    140.7   this file
   R4     dcu_fast_b0    7c6ebe1      +0.345     +0.080    PASS    0    140.7   this file
   K1     dcu_compact    run C9       +0.484     +0.007    FAIL    0    57      compact.rst
   K2     dcu_compact    run C10      +0.562     +0.028    PASS    0    58      compact.rst
   R5     dcu            dd05470      +0.356     +0.077    PASS    0    203.1   this file
   R5     dcu_eco        ECO of R5    +0.318     +0.082    PASS    0    203.1   this file
   R5     dcu_fast       dd05470      +0.497     +0.118    PASS    0    203.1   this file
   R5     dcu_fast_a1    A1 of R5     +0.499     +0.118    PASS    0    203.1   this file
   R5     dcu_fast_b0    dd05470      +0.345     +0.080    PASS    0    203.1   this file
   R5     dcu_compact    dd05470      +0.562     +0.028    PASS    0    203.1   this file
   K3     dcu_compact_c0 run D4       +0.413     +0.109    FAIL    n/a  23.4    c0.rst
   R6     dcu            0d9b552      +0.356     +0.077    PASS    0    154.8   this file
   R6     dcu_eco        ECO of R6    +0.318     +0.082    PASS    0    154.8   this file
   R6     dcu_fast       0d9b552      +0.497     +0.118    PASS    0    154.8   this file
   R6     dcu_fast_a1    A1 of R6     +0.499     +0.118    PASS    0    154.8   this file
   R6     dcu_fast_b0    0d9b552      +0.345     +0.080    PASS    0    154.8   this file
   R6     dcu_compact    0d9b552      +0.562     +0.028    PASS    0    154.8   this file
   R6     dcu_compact_c0 0d9b552      +0.413     +0.109    PASS    0    154.8   this file
   K4     dcu_compact_c1 run G1       +0.183     +0.019    PASS    0    59      c1.rst
   K5     dcu_compact_c1 run G3h      +0.212     +0.112    FAIL    0    50      c1.rst
   K6     dcu_compact_c1 run G3h      +0.212     +0.112    PASS    0    51      c1.rst
   ====== ============== ============ ========== ========= ======= ==== ======= ================

R5 is the release run of 1.4: one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` on a clean checkout of dd05470, exit 0 after 12,186 s
(the minutes of the whole run, for every level; a CI run shared the
machine for 15 minutes). Every record passed, so each level's figures
equal those of ``signoff.csv`` to its six digits, and the twelve layout
sums equal those of ``handoff.rst``.

R6 is the release run of 1.5: one ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of 0d9b552, exit 0 after 9,286 s, with the layouts
three at a time at four threads and the seven levels three at a time at
five jobs each (a CI run shared the machine for 27 minutes). Every record
passed, and the fourteen layout sums equal those of ``handoff.rst``.

K4, K5 and K6 are the whole sign-off runs of C1's layouts G1 and G3h, all
with ``--record``; K6 wrote C1's rows of ``signoff.csv``. K4 passed
every check, but C1's own insertion check failed on G1. K5 failed its
mutant check on the access probe's bench build, and K6, after the probe
was bound by master, passed (``c1.rst``).
W8 is C1's run over the sustained-rate window, as below.

P1 to P7 are runs of the power and IR checks alone (``--only power,ir
--record``) on the seven layouts of release 1.5, with the SRAM power
additions of ``signoff/power``: P1 the compact, P2 C0, P3 B0, P4 the
120 MHz base, P5 the ECO, P6 the 140 MHz base and P7 A1. They wrote the
new power figures to ``signoff.csv``. W1 to W7 are the same levels' runs
over the sustained-rate window (``-D span=window``), which record
nothing. Both are described in ``sram_power.rst``.

K3 is the sign-off run of C0's layout (trial D4) with ``--record``,
which wrote C0's rows of ``signoff.csv``. It ran every group but DRC,
which the release run makes, and failed ``frozen`` on the TopMetal1
layer hold, which ``c0.rst`` (section 3) explains; the frozen table of
C0 keeps ports, pins, pin order and outline since, and an own strap check
holds the TopMetal1 straps.

K1 and K2 are the whole sign-off runs of the compact's routed trials C9
and C10 (``-D variant=``); K2 wrote the compact's rows of
``signoff.csv`` (``--record``). K1 failed ``electrical`` on a port
without a buffer and ``record`` (no row yet). Their minutes are from the
clock readings before and after each run, to the minute; K1 shared the
machine with a CI run.

The B0 runs B1 to B8 and O1 ran the timing groups, and all but B7b the
power check, each with ``-D variant=`` naming its layout; their power
figures are in ``power.rst``. B7a, the first whole sign-off of B7, failed
the constrained check on 58 scan inputs after parked spare flops and was
stopped during DRC. B7b ran the timing groups on the same layout with the
spare regions' constraints, and B7c is the whole sign-off with them.

S1 failed on configuration items only (``signoff_1.rst``). S2 ran on the
layout of run 6 in a separate checkout, S3 on that of run 11, which is
the present flow. S3's figures are those of ``signoff.csv`` and of the
README's target table. E1 is the kit-update ECO of the S3 layout. S4
repeated S3 with the bench of commit 6acd43e (the ``ahb_hrdata`` hold
check and the latch-process clock-gate model) and gave the same figures.

S5 failed on one clock net over the fanout limit and on the record, and
S6 on the record alone, which held the previous layout's figures
(``signoff_3.rst``). ``signoff.csv`` holds the figures of S6 and E2,
written by ``scripts/record_signoff.py`` from each run's report. R1 is the
release run of 1.0, described below.

F1 ran only the timing groups. S7 and F3 were not kept, because the 120
MHz outline and the pins had moved (``signoff_4.rst``); F3 was stopped
after its frozen group failed. S8, E4, F4 and F5 passed every group but
the record, which held the previous layouts' figures or, for
``dcu_fast``, none. ``signoff.csv`` now holds the figures of S8, E4 and
F5, whose layouts the release run of 1.1 rebuilds.

F7 ran the timing and layout groups alone, and its whole run was stopped
in DRC when F8 replaced its layout; M1 was stopped when the fixes of the
A1 review changed the stage (``a1.rst``). F9 and M2 passed every check
but the record, which held F5's figures for ``dcu_fast`` and no row for
``dcu_fast_a1``. ``signoff.csv`` now holds the figures of S8, E4, F9 and
M2.

7 Release run of 1.0
====================

R1 is one ``make signoff`` on a clean clone of commit 147484a, with an
empty build folder linked under ``/var/cache`` and ``SIGNOFF_JOBS=12``.
It built the frozen layout and the ECO, ran both whole sign-offs, the own
checks on the frozen layout, ``make eco-checks`` and ``make handoff``,
and ended with exit 0 after 3,439 s (57.3 minutes; the minutes in the
table are those of the whole command). It printed:

.. code-block:: text

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: rebuilt, levels, faults
   pass  kept share 99.97% (at least 95%)
   pass  banned instances 0
   892594b645e14ca9d31b355ca7bdaf3b6ed888a787fe93d54693508f83217aec  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.def
   ca4ccbe320169a5844ad5471adbf80acadc681be22b84dd600b7cfbbf27f984f  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.gds (dates left out)
   e96946f0d31899044506dba993ee7a3ac86fa8fcb9b19243525d937d92415772  build/eco/results/6_final.def
   a1ea59385a77724e2e136267ab04f811d010df9fd4c035c38c3ea5610df16299  build/eco/results/6_final.gds (dates left out)

Both records passed (17 of 17 items each). The four sums equal those of
the layouts of S6 and E2 (``handoff.rst``), and of the 90 figures of the
frozen level and 95 of the ECO level only the bench's simulation time
differed from S6 and E2. The own checks passed with the figures of
section 2, and the hand-off read-back gave the figures of
``handoff.rst``.

8 Release run of 1.1
====================

R2 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 4a35c2d, with an empty build folder linked under ``/var/cache`` and
``SIGNOFF_JOBS=12``. It built the 120 MHz layout, the ECO and the 140 MHz
layout, ran the three whole sign-offs at the release bars, the own checks
on the 120 MHz and 140 MHz layouts (floorplan, insertion, scan shift,
four-state reset, and the kit update's cells and rules at 140 MHz), the
ECO's checks and insertion, and ``make handoff`` for all three, and ended
with exit 0 after 47.0 minutes. It printed:

.. code-block:: text

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast: 31 passed; not applicable: rebuilt, levels, faults
   pass  kept share 99.97% (at least 95%)
   pass  banned instances 0
   Kit update check: all passed
   151a883c...  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.def
   7e5d0c07...  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.gds (dates left out)
   c4bfab4f...  build/eco/results/6_final.def
   743e2fa6...  build/eco/results/6_final.gds (dates left out)
   244b31cf...  build/flow/results/ihp-sg13g2/echinus_dcu/fast/6_final.def
   0ff14ff6...  build/flow/results/ihp-sg13g2/echinus_dcu/fast/6_final.gds (dates left out)

The records of all three levels passed, and the six sums equal those of
the layouts of S8, E4 and F5 (``handoff.rst``). At the release bars the
command leaves extra benches out and, above 10,000 cells, the kit's extra
DRC rules. Its mutant check caught 29 of 30 drawn mutants and 20 of 20 in
control logic at each level, with ``u_core_reset_sync.stage1`` never reset
as the survivor, which the extra bench catches outside a release
(``reset_release.rst``). The run is shorter than R1 (57.3 minutes for two
levels) because of the DRC rules left out.

9 Release run of 1.2
====================

R3 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit e1f26e5, with an empty build folder linked under ``/var/cache`` and
``SIGNOFF_JOBS=12``, on a machine whose build cache had been emptied, so
that every result was rebuilt from the committed files. It built the
120 MHz layout, the ECO, the 140 MHz base with its spares and the A1
stage on that base, ran the four whole sign-offs at the release bars, the
own checks on the 120 MHz, 140 MHz and A1 layouts, the ECO's checks and
insertion, the A1 stage's checks (cells, held wiring, spacing, router,
antenna, dont_touch and masks), and ``make handoff`` for all four, and
ended with exit 0 after 70.0 minutes (4,203 s; the minutes in the table
are those of the whole command). It printed:

.. code-block:: text

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast_a1: 31 passed; not applicable: rebuilt, levels, faults
   pass  kept share 99.97% (at least 95%)
   pass  banned instances 0
   Kit update check: all passed
   Spare check: 0 failed
   pass  spares in use: 8 (at most 12) spare_c00_or2_2_0 spare_c02_or2_2_1 ...
   pass  no cell added, removed, moved or resized, fill included
   pass  every held net's connections and wiring exactly as in the base
   masks changed: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   151a883c...  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.def
   7e5d0c07...  build/flow/results/ihp-sg13g2/echinus_dcu/base/6_final.gds (dates left out)
   c4bfab4f...  build/eco/results/6_final.def
   743e2fa6...  build/eco/results/6_final.gds (dates left out)
   f7882565...  build/flow/results/ihp-sg13g2/echinus_dcu/fast/6_final.def
   a2670656...  build/flow/results/ihp-sg13g2/echinus_dcu/fast/6_final.gds (dates left out)
   5979354f...  build/a1/results/6_final.def
   6fa1c9e8...  build/a1/results/6_final.gds (dates left out)

The records of all four levels passed (17 of 17 items each), and every
figure of ``signoff.csv`` equals R3's to its six digits, at each level.
The four 120 MHz sums equal those of 1.1 (DR-22). The sums of F9's and
D7's layouts were not written down before their build folder was lost,
so the 140 MHz and A1 sums of R3 are the ones that ``handoff.rst`` now
holds, and a rebuild is compared with them. The own checks gave the
figures of the datasheet's tables (insertion 2.495 and 1.060 ns at the
base, 2.497 and 1.060 ns at A1; SRAM lead 1.035 to 1.295 ns; the eight
chains flushed, 880 or 881 core flops and 103 on the host clock; every
control output known after reset; spare reach 148.0 um, 459.1 um in the
channels). At the release bars the command leaves extra benches out and,
above 10,000 cells, the kit's extra DRC rules. Its mutant check caught 29
of 30 drawn mutants and 20 of 20 in control logic at each of the four
levels, with ``u_core_reset_sync.stage1`` never reset as the survivor,
which the extra bench catches outside a release (``reset_release.rst``).

10 Release run of 1.3
=====================

R4 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 7c6ebe1, with an empty build folder linked under ``/var/cache``
and ``SIGNOFF_JOBS=12``. It rebuilt every layout from the committed
files, ran the five whole sign-offs at the release bars, the own checks
of every level (for B0 with the spare regions and the parked flops), the
ECO's and A1 stage's checks, and ``make handoff`` for all five, and ended
with exit 0 after 140.7 minutes (8,444 s). Two CI runs shared the machine
during it, so it took twice R3's time. It printed:

.. code-block:: text

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dcu_fast_b0: 31 passed; not applicable: rebuilt, levels, faults
   Parked spare flops: 80 of 80 unknown
   Kit update check: all passed
   Spare check: 0 failed
   f58bb905...  build/flow/results/ihp-sg13g2/echinus_dcu/b0/6_final.def
   de2b0f4a...  build/flow/results/ihp-sg13g2/echinus_dcu/b0/6_final.gds (dates left out)

Every record passed, and every figure of ``signoff.csv`` equals R4's to
its six digits at each of the five levels. The eight sums of the
released layouts equal those of 1.2, and B0's DEF has the sum of B7's
(``handoff.rst``). B0's power is 17.174 mW against the goal of 20.0 mW.
At the release bars the mutant check caught 29 of 30 drawn mutants and
20 of 20 in control logic at every level, B0 included, as in R3.

