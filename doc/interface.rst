.. ======================================================================
.. interface.rst    Ports, registers and behaviour at the boundary
.. ======================================================================

=========================================
Echinus-DCU Interface Specification
=========================================

Echinus-DCU corrects the field position of every shot of a vector-scan
e-beam writer and attaches a settle time to it. This document gives what
is seen at its ports and registers, with every number needed to verify
the block from outside. Arithmetic is two's complement unless a value is
called unsigned. ``>>>`` is an arithmetic shift right (floor division by a
power of two), ``sat_n(v)`` clamps ``v`` to the signed ``n``-bit range and
``usat_n(v)`` clamps it to ``0 .. 2^n-1``.

1 Ports
=======

The block has the ports below. Every output is driven from a register.

.. table:: Ports

   ======================= ===== ======= ========= ============================================
   Port                    Dir   Width   Clock     Function
   ======================= ===== ======= ========= ============================================
   ``core_clk``            in    1       ..        Core clock, 120 MHz
   ``core_rst_n``          in    1       async     Core reset, active low
   ``shot_in_valid``       in    1       core_clk  Input shot valid
   ``shot_in_ready``       out   1       core_clk  Input shot accepted when high with valid
   ``shot_in_data``        in    64      core_clk  Input shot word (section 2.1)
   ``shot_out_valid``      out   1       core_clk  Corrected shot valid
   ``shot_out_ready``      in    1       core_clk  Corrected shot taken when high with valid
   ``shot_out_data``       out   64      core_clk  Corrected shot word (section 2.2)
   ``hclk``                in    1       ..        Fabric clock, 60 MHz, asynchronous to core_clk
   ``hresetn``             in    1       hclk      Fabric reset, active low, released on hclk
   ``ahb_hsel``            in    1       hclk      AHB-Lite slave select
   ``ahb_haddr``           in    14      hclk      Byte address
   ``ahb_htrans``          in    2       hclk      Transfer type
   ``ahb_hwrite``          in    1       hclk      Write when high
   ``ahb_hsize``           in    3       hclk      Transfer size
   ``ahb_hburst``          in    3       hclk      Burst type, not used
   ``ahb_hprot``           in    4       hclk      Protection, not used
   ``ahb_hwdata``          in    32      hclk      Write data
   ``ahb_hready``          in    1       hclk      Bus ready
   ``ahb_hreadyout``       out   1       hclk      Slave ready
   ``ahb_hresp``           out   1       hclk      Slave response, 1 is ERROR
   ``ahb_hrdata``          out   32      hclk      Read data
   ``test_mode``           in    1       static    Test mode, bypasses the reset synchronizers
   ``scan_en``             in    1       both      Scan shift enable
   ``scan_in``             in    8       both      Scan chain inputs
   ``scan_out``            out   8       both      Scan chain outputs
   ======================= ===== ======= ========= ============================================

In functional operation ``test_mode`` and ``scan_en`` are 0. The scan
ports carry nothing in functional mode, and ``scan_out`` is 0 in the RTL
until the chains are stitched.

2 Shot stream
=============

2.1 Input word
--------------

The input word holds the fields below.

.. table:: Input shot word

   ======== ======= ============================================================
   Bits     Field   Meaning
   ======== ======= ============================================================
   19:0     X       Field X position, signed DAC code, 0 is the field centre
   39:20    Y       Field Y position, signed DAC code
   51:40    DWELL   Dwell time, unsigned ticks of the deflection time base
   52       FIRST   First shot of a field
   53       CAL     Calibration shot
   63:54    ..      Reserved, ignored
   ======== ======= ============================================================

2.2 Output word
---------------

The output word holds the fields below. Shots leave in the order in which
they were accepted, and every accepted shot leaves exactly once.

.. table:: Output shot word

   ======== ======= ============================================================
   Bits     Field   Meaning
   ======== ======= ============================================================
   19:0     X       Corrected X position (section 3.3)
   39:20    Y       Corrected Y position
   51:40    DWELL   Dwell time, passed unchanged
   63:52    SETTLE  Settle time, unsigned ticks (section 3.5)
   ======== ======= ============================================================

2.3 Handshake and rate
----------------------

A transfer takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. ``shot_out_valid`` stays high until its word is taken,
and the word does not change while it waits. No shot is lost or repeated.

