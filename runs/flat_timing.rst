Flat Timing: Unconstrained Endpoints and Unannotated Drivers
============================================================

Flat timing reads both levels' final netlists and parasitics and times the
whole design in every mode at the slow and fast corners, beside the top with
the partition's timing views and the partition alone. On the release 1.0
build (commit ``ad76550``) its summary counted 10 unconstrained endpoints at
the top and flat in func and mbist, and 32 unannotated drivers in the
partition (128 flat), without naming them. Both sets are named below, each
with the reason it is right, and the summary now lists them by name.

1 Unconstrained Endpoints
-------------------------

The 10 endpoints belong to the test clock generator, whose ring and group
gates are clocked by ``test_clk``. In func and mbist ``test_clk`` is held at
0 by case analysis and ``test_mode`` at 0 holds the ring in reset, so no
clock reaches them and nothing there can be timed. In the scan modes the same
endpoints are timed. The endpoints are listed below.

==============================================  =========================
Endpoint                                        Check
==============================================  =========================
``u_testclk.ring[0]$_DFF_PN1_/D``               setup and hold
``u_testclk.ring[1..4]$_DFF_PN0_/D``            setup and hold
``u_testclk.g_group[0..4].u_gate.u_cell/GATE``  clock gating
==============================================  =========================

They are the same in the top run and flat, and no partition run has any.
The script now holds a list of such endpoints for each mode, with the reason,
and fails on any other unconstrained endpoint at either level or flat.

2 Unannotated Drivers
---------------------

The 32 drivers are the port B read data pins of the histogram's two-port
macro, ``u_hist.u_bins.u_macro/B_DOUT[0..31]``. Port B only writes, so these
pins are left unconnected in the netlist. They drive no net, so the SPEF has
nothing to annotate and no path passes through them. Flat, the same 32 pins
appear under each of ``u_stripe0`` to ``u_stripe3`` (128). No connected
driver lacks parasitics in any run, and no driver is partially annotated.

The script now names every unannotated driver as open (no net, or a net
without loads), connected or partial. A connected or partial one still fails
the run, and every figure that rests on such a run is marked as an estimate
in the summary's wires column. Both were seen on a copy of the release top
SPEF with one net removed, where all six func figures at the slow corner were
marked as estimates and the run failed.

3 Run on the Release Build
--------------------------

The script was run on the release 1.0 build's final netlists, SPEFs and
partition views at 4 threads, and again with its planted fault (the
partition's ``in_valid`` net 5 pF heavier, func at the slow corner) in a
copy of the project. Every figure of the release run was reproduced. The
results are listed below.

===============================  ========  ====================================================
Run                              Result    Summary line
===============================  ========  ====================================================
All modes, slow and fast         PASS      24 sta runs in 162 s
Planted fault                    FAIL      flat/func_slow: setup slack -24.725 ns in edge paths
One top net removed from SPEF    FAIL      1 connected drivers without parasitics
===============================  ========  ====================================================

The top's final folder and the partition's are set by ``FLAT_TOP_DIR`` and
``FLAT_PARTITION_DIR`` (``build/dre_top/final`` and
``build/dre_stripe/final`` by default), and the output folder by
``FLAT_OUT`` (``build/flat``), so that an ECO'd top can be timed from its
own build folder.
