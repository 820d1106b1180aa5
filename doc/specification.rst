.. ======================================================================
.. specification.rst    Echinus-DCU design specification
.. ======================================================================

=====================================
Echinus-DCU Design Specification
=====================================

Echinus-DCU is the deflection correction unit of an e-beam direct-write
controller. It takes shots from the pattern data path, corrects each
shot's field position for static distortion and for a measured residual
map, predicts the dynamic lag of the deflection system, derives a settle
time, and passes the corrected shot to the deflection DAC interface. It is
one flat hardened block on IHP SG13G2 with eight SRAM macros. The ports,
number formats and registers are given in the Interface Specification,
which this document does not repeat.

1 Operation
===========

1.1 Data flow
-------------

A shot is accepted on the 64-bit input stream, registered, and written to
the input queue. The queue issues one shot every four core cycles at most.
The distortion evaluator and the residual interpolator work on the shot in
parallel, and their results are added to the position in the lag unit. The
lag unit forms the jump from the previous output position, multiplies it by
each section's gain, and runs the lag loop, which ends with the settle
lookup. The corrected word is written to the output queue and offered on
the output stream.

1.2 Units
---------

The units and their modules are listed below.

.. table:: Units

   ====================== ======================================================
   Module                 Function
   ====================== ======================================================
   ``echinus_dcu``        Top: input and output registers, issue, counters
   ``dcu_shot_queue``     512 x 64 FIFO on two 2P 512x32 SRAMs, with idle gating
   ``dcu_distortion``     Bivariate cubic per axis, 20 coefficients
   ``dcu_residual``       Grid cell, four bank reads, bilinear interpolation
   ``dcu_lag``            Correction sum, jump, gain, lag loop
   ``dcu_lag_section``    One first-order section with its decay table
   ``dcu_settle``         Settle table and compare
   ``dcu_ahb_slave``      AHB-Lite protocol, decode, fabric-side register
   ``dcu_host_bridge``    Four-phase handshake across the two clocks
   ``dcu_regfile``        Core-side register access, control and status
   ``dcu_sram_2p_512x32`` Wrapper of the two-port macro
   ``dcu_sram_1p_512x32`` Wrapper of the single-port macro
   ``dcu_clock_gate``     Wrapper of the integrated clock gate
   ``dcu_sync``           Two-flop synchronizer
   ``dcu_reset_sync``     Reset synchronizer with test bypass
   ====================== ======================================================

1.3 Pipeline and latency
------------------------

The whole pipeline has an initiation interval of four core cycles. The lag
loop is its only recurrence, because the decay of the next shot depends on
this shot's settle time. Outside the loop, a multiplier may serve up to four
products of one shot. The latency of a shot that enters empty queues is
given below.

.. table:: Latency from acceptance to the output handshake

   ============================================ ============
   Stage                                        Core cycles
   ============================================ ============
   Input register and input queue               4
   Distortion and residual, in parallel         9
   Correction sum and jump                      1
   Gain multiply                                1
   Lag loop and settle compare                  4
   Output queue and output register             5
   Total                                        24
   ============================================ ============

The limit is 28 cycles, so 4 cycles remain.

1.4 Lag loop
------------

The loop takes four cycles per shot.

.. table:: Lag loop

   ======= ===============================================================
   Cycle   Work
   ======= ===============================================================
   1       Elapsed index, decay-table read, bound input ``Bin``
   2       ``S * d`` and ``Bin * d`` in each section (16 x 16)
   3       Gained jump added, saturation, sums per axis
   4       Magnitudes, settle compare, elapsed time for the next shot
   ======= ===============================================================

The settle metric is split at bit 16 to keep a full-width add out of
cycle 4. Cycle 3 adds the low 16 bits of the jump length to each axis's
magnitude and keeps the carry, and cycle 4 compares those sums with the
low halves of the 31 thresholds beside short compares of the jump length's
high bits, then selects the lowest match. The next shot's elapsed time,
``DWELL`` plus ``SETTLE``, is added in its own cycle 1.

1.5 Size
--------

The first estimate of about 32,000 placed instances was corrected by
trial synthesis at each accepted section count (``runs/trial_synthesis.rst``).
At the built value of two sections per axis the planned size is about
48,000 synthesized cells and about 59,000 placed instances. The
multipliers of the distortion and lag units and the register-held tables
are larger than the first estimate allowed, and the layout adds clock,
hold and repair buffers.

2 Memories
==========

The block holds eight kit macros. The A and B ports of each two-port macro
run on ``core_clk``, with A writing and B reading. The BIST inputs are tied
inactive, ``A_DLY`` and ``B_DLY`` are tied high, and the bit masks are tied
high because every write is a whole word.

.. table:: Macros

   ================================== ================================ ================ ===========================
   Instance                           Macro                            Size (um)        Use
   ================================== ================================ ================ ===========================
   ``u_in_queue/u_ram_lo``, ``_hi``   RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  Input queue
   ``u_out_queue/u_ram_lo``, ``_hi``  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  Output queue
   ``u_residual/u_bank0`` .. ``3``    RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  Residual banks
   ================================== ================================ ================ ===========================

2.1 Read margin
---------------

At the slow corner the clock-to-output of the two-port macro is 6.56 to
6.70 ns and that of the single-port macro 6.38 to 6.52 ns. The read path is
worked out below for the worst macro at zero clock skew.

.. table:: Read path at the slow corner

   ================================== ==========
   Item                               ns
   ================================== ==========
   Period                             8.333
   Clock-to-output, 6.70 with 5%      -7.035
   Setup uncertainty                  -0.250
   Scan flop setup                    -0.400
   Margin at zero skew                0.648
   Margin with the macro 0.7 ns early 1.348
   ================================== ==========

Every ``DOUT`` bit is therefore captured by a flop placed at its pin, with
no logic in front of it.

2.2 Hold into the macros
------------------------

The macros' input hold times reach 0.95 to 1.00 ns on ``DIN`` and ``BM``
and 0.80 to 0.90 ns on ``ADDR`` at the slow corner. A launching flop's
clock-to-output is about 0.4 ns, so every input would miss hold by about
0.6 ns at zero skew. Delay cells would meet it only until the kit update
bans them, so the clock pins of the macros are reached at least 0.7 ns
before the flops around them, which leaves about 0.1 ns of hold margin and
raises the read margin to 1.35 ns. The input paths into the macros keep
several nanoseconds of setup slack at that skew.

