.. ======================================================================
.. integration.rst    Notes for chip integration
.. ======================================================================

==================================
Echinus-DCU Integration Notes
==================================

Echinus-DCU is delivered as a hardened block with its GDS, LEF, Liberty
timing models, netlist, parasitics and constraints, in two speed grades
that fit one slot of the chip: ``core_clk`` at 120 MHz, frozen and then
updated to the new kit by an ECO, and at 140 MHz, built on the updated
kit. This document gives what the chip needs to place, power, clock and
program it.

1 Views
=======

The views below are written by ``make handoff`` from the routed
databases, into ``build/views/`` for the frozen 120 MHz design,
``build/views_eco/`` for its kit-update ECO, ``build/views_fast/`` for
the 140 MHz base, ``build/views_a1/`` for its revision A1,
``build/views_b0/`` for revision B0 and ``build/views_compact/`` for the
compact derivative. The timing
models, parasitics and constraints of the ECO and of the 140 MHz levels
are written with the updated placement RC and extraction rules.
``echinus_dcu.sha256`` in each folder holds the sums of all views, and
``make handoff`` prints them, so that a rebuild can be compared with the
signed-off layouts (``runs/handoff.rst``).

.. table:: Hand-off views

   ============================== ==================================================
   File                           Contents
   ============================== ==================================================
   ``echinus_dcu.def``            Routed layout as DEF
   ``echinus_dcu.gds``            Layout with the kit's cells and macros merged
   ``echinus_dcu.lef``            Abstract: outline, pins, obstructions
   ``echinus_dcu_slow.lib``       Timing model at 1.08 V, 125 C
   ``echinus_dcu_typ.lib``        Timing model at 1.20 V, 25 C
   ``echinus_dcu_fast.lib``       Timing model at 1.32 V, -40 C
   ``echinus_dcu.v``              Final netlist with the antenna diodes, without fill
   ``echinus_dcu_slow.spef``      Parasitics, maximum RC
   ``echinus_dcu_fast.spef``      Parasitics, minimum RC
   ``echinus_dcu_func.sdc``       Constraints of the functional mode
   ``echinus_dcu_shift.sdc``      Constraints of the scan-shift mode
   ``echinus_dcu.sha256``         Sums of the files above
   ============================== ==================================================

The kit's extraction rules hold one nominal model. The slow parasitics
are extracted with its coupling and fringe capacitance times 1.12 and the
fast ones times 0.88, which is how sign-off derives maximum and minimum
RC. Each timing model is written in a session of its own from the
parasitics of its corner (the typical model from the nominal rules). For
the ECO views the nominal rules are those of the updated kit, with 10%
more capacitance on Metal2 to Metal5.

The SDC files stand alone: they need only the netlist, the kit's Liberty
and the parasitics. Each port budget counts from a named register clock
pin whose arrival lies at the mean register arrival of its clock, and
every exception keeps its written reason. The netlist holds every cell
that has a signal pin, the antenna diodes included, so that it matches the
DEF, GDS and SPEF. Only fill cells are left out. Each view set is read back
in a fresh timer session, which fails on any warning about the netlist or
the parasitics.

2 Placement and power
=====================

The block is a rectangle of 1.4:1 with its long side west to east. The
shot input, ``core_clk`` and ``core_rst_n`` are on the west edge, the
corrected output on the east edge, and the AHB port, ``hclk``,
``hresetn`` and the test ports on the south edge. Signals use Metal2 to
Metal5 inside the block. The supplies VDD and VSS are vertical TopMetal1
straps over the whole block, which the chip's TopMetal2 grid must cross
and join along their length. TopMetal2 is free over the block. The block's
own static IR drop stays within 3% of the supply with the straps fed along
their length, so the chip grid's drop to the straps adds to it.

Each level's power is given below at the typical corner, with the SRAM
macros counted from their accesses (``runs/sram_power.rst``). The
whole-run figure is the average over the bench workload, table set-up
included, on which the power goals are judged. The sustained figure is
the average over the window from the 200th shot taken to the last, at one
shot per four core cycles, which is what the chip's supply must carry
while a field is written. The IR drop is the block's own, with each power.

