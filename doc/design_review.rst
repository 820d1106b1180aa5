.. ======================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ======================================================================

==============================
Echinus-DCU Design Review
==============================

The plan was read against the requirements, and concrete cases were
worked through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans and the design's own hazards. Each fault that a case could
show is listed below with the fix taken and the test or run that covers
it. The second table holds the cases of a later reading of the plan and
the requirements, the third those of readings of the repository as a
hand-off, the fourth those of the plan for the 140 MHz grade and of
its changes, the fifth those of the spare cells and revision A1, and the
sixth those of the power recovery of revision B0.

1 First review
==============

The first review found the faults below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fabric reset clears the held address and data while the request
       is in the core's synchronizer, and the core writes 0 to address 0.
       A core reset clears the read data, and the host gets OKAY with 0.
     - Serious
     - Held address, data, direction and read data have no reset and change
       only while request and acknowledge are low. ERROR when the core reset
       is seen before the acknowledge.
     - Bench runs ``test=fabric_reset``, ``test=core_reset`` and
       ``test=both_resets``
   * - DR-2
     - A core-only reset clears every table and reopens the shot port, and
       mid-field shots are corrected with zero tables.
     - Serious
     - The core leaves reset with RUN at 0 and ``shot_in_ready`` low. The
       first shot after RUN is a field start. ``CORE_RESET_SEEN`` records
       the reset.
     - Bench run ``test=core_reset``
   * - DR-3
     - A metric above every threshold, or an all-zero table, selects entry 0
       and the longest jump gets the shortest settle.
     - Serious
     - Entry 31 matches every metric that no lower entry matches. The lowest
       match wins, and the compare is unsigned.
     - Bench run ``test=settle``
   * - DR-4
     - A lone shot in empty queues is stranded because the gated queue clock
       stops before the capture cycle.
     - Serious
     - The queue clock runs while a write, a read, the capture after it or an
       output handshake is due.
     - Bench run ``test=latency`` (figure ``empty_latency_cycles``)
   * - DR-5
     - A long same-sign raster with a decay near one wraps the 16-bit state,
       and a zero elapsed time needs a decay of exactly one.
     - Serious
     - Decay in unsigned Q1.15, saturation of every state and sum, elapsed
       index saturated on the last entry.
     - Bench run ``test=settle``, model tests
   * - DR-6
     - A map switch during traffic corrects queued shots of the running
       field with the new map.
     - Serious
     - ``MAP_SEL`` is taken at the next field start that reaches the
       interpolator. Status shows the active map and the pending switch.
     - Bench run ``test=maps``
   * - DR-7
     - The input queue runs dry inside a field, the true lag decays to zero,
       and the predictor keeps the decayed value and settles too short.
     - Serious
     - Underrun shots raise an error bound in every section, which is added
       to the lag magnitude (Interface Specification, section 3.4). Status
       counts the underruns.
     - Bench run ``test=pause``
   * - DR-8
     - Two sections sharing a decay multiplier stretch the loop to five
       cycles.
     - Moderate
     - Each section has its own multipliers, and nothing in the loop is
       shared.
     - Bench run ``test=workload`` (figure ``cycles_per_shot``) at the
       built value of 2, and ``make rate-sections`` at 3 and 4 (R-3)
   * - DR-9
     - Every macro input misses hold by about 0.6 ns at zero skew, and delay
       cells will be banned.
     - Serious
     - The macro clock pins are clocked at least 0.7 ns early. Bit masks are
       tied high.
     - Routed timing at the slow and fast corners on every macro pin
       (``runs/sram_clock.rst``)
   * - DR-10
     - Delay cells and smallest buffers replaced in the kit update move more
       than 5% of the instances.
     - Serious
     - No delay cell at the macros, whose inputs meet hold by clock skew,
       and a free site beside every ``sg13g2_buf_1`` and ``sg13g2_inv_1``
       in the frozen placement (R-1).
     - Banned-cell counts in ``runs/installed_cells.rst``, and the kept
       share of the ECO run E2 (``runs/eco.rst``)
   * - DR-11
     - A 120 um residual channel less two halos is filled by capture flops
       and a multiplier.
     - Serious
     - A channel of about 200 um holding only the capture and bank-input
       flops. The interpolation multiplies sit east of the cluster.
     - Placement density and congestion in ``runs/residual_channel.rst``

