.. ======================================================================
.. signoff_3.rst    Sign-off of the frozen layout on the installed cells
.. ======================================================================

===========================================
Sign-off of the frozen layout, runs S5, S6
===========================================

Both runs are whole runs of ``signoff run signoff/dcu.toml`` on the
layout built with the installed cell set (``installed_cells.rst``). S5
ran on run 12 and S6 on run 13, the layout of commit afeaa87, whose
flow scripts are those of the present checkout.

1 S5
====

S5 failed on the electrical and record groups, as ``installed_cells.rst``
shows: one clock net with 13 registers against the fanout limit of
eight, and figures that differed from the previous layout's record.

2 S6
====

S6 passed every group but the record, which still held the figures of
the previous layout:

.. code-block:: text

   FAIL  record       12 of 17 items passed, 0 s
           fail setup_slack_ns: 0.68854, recorded as 0.34322 (within 0.167)
           fail wire_length_um: 3.4136e+06, recorded as 3.5611e+06 (within 7.12e+04)
   figures: ... die_area_um2=3.1061e+06 core_area_um2=3.0081e+06 cell_area_um2=9.2695e+05
            wire_length_um=3.4136e+06 power_mw=16.762 period_ns=8.333
            setup_slack_ns=0.68854 hold_slack_ns=0.030167 ...
   SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record

Its figures were written into ``signoff.csv`` by
``scripts/record_signoff.py`` from the run's ``report.json``. The layout
is reproduced exactly from the committed scripts (the flow's DEF had the
same sha256 at four and at six threads), so the release run of
``make signoff`` is judged against them (section 6 of ``README.rst``).
The run took 24.4 minutes with ``-j 10``.

The worst paths at the slow corner are listed below, from the command's
own ``setup.rpt``:

.. code-block:: text

   0.6885 core_clk u_lag.jump_register_x[1]              u_lag.u_settle.jump_length[13]
   0.8946 core_clk u_out_queue.read_pointer[4]           u_out_queue.u_gate_ram.u_icg_part1
   0.9083 core_clk u_lag.lag_section[1].u_section_y.decay_factor[3]
                                                         u_lag.lag_section[1].u_section_y.bound_decayed[15]

The worst hold paths at the fast corner start at the scan inputs, whose
functional-mode budget has a minimum of 0 ns:

.. code-block:: text

   0.0302 core_clk scan_in[4]  u_out_queue.head_high[14]
   0.0442 core_clk scan_in[3]  result_high[7]

.. table:: Frozen sign-off figures

   ======================================== ============ ============
   Figure                                   S3 (old)     S6
   ======================================== ============ ============
   Setup, slow corner (ns)                  +0.343       +0.689
   Hold, fast corner (ns)                   +0.069       +0.030
   Setup, shift mode, slow corner (ns)      +26.84       +26.87
   Die area (um2)                           3,138,382    3,106,086
   Placed cells                             58,840       58,168
   Utilization after routing                n/a          61.4%
   Power, bench workload (mW)               18.08        16.76
   Static IR drop                           0.04%        0.04%
   Port register skew (ns)                  0.318        0.200
   DRC with the extra rules, LVS            clean        clean
   sg13g2_buf_1, sg13g2_inv_1               0, 0         4,281, 5,006
   sg13g2_dlygate4sd1_1, sd2_1, sd3_1       0, 0, 0      24, 37, 14
   ======================================== ============ ============

The setup slack roughly doubled because the repair now keeps 60% of the
slew limit in hand. Hold at the fast corner is lower: the flow repairs
hold to its 0.1 ns margin in its own timing, and sign-off reads the
worst of those paths 70 ps lower.
