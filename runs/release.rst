Release 1.0
===========

Release 1.0 is the layouts and hand-off views built by commit ``ad76550``. From a clean clone of that commit with an
empty ``build/``, ``make signoff`` ended with exit 0 in 33 min 47 s (2026-12-23, 14:16:47 to 14:50:34 UTC, sign-off
at 8 threads): both levels SIGNOFF PASS and every own check PASS. ``signoff run --release`` then passed at both
levels on the same build. ``signoff/pending`` is empty.

1 Timing Views from Each Corner's Parasitics
--------------------------------------------

The partition's Liberty views were already written one corner a session, but every corner read the one nominal
SPEF, so the slow view had 0.89 times and the fast view 1.14 times sign-off's wire capacitance. The fast view's
clock to output was therefore slightly long, which hides hold at the top. The finish stage's nominal extraction is
now written as slow, typical and fast SPEF with every capacitance scaled by 1.12, 1.00 and 0.88, as sign-off scales
its own (``scripts/spef_corners.py``), and each view reads its own corner's file. The three SPEF files are part of
the hand-off. The top was rebuilt on the new views from synthesis on. The table gives sign-off's figures of the top
before (commit ``9068689``) and after (release run).

===========================  ==============  ==============
Figure                       Nominal views   Corner views
===========================  ==============  ==============
Setup, worst mode            +0.557 ns       +0.842 ns
Hold, worst mode             +0.132 ns       +0.086 ns
Cell area (um2)              277,745         280,621
Hold and delay cells         2.14%           2.28%
Power, workload              126.9 mW        127.1 mW
Functional IR, top           5.85 mV         5.11 mV
===========================  ==============  ==============

The worst hold is now ``scan_in[9]`` into ``u_stripe2`` in shift at the fast corner. The partition's layout and
figures did not change.

On the new top netlist sign-off's gate-level run of ``test_modes`` failed from every start state on the two-port
macro's collision check in ``u_stripe1``. The run shifts random chain data and captures it. The failing cycles were
the capture cycles, with the partition's BIST select, read and write flops all loaded with 1, so port A read and
port B wrote BIST address 0 together. Silicon returns undefined read data there, and the run does not check what is
captured. The bench now turns the macro checks off from the first random shift until the pixel reset is released
(``$assertoff``/``$asserton`` on ``dut``, seen to work in both simulators on a small case), and the integration
notes tell a pattern generator to treat SRAM read data as unknown in capture. No collision check covers random
capture now.

The old netlist (the top built on the nominal views at commit ``9068689``) passed the same run, and both netlists
were run again with a copy of the testbench that keeps the check on and prints the BIST registers of every partition
at each of its clock edges. The run simulates the partitions from their RTL, so their own chains take no part: the
registers ``bist_sel_q``, ``bist_we_q``, ``bist_re_q`` and ``bist_addr_q`` of ``u_stripe1`` and the collar's
``select_macro`` take the top's ``u_mbist.north_sel[0]``, ``north_we[0]``, ``north_re[0]`` and ``north_addr[7:0]``
at each group 1 edge. Each window of the run gives every group 19 shift pulses and one capture pulse, so ``scan_in``
reaches only the first 76 flops of the top's chains of 695, and the BIST flops (positions 345 to 367 of chain 19)
hold the top's own captured state moved along the chain rather than random data. At the group 1 capture of the second window (570.265 us, and
again at 571.265 and 572.265 us) ``select_macro`` holds what ``north_sel[0]`` held after the window's 17th shift,
and ``bist_we_q`` and ``bist_re_q`` what ``north_we[0]`` and ``north_re[0]`` held after the 18th. In the new chain
order those values come from BIST issue flops that had captured 1 (video data of ``north_data`` shifted into them
before), and in the old order from histogram merge and video data flops that captured 0. Both ports then used BIST
address 0, and since both take the one BIST address in BIST mode, select, read and write at 1 always collide. The
functional enables were off in those cycles, because the guard was 1, as sections 3.1 and 7 of the Disparity
Retargeting Engine Specification require. The controller never issues a read and a write to one partition in one
cycle, so the state arises only from a chain load, and the collision is a property of capture from arbitrary chain
data rather than a design fault. The random chain data and the start state played no part, since seeds 1 to 3 gave
the same three failing cycles. On a pattern for the partition netlist the same state is loaded directly into the
partition's chain 2 (``select_macro`` at position 83, ``bist_sel_q`` at 97, ``bist_addr_q`` at 525 to 541,
``bist_we_q`` at 531 and ``bist_re_q`` at 540).