2 Second review
===============

The second review worked the cases below through the plan and the
requirements.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A slow section at +1000 and a fast one at -1000 sum to 0 both decayed
       and cleared, so the plan's underrun rule sees no lag after a pause,
       and the error persists into later shots.
     - Serious
     - The error bound of section 3.4 of the Interface Specification. It
       grows by the old state's magnitude at an underrun, decays with the
       section and is added to the magnitude until the next field start.
     - Model tests, bench runs ``test=pause`` and ``test=vectors``
   * - DR-13
     - An AHB transfer in the first cycle after ``hresetn`` rises is lost
       with OKAY while a release synchronizer still holds the slave in
       reset.
     - Serious
     - ``hresetn`` is released synchronously to ``hclk`` and resets the AHB
       slave directly. Its recovery and removal are timed.
     - Bench runs ``test=fabric_reset`` and ``test=both_resets``, with an
       access in the first cycle after the release
   * - DR-14
     - After a short fabric reset, the acknowledge of an old core access
       completes a new one, which is never performed.
     - Serious
     - The minimum ``hresetn`` length of 16 ``hclk`` periods covers the
       longest core access and the acknowledge's return (Design
       Specification, section 3.2).
     - Bench runs ``test=fabric_reset`` and ``test=both_resets``, with
       the reset at its minimum length in each cycle of a transfer
   * - DR-15
     - A core reset in mid-traffic changes a macro's address within its hold
       time and can damage stored residuals, which the host does not
       reload.
     - Moderate
     - The grid contents are undefined after a core reset, and the host
       reloads the map before RUN. The bank input flops have no reset.
     - Interface Specification, section 4.3. Not testable in RTL simulation
   * - DR-16
     - Shots every eight cycles keep one shot in the output queue when the
       next enters the loop, so no underrun is flagged while the DAC idles.
     - Serious
     - An underrun is any entry more than four cycles after the previous one
       with fewer than three shots waiting. The rule assumes that the DAC
       needs at least four core cycles to run each shot.
     - Model tests, bench run ``test=pause`` (entries 3 to 6 edges apart,
       0 to 5 shots waiting)

3 Hand-off review
=================

The landed repository was read as a hand-off to chip integration. The
findings below were fixed as stated.

