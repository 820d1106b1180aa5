.. ======================================================================
.. reset_release.rst    Reset edges and the reset synchronizer mutants
.. ======================================================================

=========================
Reset Release Edges (R-7)
=========================

``core_rst_n`` passes two synchronizers. ``u_core_reset_sync`` releases the
core domain at the second ``core_clk`` edge after the pin rises.
``u_host_bridge.u_core_reset_fabric`` and the data synchronizer behind it
clear ``CORE_IN_RESET`` after the fourth ``hclk`` edge, so core addresses
are accepted from edge 5. ``hresetn`` resets the AHB slave directly, and
the bridge's acknowledge synchronizer restarts at 1, so the bridge is idle
from ``hclk`` edge 2. The Interface Specification, section 5.1, gives
these edges exactly for a release placed away from the clock edges, with
the wait states of a core register transfer and the ``core_clk`` edge at
which ``shot_in_ready`` can first rise (15 + n). Section 5 now also gives
what a core reset shorter than the minimum guarantees.

The sign-off mutant draw left ``u_core_reset_sync.stage1`` without its
reset, and every bench run passed on it. With stage 1 held at 1 the core
domain leaves reset at ``core_clk`` edge 1 instead of 2. After a reset of
the minimum length this reaches no port, because RUN is cleared and the
first request reaches the core at ``core_clk`` edge 12 or later. It shows
after shorter pulses, as derived below.

1 Short core resets
===================

Number the ``hclk`` edges after the fall H1, H2, ... and the ``core_clk``
edges after the rise c1, c2, .... The fabric side sees the fall after H2,
and at H3 it answers ERROR to a transfer that is still waiting for the
core and drops its request. The request of such a transfer can still rise
at H1 or H2, from the START state of the AHB slave. The core side's request
synchronizer restarts at 1 and the bridge arms only after it has seen the
request low, so a request that is already high at its first sample after
the release is never taken. That first sample is at c3, because the reset
synchronizer holds the core side in reset through c1 and c2. A transfer
answered with ERROR is therefore performed after the reset when c3 comes
at or before H2, and never otherwise. With ``Th`` and ``Tc`` the periods,
c3 - H2 = L + a + d - (2 Th - 2 Tc), where L is the pulse length, a the
time from the last ``hclk`` edge to the fall and d the time from the rise
to c1. The worst phase gives the bound 2 Th - 2 Tc, 16.67 ns at 120 and
60 MHz. At these clocks it is the same as a pulse that contains two rising
``core_clk`` edges, but not at 140 MHz. Without the reset of stage 1 the
first sample moves to c2, and the bound grows by one core period to
2 Th - Tc (25 ns). Pulses in between tell the two apart.

A sweep bench in the build folder placed one transfer from an idle bridge
against one pulse of random length, fall time and ``hclk`` phase, read the
register back after the reset and counted the core's starts after the
release. It reaches inside the design and is not part of the repository.
Its results are below, one row for each run set. The focused sets put the
fall in the ``hclk`` cycle before the address phase, so that the request
rises at H2. Every write answered with ERROR and performed after the reset
had c3 at or before H2 on the clean RTL, and c2 at or before H2 on the
mutated RTL. No OKAY transfer returned wrong data or left a wrong value in
any set.

.. table:: Sweep of short core resets

   ========== ============= ============== ======== ================== ==================
   core_clk   Fall          Pulse (ns)     Cases    Clean RTL: ERROR   Stage 1 without
   period                                           writes performed   reset
   ========== ============= ============== ======== ================== ==================
   8.333 ns   -3 to +6 Th   0.2 to 40      20,000   202, up to 14.8 ns 521, up to 21.4 ns
   8.333 ns   -1 to 0 Th    12 to 18       20,000   288, up to 16.4 ns Not run
   8.333 ns   -3 to +6 Th   17.1 to 100    20,000   0                  Not run
   8.333 ns   -1 to 0 Th    17.1 to 25.4   5,000    0                  263, up to 24.1 ns
   7.143 ns   -3 to +6 Th   0.2 to 40      5,000    68, up to 14.5 ns  138, up to 24.7 ns
   6.0 ns     -3 to +6 Th   0.2 to 40      5,000    96, up to 19.5 ns  158, up to 24.7 ns
   10.0 ns    -3 to +6 Th   0.2 to 40      5,000    11, up to 6.0 ns   86, up to 17.8 ns
   7.143 ns   -3 to +6 Th   19.5 to 100    5,000    0                  Not run
   7.143 ns   -1 to 0 Th    19.5 to 27     5,000    0                  Not run
   6.0 ns     -3 to +6 Th   21.8 to 100    5,000    0                  Not run
   10.0 ns    -3 to +6 Th   13.8 to 100    5,000    0                  Not run
   ========== ============= ============== ======== ================== ==================

The earlier side-by-side runs, in which the two versions differed only
after pulses of 4.1 to 14.5 ns, fit this: below 16.7 ns both can perform
such a write, and only the mutated RTL does so up to 25 ns.

