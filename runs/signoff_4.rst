.. ======================================================================
.. signoff_4.rst    Sign-off of the 120 MHz grade on the changed RTL
.. ======================================================================

=================================================
Sign-off of the 120 MHz grade, runs S7 and S8
=================================================

Both runs are whole runs of ``signoff run signoff/dcu.toml`` on the 120
MHz layout rebuilt from the RTL whose queue SRAM gates take their enable
from a register (commit 614bd48), at four threads and ``-j 12``.

1 S7, outline from the netlist
==============================

S7 passed every group but the record, which held release 1.0's figures:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail setup_slack_ns: 0.51415, recorded as 0.68854 (within 0.167)
           fail power_mw: 17.427, recorded as 16.762 (within 0.335)
   figures: ... die_area_um2=3.1075e+06 ...

Its die had grown to 2076.00 x 1496.88 um. The flow derived the core from
the netlist's area at 54%, and the changed netlist (47,498 cells) gave two
sites more. That moves the chip's slot and would fail the 140 MHz grade's
frozen outline, so S7's layout was not kept. Both grades now take the
1.0 core of 4,273 sites by 388 rows, and the floorplan check holds the
120 MHz utilization to its target inside it (54.00%).

The 140 MHz grade's run F3 then failed its frozen pins against this
layout: the pin placer puts pins by the placement of their logic, so 202
of them had moved from 1.0's places. The pins of both grades are now
placed from ``flow/pins_frozen.tcl``, written from the routed DEF of
release 1.0 by ``scripts/freeze_pins.py``.

2 S8, frozen outline and pins
=============================

S8 ran on the layout with both frozen. It passed every group but the
record, and its figures were written into ``signoff.csv`` by
``scripts/record_signoff.py``:

.. code-block:: text

   FAIL  record
           fail setup_slack_ns: 0.35632, recorded as 0.68854 (within 0.167)
           fail power_mw: 17.885, recorded as 16.762 (within 0.335)
           fail wire_length_um: 3.6459e+06, recorded as 3.4136e+06 (within 6.83e+04)
   figures: synth_cells=47498 die_area_um2=3.1061e+06 cell_area_um2=9.4006e+05
            power_mw=17.885 setup_slack_ns=0.35632 hold_slack_ns=0.076943
   SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record

The worst paths, from the command's own reports, are in the lag loop at
the slow corner and on a scan input at the fast corner:

.. code-block:: text

   setup 0.3563 u_lag.output_settle[0]                        u_lag.lag_section[0].u_section_y.decay_factor[7]
   setup 0.4017 u_lag.lag_section[1].u_section_x.decay_factor u_lag.lag_section[1].u_section_x.bound_decayed[16]
   hold  0.0769 scan_in[3]                                    u_out_queue.head_high[1]

Against release 1.0 (+0.689 ns) the setup slack fell by 0.33 ns. The
placement differs wherever the pins pull logic, and the loop paths carry
it. The 120 MHz flow's scripts are otherwise those of 1.0, so its repair
still times the slow corner at nominal capacitance.

.. table:: Release 1.0 against S8

   ============================== ============ ============
   Figure                         1.0 (S6)     S8
   ============================== ============ ============
   Setup, slow corner (ns)        +0.689       +0.356
   Hold, fast corner (ns)         +0.030       +0.077
   Synthesized cells              47,306       47,498
   Cell area (um2)                926,950      940,060
   Power (mW)                     16.76        17.89
   Die (um)                       2075.04 x    2075.04 x
                                  1496.88      1496.88
   ============================== ============ ============
