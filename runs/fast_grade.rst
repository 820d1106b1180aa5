.. ======================================================================
.. fast_grade.rst    Runs of the 140 MHz grade
.. ======================================================================

==================
140 MHz Grade Runs
==================

The 140 MHz grade (level ``dcu_fast``) is synthesized at 7.143 ns with a
setup uncertainty of 0.714 ns (the grade's 0.214 ns and 0.5 ns for the
layout), with the five cells that the kit update bans barred, and laid
out in the slot of the 120 MHz layout with the updated placement RC at
every stage and the updated extraction rules for the final parasitics
(``flow/config_fast.mk``). Macro, pin, grid and clock scripts are those
of the 120 MHz grade.

1 Trial F1, the 1.0 RTL
=======================

Trial F1 took the RTL of release 1.0 through synthesis, placement, the
clock tree and routing at eight threads, and its routed database through
the sign-off timing groups (``signoff run signoff/dcu_fast.toml --only
timing``). Synthesis gave 48,581 cells (6,186 registers), against 47,306
at 120 MHz. In the fixed core the cells and macros fill 54.76% at the
floorplan, against 53.94% for the 120 MHz grade.

The failing path classes at the slow corner were listed at each stage by
``scripts/path_classes.tcl``, which groups the setup paths under a bound
by their start and end registers.