The flops of the top's chain 19 that fed ``u_stripe1``'s BIST registers at that capture are listed below, with the
position of each, the flop it was shifted from and the value that flop had captured.

======================  ===========================  ===============================================  ===========================================
Register in u_stripe1   Top flop                     Old netlist                                      New netlist
======================  ===========================  ===============================================  ===========================================
``select_macro``        ``u_mbist.north_sel[0]``     348, from 331 ``north_data[35]``, 0              354, from 337 ``u_mbist.north_re[1]``, 1
``bist_we_q`` (port B)  ``u_mbist.north_we[0]``      346, from 328 ``u_hist_merge.data_q[1][30]``, 0  357, from 339 ``u_mbist.north_addr[10]``, 1
``bist_re_q`` (port A)  ``u_mbist.north_re[0]``      345, from 327 ``u_hist_merge.data_q[1][23]``, 0  358, from 340 ``u_mbist.north_addr[13]``, 1
``bist_addr_q``         ``u_mbist.north_addr[7:0]``  338 to 344 and 350, 0                            351 to 367, 0
======================  ===========================  ===============================================  ===========================================

2 Clean Builds
--------------

Three clean builds were needed. The first (commit ``a175aed``) stopped before sign-off, since only the partition's
LEF and slow Liberty were make targets and nothing made the typical and fast views. A working build had kept them
from an earlier run. The second (commit ``6b342d3``) passed in 33 min 25 s, but its GDS checksums differed from
the working build's, in the GDS timestamps alone. The GDS is now written without timestamps. The third is the
release run. Its 32 hand-off views (chain lists included) are byte for byte equal to those of the working build of the
same commit, and ``doc/handoff.rst`` was generated from them.

3 Figures
---------

Both whole runs passed with ``record`` compared against ``runs/signoff.csv``. The README's figures were compared
with the release run's, and each was taken from it. Those that the release changed are listed below.

==========================================  ===========================  ===========================
Figure                                      README before                Release run
==========================================  ===========================  ===========================
Top setup                                   +0.557 ns (func)             +0.842 ns (func)
Top hold                                    +0.132 ns (fast)             +0.086 ns (shift, fast)
Top functional IR                           0.487% (5.85 mV)             0.426% (5.11 mV)
Top power                                   126.9 mW                     127.1 mW
Top hold cells                              2.14%                        2.28%
Flat setup, shift                           +0.109 ns                    +0.138 ns
Flat setup, func                            +0.556 ns                    +0.787 ns
Flat hold                                   +0.085 ns                    +0.105 ns
Top IR, shift group 4 (VDD, top)            11.40 mV                     10.11 mV
Top IR, capture group 4 (VDD, top)          10.74 mV                     9.49 mV
==========================================  ===========================  ===========================

The top's other group and BIST drops moved by 0.11 mV at most, and every row of the README's IR table is the
release run's. All other figures are unchanged: partition setup +1.154 ns and hold +0.099 ns, die areas, the
partition's IR, mutants (26 of 30 and 19 of 20 at the partition, 28 of 30 and 16 of 20 at the top), coverage, bench cycle counts,
chain lengths, the shift, BIST and four-state runs, and the worst IR sum (22.06 mV of 24, capture, group 2, VSS).
The worst paths are in the record Worst Timing Paths of a Sign-off Run and the IR cases in Static IR Drop by Mode,
Scan Group and Rail, both generated from the release run.

4 Release Bars
--------------

``signoff run signoff/dre_stripe.toml --release`` and then the same for ``dre_top.toml`` were run on the release
build, each into a folder of its own. The results are listed below.

=============  =========================================================  ==========
Level          Result                                                     Open
=============  =========================================================  ==========
dre_stripe     SIGNOFF PASS, 31 passed (frozen, rebuilt, levels N/A)      none
dre_top        SIGNOFF PASS, 32 passed (frozen, rebuilt N/A)               none
=============  =========================================================  ==========

The runs' last lines and the notes on the decks were as follows::

    SIGNOFF PASS dre_stripe: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dre_top: 32 passed; not applicable: frozen, rebuilt
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

At a release of over 10,000 cells the sign-off leaves the kit's extra DRC rules out. They ran and passed in the
whole runs of the same build. Neither run checked metal density, since the block holds no fill.

5 Not Checked
-------------

No pattern generator's patterns were simulated, and capture on the final netlists is simulated only by the top
bench's ``test_modes`` run. The thin margins of the known-limit list stand: flat setup in shift (+0.138 ns, from
``scan_en`` to an SRAM enable of ``u_stripe2``), the partition's main mutant draw at exactly its bar, the partition's
capture IR (3.15 of 3.6 mV) and sign-off's one-point partition load in the top's functional IR.
