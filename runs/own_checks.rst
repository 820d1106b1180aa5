.. ======================================================================
.. own_checks.rst    The project's own checks and their failures
.. ======================================================================

=================
Own checks
=================

The project's own scripts cover what the sign-off command does not
measure. Each was run once on a damaged input and failed. The last column
gives the result on the frozen layout of commit afeaa87 (run 13, sign-off
run S6) and, for the ECO checks, on its ECO (run E2). The damaged inputs
were made in build folders and are not kept.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 22 26 30 22

   * - Check
     - Target
     - Damaged input and what it printed
     - Result on the signed-off layout
   * - ``scripts/check_floorplan.tcl``
     - Utilization, halos, pin sides, macro orientations, chains, routing layers
     - Bank 0 turned to R0, input queue moved 10 um, one scan input cut: 5 checks failed, exit 1.
       Flow settings with sg13g2_buf_1 barred and no padding hook: 2 checks failed
     - Every check passed. It counts the cells that the kit update bans (8,666 at
       global placement) and no longer fails on them
   * - ``flow/placement_checks.tcl``
     - No unconstrained endpoint, no constraint matching nothing, legal macros, supplies joined
     - Each case fired once, on an earlier netlist and in a damaged session
     - Passed in every flow run
   * - ``scripts/check_insertion.tcl``
     - Core clock insertion at most 2.7 ns to every sink, SRAM lead at least 0.7 ns
     - Limit set to 2.0 ns: ``FAIL core_clk insertion delay 2.071 ns``
     - Slow corner 2.082 ns core, 0.883 ns hclk, SRAM leads 0.917 to 1.206 ns;
       fast corner 0.906 and 0.379 ns
   * - ``make scan-shift``
     - Every chain flushes a random pattern at 25 MHz
     - Two links swapped: ``FAULT: chain 2 ends at scan_out[5]``; one link cut: 469 flops on no chain, exit 2
     - 7 x 869 and 103 flops, ``SCAN SHIFT PASS``
   * - ``make xprop``
     - No control output unknown after both resets, four-state
     - Reset of the ``shot_out_valid`` flop removed: ``shot_out_valid x FAIL``
     - Every output 0 or 1, ``XPROP PASS``
   * - ``scripts/check_handoff_sdc.tcl``
     - Each hand-off SDC reads alone on the hand-off views, with no error and no unmatched name
     - A ``get_ports`` of a missing port: ``FAIL constraints: Warning 366``; the old SDC copies: 4 failures
     - Both modes of both layouts passed (``handoff.rst``)
   * - ``scripts/check_rate.py``
     - Rate and latency at 3 and 4 lag sections within the goals
     - Rate set to 4.100: ``RATE FAIL``; latency figure removed: ``RATE FAIL``
     - 4.000 cycles per shot and 24 cycles at both counts
   * - ``make eco-checks``
     - At least 95% at frozen locations, no banned instance
     - One buf_1 and one dlygate4sd3_1 put in: ``FAIL banned instances 2``; 3,767 cells shifted: ``FAIL kept share 93.63%``
     - 99.97% kept (19 of 58,176 moved), 0 banned of 9,362 swapped

The four-state check also found, on the first placed netlist, that every
``scan_out`` bit stayed unknown after reset, because each chain ended on
a flop without reset. The chain stitching now ends each chain on a flop
with a reset, and the check passes with ``scan_out`` at 0.

The bench's check that ``ahb_hrdata`` holds the last read's data failed
once, in the sign-off command's coverage build of ``test=core_reset``
only. The bench's clock-gate model held a glitch of the gate enable in
the low phase of ``hclk``, so the read-data register took one extra
clock. The model is now a latch process, which settles as the cell does,
and the bench, coverage, mutant and gate-simulation checks all passed
again afterwards.
