.. ======================================================================
.. sram_power.rst    SRAM power counted from accesses, every level
.. ======================================================================

===================================
SRAM power counted from accesses
===================================

The sign-off power check takes each SRAM macro's access energy from the
Liberty's state tables on the clock pin, weighted by the probability of
each state as if the enables were independent, times the clock pin's
edge rate. The queue macros' clocks are gated and their enables pulse
together, so their accesses are all but lost. In release run R6 each
two-port queue macro of the compact showed 0.029 to 0.040 mW, while its
pins show 11.1 M writes and 11.1 M reads a second at 42.32 and 36.01 pJ,
0.869 mW. This record covers the count that corrects it
(``scripts/sram_power.py``, ``make sram-power``), the additions it gives
the command at the seven released levels, and the power at the
sustained rate.

1 Method
========

The count reads a sign-off run's activity (``activity/activity.tcl``),
its instance power (``power/instances.tsv``) and the typical-corner
Liberty of each macro. A port's accesses are the duty of its enable
times the core clock (``A_MEN`` high 0.0793 of the run at 140 MHz is
11.1 M a second), split into writes and reads by the write enable, which
every wrapper drives only with the enable. Every other edge on the
port's clock pin is an idle edge. Each kind takes the energy of the clock
pin's table for its state. The count leaves out the data and address
pins, which the check's own figure holds.

The difference from the check's own figure, as the mean over a master's
instances, is committed per master as ``[power] macro_mw.MASTER`` in
``signoff/power/LEVEL.run.toml``, which the level's configuration
includes. The command adds it to each instance in its totals but not in
its instance table, so the count first confirms that the run's macro
total is that table plus the committed additions, and then compares the
count with the table (DR-42). It fails where:

* a pin, a line of the activity or the instance table, or a Liberty
  table cannot be read;
* instances of one master differ in access rate by more than 1%;
* a committed value differs from the new one by more than 1%;
* a corrected instance figure lies more than 1% from its count (2% for
  a master that adds nothing, whose own figure is within 2% of its
  count).

A master that is never enabled in the run keeps the check's own figure,
since its data and address pins, which the count leaves out, then draw
most of it. This applies only to C1's output macro. The check was seen
to fail on a line of the activity made unreadable, on an enable pin taken
out, and on the compact's additions raised by 3% (``make
sram-power-fault``, which the compact's ``make signoff`` runs):

.. code-block:: text

   FAIL  .../activity/activity.tcl:176186: unread line: set "::so::activity(u_in_queue.u_ram_hi.u_macro.A_MEN)" {garbled}
   FAIL  u_in_queue.u_ram_hi.u_macro.B_REN: no activity
   FAIL  the run added 3.3396 mW to its macros, the committed file 3.4396 mW: run it again with the committed file
   FAIL  RM_IHPSG13_2P_512x32_c2_bm_bist: committed addition 0.8599 mW, new 0.8349 mW

A first trial of 0.83 mW for the compact's two-port master, 0.6% below
the count's 0.8349 mW, passed the 1% rule on the committed value but
failed on one instance, whose own figure is the lowest of the four:

.. code-block:: text

   FAIL  u_out_queue.u_ram_hi.u_macro: corrected 0.8593 mW, count 0.8694 mW (more than 1.0% apart)

2 Whole workload run
====================

The additions were generated from R6's runs, whose instance tables hold
the check's own figures, and confirmed by runs P1 to P7 (``signoff run
signoff/LEVEL.toml --only power,ir --record`` on R6's layouts), which
wrote the new power figures to ``signoff.csv``. Every count then passed.
The levels' figures are given below (mW, typical corner, bench
workload).

.. table:: SRAM class and power, whole workload run

   ================== ======= ======== ======== ========== ========== ===== ======= ====
   Level              Clock   SRAM,    SRAM,    Power, R6  Power,     Goal  IR drop Run
                              check    count               corrected
   ================== ======= ======== ======== ========== ========== ===== ======= ====
   ``dcu``            120 MHz 1.830    4.832    17.885     20.870     ..    0.048%  P4
   ``dcu_eco``        120 MHz 1.830    4.832    18.344     21.329     ..    0.049%  P5
   ``dcu_fast``       140 MHz 2.043    5.402    23.466     26.806     ..    0.047%  P6
   ``dcu_fast_a1``    140 MHz 2.044    5.402    23.490     26.829     ..    0.047%  P7
   ``dcu_fast_b0``    140 MHz 2.044    5.402    17.174     20.514     20.0  0.064%  P3
   ``dcu_compact``    140 MHz 2.043    5.402    17.378     20.718     18.0  0.091%  P1
   ``dcu_compact_c0`` 140 MHz 2.581    4.844    17.659     19.902     18.0  0.051%  P2
   ``dcu_compact_c1`` 140 MHz 0.828    1.793    ..         16.801     18.0  0.052%  K5
   ================== ======= ======== ======== ========== ========== ===== ======= ====