.. list-table:: Hand-off review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Synthesis and the flow barred the five cells that the kit update
       bans, so the frozen layout held none of them and the ECO's swap,
       delay-cell replacement and 95% rule were never exercised.
     - Serious
     - The frozen design uses every cell that the installed kit and flow
       allow. Each sg13g2_buf_1 and sg13g2_inv_1 keeps a free site on its
       right for the next drive, the SRAM inputs meet hold by clock skew,
       and the repair keeps 60% of the slew limit in hand for the update's
       wire capacitance.
     - Sign-off runs S6 and E2 (``runs/signoff_3.rst``,
       ``runs/eco.rst``), with the counts of the five cells in
       ``runs/installed_cells.rst``, and the release run R1 of
       ``runs/README.rst``
   * - R-2
     - The hand-off SDC sourced a file of the sign-off installation and
       read the flow's variables, so chip integration would get no port
       delays, or an error.
     - Serious
     - Each mode's hand-off SDC is generated from the routed session and
       stands alone, with a reference pin at the mean register arrival of
       each clock and every exception's reason. It is kept only if every
       slack matches the source SDC's.
     - ``make handoff-check``: a fresh timer session reads each SDC with
       the hand-off netlist, Liberty and SPEF alone (``runs/handoff.rst``)
   * - R-3
     - The rate at three and four lag sections was measured only in a
       unit testbench that was not kept.
     - Moderate
     - The bench builds at any count from 2 to 4 by one define, and
       ``make rate-sections`` runs its workload and latency runs at 3 and
       4 in CI.
     - ``make rate-sections``: 4.000 cycles per shot and 24 cycles at both
       counts
   * - R-4
     - The review record named reviewers of whom the project has no
       record.
     - Minor
     - This document states what was done.
     - Not testable
   * - R-5
     - The integration notes gave the 2.7 ns cap but not the block's
       measured clock insertion.
     - Minor
     - Integration Notes, section 3, give the minimum, mean and maximum
       insertion of both clocks at the slow and fast corners and the mean
       register arrival.
     - ``make insertion`` on the frozen layout
   * - R-6
     - The planned size stood at the first estimate of about 32,000
       placed instances.
     - Minor
     - Design Specification, section 1.5, and the README give the size
       that trial synthesis corrected: about 48,000 synthesized cells and
       59,000 placed instances.
     - ``runs/trial_synthesis.rst``
   * - R-7
     - A mutant that leaves ``u_core_reset_sync.stage1`` never reset
       survived every bench run. With stage 1 held at one, the release
       reaches stage 2 straight from the asynchronous edge. The reset
       window of the Interface Specification, section 5, hid it.
     - Serious
     - The Interface Specification, section 5.1, gives each reset's
       release edge by edge, and section 5 what a core reset shorter than
       the minimum guarantees: a transfer answered with ERROR is not
       performed once the pulse exceeds 2 Thclk - 2 Tcore. Without the
       reset of stage 1 that bound grows by one core period, which a pulse
       between the two shows at the ports.
     - Extra bench ``dcu_reset_release_tb`` at all three levels; it
       catches the mutant in the sign-off's mutant check
       (``runs/reset_release.rst``). A release run leaves extra benches
       out, so its mutant figure (29 of 30) counts the released bench
       alone
   * - R-8
     - The hand-off netlists left out the antenna diodes that the DEF, GDS
       and SPEF hold, so a chip-level LVS or timing run on the views
       mismatched (154 warnings at slow on the frozen views).
     - Serious
     - Each level's netlist is written from its routed database with
       every antenna diode and without fill, and the read-back fails on
       any netlist or parasitics warning.
     - ``make handoff-check`` at all three levels (``runs/handoff.rst``)
   * - R-9
     - Release 1.0 was declared on plain whole runs.
     - Moderate
     - ``make signoff SIGNOFF_FLAGS=--release`` runs every level at the
       release bars, with nothing pending.
     - The release run of 1.1 (``runs/README.rst``)
   * - R-10
     - The committed layout picture was 364 KB.
     - Minor
     - Pictures are cut to 64 colours (about 80 KB), and the 140 MHz
       grade has its own.
     - ``make layout-picture fast-layout-picture``

4 Review of the 140 MHz grade
=============================

The plan for a second speed grade at 140 MHz was read against the
requirements, and its later changes (the queue gate enable, the flow's
corner RC and the decisions not to retime or regroup the lag loop) were
read again with concrete cases. The findings are listed below.

