.. ======================================================================
.. handoff.rst    Hand-off views of the eight layouts
.. ======================================================================

==============
Hand-off views
==============

``make handoff`` writes the views of the frozen 120 MHz layout into
``build/views``, those of the kit-update ECO into ``build/views_eco``,
those of the 140 MHz base into ``build/views_fast``, those of revision
A1 into ``build/views_a1``, those of revision B0 into
``build/views_b0``, those of the compact derivative into
``build/views_compact``, those of revision C0 into ``build/views_c0``
and those of revision C1 into ``build/views_c1`` (Integration Notes,
section 1), then reads each mode's SDC back. The compact's views read the spare regions' constraints
ahead of each mode's, as B0's do.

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

Revision B0's views read the spare regions' constraints ahead of each
mode's (``constraints/dcu_spare_regions.sdc``). Without them the
read-back of B0's functional views failed with 81 lines, unconstrained
scan inputs after parked spare flops among them. With them, the timer
warns once a region gate that the tie's 0 differs from the case
(STA-1521), and the read-back failed on those 8 lines. It now passes that
warning as a note on a pin that the SDC itself holds by case analysis,
and fails on it anywhere else.

2 Read-back figures
===================

The read-back figures of the 120 MHz layouts are those of ``make
handoff`` on the layouts of sign-off runs S8 and E4, and R3 gave the same
ones. Those of the 140 MHz base with spares and of revision A1 are those
of the release run R3, on the layouts whose sign-off figures equal F9's
and M2's. Those of revision B0 are those of R4 on B7's layout, and equal
those of ``make b0-views-check`` on B7 itself. The hand-off parasitics are extracted from the nominal rules
(the updated kit's for the ECO and the 140 MHz grade) with the
capacitance times 1.12 at the slow corner and 0.88 at the fast corner,
as sign-off takes them. Each corner's timing model is written in a
session of its own with that corner's libraries alone.

.. table:: Worst slack of the hand-off views against sign-off (ns)

   ========== ====== ============== ============== ============== ==============
   Layout     Mode   Read-back      Read-back      Sign-off       Sign-off
                     setup, slow    hold, fast     setup, slow    hold, fast
   ========== ====== ============== ============== ============== ==============
   Frozen     func   +0.316         +0.079         +0.356         +0.077
   Frozen     shift  +26.431        +0.079         +26.386        +0.077
   ECO        func   +0.218         +0.070         +0.318         +0.082
   ECO        shift  +26.719        +0.070         +26.665        +0.082
   140 MHz    func   +0.489         +0.110         +0.497         +0.118
   140 MHz    shift  +26.760        +0.110         +26.720        +0.118
   A1         func   +0.490         +0.110         +0.499         +0.118
   A1         shift  +26.760        +0.110         +26.721        +0.118
   B0         func   +0.317         +0.100         +0.345         +0.080
   B0         shift  +26.791        +0.100         +26.725        +0.080
   Compact    func   +0.533         +0.035         +0.562         +0.028
   Compact    shift  +26.568        +0.035         +26.518        +0.028
   C0         func   +0.383         +0.103         +0.413         +0.109
   C0         shift  +26.905        +0.103         +26.905        +0.109
   C1         func   +0.125         +0.129         +0.212         +0.112
   C1         shift  +27.274        +0.129         +27.255        +0.112
   ========== ====== ============== ============== ============== ==============

The views' extraction is the flow's, and sign-off's is its own, with via
resistance, so the two differ by up to 0.1 ns of setup and 12 ps of hold.
Each hand-off netlist holds the antenna diodes that the DEF and SPEF hold
(22 frozen, 24 ECO, 101 in the 140 MHz base and in A1, whose 78 unused
spare diodes are counted among them, 90 in B0 and 87 in the compact),
and the read-back, which fails on any netlist or parasitics warning, gave
none at any of the six levels. The compact's figures are those of ``make
compact-views-check`` on C10's layout, which R5 rebuilt with the same
sums. C0's are those of ``make c0-views-check`` on D4's layout, on which
K3 was made (99 antenna diodes, no warning). C1's are those of ``make
c1-views-check`` on G3h's layout, on which K5 was made (116 antenna
diodes, no warning), and its setup is 0.09 ns below sign-off's.
On the netlists of release 1.0, which left the diodes out, it failed with
154 warnings at the slow corner of the frozen views. The 140 MHz rows of
release 1.1 (F5, without spares) were +0.612 and +0.054 ns in the
functional mode.