A shot is called a field start when FIRST is 1 or when it is the first
shot accepted after ``CTRL.RUN`` changed from 0 to 1.

Number the rising edges of ``core_clk``. Let ``A(n)`` be the edge at which
shot ``n`` is accepted and ``T(n)`` the edge at which it is taken at
``shot_out``. The shot enters the lag loop at edge

    ``E(n) = max(A(n) + 15, E(n-1) + 4)``

and it also waits until fewer than 512 earlier shots remain untaken at
``shot_out`` by edge ``E(n) - 12``. It is issued from the input queue at
edge ``E(n) - 11``. The input side holds the shots that have been accepted
and not yet issued. The output side holds the shots that have entered the
loop and have not been taken.

``shot_in_ready`` is low while the core is in reset. Otherwise it is high
after an edge when ``CTRL.RUN`` was 1 before that edge and fewer than 512
shots are on the input side after it. Shot ``n`` is offered at
``shot_out_valid`` from edge ``max(E(n) + 9, T(n-1) + 2)`` on, and from
edge ``E(n) + 9`` for the first shot after a core reset. With the output
side empty that is edge ``E(n) + 9``, so a shot into an empty block with
``shot_out_ready`` high is taken at edge ``A(n) + 24``. The block
therefore sustains one shot every four core cycles (30 Mshot/s at
120 MHz) with any number of lag sections. After a stall a shot can be
offered every two cycles until the output side has caught up.

With ``shot_out_ready`` held low, the block holds exactly 1,024 shots, 512
on each side. Offered at one shot every four cycles or slower,
``shot_in_ready`` first falls after the 1,024th shot. Offered back to back,
it first falls after 682 shots, because the input queue fills faster than
it issues, and then rises and falls until 1,024 are held.

3 Correction
============

Each shot is corrected in four steps: a polynomial distortion correction,
a residual interpolated from a stored grid, the lag prediction and the
settle lookup. The first two give the output position; the last two give
the settle time.

3.1 Distortion polynomial
-------------------------

The normalized coordinates are ``a = X >>> 2`` and ``b = Y >>> 2`` (signed
18 bits, 1.0 is 2^17). The monomials are formed in this order, each product
being shifted before it is used in the next:

    ``m1 = a``, ``m2 = b``,
    ``m3 = sat_18((a*a) >>> 17)``, ``m4 = sat_18((a*b) >>> 17)``,
    ``m5 = sat_18((b*b) >>> 17)``, ``m6 = sat_18((m3*a) >>> 17)``,
    ``m7 = sat_18((m3*b) >>> 17)``, ``m8 = sat_18((m4*b) >>> 17)``,
    ``m9 = sat_18((m5*b) >>> 17)``.

With the signed 16-bit coefficients ``cx0 .. cx9`` and ``cy0 .. cy9``:

    ``DX = cx0 + ((cx1*m1 + cx2*m2 + ... + cx9*m9) >>> 17)``

and ``DY`` alike with the Y coefficients. ``DX`` and ``DY`` always fit in
20 bits and are not saturated.

3.2 Residual grid
-----------------

The residual grid has 32 x 32 nodes spaced 2^15 codes apart, starting at
the field's lower corner (code -2^19). For the X axis, ``p = X + 2^19``
(unsigned 20 bits), ``i = p[19:15]`` and ``fx = p[14:0]``. If ``i`` is 31,
it becomes 30 and ``fx`` becomes 32,767, so the last 1/32 of the axis uses
the last cell. ``j`` and ``fy`` come from Y in the same way.

Each node ``(i, j)`` holds a 32-bit word of each map, with the X residual
in bits 15:0 and the Y residual in bits 31:16, both signed. With

    ``lerp(p, q, f) = p + (((q - p) * f) >>> 15)``

the X residual of the shot is

    ``RX = lerp(lerp(x(i,j), x(i+1,j), fx), lerp(x(i,j+1), x(i+1,j+1), fx), fy)``

where ``x(i, j)`` is bits 15:0 of node ``(i, j)`` of the active map. ``RY``
uses bits 31:16 in the same formula. Both are signed 16-bit values.

3.3 Output position
-------------------