2.3 Residual banks
------------------

The grid has 32 x 32 nodes. Node ``(i, j)`` lies in bank ``{j[0], i[0]}``
at address ``{map, j[4:1], i[4:1]}``, so the four nodes of a cell fall in
four different banks and each bank is read once per shot. Each bank holds
256 words of each of the two maps.

3 Clocks, resets and test
=========================

3.1 Clocks
----------

``core_clk`` runs at 120 MHz and ``hclk`` at 60 MHz, asynchronous to each
other. The only crossing is the host bridge. Its held address, write data,
direction and read data are stable while a synchronized request or
acknowledge is in flight, and each handshake signal passes a two-flop
synchronizer. The timing constraints bound every path of the crossing by
one period of the receiving clock.

The core clock's insertion delay, clock gates included, must be at most
2.7 ns to every sink, because the pattern path and the DAC interface are
balanced to that figure. The tree is a buffered trunk from the west pin to
the core's centre, a two-level H-tree to four quadrant taps and a built tree
below the taps. The SRAM clock pins take an earlier branch.

.. table:: Insertion delay budget at the slow corner

   ================================ =========
   Part                             ns
   ================================ =========
   Trunk, west pin to centre        0.60
   H-tree to quadrant taps          0.70
   Below the taps, with a gate      0.95
   Total with the 5% derate         2.25
   Limit                            2.70
   ================================ =========

3.2 Resets
----------

Each domain has an asynchronously asserted reset. ``core_rst_n`` is
released through a two-flop synchronizer. ``hresetn`` is released
synchronously to ``hclk`` by the system, as AHB requires, and resets the
AHB slave and the fabric side of the bridge directly, so a transfer in the
first cycle after the release is seen.

The minimum lengths follow from the handshake. A core reset must be seen by
the fabric side through its synchronizer, which takes up to three ``hclk``
periods, and the fabric side then answers the waiting transfer with ERROR.
Six periods leave margin for the synchronizer's metastability and the
response. A fabric reset drops the request while the core may be in the
middle of an access. The core sees the drop within three core cycles,
completes its access in at most ten core cycles (bank wait, memory read,
capture and data collection), raises the acknowledge, sees the request low
and drops the acknowledge within three more core cycles, and the drop
reaches the fabric side within three ``hclk`` periods. That is 16 core
cycles and 3 ``hclk`` periods, 183 ns in all, against the 16 ``hclk``
periods (267 ns) required.

3.3 Test
--------

Full scan uses eight chains, swapped and stitched after synthesis by
location. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``hclk`` flops, so no chain crosses a clock. No chain ends on a
synchronizer's first stage. In the shift mode both clocks run at 25 MHz,
``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the reset
synchronizer.

Every register group with an enable is clocked through an integrated clock
gate (sg13g2_slgcp_1) whose test enable is ``scan_en``. A queue's clock runs
while a write, a memory read, the capture cycle after a read or an output
handshake is due, and stops only when the queue is empty with every stage
settled. This follows the gating of idle buffers in section 4.10 of
"Design and Analysis of Low-Power Adaptive Arbitration Based
Network-on-Chip for Efficient SoC Communication", in which a FIFO's clock
runs only during a read or a write, extended by the capture cycle that an
SRAM's registered read needs.

The SRAM gate of each queue opens from a register that is set one cycle
before every access, by a push that is due or a word that is stored. The
gate is clocked about 1 ns before the queue's registers for SRAM hold
(section 2.2), so an enable formed from the pointers in the same cycle
would lose that skew. The macros then see clock edges with their enables
low while a stored word waits at a stalled head, which changes neither
their contents nor their outputs.

4 Timing budgets
================

The budgets at the ports are listed below. They count from the mean clock
arrival at the registers.

.. table:: Port budgets in the functional mode

   ======================== ======== ========== =========================================
   Ports                    Clock    Delay (ns) Reason
   ======================== ======== ========== =========================================
   ``shot_in_valid``, data  core     3.3 in     The pattern path is adjacent
   ``shot_in_ready``        core     3.3 out    The same neighbour, the same distance
   ``shot_out_valid``, data core     4.2 out    The DAC interface is farther away
   ``shot_out_ready``       core     4.2 in     The same neighbour, the same distance
   ``ahb_*``                hclk     7.5 each   Fabric budget
   ``hresetn``              hclk     7.5 in     Released by the fabric on ``hclk``
   ======================== ======== ========== =========================================

Setup uncertainty is 3% of each period (0.25 ns on ``core_clk``, 0.5 ns on
``hclk``, 1.2 ns in the shift mode) and hold uncertainty is 50 ps. Cell and
net delays carry a 5% derate early and late.

5 Floorplan
===========

The outline is a rectangle of 1.4:1 with the long side west to east.
Utilization is the area of the synthesized cells and macros over the core
area and starts at 54%. That figure belongs to the released design and
its slot; the compact derivative's outline is the slot of a second chip,
and its utilization follows from it (section 11). The synthesized cells take 700,861 um2 and the
macros 921,480 um2, so the core is 2051.04 x 1466.64 um (3.01 mm2, whole
sites and rows) and the die, with a margin of 12 um beside the core and
15.12 um above and below it, 2075.04 x 1496.88 um (3,106,086 um2). The
outline planned at the RTL freeze, 2086.08 x 1504.44 um, stays in the
sign-off limits as a ceiling on the die area (3,138,400 um2), and the
routed die above is the slot that every later grade and revision keeps.
The macros follow the data flow: the input queue
pair along the north edge at its west end in R0, the output queue pair along
the south edge at its east end in MX, and the four residual banks as a 2 x 2
cluster at the core's centre, the upper pair in R0 and the lower pair in MX,
so that all four pin rows face one west to east channel of about 200 um.
Only the capture flops, the flops that drive the banks and their tie cells
sit in that channel. The interpolation multiplies sit east of the cluster.
Every macro has a 40 um halo, and the channels between macros carry soft
placement blockages.