.. list-table:: 140 MHz grade review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - ``u_out_queue.read_pointer[4]`` to the queue's gate was +0.895 ns at
       1.0 and would be -0.26 ns at 140 MHz. About 1.2 ns of the path is
       the skew that SRAM hold needs, and the logic is a pointer compare.
       Trial F1 measured the class at +0.099 ns.
     - Serious
     - Each queue's SRAM gate takes its enable from a register holding a
       one-cycle-early superset of the macro enables. The macros' own
       enables still select every access.
     - Runs F1 and F3 (``runs/fast_grade.rst``), the locked bench on the
       changed RTL
   * - DR-18
     - A gate moved toward its enable logic gave 3.389 ns of insertion at
       1.0, and a stage between a queue gate and its macro cut the SRAM
       lead to 0.40 to 0.64 ns.
     - Serious
     - The gates stay beside their registers and macros, and the enable
       register goes to the gate (DR-17).
     - The own insertion and SRAM lead check on the ``dcu_fast`` layout
   * - DR-19
     - A fenced lag group repeats the 1.0 routing failure, and moving the
       jump registers east only moves the crossing.
     - Serious
     - The plan's fixes were a retimed jump length and a placement of the
       Y lag sections beside their tables. Trial F1, synthesized and
       repaired at 7.143 ns, measured the jump length class above +0.7 ns
       and the Y lag classes at +0.394 ns and more, so no report called
       for either and neither was made.
     - Run F1 (``runs/fast_grade.rst``)
   * - DR-20
     - The size check allows 1.5 times ``cells``, so 96,000 would allow
       144,000 synthesized cells.
     - Serious
     - ``cells`` = 64,000 in the grade's limits, and the floorplan check
       reports the derived utilization and bounds it (G-5).
     - The size check of ``dcu_fast``
   * - DR-21
     - The limits held neither the slot nor the kit update.
     - Serious
     - Goals on die width and height, a ``[frozen]`` table that holds
       ports, pins, pin order and outline against the routed 120 MHz DEF,
       the updated rules at all three corners, and an own check of banned
       cells and rules.
     - The goals and ``frozen`` group of ``dcu_fast``, and ``make
       kit-check``
   * - G-1
     - The macros' read enables (``read_now``) still come from the pointer
       compare. In F1 ``u_out_queue.u_ram_hi`` ``B_MEN`` was at +0.125 ns,
       and the flow read that path 0.41 to 0.45 ns better than sign-off.
     - Moderate
     - No RTL change. The flow now times each corner at sign-off's
       capacitance (G-2), so its repair sees the path.
     - Run F3, the read enables above +0.7 ns under 1.12-times
       extraction; F5's sign-off worst path is elsewhere at +0.651 ns
   * - G-2
     - The worst lag loop class (``state_decayed`` to ``metric_sum_x``)
       was +0.245 ns in F1, inside the spread recorded between runs of
       the 120 MHz grade, and the flow timed the slow corner at nominal
       capacitance, which sign-off raises by 12%.
     - Serious
     - The grade's flow sets the updated placement RC per corner at 1.12
       times (slow) and 0.88 times (fast) the capacitance, as sign-off
       extracts. The loop cannot be pipelined, so no other lever remains.
     - Run F3: the class rose from +0.278 to +0.459 ns under 1.12-times
       extraction. Run F5's sign-off: +0.651 ns (``runs/fast_grade.rst``)
   * - G-3
     - The plan's table took 1.154 ns from the 1.0 slacks and left out the
       kit update. Timed so, the 1.0 layout fails the whole loop (down to
       -0.725 ns on the jump length).
     - Moderate
     - The trial record lists every class on the grade's own layout, and
       marks the loop as not retimable.
     - ``runs/fast_grade.rst``
   * - G-4
     - The own insertion check read the flow's nominal parasitics: F2 read
       2.325 ns there and 2.452 ns on sign-off's slow parasitics.
     - Moderate
     - The insertion and SRAM lead check reads sign-off's slow and fast
       parasitics of the level, and fails without them.
     - ``make insertion`` in ``make signoff``
   * - G-5
     - Nothing bounded the grade's derived utilization: the size limit
       would allow about 78% at the floorplan.
     - Minor
     - The floorplan check fails the grade above 56%.
     - ``make fast-floorplan-check``, seen to fail with the bound at 54%

5 Review of spare cells and revision A1
=======================================

The plan for spare cells in the 140 MHz base and for the metal-only
revision A1 was read against the requirements, the RTL of the lag and
settle units and the records of the 140 MHz grade and of the kit-update
ECO, working a calibration shot through the loop cycle by cycle. The
findings DR-22 to DR-27 are listed below.

