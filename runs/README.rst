.. ======================================================================
.. README.rst    Layout runs of Echinus-DCU
.. ======================================================================

=======================
Echinus-DCU Layout Runs
=======================

The runs take the netlist with two lag sections per axis (47,947 cells,
6,186 registers) from the floorplan to a routed and filled GDS. Every run
used four threads. Setup is the worst slack at the slow corner and hold
the worst slack at the fast corner, both as the flow reports them on its
own parasitics. The routed layout of run 11 is shown in ``layout.png``,
with its macros, cells and clock wires and without the power grid. It
is drawn from the final DEF by ``flow/layout_picture.tcl`` in OpenROAD
(``QT_QPA_PLATFORM=offscreen``, ``PICTURE_DEF``, ``PICTURE_PNG``) and
reduced to 64 colours by ImageMagick.

1 Run table
===========

The runs that decided something are listed below, each with its record.

.. table:: Runs

   === ================== ========== ======== ========= ======== === ======= ========== ================
   Run Stage reached      Setup (ns) TNS (ns) Hold (ns) Overflow DRC Antenna Area (um2) Record
   === ================== ========== ======== ========= ======== === ======= ========== ================
   1   detailed placement -0.29      -1.21    n/a       n/a      n/a n/a     1,798,621  fanout_trees.rst
   2   clock tree         +0.34      0.00     +0.100    n/a      n/a n/a     n/a        clock_tree.rst
   3   clock tree         +0.57      0.00     +0.101    n/a      n/a n/a     n/a        clock_tree.rst
   4   GDS                +0.64      0.00     +0.08     24       0   0       1,892,904  global_route.rst
   5   GDS                +0.61      0.00     +0.07     1        0   0       1,890,858  global_route.rst
   6   GDS                +0.90      0.00     +0.070    1        0   0       1,885,710  sram_clock.rst
   7   GDS                +0.75      0.00     +0.093    1        0   0       1,886,940  sram_clock.rst
   8   GDS                +0.75      0.00     +0.082    1        0   0       1,884,040  sram_clock.rst
   9   GDS                +0.89      0.00     +0.038    1        0   0       1,890,590  sram_clock.rst
   10  GDS                +0.82      0.00     +0.072    1        0   0       1,886,010  sram_clock.rst
   11  GDS                +0.52      0.00     +0.079    1        0   0       1,885,230  sram_clock.rst
   === ================== ========== ======== ========= ======== === ======= ========== ================

Run 11 is the result of the present scripts. Run 6 is the flow of the
scripts before the SRAM clock changes, in a work folder of its own, and
runs 7 to 10 are the steps of those changes. Run 5's placed setup slack
was -0.32 ns (TNS -1.58 ns) with ideal clocks, within the 0.42 ns that
5% of the period allows. Area is that of every cell and macro, and the
routed utilization is 62% of the core (54% at the floorplan). Run 11
took 44 s of tool time and 79 s of wall time.

2 Routed figures
================

The figures of run 11 are listed below. Insertion delay and the SRAM
clock lead come from the project's own insertion check on the final
DEF with the extracted SPEF at the slow corner.

.. table:: Run 11

   =========================================== ==================
   Figure                                      Value
   =========================================== ==================
   Core clock insertion delay, all pins        2.138 ns
   Host clock insertion delay, all pins        1.164 ns
   Residual bank clock lead over their flops   1.02 to 1.10 ns
   Input queue clock lead (low, high)          1.15, 0.91 ns
   Output queue clock lead (low, high)         1.02, 0.99 ns
   Hold buffers into the SRAMs, in all         0, 378
   Global route overflow                       1 edge, free tracks
   Router violations, antenna violations       0, 0
   sg13g2_dlygate4sd1_1, sd2_1, sd3_1          0, 0, 0
   sg13g2_buf_1, sg13g2_inv_1                  0, 0
   =========================================== ==================

3 Sign-off comparison
=====================