Shots enter at the west, are queued along the north-west, corrected in the
west and centre, pass through the lag and settle logic in the east, and
leave through the output queue along the south-east. The AHB slave, the
bridge and the register file sit in the south-west under the host pins.

6 Power
=======

Metal1 carries the standard-cell rails. Metal5 carries horizontal straps,
dense over the macros to cross their Metal4 supply pins and at a coarser
pitch elsewhere. TopMetal1 carries vertical straps, which are the block's
supply pins. TopMetal2 is left to the chip. Signals use Metal2 to Metal5.
The static IR drop must stay within 3% on VDD and on VSS.

7 Kit update
============

The kit update bans sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1,
sg13g2_dlygate4sd3_1, sg13g2_buf_1 and sg13g2_inv_1, and raises the
capacitance per unit length of Metal2 to Metal5 by 10%. The frozen design
is built on the kit as installed and holds all five cells. The update is
an ECO on the frozen routed database that replaces every banned instance
and repairs timing under the new RC, keeping at least 95% of the
instances where they were, so at most 2,965 of the frozen layout's
59,309 instances may move.

The frozen layout is built to take the update in place. Each
sg13g2_buf_1 and sg13g2_inv_1 keeps a free site on its right through
every legalization, so the next drive, one site wider with the same
origin, fits where it stands. A delay cell is replaced by an
sg13g2_buf_2, which is narrower, and hold repair adds back what delay is
missing. The SRAM inputs meet hold by clock skew (section 2.2), so no
delay cell is needed at the macros. Setup margin is kept for the 10% more
wire capacitance: the repair keeps 60% of the slew limit in hand, so that
no long net hangs on a small driver.

8 The 140 MHz grade
===================

A second speed grade of the same RTL runs ``core_clk`` at 140 MHz
(7.143 ns, setup uncertainty 0.214 ns), which gives 35 Mshot/s at one shot
per four cycles. The fabric clock, the shift mode, the port budgets, the
insertion limit, the layers and the IR limit are those of the 120 MHz
grade. The grade is built on the kit as updated: the five banned cells
are barred from synthesis and from the flow, and the placement RC and the
extraction rules at every corner carry the 10% higher capacitance.

The grade fits the slot of the 120 MHz layout: the same die and core, the
same pins in their sides and order, and the same TopMetal1 straps. The
floorplan, macro, pin, grid and clock scripts are those of section 5, so
the starting utilization is derived. Synthesis at 7.143 ns gives about
48,800 cells, and cells and macros fill 54.85% of the core at the
floorplan.

The read path of section 2.1 has less room at this period. The table
below repeats it for the worst macro.

.. table:: Read path of the 140 MHz grade at the slow corner

   ================================== ==========
   Item                               ns
   ================================== ==========
   Period                             7.143
   Clock-to-output, 6.70 with 5%      -7.035
   Setup uncertainty                  -0.214
   Scan flop setup                    -0.400
   Margin at zero skew                -0.506
   Margin with the macro 0.7 ns early 0.194
   ================================== ==========

The SRAM clock lead therefore carries the read path as well as the hold
into the macros, and the lead's floor of 0.7 ns stays as at 120 MHz.

9 Spare cells and revision A1
=============================

9.1 Spare cells
---------------

The 140 MHz layout is the all-layer base of release 1.2, with the
function of release 1.1 (revision A0), and carries spare cells so that a
later functional change can be made in metal alone. The 120 MHz layouts
carry none and stay as released, so a change to that grade still needs
every mask.

