.. ======================================================================
.. rate_sections.rst    Rate and latency at every accepted section count
.. ======================================================================

===============================================
Rate and latency at three and four lag sections
===============================================

The block is built with two lag sections per axis, and the specification
gives the same rate of four cycles per shot and the same empty-queue
latency limit of 28 cycles at every accepted count from 2 to 4. The bench
builds at another count when ``DCU_LAG_SECTIONS`` is defined, which sets
both the RTL top's parameter and the count of the bench's reference.
``make rate-sections`` runs the workload and latency runs on the RTL at 3
and 4 and checks their figures with ``scripts/check_rate.py`` against the
two goals of ``signoff/dcu.limits.toml``. It is part of ``make ci``.

.. table:: Bench figures by section count

   ============ ================= ==============================
   Sections     Cycles per shot   Empty-queue latency (cycles)
   ============ ================= ==============================
   2 (built)    4.000             24
   3            4.000             24
   4            4.000             24
   ============ ================= ==============================

The figures at 2 are those of the sign-off command's bench check (run
S6). The target took about 4 s. The check was seen to fail on copies of
the logs with the rate changed to 4.100 (``cycles_per_shot 4.1 above
4.0``) and with the latency figure removed (``0 empty_latency_cycles
figures, one expected``), and on a build at a count of 5, which the
reference cannot hold. A run whose RTL and reference counts differ
fails either in the scoreboard or on the printed count line.

The vectors run compares against ``tests/cases/model_stream.hex``, which
the reference model writes at two sections, and is run at the built
count only.