2 Bench
=======

``tb/dcu_reset_release_tb.sv`` checks each figure of section 5.1 as an
exact edge, for each reset alone and both together (48 core, 16 fabric
and 33 joint releases a run), and then runs 90 short core resets. Each
short case writes a core register, then makes three transfers back to
back to three registers (a write or a read, then two writes), with one
pulse of 2 Th - 2 Tc + 0.4 ns up to the minimum, placed at a random point
0.4 ns clear of every rising edge. In 60 of the 90 cases the pin falls in
the ``hclk`` cycle before the first address phase and rises in the
``core_clk`` cycle that ends at the earliest edge the bound allows. Once
``CORE_IN_RESET`` reads 0 every register is read back. A write answered
with ERROR must read 0. A write answered OKAY must read its value when it
was placed after the rise and 0 when it was placed before the fall, and
none placed inside the pulse may get OKAY. A read answered OKAY returns
the value before the reset when it was placed before the fall and 0 when
placed after the rise, and one answered with ERROR leaves ``ahb_hrdata``
unchanged. The seed sets how far ``hclk`` lags ``core_clk``
(0.83, 2.25 and 3.67 ns for seeds 1 to 3). The core-side and
``hclk``-side mutants fail first with these lines::

   ERROR write of 0x24a4 answered with ERROR was performed after a 17.471 ns core reset, fall 14.899 ns before its address phase
   ERROR HOST at hclk edge 4 after the release: 1, expected 3

.. table:: Results

   ================================== ==================== ==================== ====================
   Run                                Clean RTL            Core-side stage 1    hclk-side stage 1
                                                           without reset        without reset
   ================================== ==================== ==================== ====================
   Locked bench, core_reset           Pass                 Pass                 Fail, 2 checks
   Locked bench, both_resets          Pass                 Pass                 Pass
   Locked bench, fabric_reset         Pass                 Pass                 Pass
   Bench, seeds 1 to 3, Verilator     Pass, 2,973, 2,958   Fail, 8 checks in    Fail, 8 of 344
                                      and 2,965 checks     each run             checks in each run
   Bench, seeds 1 to 3, simulator     Pass                 Fail, 8 checks in    Fail, 8 of 344
                                                           each run             checks in each run
   Bench, seeds 1 to 3, no limit on   n/a                  18, 22 and 22 writes n/a
   failures                                                performed
   Bench, seeds 1 to 20, core_clk at  Pass (80 runs)       Fail (48 runs,       Not run
   8.333, 6.0, 7.143 and 10.0 ns                           seeds 1 to 12)
   Bench with the bound half a        Fail, 3 to 5 writes  n/a                  n/a
   core_clk period lower              performed a run
   ================================== ==================== ==================== ====================

The locked bench was run again on fresh mutant copies of the current
RTL, with ``+verilator+rand+reset+0`` and ``+1``, and its files are
unchanged. The bench also passed on the synthesized netlist of the last
gate simulation from zeros, ones and random states (9 runs), from random
states on the RTL in Verilator (6 runs) and in the simulator (3 runs).
The 11 locked runs and the three bench runs took 12.4 s together in
Verilator. A bench run takes 0.2 to 0.3 s in Verilator, against 0.07 to
0.14 s before the short cases, and about 1.2 s in the simulator, compile
included.

Commands, from the repository root::

   verilator --binary --timing -Wno-fatal --top dcu_reset_release_tb \
       -f tb/dcu_tb.f tb/dcu_reset_release_tb.sv \
       -Mdir build/reset_bench2/vl -o dcu_reset_release_tb -j 4
   build/reset_bench2/vl/dcu_reset_release_tb +seed=1 +period_ns=8.333
   make -f tools/tools.mk sim BENCH_TOP=dcu_reset_release_tb \
       BENCH_FILES="tb/models/sg13g2_slgcp_1.v tb/dcu_reset_release_tb.sv" \
       SIM_SEED=1 SIM_ARGS="+seed=1 +period_ns=8.333"

The mutated RTL replaced the stage in a copy of ``rtl/`` in the build
folder, with ``stage1`` loaded with 1 at every edge and never cleared by
the pin, as in the sign-off mutant, whose clear is tied inactive.

3 Not checked
=============

The bound's setup time is taken as the bench's 0.4 ns, in zero-delay
simulation, and no run had real cell delays. The bench runs no pulse
below the bound, where the clean RTL can itself perform a write answered
with ERROR, and no glitch, which the RTL clears like any other pulse. A
write answered OKAY before the fall reads 0 whether or not it was
performed, because the reset clears it. With no limit on failures the
mutated RTL performed 13 to 22 such writes a run at 8.333 ns (seeds 1 to
5), but only 3 to 16 at 7.143 ns, where some phases of the two clocks
leave it no pulse in the guaranteed range, 0.4 ns clear of the edges,
that it fails on. The sign-off bench, coverage and mutant checks have not
been run with the new cases. GRID transfers, ``test_mode`` at 1 and the
routed netlist were not run.
