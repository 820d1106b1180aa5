.. ======================================================================
.. global_route.rst    Global route overflow at the queue channels
.. ======================================================================

=====================
Global Route Overflow
=====================

1 Failure (run 4)
=================

With layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
global routing ended with overflow on the adjusted capacity:

::

   Total          1649801        526076           31.89%             2 /  2 / 24
   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   Tightest area (1670.4, 1382.4) (1699.2, 1411.2) um: 104% of what detailed routing can fill

Detailed routing converged to no violation in six passes, but the
overflow stood before it started. The tightest places lie east of the
input queue, where the corridor blockages end.

2 Fix (run 5)
=============

Adjustments were judged at global route on the same clock tree
database. 0.55 and 0.4 on Metal2 and Metal3 left 5 edges; 0.45, 0.3,
0.1 and 0.1 left none on that database. The database keeps the
floorplan's adjustments, so ``flow/fastroute.tcl`` is now sourced again
before global routing. Placed anew with the new values, run 5 ends with
one edge one track over (free tracks remain) and routes without a
violation.

.. table:: Global route

   ==================== ============ ============ ============
   Figure               Run 4        Trial        Run 5
   ==================== ============ ============ ============
   Overflow (edges)     24           0            1
   Usage                31.9%        26.5%        26.6%
   Router violations    0            n/a          0
   Antenna violations   0            n/a          0
   ==================== ============ ============ ============
