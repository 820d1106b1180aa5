.. ======================================================================
.. trial_synthesis.rst    Cell counts for each lag section count
.. ======================================================================

================================
Trial synthesis by section count
================================

The full RTL was synthesized at the slow corner for each accepted value
of ``LAG_SECTIONS``, with the eight macros included in the counts. The
counts below are those of the synthesis log (``cells`` line), with the
nominal 0.25 ns setup uncertainty.

.. table:: Trial synthesis

   ============== ======== ========= ============ ===================
   LAG_SECTIONS   Cells    Registers Area (um2)   Standard cells (um2)
   ============== ======== ========= ============ ===================
   2              47,466   6,186     1,636,288    714,808
   3              59,504   7,510     1,808,734    887,254
   4              71,043   8,838     1,975,727    1,054,246
   ============== ======== ========= ============ ===================

Two sections per axis come nearest the planned 32,000 instances and were
chosen. The rate is four cycles per shot for every value, since each
section has its own multipliers. Even the smallest build is about 50%
over the plan's estimate: the distortion unit alone synthesizes to about
11,400 cells (seven multipliers, two 18 x 18 and five 16 x 18), each lag
section pair to about 11,500 cells (its 21 x 16 gain and two 16 x 16 loop
multipliers per axis, and 32 x 16 table flops with their read
multiplexers per axis), and the settle table and compare to about 3,000.

The build synthesizes with 0.5 ns of extra setup uncertainty on the core
clock, which synthesis otherwise spends on area. That build has 47,947
cells (47,939 as the sign-off command counts them) and meets the clock
by the synthesis estimate with 0.22 ns to spare beyond the margin.