The output position is ``sat_20(X + DX + RX)`` and ``sat_20(Y + DY + RY)``.
A calibration shot (CAL = 1) leaves with X and Y unchanged.

The jump of shot ``n`` is its output position less the output position of
the shot before it, per axis (signed 21 bits). At a field start the
previous position is taken as 0.

3.4 Lag prediction
------------------

Each axis has ``LAG_SECTIONS`` first-order sections (2 in this build,
section 6.5). Section ``s`` of an axis has a signed 16-bit gain ``g``, a
table of 32 unsigned 16-bit decay factors ``d[0..31]`` (32,768 is 1.0,
so the table can hold exactly one), a signed 16-bit state ``S`` and an
unsigned 16-bit error bound ``B``.

The elapsed time before shot ``n`` is ``T = DWELL + SETTLE`` of shot
``n-1`` (13 bits). A field start has no previous shot and needs none,
because its sections start from 0. The decay index is ``k = min(T >>> CTRL.SHIFT, 31)``.
For each section, with ``d = d[k]`` and ``J`` the axis's jump:

    ``G    = sat_16((J * g) >>> 15)``
    ``S'   = sat_16(((S * d) >>> 15) + G)``
    ``Bin  = U ? usat_16(B + |S|) : B``
    ``B'   = usat_16((Bin * d) >>> 15)``

