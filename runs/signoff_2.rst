.. ======================================================================
.. signoff_2.rst    Sign-off runs that passed at the frozen level
.. ======================================================================

==========================
Passing sign-off runs
==========================

After the configuration fixes of the first run, the whole sign-off was
run twice more at level ``dcu``, each on a layout rebuilt from a clean
work folder. Both ended with ``SIGNOFF PASS dcu: 29 passed``, with
frozen, rebuilt, levels and faults not applicable (none is listed) and
record written. The last lines of S3 were:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_shot=4 bench_empty_latency_cycles=24 synth_cells=47939 ...
            setup_slack_ns=0.34322 hold_slack_ns=0.068686 ...
   SIGNOFF PASS dcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two runs differ in the clock tree. S2 ran on the tree of run 6, in
which three queue macros led their flops by only 0.40 to 0.64 ns and 190
hold buffers sat on paths into the macros. S3 ran on the tree of run 11
(``sram_clock.rst``), with every SRAM 0.90 ns or more ahead and no hold
buffer into a macro. Run 11's repair left one slower cell on a lag-loop
path, so its setup slack is lower.

.. table:: S2 against S3

   ==================================== ========== ==========
   Figure                               S2         S3
   ==================================== ========== ==========
   Setup slack, slow, func (ns)         +0.803     +0.343
   Hold slack, fast, func (ns)          +0.070     +0.069
   Hold slack, slow, func (ns)          n/a        +0.243
   Setup slack, slow, shift (ns)        n/a        +26.84
   Mean core clock arrival, slow (ns)   n/a        1.885
   Clock skew (ns)                      n/a        0.709
   Port register skew (ns)              n/a        0.318
   Clock slew at typical (ps)           n/a        53
   Power on the workload (mW)           17.84      18.08
   Static IR drop (%)                   n/a        0.04
   Placed cells                         n/a        58,840
   Routed utilization (%)               n/a        62.0
   Mutants caught, all (%)              n/a        93.3
   Mutants caught, control (%)          n/a        100
   Line and branch coverage (%)         n/a        100, 99.6
   ==================================== ========== ==========

Figures marked n/a were not kept from S2. The clock skew counts the
block's own registers, among them the queue neighbours that wait behind
one more buffer. The rtl check proved all but 435 of
20,538 compare points and passed the rest on 20,000 random cycles, which
it notes each time.