.. list-table:: Spare cell and A1 plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Spares in both grades would change the 120 MHz database on which
       the kit-update ECO was signed off, for no silicon.
     - Serious
     - Spares only in ``dcu_fast``. ``dcu`` and ``dcu_eco`` keep their
       RTL, scripts and flow settings as released.
     - The sums of the 120 MHz layouts in the release run of 1.2, equal
       to those of 1.1
   * - DR-23
     - Copying the fan-in cones of the twelve ``output_settle`` flops
       from a resynthesized netlist would copy the whole settle compare,
       over 1,000 cells.
     - Serious
     - A table of edits at nets that exist in both netlists
       (``eco/a1_edits.tcl``), one flop, one multiplexer and six OR
       gates, proved against the resynthesized A1 netlist.
     - The equiv and rtl checks of ``dcu_fast_a1``
   * - DR-24
     - A select of ``W[31]`` ahead of ``output_settle`` puts twelve
       multiplexers into loop cycle 4.
     - Serious
     - The metric is forced: CAL is ORed into the data inputs of
       ``jump_length[19:16]``, ``[0]`` and ``metric_over_x``.
     - Dry runs D1 to D6 (``runs/spares.rst``) and the sign-off of
       ``dcu_fast_a1``
   * - DR-25
     - An antenna repair that inserts a diode fails ``base_layers``.
     - Serious
     - Unconnected spare diodes in every cluster, and antenna repair by
       metal bridges only in the stage.
     - The antenna and frozen groups of ``dcu_fast_a1``
   * - DR-26
     - A free detailed route rewires neighbouring nets and clock trunks.
     - Serious
     - Every untouched net is held as special wiring and only the changed
       nets are routed. The frozen table keeps ``clock_tree`` and
       TopMetal1, and the goals hold cells added, removed, resized and
       moved at zero.
     - ``make a1-eco-checks`` (held nets compared entry by entry), the
       frozen group and the insertion check of ``dcu_fast_a1``
   * - DR-27
     - A CAL register with a reset against a spare flop without one fails
       the resets item, and 25 tied pins on one tie break the fanout
       limit.
     - Moderate
     - The CAL register has no reset, like the jump registers, and the
       spare flops' resets are tied high. Eight pins at most on a tie.
     - The equiv check of ``dcu_fast_a1``, the electrical group and the
       spare check of ``dcu_fast``

A further review read the implementation of the plan (the spare script,
the dry run D6 and the stage) with concrete cases, and found the faults
R-1 to R-6 below.

.. list-table:: Review of the spare and A1 implementation
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The routing session held the clock nets as plain special wiring,
       so the changed nets lost the clock's wider spacing: 18 parallel
       runs, 169.5 um in all, one track from a clock wire.
     - Moderate
     - While the wiring is held, each clock segment under a non-default
       rule gets a routing obstruction widened by the rule's extra
       spacing, taken out before the routed nets are written.
     - ``eco/a1_spacing.py`` in ``make a1-eco-checks``: 20 stretches on
       the old result (fails), 0 on the new
   * - R-2
     - Nothing in the base keeps the router off a spare's open output.
       Two of the first eight spares that D6 picked could not be reached,
       and the OR for ``jump_length[16]`` came from 203 um away.
     - Moderate
     - Open. Keep-outs over the 810 open pins while the base was routed
       left 1,668 and 972 router violations (``runs/spares.rst``, section
       4). The stage passes over a spare that it cannot reach. In B0, 901
       of 1,136 spares have every pin open by the geometric count of
       ``scripts/spare_access.py`` (884 of 1,106 in F9), and gaps of two
       sites between spares (run B10) routed clean but left 860, so they
       were not kept (``runs/power.rst``, section 8).
     - The stage's rounds, which name each spare passed over
   * - R-3
     - The spare-diode fallback took the same unreachable diode in every
       round.
     - Moderate
     - The fallback passes over every spare diode that the router found
       shut in. The fallback itself has not been seen to cure a forced
       antenna fault, and no antenna fault came up in any dry run.
     - A forced case with one diode listed as shut in, which then took
       the next diode
   * - R-4
     - The A1 database, written from the DEF, lost ``dont_touch`` on the
       spares and their tie nets.
     - Minor
     - The stage sets ``dont_touch`` on every unused spare gate, diode
       and tie and on their tie nets before it writes the database.
     - The stage's checks on the written database: 1,239 objects
       without it on the old result (fails), 0 on the new
   * - R-5
     - Hold repair put buffers on the scan outputs of two spare flops,
       which the patch then counted as used.
     - Minor
     - A spare flop is free while its output reaches only scan inputs,
       through buffers or not.
     - The patch log: 78 of 78 spare flops free, 76 before
   * - R-6
     - The cells in the channels lie up to 459 um from a cluster, against
       a reach of 150 um for every logic cell.
     - Minor
     - No cluster may stand in a channel. The Design Specification,
       section 9.1, gives the exception, and the spare check bounds those
       cells at 500 um.
     - ``make spare-check``, seen to fail with the bounds at 140 and
       400 um

6 Review of revision B0
=======================

The plan for revision B0, which recovers power in the 140 MHz grade's
implementation, was read against the requirements and the rest of the
plan, working the spare flop ECO path, the insertion margin and the
power budget by hand. Its class table was checked against the instance
power of a sign-off run of the 120 MHz layout, split by tree activity.
The findings DR-28 to DR-31 are listed below. The levers of the plan
reached the goal without an extension, so the plan was not changed
after this review and needed no further one.

