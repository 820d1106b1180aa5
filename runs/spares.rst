.. ======================================================================
.. spares.rst    Spare cells of the 140 MHz base and the A1 dry runs
.. ======================================================================

===============================
Spare cells and the A1 dry runs
===============================

Runs F6 to F9 rebuilt the 140 MHz grade with spare cells, each from the
placed database of the run before it at four threads. Dry runs D1 to D6
mapped the A1 patch onto the routed bases of F7 to F9 with ``make
a1-eco``. Their slacks are the stage's own, on its extraction with the
updated rules at 1.12 times the capacitance (slow) and 0.88 (fast), not
sign-off's. The picture ``spares.png`` shows the clusters of F9 (red)
over the lag unit's cells (blue), drawn from the final DEF by ``make
spare-picture``.

.. image:: spares.png
   :width: 480

1 Runs
======

The runs are listed below. Setup is the flow's own worst slack at the
slow corner. The sign-off figures of F6 and F7 come from runs of the
timing and layout groups alone.

.. table:: Spare runs

   === ====================================== ====== ======= ======== ===========
   Run Change                                 Spares Flow    Sign-off Sign-off
                                                     setup   setup    hold
   === ====================================== ====== ======= ======== ===========
   F6  Clusters after global placement,       906    +0.61   +0.573   +0.032
       chains stitched again
   F7  Spare flops spliced into the chains    972    +0.56   +0.553   +0.050
   F8  Clusters at the settle registers       1,106  +0.60   n/a      n/a
   F9  Settle clusters of the lag kind        1,106  +0.55   see 3    see 3
   === ====================================== ====== ======= ======== ===========

F6 failed the electrical group on ``port_buffers``: ``scan_in[4]`` and
``scan_in[5]`` met a flop with no buffer. Stitching the chains again after
the second global placement reconnected each chain's first flop to the
port's own net, ahead of the buffer that the placement step had put on
every port. F7 splices each spare flop into the chains as they stand,
ahead of the nearest flop of a chain and never at its ends, and passed
the slack, electrical, clocks, structure, placement, routing and antenna
groups. Its whole sign-off passed every check up to DRC and was stopped
there when F8 replaced its layout.

2 Dry runs
==========

The dry runs are listed below, with the worst setup and hold of the
nets that the patch changes and of the whole block after it.

.. table:: Dry runs of revision A1

   === ===== ==================================== ========= ========= =========
   Run Base  Change                               New nets  New nets  Block
                                                  setup     hold      setup
   === ===== ==================================== ========= ========= =========
   D1  F7    Each spare nearest its places        +0.063    +0.297    +0.063
   D2  F7    Multiplexer beside ``lag_word[53]``  +0.103    +0.226    +0.103
   D3  F7    OR gates beside their nets' drivers  +0.000    +0.226    +0.000
   D4  F8    OR gates beside their registers      +0.316    +0.203    +0.316
   D5  F9    Settle clusters with two OR gates    +0.416    +0.187    +0.416
   D6  F9    Least-slack roles choose first       +0.629    +0.187    +0.489
   === ===== ==================================== ========= ========= =========

The base's own worst setup on the same extraction was +0.486 ns (F7) and
+0.489 ns (F9). In D1 the OR gate before ``metric_over_x`` stood 60 um
from the register, and the register's driver, a one-drive NAND3, then
drove 160 um of wire:

.. code-block:: text

   1  0.053  0.733  0.690  7.846 v remap21219/Y (sg13g2_nand3_1)
   1  0.021  0.118  0.478  8.324 v spare_c13_or2_2_0/X (sg13g2_or2_2)
                                 0.103   slack (MET)

D1 also hung 453 um of new wire on ``lag_word[53]``, the register that
holds CAL for ``u_lag`` and also selects the uncorrected position, which
took that path from +0.868 to +0.272 ns. D2 put the hold multiplexer
beside it (+0.677 ns). D3 put the OR gates beside the drivers instead,
but the nearest cluster to the driver of ``metric_over_x`` stood 150 um
away. No cluster stood near the settle unit's pipeline registers, which
lie in the west (``jump_length``) and in the band along the output
queue's pins (``metric_over_x``), away from the settle compare in the
north-east.

F8 therefore covers the settle unit's pipeline registers first, each
within 40 um of a cluster, and D4 put each OR gate beside its register.
``or_jl0`` still went 345 um, because the clusters beside the jump
length registers held one OR gate each and the other bits took them
first. F9 makes the settle clusters of the lag kind, with two OR gates,
and D6 lets the roles with the least slack choose first. D6 leaves the
block's worst setup where the base had it, and its new paths keep
+0.629 ns of setup and +0.187 ns of hold. It took 2.9 minutes.

3 The base of release 1.2
=========================

F9 is the base of release 1.2. The figures of its spare check are given
below (``make spare-check``).

.. table:: Spares of F9

   ================================= ===================================
   Figure                            Value
   ================================= ===================================
   Spares                            1,106 of 63,965 instances, 1.73%
   Clusters                          62, 9 at the settle registers,
                                     16 of the lag kind
   Spare flops                       78, chains of 880 and 881 flops
   Largest reach, logic cells        148.0 um
   Largest reach, channel cells      459.1 um (a bank clock buffer)
   ================================= ===================================

The spares by type are 78 each of NAND2, NOR2, AND2, OR2, MUX2, INV
and antenna diodes, 62 each of AOI21, OAI21, XOR2 and BUF2, 16 BUF4,
78 scan flops, 62 high ties and 156 low ties.

4 Pin access
============

A review of D6 found that two of the first eight spares that the patch
picked had output pins that the router could not reach, because the base
router had run other wires over the open pins. The stage passes over
such a spare and takes the next. Keeping Metal2 and Metal3 clear over the
810 open pins while the base was routed gave 1,668 router violations, and
Metal2 alone over the pins themselves gave 972, on the ties' nets beside
them. Neither was kept, and the finding stays open (``doc/design_review.rst``,
R-2).
