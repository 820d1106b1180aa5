.. ======================================================================
.. eco.rst    Kit-update ECO runs
.. ======================================================================

==============
Kit-update ECO
==============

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
