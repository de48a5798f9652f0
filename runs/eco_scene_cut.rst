Scene-Cut ECO (Release 1.1)
===========================

Release 1.1 adds scene-cut detection to the curve solver (Disparity Retargeting Engine Specification, section
4.4.1) as a functional ECO on release 1.0's routed top. The ECO stage (``flow/eco/``, ``make eco``) starts from
``build/dre_top/11_finish.odb`` as make builds it from release 1.0's sources, and the partitions are release 1.0's.
The figures below come from the sign-off runs of the ECO'd top named in section 5, on the layout that the committed
stage builds.

1 Patch
-------

The patched RTL's synthesis and the routed netlist of release 1.0 were simulated on the same random leaf values
(65,536 patterns, half of them uniform and half biased towards 0 or 1), and 35 endpoints differ: read data bits 8
and 16 to 23 of ``u_regs.ahb_hrdata``, the 15 bits of ``u_solver.filter[31]`` (the filter's update) and 11 bits of
``u_solver.filter_new``. The 69 new registers and the new clock gate are endpoints of their own. Their cones were
copied back to register outputs, ports and routed nets of equal value, which took 355 gates. The gates of the
released cones that no longer reach anything were swept, 167 of them, out of the 410 gates that those 35 cones
hold. Sweeping looks only at nets that lost a load, so the six tie cells and two partition-pin ties that release
1.0 left unloaded stay.

2 Cells, Scan and Clocks
------------------------

The table lists the ECO stage's changes, from its report and the router's log.

=======================================  ==========
Change                                   Count
=======================================  ==========
Registers and clock gate added           70
Cone gates added                         355
Tree buffers and repeated tree stages    20
Split buffers on new nets over 8 loads   3
Repair buffers (slew, load)              11
Hold buffers                             81
Cells swept                              167
Nets whose pins changed                  712
Cells of release 1.0 moved or resized    0
=======================================  ==========

Scan group 4 was traced from its ports (696, 695, 695 and 695 flops), each new flop was put after the nearest
flop of its own clock branch, and the joined order was cut into chains of 713, 713, 712 and 712 flops. Only the
links that changed were rewired (2, 40, 55 and 30 of them). The pixel branch still comes first, and chain 19 still
passes once from the pixel branch to the AHB branch.

The new gate ``u_solver.u_previous_icg`` joins the net of ``u_solver.u_bound_knot_icg``, so it sits at the level of
the solver's other gates, and its 18 registers hang on three buffers. Registers on existing gates join a leaf of
that gate's tree. Where no leaf near them had room, the tree's stages from the nearest leaf up to the first net with
room were repeated, so the new leaf has as many stages as its neighbours.

A picture of the ECO's cells on the spine is ``doc/figures/dre_top_eco_cells.png``: the cone gates lie in a strip
down the spine's free sites between the solver and the configuration copy, and the previous range's registers
below them.

3 Timing, Power and Drop
------------------------

The table compares sign-off's figures of release 1.0's top (release run) with the ECO'd top's.

================================  ==============  ==============
Figure                            Release 1.0     Release 1.1
================================  ==============  ==============
Setup, worst mode                 +0.842 ns       +0.463 ns
Hold, worst mode                  +0.086 ns       +0.122 ns
Cell area (um2)                   280,621         287,708
Hold and delay cells              2.28%           2.43%
Power, workload                   127.08 mW       127.14 mW
Functional IR, top                5.11 mV         5.12 mV
================================  ==============  ==============

Release 1.1's worst setup path is ``u_cfg_sync.config_q[56]`` (FILTER_SHIFT) to ``u_solver.filter[31][13]``
through the new cone of the filter's update, in ``func`` at the slow corner. The repair, held to release 1.0's hold
margin of 0.1 ns, put its 81 hold buffers on the new scan links, on the new registers' inputs and on a few released
paths that the new loads had brought under that margin (``u_mbist.fail_captured[14]``, two BIST result
synchronizers, ``u_regs.comfort_max[3]`` and some snapshot bits). Why the worst hold came out better than release
1.0's was not traced. In flat timing the worst setup is +0.098 ns in ``shift``, from ``scan_en`` to an SRAM enable in
``u_stripe2`` (+0.138 ns in release 1.0): the new flops' scan enables load the top's scan-enable tree. The own
checks' figures are in section 5.

4 What Failed on the Way
------------------------

1. Clocks joined by distance alone put new registers on the root net of a gate and on leaves 300 to 470 um away.
   Hold then missed by up to 0.39 ns in the router's view, and the repair added 336 hold buffers. Clock pins now
   join leaves only, and repeat the tree's stages where no leaf has room.
2. With the cut test in the skip-test cycle, the path from the percentile search through the new compare missed
   setup by 1.82 ns. The RTL now tests the registered d_lo and d_hi a cycle later, with ``|a - b| > t`` written as
   two compares side by side, and the cut flag is still ready before the first filter update.
3. The new filter cone came out at +0.11 ns in the router's view, spread over the leftover sites. The ECO's repair
   keeps 0.5 ns of setup in hand on new paths, which gave +0.537 ns there and +0.463 ns at sign-off.
4. The stage created instances with unescaped brackets in their names, which the DEF wrote as bus bits. Sign-off
   then found 232 nets without parasitics and could not read the SPEF for power. Names are now escaped as in the
   rest of the design.
5. ``equiv`` found 8 registers whose next state differed. The patch's simulation used 4,096 uniform patterns, too
   few for the read multiplexer's address decode, and the scan-output rewiring moved a functional inverter that the
   chain's end shared (``u_cfg_sync.event_gap[3]``). The simulation now uses 65,536 patterns with biased words, and
   only the scan output's own cells are rewired, with an inverter where the shared part inverted.
6. ``frozen`` failed twice: the first sweep removed 8 cells that release 1.0 had left unloaded, and the repair's
   legalization moved 5 resized cells by up to 1.44 um. Sweeping now starts only from nets that lost a load, and the
   repair runs with every cell of release 1.0 locked and untouchable.
7. The reset check failed on ``u_cfg_sync.staging[92:85]``, which has no reset in the RTL, as the rest of the
   staging register. The check now names registers whose reset pin is tied off and watches only the others.
8. The design check failed the patched bench at 18 runs, against 12 at most, and the cut runs were folded into
   the bench's twelve.

5 Goals
-------

The bounds of the ``goals`` entries in ``signoff/dre_top_eco.toml`` follow from the patch and the stage's steps:

* cells added, at most 700: the 70 registers and clock gate, the patch's 355 cone gates, up to 40 tree buffers
  (two repeated stages for each of about 20 leaves) and up to 200 repair buffers; 537 were added;
* cells removed, at most 410: no more than the gates of the 35 replaced cones; 167 were removed;
* cells moved and cells resized, 0: every cell of release 1.0 is locked through the stage;
* nets rerouted, at most 1,500: the 712 nets whose pins change, the repair's new nets, and the neighbours that the
  router reroutes around them (about as many again); 1,304 were rerouted.

6 Bench on the Patched RTL
--------------------------

The patched bench plays twelve runs, the six cases of the scene cut in one of them. Sign-off's mutants of the
patched RTL left six survivors at ``68b5b6d`` (28 of 30 and 16 of 20). Two more tests, in the ``registers`` and
``reset_pix`` runs, now catch main 12 and control 102, and the argument for each of the other four, main 7 and
control 92, 103 and 104, is given in ``runs/mutants.rst``, section 6. None of the four got a test that catches it,
and they stay survivors. Coverage of the patched RTL is 99.46% of lines and 98.19% of branches, with no exclusion.

7 Runs
------

The sign-off and own-check runs of the ECO'd top are recorded in ``runs/runs.csv`` (``eco_top``, ``eco_flat``) and
in ``runs/signoff.csv``. The figures of sections 3, 5 and 6 come from these runs:

* the whole sign-off of ``signoff/dre_top_eco.toml`` with ``--record`` at commit ``bc3794c``, SIGNOFF PASS with 31
  checks passed (``rebuilt``, ``faults`` and ``record`` not applicable): setup +0.463 ns, hold +0.122 ns, cell area
  287,708 um2, power 127.14 mW, IR 0.427% (5.12 mV), cells added 537, removed 167, moved 0, resized 0, nets
  rerouted 1,304, mutants 29 of 30 and 17 of 20, coverage 99.46% and 98.19%;
* ``make signoff`` from a clean clone of ``bc3794c`` into an empty ``build/`` (``runs/release_1.1.rst``), whose
  ECO'd top sign-off gave the same figures, and whose own checks on the ECO'd top gave the figures below.

* ``make eco-lockstep``: PASS, 180,086 comparisons with release 1.0 at CUT_THR = 0;
* ``make eco-final-dre_top``: 0 rules failed, hold and delay cells 2.43% of cell area, group 4 in chains of 713,
  713, 712 and 712 flops;
* ``make eco-shift-sim``: 20 chains at their listed lengths, 1,665 shifts each;
* ``make eco-bist-sim``: 2 good runs and 20 fault runs, each fault reported at its partition and SRAM;
* ``make eco-reset-xcheck``: 10 control outputs known in 9 runs, 61 added registers watched at their reset pins,
  the 8 staging bits without reset named;
* ``make eco-shift-ir``: worst capture (group 2) 14.50 mV and BIST 13.51 mV against 15.6 mV, as release 1.0;
* ``make eco-flat-timing``: setup +0.098 ns (shift), +0.338 ns (func), hold +0.105 ns.