.. table:: Power and IR drop by level, typical corner

   ==================== ======= ========== ======= ========== ======= ========
   Level                Clock   Whole run  IR (%)  Sustained  IR (%)  Runs
                                (mW)               (mW)
   ==================== ======= ========== ======= ========== ======= ========
   ``dcu``              120 MHz 20.87      0.048   43.80      0.050   P4, W4
   ``dcu_eco``          120 MHz 21.33      0.049   44.73      0.052   P5, W5
   ``dcu_fast``         140 MHz 26.81      0.047   55.40      0.065   P6, W6
   ``dcu_fast_a1``      140 MHz 26.83      0.047   55.47      0.065   P7, W7
   ``dcu_fast_b0``      140 MHz 20.51      0.064   48.08      0.074   P3, W3
   ``dcu_compact``      140 MHz 20.72      0.091   48.50      0.107   P1, W1
   ``dcu_compact_c0``   140 MHz 19.90      0.051   47.33      0.071   P2, W2
   ``dcu_compact_c1``   140 MHz 16.80      0.052   36.52      0.084   K5, W8
   ==================== ======= ========== ======= ========== ======= ========

3 Clocks and resets
===================

``core_clk`` (120 MHz, or 140 MHz in the faster grade) and ``hclk``
(60 MHz) are asynchronous. The core clock's insertion delay inside the
block is at most 2.7 ns to every sink in both grades, which is the figure
to which the pattern path and the DAC interface are balanced. The port
budgets count from the mean clock arrival at the block's registers.

The insertion delays measured on the three layouts are given below, over
every clock pin (registers, clock gates and macros) and over the
registers alone. They come from ``make insertion`` on the layouts of
sign-off runs S8, E4 and F5, each with that run's parasitics of the
corner, one corner a session.

.. table:: Clock insertion delay (ns)

   ========= ========== ======= ======== ======= ======= ==================
   Layout    Clock      Corner  Minimum  Mean    Maximum Register mean
   ========= ========== ======= ======== ======= ======= ==================
   120 MHz   core_clk   slow    0.504    1.903   2.305   1.947
   120 MHz   core_clk   fast    0.220    0.819   0.983   0.838
   120 MHz   hclk       slow    0.168    0.670   0.735   0.685
   120 MHz   hclk       fast    0.071    0.284   0.318   0.290
   ECO       core_clk   slow    0.514    1.951   2.359   1.996
   ECO       core_clk   fast    0.224    0.837   1.002   0.856
   ECO       hclk       slow    0.169    0.676   0.739   0.691
   ECO       hclk       fast    0.071    0.286   0.319   0.292
   140 MHz   core_clk   slow    0.519    1.990   2.483   2.037
   140 MHz   core_clk   fast    0.228    0.857   1.064   0.877
   140 MHz   hclk       slow    0.177    0.898   1.160   0.919
   140 MHz   hclk       fast    0.075    0.392   0.513   0.402
   ========= ========== ======= ======== ======= ======= ==================

The minimum belongs to the SRAM clock pins, which are clocked at least
0.7 ns before their neighbouring flops at the slow corner to meet the
macros' input hold.

``core_rst_n`` may be asserted and released at any time and is
synchronized inside. ``hresetn`` must be released synchronously to
``hclk``, as AHB requires. The minimum reset lengths, the clocks that
must run during them and when either clock may stop are given in the
Interface Specification, section 5.

4 Bring-up
==========

After a core reset, the host writes the coefficients, the settle table,
the gains and decay tables of each lag section and the residual map that
it will use, writes ``MAP_SEL``, and then sets ``CTRL.RUN``. The first
shot after RUN is treated as a field start. ``HOST.CORE_RESET_SEEN`` shows
whether the core was reset since the host last cleared it, and a host
that finds it set must reload everything, since the residual maps are
undefined after a core reset.

5 Test
======

Full scan has eight chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
6 hold the ``core_clk`` flops and chain 7 the ``hclk`` flops. In the shift
mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at 1,
and ``test_mode`` bypasses the core reset synchronizer, so the tester
controls the resets directly. ``test_mode`` is held at 0 in functional
operation.

6 The 140 MHz grade
===================