The sign-off command's slack, electrical and clocks groups were run on
the routed DEF of runs 4, 5 and 11. Its figures, with its own extraction
and one corner a session, are compared with the flow's below.

.. table:: Flow against sign-off

   ================================ ========== ========== ========== ==========
   Figure                           Run 5 flow Run 5      Run 11     Run 11
                                               sign-off   flow       sign-off
   ================================ ========== ========== ========== ==========
   Setup, slow corner (ns)          +0.61      +0.460     +0.52      +0.343
   Hold, fast corner (ns)           +0.07      +0.077     +0.079     +0.069
   Hold, slow corner (ns)           n/a        +0.205     +0.202     +0.243
   Setup, shift mode, slow (ns)     n/a        +26.80     n/a        +26.84
   Port register skew (ns)          n/a        0.291      n/a        0.318
   Clock slew at typical (ps)       n/a        62         n/a        53
   ================================ ========== ========== ========== ==========

All three groups passed on runs 5 and 11. On run 4 the clocks group
failed on one item, ``port_skew/func/slow_1p08V_125C/hclk``: 0.551 ns
against 0.500 ns, with ``u_host_bridge.u_acknowledge_sync.stage2`` at
0.432 ns against a mean of 0.983 ns. The host clock's registers without
a gate now wait behind two buffers at its pin, as in the core, which
brought the port skew to 0.291 ns. The flow reads setup 0.10 to 0.18 ns
better than sign-off at the slow corner, so that margin should be kept.

4 Hand-off views
================

``flow/views.mk`` adds the target ``views``, which writes the views of
the routed block to ``build/views`` from the flow's results. The GDS,
netlist and both constraint files are copies. The abstract comes from
``write_abstract_lef`` and each corner's timing model from
``write_timing_model``, in a session of its own with only that corner's
libraries, on an SDC without ``set_driving_cell`` and on parasitics
extracted in that session. The kit's extraction rules hold one model, so
the slow and fast SPEF carry the same parasitics.

5 Open items
============

Setup at sign-off stands at 0.34 ns on run 11, against 0.72 ns on
run 10, on paths from ``u_lag.lag_section[1].u_section_y.state_decayed``
to ``u_lag.u_settle.metric_sum_y``. Their clocks did not change between
the runs. The data path is 0.32 ns longer, with one sg13g2_a22oi_1 left
at 0.73 ns by the repair (``sram_clock.rst``).

6 Sign-off runs
===============

The whole runs of the sign-off command are listed below. Setup is at the
slow corner and hold at the fast corner, in the functional mode, with the
command's own extraction.

.. table:: Sign-off runs

   ====== ========= ============ ========== ========= ======= ==== ======= ================
   Run    Level     Layout       Setup (ns) Hold (ns) Verdict DRC  Minutes Record
   ====== ========= ============ ========== ========= ======= ==== ======= ================
   S1     dcu       02ca72c      +0.460     +0.077    FAIL    0    26.7    signoff_1.rst
   S2     dcu       a425d5f      +0.803     +0.070    PASS    0    23.1    signoff_2.rst
   S3     dcu       c605399      +0.343     +0.069    PASS    0    25.4    signoff_2.rst
   E1     dcu_eco   ECO of S3    +0.098     +0.117    PASS    0    27.9    eco.rst
   S4     dcu       c605399      +0.343     +0.069    PASS    0    22.2    signoff_2.rst
   ====== ========= ============ ========== ========= ======= ==== ======= ================

S1 failed on configuration items only (``signoff_1.rst``). S2 ran on the
layout of run 6 in a separate checkout, S3 on that of run 11, which is
the present flow. S3's figures are those of ``signoff.csv`` and of the
README's target table. E1 is the kit-update ECO of the S3 layout. S4
repeated S3 with the bench of commit 6acd43e (the ``ahb_hrdata`` hold
check and the latch-process clock-gate model) and gave the same figures.
