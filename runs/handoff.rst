.. ======================================================================
.. handoff.rst    Hand-off views of the frozen and ECO layouts
.. ======================================================================

==============
Hand-off views
==============

``make handoff`` writes the views of the frozen layout into
``build/views`` and those of the kit-update ECO into ``build/views_eco``
(Integration Notes, section 1), then reads each mode's SDC back.

1 Constraints standing alone
============================

Until this run the views held copies of ``constraints/dcu_func.sdc`` and
``dcu_shift.sdc``. Both source a file of the sign-off command's
installation for the port budgets and read the flow's variables, so
chip integration would have got no port delays, or an error. The old
copies fail the read-back below on exactly that:

.. code-block:: text

   FAIL  reads env(DCU_SCAN_FREE)
   FAIL  sources /opt/signoff/sdc.tcl
   FAIL  clock core_clk is ideal

``flow/handoff_sdc.tcl`` now writes each mode's hand-off SDC in the
routed session, from the source SDC with the flow's settings resolved.
Each port budget counts from a named register clock pin whose arrival at
the slow and fast corners lies nearest the mean register arrival, and
every exception keeps its reason. The file is kept only if each of the
block's and ports' 910 slacks of a mode, read with it, equals the source
SDC's within 0.5 ps.

``scripts/check_handoff_sdc.tcl`` reads each SDC into a fresh OpenSTA
session with only the hand-off netlist, the kit's Liberty and the
hand-off SPEF of a corner, and fails on any error, on any name that
matches nothing, on an ideal clock, on a missing port delay and on a
missing slack line. It failed, as it must, on a copy with one
``set_input_delay`` on a port that does not exist (``Warning 366 ...
port 'no_such_port' not found``) and on one without the
``shot_out_ready`` input delays.

2 Read-back figures
===================

The read-back figures below are those of ``make handoff`` on the layouts
of sign-off runs S6 and E2. The hand-off parasitics are extracted from
the nominal rules with the capacitance times 1.12 at the slow corner and
0.88 at the fast corner, as sign-off takes them.

.. table:: Worst slack of the hand-off views against sign-off (ns)

   ========== ====== ============== ============== ============== ==============
   Layout     Mode   Read-back      Read-back      Sign-off       Sign-off
                     setup, slow    hold, fast     setup, slow    hold, fast
   ========== ====== ============== ============== ============== ==============
   Frozen     func   +0.645         +0.038         +0.689         +0.030
   Frozen     shift  +26.910        +0.038         +26.869        +0.030
   ECO        func   +0.733         +0.086         +0.761         +0.076
   ECO        shift  +26.792        +0.086         +26.756        +0.076
   ========== ====== ============== ============== ============== ==============

The views' extraction is the flow's, and sign-off's is its own, with via
resistance, so the two differ by up to 44 ps of setup and 10 ps of hold.
The hand-off netlist leaves out the 35 antenna diodes that the DEF and
SPEF hold, so the timer warns about their SPEF pins and loses about 1 ps
of their load.

3 Sums of the signed-off layouts
================================

The sums below are those of the DEF and GDS on which the sign-off runs
S6 and E2 were made. ``make signoff`` prints the same four sums at its
end (``make sums``, by ``scripts/layout_sums.py``), so that a rebuild can
be compared with them. A GDS stream holds its time of writing in its
library and cell headers, so a rebuilt GDS differs in those bytes alone:
a clean rebuild gave the same DEF and a GDS with another plain sha256.
The GDS sums are therefore taken with those dates zeroed. The script
fails on a stream that is cut off (``bad record length 44 at byte
99984`` on the first 100,000 bytes of the frozen GDS).

.. code-block:: text

   892594b645e14ca9d31b355ca7bdaf3b6ed888a787fe93d54693508f83217aec  frozen 6_final.def
   ca4ccbe320169a5844ad5471adbf80acadc681be22b84dd600b7cfbbf27f984f  frozen 6_final.gds (dates left out)
   e96946f0d31899044506dba993ee7a3ac86fa8fcb9b19243525d937d92415772  ECO 6_final.def
   a1ea59385a77724e2e136267ab04f811d010df9fd4c035c38c3ea5610df16299  ECO 6_final.gds (dates left out)