``U`` is 1 for an underrun shot (section 3.6). At a field start, ``S`` and
``B`` are taken as 0 before the update. The axis lag is
``L = sat_16(sum of S')`` and its magnitude for the settle metric is
``M = usat_16(|L| + sum of B')``. ``S'`` and ``B'`` are kept for the next
shot. Calibration shots update the sections like other shots.

The error bound holds how far the true state can lie from ``S`` after the
deflection system has been idle for an unknown time. While the stream runs
without a gap, it decays with the state.

3.5 Settle time
---------------

The settle metric is ``Q = max(|JX|, |JY|) + max(MX, MY)`` (unsigned, up
to 21 bits). The settle table has 32 entries, each with an unsigned 20-bit
threshold ``H[e]`` and a 12-bit settle time ``W[e]``. Entry ``e`` below 31
matches when ``Q <= H[e]``, and entry 31 always matches. The settle time is
``W`` of the lowest matching entry. An unsorted or all-zero table therefore
still gives one defined result.

3.5.1 Revision A1
~~~~~~~~~~~~~~~~~

Revision A1 is the metal-only revision of the 140 MHz grade (level
``dcu_fast_a1``). Revisions A0 (every level of release 1.1, and the
140 MHz base of release 1.2) and A1 differ in this rule alone.

In revision A1 a calibration shot (CAL = 1) takes the settle time of entry
31, ``W[31]``, whatever its settle metric ``Q`` and whatever the
thresholds hold. That value is the shot's SETTLE in every respect. It is
the SETTLE field of its output word, and it is the SETTLE that the elapsed
time ``T`` of the next shot counts (section 3.4). The lag update of a
calibration shot, its position (section 3.3), its dwell and the underrun
rule are as in revision A0. A shot with CAL = 0 is settled as in A0.

A calibration shot measures a mark, and its position is taken without
correction, so its settle time is the one that the host has loaded for
entry 31 rather than a prediction.

3.6 Underrun
------------

The decay table assumes that the DAC runs the shots of a field back to
back. Shot ``n`` that is not a field start is an underrun shot when it
enters the loop more than four edges after shot ``n-1``
(``E(n) - E(n-1) > 4``) and fewer than three shots are waiting at the
output side, that is, fewer than three earlier shots have not been taken
at ``shot_out`` by edge ``E(n) - 1``. ``UNDERRUN`` counts these shots.

The rule assumes that the DAC needs at least four core cycles to run each
shot. ``shot_out_ready`` may be high in any cycle.

4 Registers
===========

4.1 Access
----------

The host port is an AHB-Lite slave. Only 32-bit transfers
(``ahb_hsize`` = 2) to word-aligned addresses are supported. A transfer
takes place when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high
at a rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait OKAY.
Every transfer to a core-domain address is performed one at a time through
the clock-domain bridge, with wait states until it is done.
``ahb_hrdata`` changes only at the end of a read that completes with OKAY,
and holds that read's data through later writes, ERROR responses and idle
cycles. A fabric reset sets it to 0. An ERROR
response takes the two cycles that AHB-Lite requires, and the transfer has
no effect. A transfer gets ERROR when:

- ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the map below, or belongs to a lag section at or
  above ``LAG_SECTIONS``,
- it writes ``STATUS``,
- the core domain is in reset when the transfer starts, or enters reset
  before the transfer's acknowledge has reached the fabric side
  (section 5).

4.2 Map
-------

The address map is given below. Reads of unused bits return 0.

.. table:: Register map

   ============== ========== ==== ======================================================
   Address        Name       Type Contents
   ============== ========== ==== ======================================================
   0x0000-0x1FFF  GRID       RW   Residual node ``(i, j)`` of map ``m`` at
                                  ``4 * (1024*m + 32*j + i)``
   0x2000         CTRL       RW   0: RUN, 1: MAP_SEL, 6:4: SHIFT; reset 0
   0x2004         STATUS     RO   0: ACTIVE_MAP, 1: MAP_PENDING, 2: IDLE
   0x2008         UNDERRUN   RW   15:0 underrun count, saturating; any write clears it (1)
   0x2010         HOST       RW   0: CORE_RESET_SEEN (write 1 to clear), 1: CORE_IN_RESET
   0x2100+4k      COEF_X     RW   ``cx_k``, k = 0..9, bits 15:0, read sign-extended
   0x2140+4k      COEF_Y     RW   ``cy_k``, k = 0..9, bits 15:0, read sign-extended
   0x2200+4e      SETTLE     RW   Entry e = 0..31: 19:0 threshold ``H``, 31:20 time ``W``
   0x2300+4q      GAIN       RW   q = 4*axis + s: gain of section s, bits 15:0, read sign-extended
   0x2400+128q+4k DECAY      RW   q = 4*axis + s: ``d[k]``, k = 0..31, bits 15:0
   ============== ========== ==== ======================================================

(1) A write in the same core cycle as an underrun leaves the count at 1.
A write of 1 to ``CORE_RESET_SEEN`` while the core is in reset leaves it set.

Axis 0 is X and axis 1 is Y. Every core-domain register clears on a core
reset. ``STATUS.IDLE`` is 1 when no shot is inside the block. ``MAP_PENDING``
is 1 while ``MAP_SEL`` differs from ``ACTIVE_MAP``. ``HOST`` lies in the
fabric domain and is answered without the bridge, also while the core is in
reset. ``CORE_RESET_SEEN`` is set while the core domain is in reset and
clears on a fabric reset or a write of 1.

4.3 Residual maps
-----------------

Each of the two maps is loaded through GRID. ``ACTIVE_MAP`` takes the value
of ``MAP_SEL`` at the next field-start shot that reaches the residual
interpolator, and that shot and the rest of its field use the new map. The
usual sequence is to load the map that is not active, write ``MAP_SEL``,
and wait for ``MAP_PENDING`` to fall. The grid words are not cleared by any
reset, and their contents are undefined after a core reset, since a reset
that arrives during a memory access can disturb the memory. The host must
reload the map that it will use before setting RUN after a core reset.

5 Resets
========

The two domains are reset apart. Each reset is asserted asynchronously.

.. table:: Resets

   ============== ===================== =========================================
   Reset          Minimum length        Release
   ============== ===================== =========================================
   ``core_rst_n`` 6 hclk periods        Asynchronous, synchronized inside
   ``hresetn``    16 hclk periods       Synchronous to ``hclk``, as AHB requires
   ============== ===================== =========================================

A core reset clears the pipeline, both queues and every core register.
Shots inside the block are lost, ``shot_out_valid`` falls and
``shot_in_ready`` stays low until the host sets RUN again. The fabric
domain keeps running: ``CORE_RESET_SEEN`` is set, a transfer that is
waiting for the core gets ERROR, and transfers to core addresses get ERROR
until the core's reset has ended on the fabric side (section 5.1). A
transfer whose acknowledge reached the fabric side before the reset
completes normally, and a read returns the data that was read.

A fabric reset ends any AHB transfer and clears ``HOST.CORE_RESET_SEEN``,
and ``ahb_hreadyout`` goes high. ``CORE_IN_RESET`` keeps following the
core. The core keeps running and keeps its registers. An access that had
reached the core before the fabric reset may still be performed. After the
reset, the first new access waits until the previous handshake with the
core is complete. The minimum lengths cover a synchronizer on the far side,
the longest core access and the handshake's return, so a transfer in the
first cycle after either reset ends gets the response given in section
5.1.

``hresetn`` must be released synchronously to ``hclk`` because the AHB
slave is reset directly by it: a transfer in the first cycle after the
release is then seen and performed.

Both clocks must run while either reset is low, because a core reset is
seen through the fabric side's synchronizer and a fabric reset must let
the core finish its access and return the handshake. Outside the resets
either clock may stop. The shot ports need only ``core_clk``, ``HOST``
needs only ``hclk``, and a transfer to a core address made while
``core_clk`` is stopped waits and completes once ``core_clk`` runs.

A core reset shorter than the minimum also clears every core register, and
a transfer answered with ERROR is not performed after it when the pulse is
longer than two ``hclk`` periods less two ``core_clk`` periods (16.7 ns at
120 and 60 MHz) by more than a setup time. After a shorter pulse a write
answered with ERROR can still be performed once the core leaves reset, and
a pulse below the flip-flops' minimum reset pulse width has no defined
outcome.

5.1 Edges after a reset
-----------------------

The figures of this section count rising edges of one clock. Edge 1 is the
first rising edge after the reset pin changes, and a transfer is placed at
the edge that ends its address phase. A ``HOST`` read returns the flags as
they stood just before that edge, with a ``HOST`` write that ends at that
edge already applied. A core register is any core address except GRID,
whose accesses also wait for the residual banks. The figures hold when the
pin changes more than a flip-flop's setup or recovery time before edge 1,
which a release of ``hresetn`` on ``hclk`` meets by design. A change of
``core_rst_n`` closer to an ``hclk`` edge can be seen one edge later on
the fabric side. A transfer to a core address at the fifth
``hclk`` edge after ``core_rst_n`` rises may then still get ERROR, and one
at the sixth edge is always performed.

The outcome at each edge is given below. Edges are those of ``hclk``
except in the row that names ``core_clk``. Wait states are counted at 120
and 60 MHz, and a crossing close to an edge can add one, as given below
the table.

.. table:: Edges after a reset

   ==================== ===================================== ====== ================================================
   Change               Port or transfer                      Edge   Outcome
   ==================== ===================================== ====== ================================================
   ``core_rst_n`` falls ``shot_in_ready``, ``shot_out_valid`` none   Low at once
   ``core_rst_n`` falls Core address                          1      ERROR after two wait states, or with no wait
                                                                     state at edge 1 to 4 after an earlier rise
   ``core_rst_n`` falls Core address                          2      ERROR after one wait state, or with no wait
                                                                     state at edge 1 to 4 after an earlier rise
   ``core_rst_n`` falls Core address                          3 on   ERROR with no wait state
   ``core_rst_n`` falls ``HOST`` read                         1, 2   Flags as before the fall
   ``core_rst_n`` falls ``HOST`` read                         3 on   ``CORE_IN_RESET`` and ``CORE_RESET_SEEN`` read 1
   ``core_rst_n`` rises Core address                          1 to 4 ERROR with no wait state
   ``core_rst_n`` rises Core address                          5 on   Performed
   ``core_rst_n`` rises ``HOST`` read                         1 to 4 ``CORE_IN_RESET`` reads 1
   ``core_rst_n`` rises ``HOST`` read                         5 on   ``CORE_IN_RESET`` reads 0
   ``core_rst_n`` rises ``shot_in_ready``, ``core_clk``       15 + n High after this edge, RUN written at edge 5
   ``hresetn`` falls    ``ahb_hreadyout``, ``ahb_hresp``,     none   1, 0 and 0 at once
                        ``ahb_hrdata``
   ``hresetn`` rises    ``HOST``                              1 on   Performed with no wait state
   ``hresetn`` rises    Core register                         1      Performed with six wait states
   ``hresetn`` rises    Core register                         2 on   Performed with five wait states
   ==================== ===================================== ====== ================================================

Inside the block the core domain leaves reset at ``core_clk`` edge 2
after ``core_rst_n`` rises. No port shows this edge, because the first
transfer that can reach the core is placed at ``hclk`` edge 5, and at 120
and 60 MHz the core takes it no earlier than ``core_clk`` edge 12.

A transfer to a core register raises its request to the core at the
``hclk`` edge after its address phase when the bridge is idle. The core
takes the request at the second ``core_clk`` edge after that, performs it
and acknowledges at the fourth, and the fabric side sees the acknowledge
at the second ``hclk`` edge after that. At 120 and 60 MHz the transfer
therefore ends after five wait states, or six where the fourth
``core_clk`` edge falls at or just after the second ``hclk`` edge after
the request. A crossing takes one edge more when the edge that launches it
falls within a setup time of the capturing clock's edge. A GRID access is
acknowledged at the seventh ``core_clk`` edge after the request, or at the
eighth when a shot reaches the interpolator in the cycle of the access
(section 6.1), so at 120 and 60 MHz with the bridge idle it ends after
seven wait states. After ``hresetn`` rises the bridge is idle from
``hclk`` edge 2, so a transfer at edge 1 has one wait state more.

The bridge is idle again once the acknowledge has fallen on the fabric
side. The fabric side lowers the request at the ``hclk`` edge before the
transfer ends, and the core lowers the acknowledge at the third
``core_clk`` edge after that. The acknowledge passes a two-flop
synchronizer, so a waiting transfer raises its request at the third
``hclk`` edge after the acknowledge falls. At 120 and 60 MHz a core
register transfer placed at the edge that ends the previous core transfer
therefore takes seven wait states, one placed at the next edge six, and
later ones five.

A write of CTRL that sets RUN raises ``shot_in_ready`` at the fifth
``core_clk`` edge after the ``hclk`` edge of its request, and a shot can be
accepted at the edge after that. A core reset clears RUN, so the first
write that can set it again is placed at ``hclk`` edge 5 after
``core_rst_n`` rises and makes its request at edge 6. With ``hclk`` running
at 60 MHz and ``core_clk`` at 120 MHz, ``shot_in_ready`` is then first high
after ``core_clk`` edge 15 + n, where n (0, 1 or 2) is the number of rising
edges of ``core_clk`` between the release and ``hclk`` edge 1. It is one
edge more at a phase where eleven ``core_clk`` edges, not ten, fall
between ``hclk`` edges 1 and 6. Each later ``hclk`` edge of the write adds
two ``core_clk`` edges.

When both resets are released, the figures of each apply. A ``HOST`` read
at ``hclk`` edge 1 after ``hresetn`` rises returns ``CORE_IN_RESET`` as
given for ``core_rst_n``. ``CORE_RESET_SEEN`` reads 1 from that edge 1
on when that edge 1 is at or before edge 4 after ``core_rst_n`` rises,
and 0 when it comes later.

6 Requests that meet
====================

6.1 Host access to a residual bank during traffic
--------------------------------------------------

The four nodes of a shot lie in four different banks, and the interpolator
reads each bank once per shot. A host access to a bank waits while the
interpolator reads that bank in the same cycle, so it is delayed by at most
one core cycle, and both complete. A write to the active map during
traffic reaches either before or after a given shot's read of that node,
and the order is free. A write to the other map never affects a shot.

6.2 Map switch and queued shots
-------------------------------

Shots take the active map when they pass the interpolator, not when they
are accepted. After a write of ``MAP_SEL``, shots already in the queue that
belong to the running field keep the old map. The first field-start shot
that reaches the interpolator after the write, whether it was queued before
or after it, switches the map.

6.3 Writes to tables in use
---------------------------

A coefficient, settle, gain, decay or ``CTRL.SHIFT`` write takes effect at
the ``core_clk`` edge of its acknowledge (section 5.1). A shot issued from
the input queue at or after that edge uses the new value. A shot issued
before it may use the old or the new value of each entry, and the order is
free. Shot ``n`` is issued at edge ``E(n) - 11`` (section 2.3). To change
tables without mixing, the host clears RUN, waits for ``STATUS.IDLE`` and
then writes.

6.4 AHB transfers and resets
----------------------------

The outcome of a transfer against a reset of either domain is given in
section 5.

6.5 Build parameter
-------------------

``LAG_SECTIONS`` sets the sections per axis, from 2 to 4. This build uses
2. The register map keeps room for four.