.. table:: Trial F1, worst setup slack by stage

   ============================ =========== ===================================================
   Stage (parasitics)           Worst (ns)  Classes under 0 ns
   ============================ =========== ===================================================
   Placement (estimate, ideal)  -0.340      SRAM read data into the queue and bank capture
                                            flops (246 endpoints)
   Clock tree (estimate)        +0.336      none
   Global route (estimate)      +0.409      none
   Routed (flow's extraction)   +0.33       none
   Sign-off, slow corner        +0.099      none
   ============================ =========== ===================================================

Under ideal clocks the only misses were the SRAM read paths, which the
SRAM clock lead of the tree pays for, so none of the three classes that
the plan expected appeared at placement. At sign-off, the worst classes
were the following (from the sign-off parasitics, bound +0.7 ns).

.. table:: Trial F1, sign-off setup classes

   ========== ========= =============================================================
   Worst (ns) Endpoints Class
   ========== ========= =============================================================
   +0.099     1         ``u_out_queue.read_pointer`` to ``u_out_queue.u_gate_ram``
   +0.126     2         ``u_out_queue.read_pointer`` to ``u_out_queue.u_ram_hi`` pins
   +0.245     8         X lag section ``state_decayed``, ``bound_decayed`` to
                        ``u_lag.u_settle.metric_sum_x``
   +0.394     8         Y lag section ``gained_jump`` to ``u_lag.u_settle.metric_sum_y``
   +0.439     40        ``u_lag.output_settle`` to the sections' ``decay_factor``
   +0.574     12        ``u_lag.u_settle.jump_length`` to ``u_lag.output_settle``
   ========== ========= =============================================================

The plan's three classes fared as follows.

- Queue clock-gate enable: the worst path of the grade at +0.099 ns. The
  read pointer is clocked about 1 ns after the gate, which the SRAM hold
  needs, and the enable is a compare of the pointers. This slack lies
  inside the run-to-run spread of the SRAM lead, so the class is fixed in
  the RTL (DR-17).
- Jump length (``u_lag.jump_register_x`` to ``u_lag.u_settle.jump_length``):
  above +0.7 ns. The plan's -0.47 ns was the 1.0 slack less 1.154 ns, on a
  layout repaired for 8.333 ns. Synthesis and repair at 7.143 ns sized
  this path, so no retiming is called for.
- Lag section decay (``decay_factor`` to ``bound_decayed``): +0.647 ns.
  The worst lag class is now the X sections into the settle metric at
  +0.245 ns, which passes with the sections where the 1.0 scripts put
  them, so no placement region is called for.

2 Run F2, gate enable from a register
=====================================

Run F2 took the RTL with the queue gates' enables from registers
(``rtl/dcu_shot_queue.sv``), at four threads, the thread count of
``make signoff``. Synthesis gave 48,808 cells (6,188 registers). The
flow took 140 s from the netlist to the GDS, with no router violation.

.. table:: Run F2, routed setup classes in the flow's timing

   ========== ========= =============================================================
   Worst (ns) Endpoints Class
   ========== ========= =============================================================
   +0.471     8         X lag section ``state_decayed`` to ``u_lag.u_settle.metric_sum_x``
   +0.574     1         X lag section ``gained_jump`` to ``u_lag.u_settle.metric_sum_x``
   +0.595     8         Y lag section ``gained_jump`` to ``u_lag.u_settle.metric_sum_y``
   +0.614     22        ``u_in_queue`` read data to ``head_high``
   ========== ========= =============================================================

The queue gate class is gone from the list below +0.8 ns.

3 Plan review and run F3, corner RC
===================================

The changed plan was reviewed with concrete cases (``doc/design_review.rst``,
section 4). Timed with the updated rules' capacitance times 1.12, as
sign-off extracts the slow corner, F2's worst class was the X lag
sections into the settle metric at +0.278 ns, and the flow had read it
at +0.471 ns. The flow's repair timed the slow corner at nominal
capacitance, so it could not see that difference, and the loop cannot be
pipelined. Run F3 sets the updated placement RC per corner, times 1.12 at
slow and 0.88 at fast (``flow/corner_rc.tcl``).

.. table:: Runs F2 and F3, setup classes under 1.12-times extraction

   ================================================ ========== ==========
   Figure                                           F2         F3
   ================================================ ========== ==========
   Worst class (X sections to ``metric_sum_x``, ns) +0.278     +0.459
   Y sections to ``metric_sum_y`` (ns)              +0.458     +0.782
   ``jump_length`` to ``output_settle`` (ns)        +0.532     above 0.8
   Endpoints under +0.8 ns                          220        89
   Flow's own worst setup (ns)                      +0.47      +0.59
   ================================================ ========== ==========

F3's sign-off met timing at +0.538 ns setup and +0.062 ns hold, with
every timing group passing, but its ``frozen`` group failed: the pin
placer had put 202 pins elsewhere than in the 120 MHz layout and changed
the order of 147, since it places pins by the placement of their logic.

4 Run F4, frozen pins
=====================

The pins are now placed from ``flow/pins_frozen.tcl``, written by
``scripts/freeze_pins.py`` from the routed DEF of release 1.0, in both
grades, and both keep the 1.0 core of 4,273 sites by 388 rows. Run F4 is
F3 with those pins, at four threads.

F4's sign-off passed every group but the record, with setup +0.440 ns and
hold +0.009 ns. The worst hold path ran from ``scan_in[4]`` to the first
flop of chain 4, ``u_out_queue.head_high[14]``, whose clock comes late
behind the queue's capture gate. Its functional-mode budget has a minimum
of 0 ns, and the flow's last hold repair, at global route, had read it
above its 0.1 ns margin. The layouts repeat exactly, so the figure would
stand, but so thin a margin on a port is left to the chip's driver.

5 Run F5, hold margin
=====================

Run F5 repairs hold to 0.15 ns in the flow (``HOLD_SLACK_MARGIN`` in
``flow/config_fast.mk``). A trial at three threads had shown the worst
hold at +0.097 ns under 0.88-times extraction, against +0.021 ns for F4.
F5's whole sign-off passed every group but the record, which had no row
for the grade yet; its figures were written into ``signoff.csv`` by
``scripts/record_signoff.py``.

.. code-block:: text

   setup 0.6505 u_lag.lag_section[0].u_section_x.bound_decayed[1]  u_lag.u_settle.metric_sum_x[15]
   setup 0.6551 u_in_queue.u_ram_hi.u_macro                          u_in_queue.head_high[5]
   hold  0.0423 ahb_hwdata[25]                                       u_host_bridge.host_wdata[25]
   hold  0.0652 scan_in[4]                                           u_out_queue.head_high[14]
   frozen: ports, pins, pin_order, outline 0 changes
   SIGNOFF FAIL dcu_fast (not signed off): 30 passed; failed: record

.. table:: Runs F1, F4 and F5 at sign-off

   ================================== ========== ========== ==========
   Figure                             F1         F4         F5
   ================================== ========== ========== ==========
   Setup, slow corner (ns)            +0.099     +0.440     +0.651
   Hold, fast corner (ns)             +0.066     +0.009     +0.042
   Synthesized cells                  48,581     48,800     48,800
   Cell area (um2)                    n/a        995,986    1,007,732
   Power, bench workload (mW)         n/a        21.50      21.60
   Frozen ports, pins, outline        n/a        pass       pass
   Minutes, whole run                 timing     22.5       23.9
   ================================== ========== ========== ==========

The own checks passed on F5: the floorplan check (54.85% at the
floorplan, no banned cell, frozen core and pins on their sides), the
insertion check on sign-off's parasitics (2.483 ns at slow, 1.064 ns at
fast, SRAM leads 0.980 to 1.327 ns), the scan shift through all eight
chains, the four-state reset, and ``make kit-check`` (no banned instance
in the final DEF, the updated rules read at all three corners, the
updated RC with the corner factors read by all 16 flow stages). Not
checked: metal density, which the sign-off command notes it left out, and
no layout run was repeated at another thread count.
