.. ======================================================================
.. residual_channel.rst    Residual channel density, congestion, SRAM pins
.. ======================================================================

========================
Residual Channel (DR-11)
========================

The four residual banks form a 2x2 cluster at the core's centre, with
both rows facing their pins into one channel of 200 um between the macro
edges (y 652.22 to 852.22 um, x 586.40 to 1499.68 um). The 40 um halos
leave a band of 120 um (y 692.22 to 812.22 um) for cells. A soft
blockage keeps the global placer out of that band, so it holds only the
DOUT capture flops, the flops that drive the banks, their tie cells, and
what the tree and the repairs put there. The figures are those of run 11
(``sram_clock.rst``), on the routed design.

1 Placement density
===================

Density is the area of the cells inside the band, clipped to it, over
the band's free area. No hard blockage lies inside the band, and the
fill cells are not counted. The cells found are listed below.

.. table:: Cells in the band (run 11)

   ========================= ======= ===========
   Cells                     Count   Area (um2)
   ========================= ======= ===========
   Flops                     304     19,166
   Tie cells                 1,179   8,548
   Clock tree cells          100     3,458
   Buffers and inverters     170     1,488
   Other logic               44      833
   Hold buffers              1       9
   Antenna cells             1       5
   Total                     1,799   33,507
   ========================= ======= ===========

The band has 109,594 um2, so the cells fill 30.6% of it, against the 81%
that a 120 um channel (10 rows) with the multipliers would have held.

2 Global-route congestion
=========================

The global router keeps each gcell's capacity and usage (7.2 um gcells)
in the database, and its usage includes the tracks that the layer
adjustments, the power grid and the macros take. These were measured by
routing the same database with no signal nets, and are subtracted from
both. The die's totals found so (26.4%) agree with the router's own
final report (26.18%), so the channel's figures below are the router's
demand over its free tracks.

.. table:: Demand over free tracks, global route of run 11

   ======== ================ ============= ==========
   Layer    Channel (200 um) Band (120 um) Whole die
   ======== ================ ============= ==========
   Metal2   16.7%            13.8%         28.4%
   Metal3   34.1%            40.0%         30.1%
   Metal4   12.3%            11.6%         30.5%
   Metal5   35.4%            38.9%         20.4%
   All      25.8%            27.9%         26.4%
   ======== ================ ============= ==========

No gcell of the channel is over its capacity. The one edge that the
route leaves one track over lies elsewhere on Metal4.

3 SRAM pins
===========

The worst slack at each macro's inputs (data, address, enables and
masks) and on its read path (DOUT to the capture flops) is given below,
for the functional mode, each corner in a session of its own, on the
flow's extracted parasitics. No path into a macro holds a hold buffer.

.. table:: Worst slack at the SRAM pins (ns), run 11

   ============================ ====== ====== ====== ====== ====== ====== ====== ======
   Macro                        Input setup   Input hold    DOUT setup    DOUT hold
   ---------------------------- ------------- ------------- ------------- -------------
   \                            Slow   Fast   Slow   Fast   Slow   Fast   Slow   Fast
   ============================ ====== ====== ====== ====== ====== ====== ====== ======
   ``u_in_queue.u_ram_lo``      3.747  6.262  0.427  0.202  1.867  5.880  4.995  1.702
   ``u_in_queue.u_ram_hi``      3.480  6.165  0.202  0.106  1.650  5.788  5.140  1.769
   ``u_out_queue.u_ram_lo``     3.097  6.087  0.309  0.157  1.733  5.826  5.191  1.793
   ``u_out_queue.u_ram_hi``     3.336  6.166  0.303  0.135  1.761  5.821  5.197  1.808
   ``u_residual.u_bank0``       5.850  7.107  0.493  0.216  1.985  5.906  5.029  1.746
   ``u_residual.u_bank1``       6.023  7.178  0.507  0.221  1.996  5.911  5.003  1.735
   ``u_residual.u_bank2``       5.965  7.153  0.419  0.195  1.884  5.867  5.100  1.767
   ``u_residual.u_bank3``       5.956  7.143  0.544  0.245  2.019  5.930  4.964  1.710
   ============================ ====== ====== ====== ====== ====== ====== ====== ======

The read path keeps 1.65 ns or more at the slow corner, above the
1.35 ns that the plan expects from a lead of 0.7 ns. The tightest pin
is the input queue's high half at the fast corner (0.106 ns of hold).
These are the flow's figures; the sign-off command's slack group passed
on the same DEF but was not read pin by pin.