.. list-table:: Revision B0 plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The 1.4 mW of the 78 spare flops lies in the ungated tree that
       reaches 62 clusters (about 22.6 uW a cluster). A tied-off gate in
       each cluster leaves that tree running into 62 gate clock pins
       and saves about nothing. One gate ahead of every spare saves it
       all, but the first change that uses one spare flop restarts all
       of them. Hanging spares on nearby gated leaves can break the
       fanout limit, put a core chain flop on ``hclk`` and needs a
       clock pin moved under a frozen tree.
     - Serious
     - One spare clock gate per region of about eight clusters, on
       ``core_clk`` beside its quadrant's tap, enable tied low and test
       enable on ``scan_en``. A change opens one region. The four-state
       reset check shows that the parked flops' unknown values reach no
       output.
     - The scan shift through all eight chains, the four-state reset
       check with every parked flop still unknown, the spare check of
       the regions, the class table of B0 (``runs/power.rst``) and the
       dry run that opens one region on the routed B0 layout
   * - DR-29
     - Leaf downsizing first, with the tree taken as one class, cannot
       save 3.5 mW: hold has about 0.04 ns to give, the pad stages at
       most 0.335 ns of SRAM lead, the spares at most 1.4 mW, and 1,720
       of the 1,893 gated tree cells of S8 toggle on fewer than one
       cycle in ten (1.5 mW in all).
     - Serious
     - The every-cycle tree comes first: fewer and smaller cells between
       the taps and the gates, and fewer gate copies, judged from each
       gate's duty in the workload. F9 is split by class before any
       trial and each lever gets a figure.
     - The class tables of F9 and of every B0 trial that reached
       sign-off, and the power goal of ``dcu_fast_b0``
   * - DR-30
     - A small leaf cell adds several times a buf_8's delay per unit of
       routed wire, so a screen calibrated on large-leaf trees passes
       small-leaf trees that break the insertion cap or hold after
       routing.
     - Moderate
     - The first small-cell trial (B1) was routed and timed at sign-off
       before the screen was trusted. Its insertion of 2.717 ns broke
       the cap, and the later trials were judged on their routed
       insertion, SRAM lead and hold. The smallest tree cell is buf_4.
     - Runs B1 to B7 (``runs/power.rst``), and the own insertion and
       SRAM lead checks of ``dcu_fast_b0``
   * - DR-31
     - B0's slot left out the TopMetal1 straps, which the chip's grid
       lands on. Section 6 gave the planned die, not the routed slot,
       and section 8 read as if 2,900 instances must stay put.
     - Minor
     - The frozen table of ``dcu_fast_b0`` holds TopMetal1 against the
       routed 120 MHz DEF with ports, pins, pin order and outline. The
       Design Specification gives both outlines (section 5) and the
       count that may move (section 7).
     - The frozen group of ``dcu_fast_b0``


7 Review of the compact derivative
==================================

Section 13 of the plan (area recovery: revision B0 in a slot about 15%
smaller) was read against the requirements and the rest of the plan,
recomputing the outline from the goals and margins, the starting
utilization, the area left to cells, the south edge's pin stretch and the
bank channel's nets, and working the placement-stage test through the
macro read paths. The findings DR-32 to DR-36 are listed below with what
the derivative does about each.