The 140 MHz grade has the same ports, pins, pin shapes, outline and
TopMetal1 straps as the 120 MHz grade, so either fits the slot. Its
functional constraints differ only in the core clock (7.143 ns, setup
uncertainty 0.214 ns), and the shift mode is the same. It is built on the
updated kit, so it holds none of the five banned cells, and its timing
models and parasitics use the updated rules. Its core clock arrives about
0.09 ns later on average than the 120 MHz grade's, and its fabric clock
about 0.23 ns later at the slow corner, which the chip's balancing must
take from the table above. Both grades hold the same RTL, in which each
queue's SRAM gate opens from a register one cycle before every access
(Design Specification, section 3.3).

7 Revision A1 of the 140 MHz grade
==================================

Revision A1 of the 140 MHz grade changes one rule: a calibration shot
(CAL = 1) leaves with the settle time of entry 31, ``W[31]``, whatever
its settle metric, and the next shot's elapsed time counts that value
(Interface Specification, section 3.5.1). Ports, registers, the register
map, the rate and the latency are those of revision A0. Software that
loads the settle table should give entry 31 the settle time wanted for
calibration shots.

A1 is a metal-only change of the 140 MHz base of release 1.2, made on its
spare cells. Its layout has the base's cells in the base's places, fill
included, the same clock tree, pins and outline, and the same TopMetal1
straps. The masks that change are given below, from a layer-by-layer
comparison of the two GDS streams (``runs/a1.rst``).

.. table:: Masks of revision A1

   ================================== ======================================
   Layers                             A1 against the base
   ================================== ======================================
   Metal2, Metal3, Metal4, Metal5     Changed (the 23 rerouted nets)
   Via1, Via2, Via3, Via4             Changed (396 via placements)
   Activ, GatPoly, Cont, wells,       Unchanged
   implants, Metal1
   TopVia1, TopMetal1                 Unchanged
   ================================== ======================================

The timing views of A1 differ from the base's only on the paths through
the changed nets. At the slow corner the worst setup slack is +0.499 ns
(base +0.497 ns) and at the fast corner the worst hold slack +0.118 ns
(base +0.118 ns), on paths that A1 does not touch, and the mean clock
arrivals at the registers are within 0.4 ps of the base's at every
corner (the held clock wires now carry the changed nets' coupling). Power on the bench workload
is 26.8 mW, as for the base (section 2).

The 120 MHz levels hold no spare cell, so any change to that grade still
needs every mask.

8 Revision B0 of the 140 MHz grade
==================================

Revision B0 is an all-layer revision of the 140 MHz grade with the
function of revision A1 and about 23% less power: 20.5 mW on the bench
workload at the typical corner, against 26.8 mW for the base and A1
(section 2, ``runs/power.rst``). It has the same ports, pins, pin shapes, outline
and TopMetal1 straps as the other grades, so it fits the same slot, and
the same constraints by mode. Every mask differs from the base's. Its
cells are placed anew and its clock tree is built anew, so the chip
must take its clock arrivals from the table below (``make insertion`` on
the B0 layout with its sign-off parasitics) rather than from those of
the base.

.. table:: Clock insertion delay of B0 (ns)

   ========== ======= ======== ======= ======= ==================
   Clock      Corner  Minimum  Mean    Maximum Register mean
   ========== ======= ======== ======= ======= ==================
   core_clk   slow    0.537    2.137   2.553   2.169
   core_clk   fast    0.232    0.912   1.105   0.925
   hclk       slow    0.590    1.234   1.434   1.253
   hclk       fast    0.225    0.501   0.590   0.509
   ========== ======= ======== ======= ======= ==================

The figures include the parked spare flops below, timed as if their
regions were open.

Spare flops are parked by region. Each of the eight regions' flops (7
to 12 flops from 7 to 10 clusters) is clocked through one spare clock
gate, ``spare_region_N_gate``, beside its quadrant's clock tap, with its
enable (GATE) tied low by ``spare_region_N_tie`` and its test enable on
``scan_en``. In functional operation a parked flop's clock never runs,
so it holds an unknown value, which reaches only the scan input of the
next flop in its chain. In the shift mode the flops shift in their
chains as in the base, with 880 or 881 flops in each core chain. In a
capture cycle (``scan_en`` at 0) a parked flop keeps the value shifted
into it, so test patterns must treat it as a cell that does not
capture.

