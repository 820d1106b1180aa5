.. ======================================================================
.. clock_tree.rst    Core clock trunk, H-tree and insertion delay
.. ======================================================================

===============
Core Clock Tree
===============

1 Structure
===========

``flow/clock_tree.tcl`` builds the trunk from the west pin to the core's
centre (buf_16 every 550 um), a two-level H-tree to four quadrant taps,
a branch of one buffer from the trunk's end to the four residual bank
clock pins, and a branch from the nearest trunk point to each queue gate.
The tree builder works below the taps and behind every clock gate
(``-clk_nets``), with eight sinks a leaf.

2 First tree (run 2)
====================

The insertion check failed:

::

   FAIL  core_clk insertion delay 3.389 ns, limit 2.70 ns
   FAIL  u_out_queue.u_ram_hi.u_macro clocked at 1.645 ns, -0.095 ns before its 88 flops

The latest path ran through nine trunk and H-tree buffers to the taps
(1.54 ns), then two levels to a clock gate and a gated tree of six
levels, single buffers among them. The tree builder had delayed that
register's clock for its data path, and gates such as
``u_lag.lag_section[0].u_section_x.u_entry_gate`` clocked 48 registers
spread over 5,900 um of wire (latency 1.0 ns below the gate). The hold
repair added 1,935 buffers.

3 Fixes (run 3)
===============

The fixes were applied in this order.

1. ``-max_skew 0``, so that no register clock is delayed on purpose.
2. Trunk buffers every 550 um instead of 300 um, and the trunk's last
   buffer drives both arms: taps at 1.11 ns instead of 1.54 ns.
3. Each clock gate whose registers span more than 300 um (half
   perimeter) is copied, one copy on the same enable for each region,
   and every gate starts at the middle of its registers (456 copies).
   The tree builder's own gate cloning did nothing here.
4. Tree cells buf_8 and buf_16 only.
5. Registers without a gate wait behind two buffers at their tap, since
   they came 0.4 ns before the gated ones and before the SRAMs allowed.

The table below gives the figures at the clock tree stage (placement
parasitics) and after routing (extracted).

.. table:: Insertion delay and SRAM lead

   ============================== ========== ========== ==========
   Figure                         Run 2      Run 3      Run 5
   ============================== ========== ========== ==========
   Core insertion (ns)            3.389      2.491      2.037
   Host insertion (ns)            1.532      1.467      1.217
   Bank lead, worst (ns)          0.609      1.250      1.062
   Input queue lead, worst (ns)   0.232      0.615      0.548
   Output queue lead, worst (ns)  -0.104     0.341      0.408
   Hold buffers at the tree       1,935      504        435
   ============================== ========== ========== ==========

4 Open
======

The queue leads stay under 0.7 ns. The queue gate copies sit at their
macros' clock pins, 1,100 to 1,200 um of wire from the trunk, and their
first neighbouring flops arrive at 1.6 ns. The check fails with a
tightened limit as it should:

::

   INSERTION_LIMIT_NS=2.0
   FAIL  core_clk insertion delay 2.071 ns, limit 2.00 ns

The queues lead by 0.91 ns or more in run 11, where the registers
around them wait behind one buffer more and the queue gates drive their
macros without a tree (``sram_clock.rst``).