.. list-table:: Compact derivative plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - Before the clock tree the SRAM clock pins have no lead. A 2P read
       path is 7.035 ns with the 5% derate, and with 0.4 ns of setup and
       0.214 ns of uncertainty it misses by 0.506 ns whatever the
       floorplan, so a placement test of "within 5% of the period"
       fails every trial, or without the derate passes a lag loop 0.7 ns
       worse than B7's.
     - Serious
     - The twelve SRAM clock pins carry the planned lead of 0.7 ns as a
       clock latency in the compact's placement constraints
       (``constraints/dcu_compact_place.sdc``), taken off by the clock
       repair once the tree is built. Placed setup is judged by path
       class (lag loop, jump length, queue gate enables, macro read
       paths) against B0's placement read the same way, each within
       0.15 ns (``scripts/trial_screen.tcl``).
     - The placement-stage table of every compact trial beside B0's, in
       ``runs/compact.rst``
   * - DR-33
     - At 54% the cells and macros need a 3.056 mm² core, larger than the
       released 3.008 mm², so no smaller outline keeps the requirements'
       starting utilization, and the floorplan check, which holds the
       released figures, would fail the compact.
     - Moderate
     - The Design Specification (sections 5 and 11.1) states that the 54%
       belongs to the released design and slot, and that the compact's
       outline is the second chip's slot. The floorplan check holds the
       compact to its own settings (65.4% utilization within half a
       point, 20 um halos, a 140 um channel, 3,914 sites by 355 rows) and
       the released levels to theirs, as before.
     - The floorplan and scan check of ``dcu_compact`` in CI; the
       released levels' checks pass with the same lines as at 1.3 (B0's
       placed DEF was rebuilt with the changed scripts and had the same
       sum)
   * - DR-34
     - The plan listed the limits file's contents and named the 2.7 ns
       insertion cap and the 0.7 ns SRAM lead as binding, but neither was
       in the list, and a hand-typed copy of the grade's limits can drift.
     - Moderate
     - Both are own checks, which ``make signoff`` runs on the compact at
       slow and fast on its sign-off parasitics. The limits file is the
       locked copy, unchanged; a change to the grade's limits goes into
       both files.
     - The own insertion and SRAM lead checks of ``dcu_compact`` in
       ``make signoff``
   * - DR-35
     - Counting all 752 bank pin nets against Metal2 to Metal5 pushes the
       channel back toward 200 um; counting about 190 through-nets
       against all four layers passes a 60 um channel that would be
       about 76% full before its own flops' wiring and the straps.
     - Moderate
     - The channel's width is counted from the nets across a north to
       south cut at its middle (227) and east mouth (197) on B0's global
       route, against the Metal3 and Metal5 tracks less the straps,
       plus five pin cell rows a side and the two pin-side halos: 140 um
       (Design Specification, section 11.2).
     - The channel derivation in the Design Specification, and the cut
       counts and congestion of each trial in ``runs/compact.rst`` (the
       120 um channel of trial C1 overflowed at its west mouth)
   * - DR-36
     - The released levels hold 1.4:1 on the core. The plan's 2.54 mm²
       core needed a 1.414:1 core, and 1,343 um is no whole number of
       rows.
     - Minor
     - The compact's core is 3,914 sites by 355 rows, 1878.72 x 1341.90
       um (1.400:1), in a die of 1902.72 x 1372.14 um (2,610,800 um²),
       at 65.35% starting utilization.
     - The floorplan check of ``dcu_compact`` (core in whole sites and
       rows, 1.4:1) and the outline goals of its limits

8 Review of revision C0
=======================

Section 14 of the plan (revision C0 of the compact, its queues in
single-port macros) was read against the requirements, the rest of the
plan and the released queue and top RTL. The released read scheduling was
traced through back-to-back input, an empty and a full queue, the output
side after a stall, core resets and scan shift with the hold rule added.
The macro areas, pin counts, energies per shot, macro positions,
corridors, pin clearances, area left to cells and starting utilization
were recomputed. The findings DR-37 to DR-39 are listed below with what
the revision does about each.

