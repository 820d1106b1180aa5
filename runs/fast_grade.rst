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
