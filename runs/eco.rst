.. ======================================================================
.. eco.rst    Kit-update ECO runs
.. ======================================================================

==============
Kit-update ECO
==============

1 Run E1, on the layout without banned cells
============================================

The ECO starts from the frozen routed database of commit c605399 (58,848
instances without fill) and applies the kit update that ``eco/``
describes: five banned cells, and 10% more capacitance per unit length on
Metal2 to Metal5 in the placement RC and in the extraction rules.

The frozen design holds none of the banned cells, so the update only
costs timing. Timed with the new rules and no repair, setup at the slow
corner fell from +0.343 ns to +0.110 ns and hold at the fast corner stayed
at +0.071 ns, so no limit broke. The ECO repairs hold to the frozen flow's
0.1 ns margin with every frozen cell locked, which added 665 buffers,
most of them ahead of scan data inputs, and reroutes the 3,235 nets that
they touch. ``make eco`` takes about 30 s.

.. table:: Frozen design and ECO, sign-off figures

   ================================== ============ ============ ==========
   Figure                             Frozen, old  Frozen, new  ECO
   ================================== ============ ============ ==========
   Setup slack, slow corner (ns)      +0.343       +0.110       +0.098
   Hold slack, fast corner (ns)       +0.069       +0.071       +0.117
   Cells added                        0            0            665
   Cells resized, moved or removed    0            0            0
   Banned instances                   0            0            0
   Instances at frozen location       100%         100%         100%
   ================================== ============ ============ ==========

The own check ``make eco-checks`` reported:

.. code-block:: text

   frozen instances                58848
   kept in place                   58848
   moved                               0
   removed                             0
   added                             665
   pass  kept share 100.00% (at least 95%)
   pass  banned instances 0

It failed, as it must, on a copy with one ``sg13g2_buf_1`` and one
``sg13g2_dlygate4sd3_1`` put in (``FAIL banned instances 2``) and on one
with 3,767 cells shifted (``FAIL kept share 93.63%``).

The whole sign-off of the ECO level (``signoff/dcu_eco.toml``, with the
updated extraction rules at all three corners and the frozen layout as
the start of its ``[frozen]`` check) took 27.9 minutes and ended with:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=18.428 period_ns=8.333 setup_slack_ns=0.098233 hold_slack_ns=0.11671 ...
   SIGNOFF PASS dcu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its DRC with the extra rules, LVS, antenna, power, IR drop (0.04%),
equivalence and bench checks all passed. The setup margin of 0.098 ns is
small. The ECO's own timing reads about 85 ps more pessimistic than the
sign-off's, and its hold buffers cost about 12 ps of setup.

After the bench changes of commit 6acd43e, the bench, gate-simulation
and power checks of the ECO level were run again alone
(``--only bench,gatesim,power``), and all three passed.

2 Run E2, on the layout built with the installed cells
======================================================

From run 13 on, the frozen layout holds the cells that the update bans
(``installed_cells.rst``), and the ECO replaces all of them: 4,281
sg13g2_buf_1 by sg13g2_buf_2 and 5,006 sg13g2_inv_1 by sg13g2_inv_2, each
in the site that the frozen placement left free on its right, and 75
delay cells by sg13g2_buf_2. The repair adds hold buffers to 0.03 ns in
the ECO's own timing, and the router adds antenna diodes. ``make eco``
reported:

.. code-block:: text

   slack frozen (ns)           0.396    0.037
   banned swapped              9362
   slack swapped (ns)          0.645    0.009
   added by design repair          0
   added by setup repair           0
   added by hold repair          129
   moved                          19
   removed                         0
   nets touched                12796
   kept share (%)              99.97
   antenna diodes added            3
   slack final (ns)            0.732    0.081

Nineteen swapped cells moved. Each stood at the right end of a row
segment, against the core's east edge or a macro's halo, where the
padding site lies outside the row and the legalizer does not keep it
free, so the wider cell was legalized one or two sites aside. The whole
sign-off of ``signoff/dcu_eco.toml`` (E2, 25.9 minutes) then passed every
group but two:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 287 s
           fail placement: 19 changes: hold18107 (was 2056.8 309.96 R0, is 2056.32 309.96 R0), ...
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       12 of 17 items passed, 0 s
           fail setup_slack_ns: 0.76109, recorded as 0.098233 (within 0.167)
   figures: ... power_mw=17.203 period_ns=8.333 setup_slack_ns=0.76109 hold_slack_ns=0.076371 ...

The configuration kept every frozen cell in place, which E1 had met with
no swap to make. The specification lets up to 5% of the instances move,
and the ``cells_moved`` goal (19, at most 2,908) holds that, so
``placement`` was taken off the kept items and the goals carry the rule.
``frozen`` then passed alone (``--only frozen,goals``). The record took
E2's figures.

.. table:: Frozen design and ECO, sign-off figures

   ================================== ============ ============
   Figure                             Frozen (S6)  ECO (E2)
   ================================== ============ ============
   Setup slack, slow corner (ns)      +0.689       +0.761
   Hold slack, fast corner (ns)       +0.030       +0.076
   Setup slack, shift, slow (ns)      +26.869      +26.756
   Cells added, by sign-off           0            129
   Cells resized, moved, removed      0            9,362, 19, 0
   Nets rerouted, by sign-off         0            13,191
   Banned instances                   9,362        0
   Static IR drop                     0.04%        0.04%
   Power, bench workload (mW)         16.76        17.20
   ================================== ============ ============

The sign-off command counts the 129 hold buffers as added and leaves the
three antenna diodes out. It counts 13,191 nets rerouted against the
ECO's 12,796 touched, since the router also rewires some neighbours.
The ECO's own setup read 29 ps below sign-off's and its hold 5 ps above,
within the 0.03 ns hold margin.

3 Runs E3 and E4, on the 120 MHz layout of release 1.1
======================================================

The RTL changed for the 140 MHz grade (the queue SRAM gates take their
enable from a register), so the 120 MHz layout was rebuilt and the ECO run
again on it. E3 ran on the layout of sign-off run S7, whose outline had
grown by two sites, and was not kept (``signoff_4.rst``). E4 ran on the
layout of S8, with the 1.0 outline and pins, and its whole sign-off
passed every group but the record, which still held E2's figures. Its
figures were written into ``signoff.csv`` by
``scripts/record_signoff.py``.

.. table:: Frozen design and ECO, sign-off figures, runs S8 and E4

   ================================== ============ ============
   Figure                             Frozen (S8)  ECO (E4)
   ================================== ============ ============
   Setup slack, slow corner (ns)      +0.356       +0.318
   Hold slack, fast corner (ns)       +0.077       +0.082
   Setup slack, shift, slow (ns)      n/a          +26.665
   Cells added, by sign-off           0            116
   Cells resized, moved, removed      0            10,103, 15, 0
   Nets rerouted, by sign-off         0            14,215
   Banned instances                   10,102       0
   Static IR drop                     n/a          0.05%
   Power, bench workload (mW)         17.89        18.34
   ================================== ============ ============

Timed with the updated rules and no repair, the frozen layout's setup
fell to +0.033 ns in the ECO's own timing, against +0.356 ns at the
installed rules' sign-off, because this layout's worst paths are long
lag loop wires. After the swap and the repair the ECO's own timing read
+0.217 ns and sign-off +0.318 ns. The worst path at sign-off runs from a
Y lag section's ``gained_jump`` to ``u_lag.u_settle.metric_sum_y``. The
``frozen`` group found no change to logic, ports, pins, pin order, outline
or the clock tree, and the goals held 15 moved cells (at most 2,965) and
none removed.