The additions are 0.8349 mW for each two-port queue macro at 140 MHz
(0.7463 mW at 120 MHz), 0.4941 mW for each of C0's input banks and
1.2551 mW for its output macro. The residual banks' own figures lie
within 1% of their count (0.4764 against 0.4811 mW at 140 MHz), so they
add nothing. B0, the compact and C0 miss their power goals counted this
way, and stand in ``signoff/pending`` with these figures. Their layouts
are unchanged. C1, which came after the correction, meets the compact's
goal counted this way (``c1.rst``): its output macro is never enabled,
so its own figure stands, and its residual banks count 0.130 mW each,
which adds 0.004 mW to each. Counted the same way for every level, B0 is 23.5% below
the 140 MHz base and the compact 1.0% above B0.

C0's SRAM class is 0.558 mW below the compact's, not 0.54 mW above it as
the check's own figures gave (``c0.rst``): its input banks count 0.631 mW
each and its output macro 1.657 mW, against 0.869 mW for each of the
compact's four two-port macros.

3 Sustained rate
================

The whole-run figure averages the stream of 3,000 shots (about 86 us
at 140 MHz) with the bring-up and table set-up over AHB before it (about
179 us). The power at
the sustained rate is taken over the window from the 200th shot taken at
the output to the last, the span on which the bench measures 4.0 cycles
per shot. ``make window-times`` finds its times with a probe bound into
the locked bench (``tb/dcu_window_probe.sv``), built and seeded as the
power check builds the workload, whose run it matches to the
picosecond (270,287.548 ns at 140 MHz, 301,708.764 ns at 120 MHz). The
window is 185,060.844 to 265,062.444 ns at 140 MHz and 203,116.875 to
296,446.475 ns at 120 MHz.

Each level's window runs with ``-D span=window``, which includes
``signoff/power/LEVEL.window.toml`` (the window and its own additions)
in place of the whole run's, with ``--only power,ir`` and its own
``--out`` (``make power-window``). Its verdict is not the level's. Over
the window the input queue has filled before it starts, so its macros
see fewer accesses than the output queue's, and the count compares each
master's total rather than each instance. The first runs W1a to W7a, with
no additions, gave the counts, and W1 to W7 confirmed them.

The window's figures are given below (mW, typical corner), with the
ratio to the whole run's corrected power.

.. table:: SRAM class and power over the sustained-rate window

   ================== ======= ======== ======== ========= ====== ======= ===
   Level              Clock   SRAM,    SRAM,    Power     Ratio  IR (%)  Run
                              check    count
   ================== ======= ======== ======== ========= ====== ======= ===
   ``dcu``            120 MHz 6.475    13.356   43.803    2.10   0.050   W4
   ``dcu_eco``        120 MHz 6.476    13.356   44.732    2.10   0.052   W5
   ``dcu_fast``       140 MHz 7.554    15.582   55.402    2.07   0.065   W6
   ``dcu_fast_a1``    140 MHz 7.556    15.582   55.470    2.07   0.065   W7
   ``dcu_fast_b0``    140 MHz 7.555    15.582   48.077    2.34   0.074   W3
   ``dcu_compact``    140 MHz 7.553    15.582   48.501    2.34   0.107   W1
   ``dcu_compact_c0`` 140 MHz 10.297   13.960   47.328    2.38   0.071   W2
   ``dcu_compact_c1`` 140 MHz 2.655    4.346    36.518    2.17   0.084   W8
   ================== ======= ======== ======== ========= ====== ======= ===

The window's additions are 2.0103 to 2.0109 mW for each two-port
macro at 140 MHz (1.7235 to 1.7237 mW at 120 MHz), and 0.9086 mW for each
of C0's input banks and 1.8607 mW for its output macro, and C1's input
banks take the same 0.9086 mW. The residual banks again add nothing. The block draws 2.1 to 2.4 times its whole-run
power while the stream runs, and its IR drop stays below 0.11% with
ideal supplies on the straps.