3 Sums of the signed-off layouts
================================

The 120 MHz sums below are those of the DEF and GDS on which the
sign-off runs S8 and E4 were made, and R3 rebuilt them unchanged. The
140 MHz base and A1 sums are those of R3, whose figures equal F9's and
M2's; the sums of F9's and D7's own files were not written down before
their build folder was lost. The B0 sums are those of R4, whose DEF sum
equals that of B7's. The compact's are those of C10, on which K2 was
made, and R5 rebuilt them unchanged, as it did the other ten. C0's are
those of D4, on which K3 was made. C1's are those of G3h, on which K5
was made, and a rebuild from the committed files gave them again.
``make signoff`` prints the same sixteen sums at its end (``make sums``, by ``scripts/layout_sums.py``), so that a rebuild can
be compared with them. A GDS stream holds its time of writing in its
library and cell headers, so a rebuilt GDS differs in those bytes alone,
and the GDS sums are taken with those dates zeroed. The script fails on a
stream that is cut off (``bad record length 44 at byte 99984`` on the
first 100,000 bytes of a frozen GDS).

.. code-block:: text

   151a883c366e775c141dbca95e52baa1e2feac1d27e30192422645e174f8b850  frozen 6_final.def
   7e5d0c07822f567e384c986ca253c31d4f6aefe1deeec9d5944ff6f64a2be827  frozen 6_final.gds (dates left out)
   c4bfab4f3517aa9263dbe18c784d5235b0339c0c504626b920dfb658ffdd8b56  ECO 6_final.def
   743e2fa6840fcd7db5b83a59fdea924072d639f4dd182f442d562063da3c32e7  ECO 6_final.gds (dates left out)
   f788256539f2dfdcb59216d52e475b706f038db1bac1fb57842d9b60caa3cf86  140 MHz 6_final.def
   a2670656861f397c87fdee67c5839671015e18e55b0cb003b3a92c0bd4af97bb  140 MHz 6_final.gds (dates left out)
   5979354f4e95469a3cd6178c1549ef28b203b1f2657ac0149f459af6df681721  A1 6_final.def
   6fa1c9e81ded8843a951c4c33fa928a58161091d10a5e378e3eb0bae53c87152  A1 6_final.gds (dates left out)
   f58bb905dc1783784d8dcba21535117ec5f5bae23e36bfeaa4193d69ea916031  B0 6_final.def
   de2b0f4a077756eb4b7a4ae2ee71b97e8afb656eb8544036d3d2d2c60e6427b8  B0 6_final.gds (dates left out)
   fc43ab5ba9d8be909c3fa956b04be70e026904e4bae8c84384e4b5b1f78e7770  compact 6_final.def
   9db6d5d574c8944f0983aa50d5dbe1caf8c4095ca2f4e3ad23d9e78c7963220c  compact 6_final.gds (dates left out)
   7b46bc7b5ef1484ce0622103f3c3ce6818334061287fd6232cc2fb465559450c  C0 6_final.def
   2e0d99508f1a706da4867562f172ebcd54158c951ffd6b83e2577144606d2779  C0 6_final.gds (dates left out)
   d84dbc57c757097e35c5faf6a8a45cc7b279024ea964d05e0027094304bf72d4  C1 6_final.def
   b4124d0d45b37369789cb0cfcf2faefaf3bc9eba967574d59ac360c5fe846047  C1 6_final.gds (dates left out)

The sums of release 1.0's layouts were 892594b6 (frozen DEF), ca4ccbe3
(frozen GDS), e96946f0 (ECO DEF) and a1ea5938 (ECO GDS), and those of
release 1.1's 140 MHz layout without spares 244b31cf (DEF) and 0ff14ff6
(GDS).
