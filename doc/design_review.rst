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
the requirements, and the third those of a reading of the repository as
a hand-off.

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
       built value of 2. Values 3 and 4 were run only in a unit testbench
       that is not kept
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
     - The frozen design uses no delay cell, no ``sg13g2_buf_1`` and no
       ``sg13g2_inv_1``.
     - Banned-cell count in ``runs/README.rst``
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
       with fewer than three shots waiting. The DAC takes at least four
       cycles per shot.
     - Model tests, bench run ``test=pause`` (entries 3 to 6 edges apart,
       0 to 5 shots waiting)