Spares are inserted after global placement in clusters inside the
standard-cell regions, never in the channels between the macros, and are
fixed where they stand. Every logic cell outside the channels lies within
150 um of a cluster. The cells in the channels (the macros' capture and
write flops, their ties and the banks' clock buffers) lie up to about
460 um from one, since no cluster may stand there, and the spare check
bounds them at 500 um. Meeting that reach over the west and east regions
and the bands along the queue pin rows takes about 55 clusters, and the
smallest cluster below holds 15 cells, so the spares cost about 1.3% of
the instances before any extra density, against the plan's estimate of
about 1%. The lag unit, which holds the
settle compare, is the logic most likely to change, so the settle unit's
pipeline registers (the jump length and the loop cycle 3 metric
registers) each have a cluster within 40 um, and clusters over the lag
unit carry twice the gates. A change in the lag loop has no cycle to
spare for a long detour.

The contents of the two kinds of cluster are given below.

.. table:: Cluster contents

   =============================== ======== ==========
   Cells                           Common   Lag unit
   =============================== ======== ==========
   sg13g2_nand2_2, nor2_2          1 each   2 each
   sg13g2_and2_2, or2_2            1 each   2 each
   sg13g2_a21oi_2, o21ai_1         1 each   1 each
   sg13g2_xor2_1                   1        1
   sg13g2_mux2_2                   1        2
   sg13g2_inv_2                    1        2
   sg13g2_buf_2, buf_4             1, 0     1, 1
   sg13g2_antennanp (unconnected)  1        2
   sg13g2_sdfrbpq_2                1        2
   Tie cells                       3        5
   =============================== ======== ==========

Gate inputs are tied, at most eight to a tie cell, and gates, diodes and
ties are dont_touch. The first tie of a cluster is a high tie, which
holds the flops' resets. The spare flops are scan flops on the ungated
core clock, with their data tied and their reset tied off like the
registers that have no reset, and are left free for the tree builder.
They are spliced into the core chains, ahead of the nearest flop of a
chain and never at its ends, so that a flop that a change takes stays
scanned and the chains stay within one flop of each other. None of the
spares is a cell that the kit update bans.

9.2 Revision A1
---------------

Revision A1 gives a calibration shot the settle time of entry 31 (the
Interface Specification, section 3.5.1). Selecting ``W[31]`` ahead of the
output settle register would put twelve multiplexers into loop cycle 4,
which cannot be pipelined. A1 therefore forces the metric instead. CAL is
held in one register, ``u_lag.jump_calibration``, loaded with the jump
registers and, like them, without a reset. For a calibration shot it is
ORed into the data inputs of ``u_settle.jump_length[19:16]``,
``jump_length[0]`` and ``metric_over_x``. Bit 16 of the metric is then 1
and the carried length high part is 16, above every threshold's high
part (at most 15), so no entry from 0 to 30 matches and entry 31 gives
``W[31]``. Nothing in loop cycle 4 changes, and SETTLE and ``T`` still
come from the output settle register.

The flag is read by ``metric_over_x`` four edges after it is loaded.
Shots enter the loop at least four edges apart, so the next shot loads
the flag at that same edge at the earliest, and the register still holds
the shot's own flag.

The RTL, the reference model and the bench of A1 are patches that the
build applies to copies of the A0 sources, so ``rtl/`` and ``tb/`` stay
at A0 and every base rebuilds as released.

9.3 The metal-only change
-------------------------

A1 is a scripted stage on the routed, signed-off base. The netlist patch
is made at nets that exist in both netlists and is mapped onto spares:
one spare flop holds CAL, a spare multiplexer beside it holds the flag
between shots (the flop is on the ungated clock, and the multiplexer's
select is the jump gate's enable), and six spare OR gates stand beside
the registers that they feed. No cell is added, removed, resized or
moved. Every net that the patch does not touch keeps its wiring, the
clock tree and TopMetal1 included, and only the changed nets are routed.
Antenna rules are met by metal bridges, and hold on the new paths by
wire. The A1 RTL synthesized at 7.143 ns is the netlist against which
the patched layout is proved.

10 Revision B0
==============

10.1 Function and slot
----------------------

Revision B0 is an all-layer revision of the 140 MHz grade with exactly
the function of revision A1: its RTL is ``rtl/`` with the A1 patch
applied, the copies that the build makes for A1, and its bench is the A1
bench. It fits the same slot, with the ports, pins, pin order, outline
and TopMetal1 straps of the routed 120 MHz layout, and is held to every
limit of the 140 MHz grade. Its one further goal is power: at most
20.0 mW on the bench workload at the typical corner and 7.143 ns, 15%
below the 23.5 mW of the 140 MHz base. Both figures take the sign-off
check's own SRAM power, which loses almost every access of the gated
queue macros. Counted from the accesses the base draws 26.8 mW and B0
20.5 mW, which misses the goal (Datasheet, section 11.12).

10.2 Where the power goes
-------------------------

About 44% of the base's power is in the clock network that toggles on
every cycle: the trunk and H-tree, the tree below the quadrant taps, and
the clock pins of the gates, of the ungated registers and of the SRAMs.
The tree below the taps balanced about 800 sinks with buf_8 and buf_16
cells, about two sinks a cell, and 382 of its 664 gate clock pins were
copies of gates made by region, although 255 of the 282 gates of the RTL
pass fewer than one cycle in ten on the bench workload. The 78 spare
flops hung on the ungated clock in 62 clusters across the die. The
split of the base by class and the figure of each change are in
``runs/power.rst``.

10.3 Spare flop regions
-----------------------

The spare cells are those of the base (section 9.1), with the same reach
and kinds, and all are free. The spare flops are parked by region: the
clusters of each quadrant are cut into runs of about eight along the
quadrant's longer side, eight regions in all, and each region's flops
are clocked through one spare clock gate (sg13g2_slgcp_1) on
``core_clk`` beside its quadrant's tap. The gate's enable is tied low by
a tie cell of its own, and its test enable is ``scan_en``. In the
functional mode the region's clock stops, and the parked flops hold an
unknown value that reaches no output, since each drives only the scan
input of the next flop of its chain, directly or through hold buffers. In the shift mode the gate passes
the clock and the flops shift in their chains as in the base.

A metal-only change that uses a spare flop opens its region's gate by
joining the gate's enable to a high source, such as a spare inverter
whose input stays tied low, or to a function net. Only that region's
clock then runs.

The timer takes a gate's enable alone and ignores its test enable, so
with the enable tied low it would stop the region's clock in the shift
mode as well, and leave the parked flops' scan paths untimed. The region
gates' enables are therefore held high by case analysis in both modes
(``constraints/dcu_spare_regions.sdc``), ahead of each mode's own
constraints. In the shift mode that is what the gate does. In the
functional mode it times the paths that opening a region would start.

10.4 Clock tree
---------------

The trunk, the H-tree, the SRAM branches, the delay stages and the
queue stage are built as in the base. Below the taps and behind the
gates the tree builder may use buf_4 as well as buf_8 and buf_16, and
gathers a leaf's eight sinks from a span of 150 um. A gate is copied by
region only where its duty on the bench workload is 20% or more, or
where its registers span more than 1000 um. Below that duty a copy's
every-cycle feed costs more than the gated wire it saves. The duty of
each gate is taken from the sign-off power run of the base and stands in
``flow/gate_duty.tsv``. The queue stage is kept, since without it the
input queue's upper macro leads its registers by less than 0.7 ns.

11 Compact derivative
=====================

11.1 Function and slot
----------------------

The compact derivative (level ``dcu_compact``) is revision B0 laid out
in the slot of a second chip, about 15% smaller than the released one.
Its netlist is the A1 netlist synthesized at 7.143 ns (the copies that
the build makes for ``dcu_fast_a1`` and ``dcu_fast_b0``), its bench is
the A1 bench, and the updated kit, B0's clock tree settings and B0's
spare flop regions are used at every stage. It changes no RTL and no
bench, and it is held to every limit and own check of the 140 MHz grade
except the slot, and to a power goal of at most 18.0 mW on the bench
workload, which it misses at 20.7 mW with the SRAMs counted from their
accesses (Datasheet, section 11.12).

The 54% starting utilization of section 5 belongs to the released design
and its slot, which stay as signed off. The compact's outline is the
second chip's slot, and its utilization follows from it: at 54% the cells
and macros would need a core of 3.06 mm², larger than the released one.

The core is 3,914 sites by 355 rows, 1878.72 x 1341.90 um (2.521 mm²,
1.4:1 with the long side west to east), and the die, with the released
margins of 12 um beside the core and 15.12 um above and below it,
1902.72 x 1372.14 um (2,610,800 um², against 3,106,086 um² for the
released slot: 15.9% less). The limits allow at most 1,922.5 x 1,373.2 um
and 2,640,000 um². The synthesized cells (726,041 um² in the A1 netlist)
and the macros (921,480 um²) fill 65.35% of the core at the floorplan.

11.2 Halos, corridors and the residual channel
----------------------------------------------

The arrangement of section 5 stays: the input queue pair along the north
edge at its west end, the output queue pair along the south edge at its
east end, and the four residual banks as a 2 x 2 cluster at the core's
centre with all four pin rows facing one west to east channel. The
released halos (40 um) and channel (200 um) would leave B7's placed cells
(996,274 um² at sign-off) 91% of the area outside the macros, halos and
channel. Each is therefore derived anew from what it carries.

Pin side (north and south of a macro). Every signal pin of both macros
lies on one edge, on Metal2: 376 pins in 681 um on the two-port macro and
188 in 410 um on the single-port one, at most 15 in any 10 um. Each pin's
cell stands under it in the rows nearest the halo, up to about 8 um to
either side, so a dense group turns its wires on Metal3 in the halo: 15
turns at the 0.42 um Metal3 pitch take 6.3 um, 9.0 um at the 70% that
global routing leaves on Metal3. The core grid's Metal1 rails stop at the
halo, and the via stacks that join them to TopMetal1 stand in the nearest
rows, so two rows (7.56 um) are added for the pin cells' own access: 16.6
um, taken as 20 um. The side opposite the pins has the same figure,
since rows are cut round a macro by one figure above and below it.

West and east sides. No pin lies on them, and the SRAM grid's Metal5
straps (every 10 um across the macro) and the core grid's (1.6 um wide
every 52.92 um) both end at the halo. The gap between the two banks of
each row is two side halos wide and carries the north to south wires
between the channel and the logic below and above the cluster. In
trial C5 (15 um side halos, a 30 um gap) 67 nets crossed a west to east
cut through the upper gap, against about 90 tracks that global routing
leaves there on Metal2 (0.48 um pitch, 55% left) and Metal4 (0.48 um,
90% left), and the gap's north mouth overflowed. At 20 um (a 40 um gap)
the same nets take about 56% of its 120 tracks. The side halo is
therefore 20 um as well. Its cost on the south edge: the 115 host and
test pins take the 447.7 um from the core's west edge to the output
queue's halo (3.9 um a pin).

The residual channel. Its width is counted from the nets that cross a
north to south cut through it (``scripts/channel_cut.py`` on the global
route guides of B0's placement): 227 nets at the middle cut, 197 at the
east mouth. West to east wires in the channel run on Metal3 and Metal5,
each with 2.38 tracks per um at the 0.42 um pitch. The core grid's
Metal5 straps take 2 x (1.6 + 2 x 0.42) um in every 52.92 um, 9.4%, and
global routing leaves 70% of Metal3 and 90% of Metal5: 1.67 + 1.94 =
3.61 tracks per um. The 227 nets need 62.9 um. The banks' pin cells
(262 for each bank: capture flops, input flops and their ties) fill four
rows and part of a fifth beside each pin row, 5 x 3.78 = 18.9 um a side,
and each pin side has its 20 um halo:

.. table:: Width of the residual channel

   ======================================== ==========
   Item                                     um
   ======================================== ==========
   227 nets at 3.61 tracks per um           62.9
   Pin cell rows, 2 x 5 x 3.78              37.8
   Pin-side halos, 2 x 20                   40.0
   Sum                                      140.7
   Channel between the pin rows             140
   ======================================== ==========

Trial C1, with a 120 um channel, overflowed on Metal3 at the channel's
west mouth, where 407 nets crossed in that layout.

The corridors between the queues and the cluster keep the soft placement
blockages of section 5, with a 40 um band open along each queue's pin row.
Trials that opened them to cells (C3 to C6) overflowed between 5 and 73
gcell edges around the cluster and in the corridors, since the wires
between west and east then had to cross rows of cells.

.. table:: Area left to standard cells (core 2.521 mm², macros 0.921 mm²)

   ======================================== ============ ============ ============
   Floorplan                                Halos (mm²)  Channel      Left to cells
   ======================================== ============ ============ ============
   40 um halos, 200 um channel              0.392        0.110        1.098 (B7: 91%)
   20 um halos, 120 um channel (the plan)   0.187        0.070        1.342 (74%)
   20 um halos, 140 um channel (compact)    0.187        0.087        1.325 (75%)
   ======================================== ============ ============ ============

The channel counts between the pin-side halos; the corridors' soft
blockages (0.201 mm² in the compact) are counted as left to cells, since
cells may be placed there once the rest is full.

11.3 Pins and supply straps
---------------------------

Every port keeps its edge and its order along that edge, as in the
routed B0 layout, and sign-off holds both (``[frozen]`` keeps ``ports``
and ``pin_order``). The positions follow the new edges
(``flow/pins_compact.tcl``, written by ``scripts/compact_pins.py``): the
shot inputs are scaled from the stretch between the core's south edge and
the input queue's halo in the released slot to the same stretch in the
compact one, the host and test pins likewise along the south edge from the
core's west edge to the output queue's halo, and the shot outputs keep
their spacing and move down with the output queue's halo. Every position
stands on its layer's track and at least two tracks from its neighbour.
``core_clk`` and ``core_rst_n`` stay at the middle of the west edge.

The TopMetal1 straps are the slot's: 4.0 um wide at a 60 um pitch, the
first VSS strap centred 15 um from the core's west edge and each VDD
strap 10 um east of its VSS strap (6 um apart), as many as the width
takes: 32 VSS straps (centres at x = 27 to 1887 um) and 31 VDD straps
(37 to 1837 um), against 34 of each in the released slot. They are the block's supply pins, and
the chip's grid lands on them as on the released slot. The Metal5 straps
are the slot's: 1.6 um wide every 52.92 um, each centred on a rail of
its own net.

11.4 Placement constraints
--------------------------

Before the clock tree is built the clocks are ideal, so a two-port read
path (section 8) misses by 0.5 ns whatever the floorplan. The compact's
placement constraints give the twelve SRAM clock pins their planned lead
of 0.7 ns as a clock latency (``constraints/dcu_compact_place.sdc``),
which the clock repair takes off once the tree is built
(``flow/clock_repair.tcl``). Sign-off never reads that file.

A floorplan trial is judged at global route before any clock tree: the
overflow, the congestion report and the placement picture, and setup at
the slow corner by path class (the lag loop, the jump length, the queue
gate enables and the macro read paths) against B0's placement read the
same way (``make compact-screen``), each class within 0.15 ns of B0's.
The trials are recorded in ``runs/compact.rst``.

12 Revision C0 of the compact
=============================

12.1 Function and memories
--------------------------

Revision C0 (level ``dcu_compact_c0``) is the compact derivative with its
two shot queues built from the kit's single-port macros, for the same
slot of the second chip. Its outline, ports, pin shapes, pin order and
TopMetal1 straps are those of the routed compact layout, so that the chip
takes it as a drop-in for ``dcu_compact``. Sign-off holds the outline and
pins (``[frozen]`` keeps ``ports``, ``pins``, ``pin_order`` and
``outline`` against the routed compact DEF), and the own strap check
(``make c0-straps-check``) holds the TopMetal1 straps to the compact's
places and widths, since a layer hold also counts the rail vias under
the straps, which follow the rows (``runs/c0.rst``). The
function is that of A1, and the ports behave exactly as A1's, cycle for
cycle, so the Interface Specification does not change and the locked A1
bench judges C0 as it stands. The RTL is A1's with the patch
``eco/c0/rtl.patch`` applied to a copy (``make c0-sources``): the queue
module, two macro wrappers and the top's two queue instances, which now
take a parameter. The released sources are not changed.

.. table:: SRAM macros of revision C0

   ============================================ =============================== ================= ===========================
   Instance                                     Macro                           Size (um)         Use
   ============================================ =============================== ================= ===========================
   ``u_in_queue.g_banks.u_bank0``, ``u_bank1``  RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78   Input queue, even and odd
                                                                                                  addresses
   ``u_out_queue.g_single.u_ram``               RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34   Output queue
   ``u_residual.u_bank0`` to ``u_bank3``        RM_IHPSG13_1P_512x32_c2_bm_bist 416.64 x 191.34   Residual banks, unchanged
   ============================================ =============================== ================= ===========================

The seven macros take 655,343 um² against 921,480 um² for the compact's
eight. Each wrapper ties the bit masks high, the BIST inputs inactive and
A_DLY high, as the released wrappers do, and drives A_REN as the
complement of A_WEN, so a write leaves the macro's output unchanged.

12.2 Queue rule
---------------

The queue keeps the released read scheduling. A word is read only when
the head register is free at the capture edge, and a read sets
``read_pending`` for one cycle, so reads of one queue are at least two
edges apart. The input queue is written at most once a cycle. In steady
traffic its head empties once in four cycles at issue, but from an empty
queue under back-to-back input the first two reads come two edges apart,
so four edges can hold six accesses: writes at edges 2 to 5 and reads at
3 and 5 after a first shot accepted at edge 1. These do not fit one port,
so the input queue's words alternate between two banks by the lowest
address bit, and each bank holds 256 words. The output queue is written
at most once in four cycles, since shots leave the lag loop at that
rate, and read at most once in two, so one macro serves it.

The ports of each bank are shared as follows:

* A read always takes its bank's port, so the read timing, the head
  register and every port cycle stay as released.
* A write that meets a read of the same bank at the same edge is held in
  one register of the queue (word, queue address and bank) and written
  at the next edge.
* A core reset clears the held write with the pointers.

One held write per queue suffices, and no read meets a held word:

* Input queue. Consecutive words alternate banks, so the writes of one
  bank are at least two edges apart, and reads are at least two edges
  apart. A write held at edge r finds its bank free at r + 1, since the
  read at r blocks a read at r + 1, and the next write to that bank comes
  at r + 2 at the earliest. A new write at r + 1 goes to the other bank.
* Output queue. Writes are at least four edges apart and reads at least
  two, so the macro is free at r + 1 and no other write comes then.
* A conflict at edge r means a read at r, which sets ``read_pending``, so
  the next read comes at r + 2, after the held write has landed. As in
  the released queue, a read never hits the word being written, because
  the pointers count a word as stored only after its write edge and the
  users keep at most 512 shots in the queue and its head.

Each bank's output is captured with no logic in front of the flops, as in
the released queue. These capture flops are the head register: they are
loaded at the capture edge, and a bank-select flop is loaded at the same
edge with the bank of the word read. The multiplexer behind them drives
the head word, a full-cycle path of up to about 800 um to the registers
that take the word at issue. A head register behind the multiplexer would
load one edge later and move the issue, the lag loop entry and the offer
at the output one edge later too, which the interface does not allow.

The macro clocks are gated early for SRAM hold, so each bank's gate
enable comes from a register, set one cycle ahead of every access of its
bank:

* a push, from ``push_next`` and the bank that the write pointer will
  point to after this edge;
* a held write, from the push in the cycle of its conflict, which is known
  then;
* a read, from a word stored or being pushed and the read pointer's bank,
  which cannot move in the cycle before a read, because a read in that
  cycle would block it.

The capture flops of each bank have their own gates, enabled by
``read_pending`` and the bank of the word read, and the held write's
register has a gate enabled at its conflict.

12.3 Verification
-----------------

The locked A1 bench, with the reset release bench, runs on C0's RTL and on
every C0 netlist with the rate and latency figures of A1 (4.0 cycles per
shot, 24 cycles of latency from an empty block). The queue's own bench
(``tb/dcu_queue_tb.sv``) runs the released queue, under the name
``dcu_shot_queue_ref`` (a renamed copy made by ``make c0-sources``), and
C0's queue in both configurations on the same random traffic at the
users' limits, and compares their ports at every edge. It asserts that a
held write is never overwritten, that it lands at the next edge, that no
read returns a word whose write is still held and that no queue holds
more than 512 words. Sign-off plants a broken arbitration in a copy of
the queue (``tests/cases/c0_queue_write_priority.patch``) and requires the
bench to fail on it.

12.4 Floorplan
--------------

The compact's data flow stays. The input queue's two banks stand side by
side along the north edge from its west end in R0 with their pins facing
south, one pair of side halos apart (x 0 to 1,608.96 um, y 1,223.12 to
1,341.90 um in core coordinates). The output queue's macro stands in the
south-east corner in MX with its pins facing north (x 1,094.24 to
1,878.72 um, y 0 to 191.34 um). Its halo ends at 211.34 um, below the
shot output pins (239.8 to 294.4 um on the east edge), so the output
register sits at the pins and above the pin row. The residual cluster,
its 140 um channel and its 20 um halos are unchanged at the centre.

Every signal pin of the new macros lies on one edge, on Metal2: 346 pins
on the 1P_256x64 and 348 on the 1P_512x64, in 777.6 um, with at most 15
in any 10 um (the kit's LEF). That is the density of the residual banks'
pin rows, so the derivation of section 11.2 holds, and the halos are
20 um on every side of every macro, none on a side at the core's edge.

.. table:: Floorplan of revision C0 (core coordinates)

   ====================================== ======================
   Item                                   Figure
   ====================================== ======================
   Core                                   1878.72 x 1341.90 um
   Macros                                 655,343 um²
   Halos outside the macros               163,299 um²
   Residual channel between its halos     87,328 um²
   Area left to standard cells            1.615 mm²
   B7's placed cells over it              62%
   Corridor, input banks to cluster       250.8 um
   Corridor, cluster to output macro      178.3 um
   Synthesized cells (C0 netlist)         742,359 um²
   Starting utilization                   55.44%
   ====================================== ======================

The compact left 1.325 mm² to cells (75% for B7's cells). The C0
netlist has 49,524 cells, 819 more than A1's, for the held write
registers, the second set of capture flops of the input queue and the
bank multiplexers (16,564 um² more cell area).

The corridors between the queues and the cluster keep their soft
placement blockages with a 40 um band open along each queue's pin row.
The single output macro leaves the south edge open from the host pins'
stretch to its halo, where the compact's output pair stood. In trial D1
the lag and settle logic stretched along that strip, and the lag loop's
worst placed path started 400 um from its logic. The lower corridor's
soft blockage is therefore carried down to the core's edge west of the
output macro's halo (``MACRO_SOUTH_CORRIDOR``), as recorded in
``runs/c0.rst``. Soft blockages are counted as left to cells, since
cells may be placed there once the rest is full.

The outline, the pins and the TopMetal1 straps stay as the compact's
(section 11.3), since the chip's pins, wiring and supply grid are laid
for the compact's slot and C0 must drop into it. The area that the
smaller macros free is left to the cells, which start at 55.4% of the
core instead of 65.35%.

12.5 Placement constraints and clock tree
-----------------------------------------

The seven SRAM clock pins carry the planned lead of 0.7 ns as a clock
latency before the tree is built (``constraints/dcu_compact_c0_place.sdc``),
as for the compact, and the clock repair takes it off. A trial is judged
at global route as in section 11.4, against the compact's placed figures
of trial C10 (``make c0-screen``), each class within 0.15 ns or better.
The clock tree is built as for B0 and the compact: each macro's gate is
fed from the nearest point of the trunk by a branch of its own. The
output macro's gate, in the south-east corner, takes the longest branch,
and its lead is the smallest of the seven (0.802 ns at the slow corner,
run K3, against the 0.7 ns required). The gate duties of
``flow/gate_duty.tsv`` name the A1 gates; C0's queue gates are not in
the table and are copied at the normal span.

Spare clusters are placed as for B0 (section 9.1). With the corridors
beside the residual cluster blocked down to the core's edge, no cluster
stood within 500 um of the middle of the residual channel, so clusters
are added for channel cells that lie beyond 480 um of every cluster
chosen for the logic: one in C0, and none in the released levels, whose
channel cells lie within 460 um.

13 Revision C1 of the compact
=============================

13.1 Function
-------------

Revision C1 (level ``dcu_compact_c1``) is revision C0 with two changes
that remove SRAM accesses carrying no new data: a bypass register in each
shot queue and node reuse in the residual interpolator. Its macros,
floorplan, pins, TopMetal1 straps and frozen table are C0's, so it is a
drop-in for the compact's slot as C0 is. The shot and host ports behave
exactly as A1's, cycle for cycle, and the locked A1 bench judges C1
unchanged. The RTL is A1's with C0's patch and then
``eco/c1/rtl.patch`` applied to a copy (``make c1-sources``). The
released sources and C0 are not changed.

13.2 Queue bypass
-----------------

A word pushed into an empty queue is the next word to be read, so it is
kept in a 64-bit bypass register of the queue and not written to its
bank, and the read scheduled for it enables no bank. A push takes the
bypass when no word is stored, no write is held and the bypass register
is not busy. Every other word goes to its bank as in C0, so the words
leave in the order that they came.

The registers added to each queue are listed below.

.. table:: Bypass registers of each queue

   ================= ====== ================================================ ==================================
   Register          Bits   Loaded                                           Cleared
   ================= ====== ================================================ ==================================
   ``bypass_word``   64     at a push that takes the bypass (own clock gate) never reset
   ``bypass_busy``   1      at a push that takes the bypass                  at the pop of its word, core reset
   ``bypass_unread`` 1      at a push that takes the bypass                  at its read, core reset
   ``head_bypass``   1      from ``bypass_busy`` at the capture edge         core reset
   ================= ====== ================================================ ==================================

The head multiplexer, behind the capture flops as in C0, takes the bypass
register as a third source under ``head_bypass``, which is loaded at the
capture edge with the bank select. Nothing is added in front of the
capture flops, and the head word appears at the same edge as in C0. The
multiplexer reads the word from the bypass register itself until the
word is popped, so the register must stay busy from its load until that
pop, not only until the capture edge. Freed at the capture edge, a second
word pushed while the first still waits at a stalled output would
overwrite it (DR-40). While the register is busy, a pending read is always
its word's, since no word was stored when it was taken and reads keep
the order, so the bank capture flops are not clocked for it.

The bypass is decided in the cycle of the access, and the macro clock
gates are enabled a cycle ahead (section 12.2), so a bypassed push or
read still gives its macro a clock edge with A_MEN low, which costs the
macro's idle-edge energy. In the workload every shot passes the output
queue by the bypass: the output is always ready and shots leave the lag
loop once in four cycles, so each word is popped three edges after its
push, before the next push. The input queue is filled by back-to-back
input and passes only its first word by the bypass.

13.3 Node reuse
---------------

The interpolator keeps the cell and map of the last shot whose four
nodes it read, with a valid bit. The key is the shot's column and row
half-indices (``cell_i[4:1]``, ``cell_j[4:1]``) with the parity flops as
their lowest bits, and the active map, which the shot loads at the same
edge. A shot in the same cell and map reads no bank: the enable registers
stay low, the four capture registers keep their words, and the node
multiplexers, whose select comes from the cell's parity, give the same
four nodes that a read would.

The valid bit is set at every shot's issue edge, with the key, and
cleared by a core reset and by every host access to a residual bank, read
or write, in the cycle in which the access is issued. A host read loads
its word into the bank's capture register and would replace a node of the
kept cell (DR-41). A host write must reach every shot whose read comes
after it. The compare takes the shot's own map (``MAP_SEL`` at a field
start, the active map otherwise), so a map switch refuses the reuse
without a clear of its own.

The interface lets a write to the active map reach a shot's read either
way (Interface Specification, section 6.1). With reuse, a shot issued
after a host write is issued finds the valid bit cleared and reads the
banks, and a shot that reuses its nodes was issued before the write, so
each shot sees exactly the nodes that A1 gives it. A host access still
waits for a cycle with no shot at the interpolator, so the host port's
timing is unchanged.

The compare works on the raw grid index, not on the saturated cell
index, to stay off the saturation path. Half-index 15 holds only cell 30,
so a key of 15 matches both cell 30 and the last 1/32 of the axis, which
the interpolator maps to cell 30. The unit's internal ``bank_rdata``,
which ORs the capture words under a capture flag, reads 0 in the cycle
after a reused shot where A1's shows the words. The top samples it only
with ``bank_done``, so no block output changes.

13.4 Timing of the reuse compare
--------------------------------

The compare adds six cells after the input queue's head multiplexer on
the path to the bank enable registers: a 4-bit equality on each axis,
the parity term, the map term, the valid bit and the enable's OR with the
host select. In the C1 netlist before layout the enable's input arrives
at 2.57 ns, against 2.42 ns for the bank address registers beside it. In
C0's routed layout the head-to-address paths kept +0.884 ns at the slow
corner. The compare therefore acts in the issue cycle, and the fallback
of the plan (a registered cell, with A_MEN gated behind the enable
register) is not needed. The screen of section 13.6 reads the class
``bank enables`` for it.

13.5 Verification
-----------------

The locked A1 bench, with the reset release bench, runs on C1's RTL and
on every C1 netlist with A1's rate and latency (4.0 cycles per shot, 24
cycles from an empty block). The queue bench of section 12.3 runs C1's
queue in both configurations beside the released queue with ``+bypass``,
which adds the bypass's own checks at the macro pins and directed cases
for every order of push, read, held write and reset, and a head held two
or more cycles after a bypass with a push meanwhile (DR-40). The residual
bench (``tb/dcu_residual_tb.sv``) runs C1's residual unit beside the
released one and compares every port at every edge, ``bank_rdata`` where
``bank_done`` is high, over runs of shots in one cell across a map
switch, host reads and writes of either map around and between shots of
one cell, resets, far jumps, cell edges and the last cell of each axis.
It requires C1 to read no bank exactly when the key matches. Sign-off
plants the bypass freed at the capture edge and a clear on host writes
only, and requires the queue bench and the residual bench to fail on
them.

Neither change shows at a port, so a probe bound into the locked bench's
workload run (``tb/dcu_access_probe.sv``) fails where the output macro is
enabled or residual bank 0 is read for more than half of the shots. It
runs as an extra bench, and catches a bypass that is never taken and a
reuse that never matches, which the port benches cannot see.

13.6 Layout
-----------

C1 is laid out on C0's floorplan with C0's settings (section 12.4), and
judged at global route against C0's placement by the path classes of
section 11.4 and the bank enables. The placer mirrored the units against
C0's placement, with the lag sections west and the distortion unit east
and 2.5% less wire. Every class but the jump length stayed within
0.01 ns of C0's, and the jump length lost 0.49 ns at global route but
kept its margin once routed. With the lag sections spread over about
1,400 um, a copy of a low-duty clock gate serving loads up to 1,000 um
apart took the core clock's insertion delay to 2.748 ns, so C1 copies
such gates at a span of 600 um. The flow then leaves one input port path
short of hold at sign-off's fast corner, because it repairs hold with both
corners loaded, where the port budgets' reference arrival takes the slow
corner's latency. A hold stage on the routed layout
(``eco/hold_eco.tcl``) loads the fast corner alone, repairs hold to
0.03 ns and routes only the buffers that it adds. The trials are
recorded in ``runs/c1.rst``.

13.7 Power
----------

On the bench workload at the typical corner, with the SRAMs counted from
their accesses, C1 draws 16.80 mW against C0's 19.90 mW (runs K5 and
P2). Every one of the 3,000 output words takes the bypass, so the output
macro is never enabled, and 88.7% of the shots reuse their nodes, so each
residual bank counts 0.130 mW against 0.481 mW in C0. The input queue is
filled by back-to-back input and gains nothing. Over the sustained-rate
window C1 draws 36.5 mW against C0's 47.3 mW (W8, W2).

A workload whose consecutive shots never share a cell reads all four
banks for every shot, as C0 does. Estimated from the access counts alone,
that adds 1.41 mW to the whole run (each bank's count rising from 0.130
to 0.481 mW), about 18.2 mW, and 4.43 mW to the sustained figure, about
41.0 mW. These are estimates from access counts, not measured runs, and
such a field would not meet the goal of 18.0 mW on the bench's set-up and
stream. A stalled output sends its words through the output macro again,
up to its 1.66 mW in C0.