A metal-only change that uses a spare flop opens its region by joining
the region gate's GATE pin to a high source, such as a spare inverter
whose input stays on its low tie, or to a function net, and by
connecting the flop's data input. Only that region's clock then runs.
The timing views already time every parked flop as if its region were
open (``constraints/dcu_spare_regions.sdc``), so opening a region moves
no clock arrival. ``make b0-region-eco`` does this for region 5 as a dry
run on the routed B0 layout: one spare inverter 31 um from the gate,
two nets changed, 30.5 um of new wire, and only Metal2, Metal3, Via1 and
Via2 changed (``runs/power.rst``, section 7).


9 The compact derivative
========================

The compact derivative (level ``dcu_compact``) is revision B0, with its
function, constraints by mode, spare cells and parked spare flops,
laid out in the slot of a second chip. Every mask differs from B0's. It
draws 20.7 mW on the bench workload at the typical corner (B0: 20.5 mW),
and its views are in ``build/views_compact/``.

Outline. The die is 1902.72 x 1372.14 um (2,610,800 um²), with the core
of 1878.72 x 1341.90 um at (12.00, 15.12). The block's LEF gives the
outline, pins and obstructions.

Pins. Every port keeps its edge and its order along that edge as in B0
and the other levels; the positions follow the new edges
(``flow/pins_compact.tcl``, which gives each pin's place and shape).
Metal3 pins on the west and east edges, Metal2 pins on the south edge,
none on the north edge:

.. table:: Pin stretches of the compact (um along the edge, pin centres)

   ======== ========================================= =====================
   Edge     Pins                                      Stretch
   ======== ========================================= =====================
   West     ``shot_in_data``, ``shot_in_valid``,       y = 15.54 to 1117.20
            ``shot_in_ready``
   West     ``core_clk``, ``core_rst_n``              y = 684.60, 680.82
   East     ``shot_out_data``, ``shot_out_valid``,     y = 254.94 to 309.54
            ``shot_out_ready``
   South    AHB port, ``hclk``, ``hresetn``            x = 12.00 to 405.12
   South    ``scan_in``, ``scan_out``, ``scan_en``,    x = 406.08 to 459.36
            ``test_mode``
   ======== ========================================= =====================

Supplies. VDD and VSS are vertical TopMetal1 straps over the whole
block, 4.0 um wide at a 60 um pitch, as in the released slot: 32 VSS
straps centred at x = 27 + 60k um (k = 0 to 31) and 31 VDD straps at
x = 37 + 60k um (k = 0 to 30), from y = 14.9 to 1357.65 um. The chip's
TopMetal2 grid must cross and join them along their length, as on the
released slot. TopMetal2 is free over the block.

Clocks. The clock tree is built anew, so the chip must take the
compact's clock arrivals from the table below (``make insertion`` on the
compact's layout with its sign-off parasitics, run K2), not those of B0.

.. table:: Clock insertion delay of the compact (ns)

   ========== ======= ======== ======= ======= ==================
   Clock      Corner  Minimum  Mean    Maximum Register mean
   ========== ======= ======== ======= ======= ==================
   core_clk   slow    0.508    2.067   2.586   2.100
   core_clk   fast    0.222    0.882   1.080   0.896
   hclk       slow    0.188    0.900   1.208   0.920
   hclk       fast    0.078    0.387   0.530   0.396
   ========== ======= ======== ======= ======= ==================

The figures include the parked spare flops, timed as if their regions
were open. The compact has 6 spare flop regions (67 flops from 53
clusters), against B0's 8, since the smaller core needs fewer clusters
to reach every logic cell within 150 um. They are parked and opened as
in B0 (section 8).

10 Revision C0 of the compact
=============================

Revision C0 (level ``dcu_compact_c0``) is a drop-in for the compact
derivative. Its outline, pins, pin shapes, pin order and TopMetal1 straps
are those of the compact (section 9). Sign-off holds the outline and pins
against the routed compact layout, and the own strap check holds the
TopMetal1 straps to the compact's places and widths (ends within 0.5 um),
so the chip's pins, wiring and supply grid land on it unchanged. The function, ports and constraints by mode are those of
revision A1 and the compact, cycle for cycle. Every mask below TopMetal1
differs from the compact's. Its views are in ``build/views_c0/``.

Memories. C0 has seven SRAM macros instead of eight, so the chip's memory
test must take the list below. Every macro's BIST inputs are tied
inactive (A_BIST_EN low) and its bit masks high, as in the other levels,
so the macros are tested through the block's function only.

.. table:: SRAM macros of revision C0

   ================================================ =============================== =====================
   Instance                                         Macro                           Holds
   ================================================ =============================== =====================
   ``u_in_queue.g_banks.u_bank0.u_macro``           RM_IHPSG13_1P_256x64_c2_bm_bist input queue, even words
   ``u_in_queue.g_banks.u_bank1.u_macro``           RM_IHPSG13_1P_256x64_c2_bm_bist input queue, odd words
   ``u_out_queue.g_single.u_ram.u_macro``           RM_IHPSG13_1P_512x64_c2_bm_bist output queue
   ``u_residual.u_bank0.u_macro`` to ``u_bank3``    RM_IHPSG13_1P_512x32_c2_bm_bist residual map banks
   ================================================ =============================== =====================

Clocks. The clock tree is built anew, so the chip must take C0's clock
arrivals from the table below (``make insertion`` on C0's layout with the
parasitics of its sign-off run K3), not the compact's.

.. table:: Clock insertion delay of revision C0 (ns)

   ========== ======= ======== ======= ======= ==================
   Clock      Corner  Minimum  Mean    Maximum Register mean
   ========== ======= ======== ======= ======= ==================
   core_clk   slow    0.511    1.981   2.534   2.013
   core_clk   fast    0.223    0.850   1.089   0.864
   hclk       slow    0.242    0.767   0.852   0.783
   hclk       fast    0.097    0.320   0.359   0.326
   ========== ======= ======== ======= ======= ==================

The figures include the parked spare flops, timed as if their regions
were open. C0 has 7 spare flop regions (71 flops from 54 clusters). They
are parked and opened as in B0 (section 8).

Power. C0 draws 19.90 mW on the bench workload at the typical corner
(run P2), against 20.72 mW for the compact, 4.84 mW of it in the SRAM
macros counted from their accesses (compact: 5.40 mW). The static IR drop with ideal supplies on the
TopMetal1 straps is 0.05%.

11 Revision C1 of the compact
=============================

Revision C1 (level ``dcu_compact_c1``) is a drop-in for the compact
derivative, as C0 is. Its outline, pins, pin shapes, pin order and
TopMetal1 straps are the compact's. Sign-off holds the outline and pins
against the routed compact layout, and the own strap check holds the 63
TopMetal1 straps (ends within 0.41 um). The function, ports and
constraints by mode are those of revision A1, cycle for cycle. Its seven
SRAM macros are C0's (section 10), and every mask below TopMetal1
differs from C0's and the compact's. Its views are in
``build/views_c1/``.

Clocks. The clock tree is built anew, so the chip must take C1's clock
arrivals from the table below (``make insertion`` on C1's layout with
the parasitics of its sign-off run).

.. table:: Clock insertion delay of revision C1 (ns)

   ========== ======= ======== ======= ======= ==================
   Clock      Corner  Minimum  Mean    Maximum Register mean
   ========== ======= ======== ======= ======= ==================
   core_clk   slow    0.522    2.016   2.538   2.046
   core_clk   fast    0.226    0.869   1.097   0.882
   hclk       slow    0.208    0.794   0.986   0.811
   hclk       fast    0.085    0.332   0.414   0.339
   ========== ======= ======== ======= ======= ==================

The figures include the parked spare flops, timed as if their regions
were open. C1 has 8 spare flop regions (64 flops from 48 clusters). They are parked
and opened as in B0 (section 8).

Power. C1 removes SRAM accesses that carry no new data: every word of
the output queue passes by the bypass register while the output is
ready, and a shot in the cell and map of the shot before reads no
residual bank. Its power depends on the workload more than the other
levels' do. A field whose consecutive shots fall in different cells of
the residual grid gains nothing from the reuse, and a stalled output
sends words through the output macro again. The whole-run and sustained
figures are in section 2, and the datasheet gives an estimate for a
workload without reuse.