.. list-table:: Revision C0 plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - A shot into an empty block is accepted at edge A, pushed into bank
       0 at A+1, read at A+2 and captured at A+3. A head register fed
       through the bank multiplexer loads only at A+4, so the issue moves
       to A+5, the loop entry to A+16 and the offer to A+25, where the
       interface gives A+24, and the locked bench fails with "not offered
       at edge".
     - Serious
     - Each bank's capture flops are the head register, loaded at the
       capture edge as in the released queue, with a bank-select flop
       loaded at the same edge; the multiplexer sits behind them on the
       head word (Design Specification, section 12.2).
     - The locked A1 bench on C0's RTL and netlists (24 cycles of
       latency, 4.0 cycles per shot) and the queue's lockstep bench
   * - DR-38
     - From an empty queue under back-to-back input, the first shot
       accepted at edge 1, writes come at every edge from 2 and reads at
       3 and 5, so edges 2 to 5 hold six accesses, and at edge 5 the read
       of word 1 meets the write of word 3 in bank 1. A bench or power
       estimate built on one read in four cycles undercounts.
     - Minor
     - The specification states that reads of a queue are at least two
       edges apart, once in four in steady traffic, and that four edges
       can hold six accesses. The hold argument uses only the two-edge
       spacing (section 12.2).
     - The queue's own bench, whose traffic includes back-to-back input
       from an empty queue, and its assertions on the held write
   * - DR-39
     - The top instantiates ``dcu_shot_queue`` twice with the same ports
       and no parameter, a lockstep bench cannot hold the released and C0
       queues under one name, the insertion and lead check reads only the
       released masters' LEF and Liberty, and the flow's SRAM query stops
       with "No SRAM found for in,lo".
     - Minor
     - The queue takes a parameter ``BANKS`` (2 for the input queue, 1
       for the output queue), set by the top in C0's patch. The bench's
       reference is the released queue renamed ``dcu_shot_queue_ref`` by
       ``make c0-sources``. The SRAM query (``flow/sram_macros.tcl``)
       finds C0's seven macros under keys of their own and the released
       eight as before, and the own checks read the LEF and Liberty of
       all four masters.
     - C0's placement, floorplan check and early run in CI, its own
       checks in ``make signoff``, and the twelve released layout sums

9 Review of SRAM power and revision C1
======================================

Section 15 of the plan (SRAM power counted from accesses at every level,
and revision C1 of the compact) was taken into the project with the three
findings below. The project's own count, its additions to the sign-off
command and the C1 RTL follow the fixes, and each finding has the test or
run named in its last column.

.. list-table:: SRAM power and revision C1
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-40
     - Output queue with the output register full and not ready. Shot A is
       pushed into the empty queue at edge e and kept in the bypass
       register, its read enables no bank at e+1, and at e+2 the head
       select takes the bypass and the plan's first rule frees the
       register. Shot B, pushed at e+4 into the still empty queue,
       overwrites A, and the port sends O, B, B.
     - Serious
     - The head multiplexer reads the word from the bypass register until
       it is popped, so the register is busy from its load until that pop
       (``bypass_busy`` clears at a pop with ``head_bypass`` set; Design
       Specification, section 13.2).
     - The locked A1 bench on C1's RTL and netlists, and the queue bench in
       its C1 mode, whose directed cases include this one; sign-off plants
       the first rule (``tests/cases/c1_bypass_freed_at_capture.patch``)
       and requires the queue bench to fail on it
   * - DR-41
     - Shot A in cell (12, 7) of map 0 reads all four banks; a host read
       of map 1 node (3, 5) in bank 3 then loads bank 3's capture register;
       shot B in cell (12, 7) matches the key, reads nothing and takes map
       1's node (3, 5) as its node (13, 7).
     - Serious
     - Every host access to a residual bank, read or write, clears the
       reuse valid bit in the cycle in which it is issued; key and valid
       bit load at the shot's issue edge, and the compare uses the shot's
       own map (section 13.3).
     - The locked A1 bench on C1, and the residual bench, which runs this
       case and host reads and writes of either map around and between
       shots of one cell; sign-off plants a clear on writes only
       (``tests/cases/c1_no_clear_on_host_read.patch``) and requires the
       residual bench to fail on it
   * - DR-42
     - C0's input banks count 0.631 mW against the check's 0.137 mW, so
       0.494 mW is committed. If the next run's instance figure included
       it, a rule that a master within 2% of its count adds nothing would
       generate 0, and the committed value would alternate between runs.
     - Serious
     - ``scripts/sram_power.py`` compares the count with the check's own
       figure, which the instance table holds without the addition, after
       confirming that the run's macro total is that table plus the
       committed additions. It applies the 2% rule to the own figure,
       takes the mean over a master's instances, compares instances by
       access rate, and fails when a committed value differs from the new
       one by more than 1% or a corrected instance figure from its count
       by more than 1%.
     - The count in every level's ``make signoff`` (``make sram-power``),
       and ``make sram-power-fault``, in the compact's, which changes the
       committed values by 3% and requires the count to fail
