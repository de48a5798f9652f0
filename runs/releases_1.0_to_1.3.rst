================================
Figures of Releases 1.0 to 1.3
================================

This record holds the figure tables of releases 1.0 to 1.3 as the README gave them up to release 1.4, with their
runs, what was closed and what was open. The text is the README's, moved here unchanged apart from the markup; the
README now lists release 1.4's figures alone and points here for the earlier releases. Each release's own record,
named in its table's opening paragraph, gives the runs in full.


1 Releases
==========

Releases 1.0 to 1.3 are listed below. Release 1.1 adds scene-cut detection to the curve solver (the
specification, section 4.4.1) as a functional ECO on release 1.0's routed top (*Release 1.1 ECO: Scene-Cut Reset of the Filter*).
Release 1.2 is the next full mask set: release 1.1's function laid out anew at both levels, with clusters of spare
cells for later fixes in metal alone (the specification, section 12). Release 1.3 adds the scene-cut interrupt
(IRQ_STATUS[4] and IRQ_ENABLE[4]) to release 1.2's top with fifteen of those spares, by changing metal alone, over
release 1.2's partition (the specification, section 12.4). Releases 1.0 to 1.3 still build exactly as they were released.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it holds
     - Sign-off
   * - 1.0
     - ``ad76550`` (records up to ``d969da4``)
     - both levels built from ``rtl/``, hand-off views in ``build/handoff/``
     - clean ``make signoff``: SIGNOFF PASS at both levels, own checks PASS; ``--release`` PASS at both levels (*Release 1.0*); whole sign-off again with ``make signoff-1.0``
   * - 1.1
     - ``bc3794c`` (records after it)
     - release 1.0's partition and the ECO'd top (``make eco``), hand-off views in ``build/handoff_1.1/``
     - clean ``make signoff``: SIGNOFF PASS on the partition, release 1.0's top and the ECO'd top, own checks PASS; ``--release`` PASS on the ECO'd top (*Release 1.1*); again with ``make signoff-1.1``
   * - 1.2
     - ``35b654a`` (records after it)
     - both levels laid out anew from the patched sources with spares (``make r12``), hand-off views in ``build/handoff_1.2/``
     - clean ``make signoff``: SIGNOFF PASS at both levels, own checks PASS, releases 1.0 and 1.1 equal to their hand-off tables; ``--release`` PASS at both levels (*Release 1.2*); again with ``make signoff-1.2``
   * - 1.3
     - ``ee29590`` (records after it)
     - release 1.2's partition and its top changed in metal alone on spare cells (``make r13``), hand-off views in ``build/handoff_1.3/``
     - clean ``make signoff``: SIGNOFF PASS on release 1.2's partition and the ECO'd top, own checks PASS, releases 1.0 to 1.2 equal to their hand-off tables; ``--release`` PASS on the ECO'd top (*Scene-Cut Interrupt, Metal-Only (Release 1.3)*)


2 Release 1.3
=============

Release 1.3's figures are listed below, from the whole sign-off of ``signoff/dre_top_r13.toml`` with ``--record`` at
commit ``ab8a276`` and from ``make r13-own`` and ``make r13-lockstep`` on the same layout, recorded in
*Scene-Cut Interrupt, Metal-Only (Release 1.3)* and ``runs/signoff.csv``. The partition is
release 1.2's, with release 1.2's figures below. A clean ``make signoff`` of commit ``ee29590`` from an empty ``build/`` ended with exit 0 after 3,971 s and gave the same
figures (only the bench's run time differs) and release 1.3's views byte for byte. The used spares and the rerouted nets are drawn in
``doc/figures/dre_top_r13_spares.png``.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3 top
     - Run
   * - Setup, slow corner, 5% OCV
     - slack >= 0 in every mode
     - +0.387 ns (func), +1.201 ns (shift), +1.496 ns (capture); every mode's worst is release 1.2's
     - sign-off ``slack``
   * - Hold, every corner
     - slack >= 0 in every mode
     - +0.122 ns (shift and capture), +0.137 ns (func and mbist), release 1.2's
     - sign-off ``slack``
   * - Flat timing, every mode
     - slack >= 0
     - setup +0.453 ns (func), +1.289 ns (shift); hold +0.087 ns, release 1.2's
     - ``make r13-flat-timing``
   * - Metal-only change
     - every base layer kept; no cell added, removed, moved or resized
     - base layers, ports, pins, pin order, outline, placement unchanged; 0, 0, 0, 0 cells; 39 nets rerouted (at most 78)
     - sign-off ``frozen``, ``goals``
   * - Spares used
     - the change on spares within reach
     - 15 of 624 in clusters 05 and 20 (2 registers, 11 gates, 2 buffers), 609 left; every used input on the design, every unused one tied
     - ``make r13-spares``, ``doc/spares/r13/``
   * - Scan chains
     - full scan, balanced in group
     - group 4: 4 x 713, both used registers in a chain
     - ``make r13-final-dre_top``
   * - Release 1.2 with IRQ_ENABLE[4] = 0
     - every output, every cycle, with cuts
     - 159,138 and 221,992 comparisons, no difference; bit 4 of 148 reads checked against the bench's model
     - ``make r13-lockstep``
   * - Scan shift, BIST, four-state reset on the final netlists
     - pass
     - 20 chains of their lengths; 2 good runs and a fault in each of the 20 SRAMs; 10 control outputs and both new registers known
     - ``make r13-own``
   * - Hold buffers
     - under 10% of cell area
     - 2.72%
     - ``make r13-final-dre_top``
   * - Static IR, workload
     - 1.3%
     - 0.443% (5.32 mV)
     - sign-off ``ir``
   * - Static IR, scan and BIST
     - same shares
     - worst capture (group 2) 14.51 mV, BIST 13.72 mV
     - ``make r13-shift-ir``
   * - Slew
     - at most 1.0 ns
     - 0.939 ns (``spare_20_aoi21_0/A1``, the IRQ_STATUS select tap; release 1.2's worst 0.683 ns)
     - sign-off ``electrical``
   * - Power, workload
     - 
     - 127.9 mW (all levels)
     - sign-off ``power``
   * - Mutants
     - 26 of 30 and 14 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 99.46% and 98.20%
     - sign-off ``coverage``
   * - Planted faults
     - each caught
     - 8 of 8 (release 1.2's five, a used register out of its chain, a used input on its tie net, a swapped input in the mapping), and the release hashes in ``--release``
     - sign-off ``faults``


3 Release 1.2
=============

Release 1.2's figures are listed below, from the whole sign-off of ``signoff/dre_stripe_r12.toml`` and
``signoff/dre_top_r12.toml`` with ``--record`` at commit ``7281245`` (layouts of commit ``ee95ce5``) and from ``make r12-own``
on the same layouts, recorded in *Release 1.2*, *Spare Cells of Release 1.2*,
*Worst timing paths of a sign-off run (release 1.2)* and ``runs/signoff.csv``. Clean ``make signoff`` runs of commits ``7281245`` and ``316418d`` gave the
same figures and views byte for byte (*Release 1.2*, its first table); the second
ended with exit 0 after 2,698 s. Commit ``35b654a`` only leaves the partition's views out of the top's hand-off
folder, as in release 1.1, and the commits after it change records only. The spare clusters are drawn in
``doc/figures/dre_stripe_r12_spares.png`` and
``doc/figures/dre_top_r12_spares.png``.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Partition
     - Top
     - Run
   * - Setup, slow corner (1.08 V, 125 C), 5% OCV, 210 ps
     - slack >= 0 in every mode
     - +1.222 ns (func, SRAM read into ``u_hist.bin_word``), +1.580 ns (shift)
     - +0.387 ns (func, scan input into ``u_stripe1``; +0.534 ns on paths that toggle), +1.201 ns (shift)
     - sign-off ``slack``
   * - Hold, slow, typical and fast corners, 50 ps
     - slack >= 0 in every mode
     - +0.094 ns
     - +0.122 ns
     - sign-off ``slack``
   * - Flat timing across both levels, every mode, slow and fast
     - slack >= 0
     - setup +0.453 ns (func), +1.289 ns (shift, ``scan_en`` to an SRAM enable, +0.098 ns in release 1.1); hold +0.087 ns
     - 
     - ``make r12-flat-timing``
   * - Die area
     - at most 1,652,000 and 7,952,000 um2
     - 1,612,400 um2 (release 1.0's outline)
     - 7,780,600 um2 (release 1.0's outline)
     - sign-off ``goals``
   * - Spare clusters
     - every cell within 300 um of one; 1% to 4% of cell area
     - 19 clusters, 494 cells, 7,067 um2 (1.79%), worst cell 267.0 um
     - 24 clusters, 624 cells, 8,927 um2 (3.15%), worst cell 268.0 um
     - ``make r12-spares``
   * - Utilization, macros counted
     - about 53% (partition)
     - 54.7% (54.3% without spares)
     - 
     - ``make r12-spares``
   * - Pins, channels, layers, chains
     - as release 1.0
     - east edge; 4 x 1,064 to 1,065; spares in no chain
     - 242 video pins in order; 40 um channels; 4 x 712 to 713
     - ``make r12-final-dre_stripe``, ``r12-final-dre_top``
   * - Hold buffers
     - under 10% of cell area
     - 1.04% (spares left out)
     - 2.72%
     - ``make r12-final-dre_stripe``, ``r12-final-dre_top``
   * - Static IR drop, workload power
     - 0.3% partition, 1.3% top
     - 0.102% (1.22 mV)
     - 0.443% (5.31 mV)
     - sign-off ``ir``
   * - Static IR, scan groups and BIST
     - same shares
     - capture 2.02 mV, BIST 1.26 mV
     - worst capture (group 2) 14.51 mV, BIST 13.72 mV
     - ``make r12-shift-ir``
   * - Scan shift, BIST, four-state reset on the final netlists
     - pass
     - 
     - 20 chains of their lengths; 2 good runs and a fault in each of the 20 SRAMs; 10 control outputs known
     - ``make r12-own``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Power, workload
     - 
     - 27.85 mW
     - 127.90 mW (all levels)
     - sign-off ``power``
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 19 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 100% and 99.4%
     - 99.5% and 98.2%
     - sign-off ``coverage``
   * - Planted faults
     - each caught
     - 3 of 3 (hold cells, shift IR, spare distance)
     - 5 of 5, and the release hashes in ``--release``
     - sign-off ``faults``


4 Releases 1.0 and 1.1
======================

Release 1.0's figures from its release run are listed below, with release 1.1's top where it differs.
Release 1.1's figures come from the whole sign-off of ``signoff/dre_top_eco.toml`` with ``--record`` and the clean
``make signoff`` (own checks included), both at commit ``bc3794c``, recorded in *Scene-Cut ECO (Release 1.1)* and
``runs/signoff.csv``, with the worst paths of every mode and corner in
*Worst timing paths of a sign-off run (release 1.0)* (release 1.0) and *Worst timing paths of a sign-off run (release 1.1)*
(release 1.1). SRAM timing rests on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Partition
     - Top
     - Run
   * - Setup, slow corner (1.08 V, 125 C), 5% OCV, 210 ps
     - slack >= 0 in every mode
     - +1.154 ns
     - +0.842 ns (func, scan input into ``u_stripe1``), +1.293 ns (shift, reset recovery)
     - sign-off ``slack``
   * - Hold, slow, typical and fast corners, 50 ps
     - slack >= 0 in every mode
     - +0.099 ns
     - +0.086 ns (shift, fast, scan input into ``u_stripe2``)
     - sign-off ``slack``
   * - Flat timing across both levels, every mode, slow and fast
     - slack >= 0
     - setup +0.138 ns (shift, ``scan_en`` to an SRAM enable), +0.787 ns (func); hold +0.105 ns
     - 
     - ``make flat-timing``
   * - Die area
     - at most 1,652,000 and 7,952,000 um2
     - 1,612,400 um2 (1,035 x 1,557 um, 54%)
     - 7,780,600 um2 (2,340 x 3,325 um)
     - sign-off ``goals``
   * - Partition ports
     - one long edge, facing the top
     - all on the east edge
     - 
     - ``make final-dre_stripe``
   * - Video pins
     - south edge, byte-interleaved order
     - 
     - 242 pins in order
     - ``make final-dre_top``
   * - Channels between partitions
     - at most 40 um
     - 
     - at most 40 um
     - ``make final-dre_top``
   * - Routing layers
     - Metal1 to TopMetal1; TopMetal2 power only
     - passes
     - passes
     - sign-off ``routing``
   * - Hold buffers
     - under 10% of cell area
     - 1.12%
     - 2.28%
     - ``make final-dre_stripe``, ``make final-dre_top``
   * - Static IR drop, workload power
     - 0.3% partition, 1.3% top
     - 0.092% (1.1 mV)
     - 0.426% (5.11 mV)
     - sign-off ``ir``
   * - Static IR, each scan group in its slot
     - same shares
     - shift 2.84 mV, capture 3.15 mV
     - worst capture, group 2, 14.50 mV
     - ``make shift-ir``
   * - Static IR, BIST
     - same shares
     - 0.90 mV
     - worst 13.51 mV
     - ``make shift-ir``
   * - Row output span
     - at most 1,040 cycles
     - 959
     - 959
     - ``FIGURE row_cycles``, bench workload
   * - Latency, beat 0 to first pixel out
     - at most 1,120 cycles
     - 545
     - 549
     - ``FIGURE latency_cycles``, bench workload
   * - Scan chains
     - at most 1,100 flops, balanced in group
     - 4 x 1,064 to 1,065
     - 4 x 695 to 696
     - doc/chains/, ``make check-dre_top``
   * - Clock gating
     - throughout
     - 2,911 of 4,259 flops behind a gate
     - 1,431 of 2,786
     - *Clock Gating of Both Levels*
   * - Scan shift on the final netlists
     - every chain at its length
     - 
     - all 20 chains, 1,665 shifts each
     - ``make shift-sim``
   * - BIST on the final netlists
     - pass, and fail on a fault
     - 
     - 2 good runs (register, pin), a fault in each of the 20 SRAMs found at its place
     - ``make bist-sim``
   * - Four-state reset
     - no control output unknown
     - 
     - 10 control outputs known, 9 seeds, 63 resets at the minimum length
     - ``make reset-xcheck``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - clean
     - sign-off ``drc``, ``lvs`` (extra rules in ``make signoff``, left out by ``--release``)
   * - Power, workload
     - 
     - 27.6 mW (own bench)
     - 127.1 mW (all levels)
     - sign-off ``power``
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 19 of 20
     - 28 of 30, 16 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 100% and 99.4%
     - 99.4% and 98.2%
     - sign-off ``coverage``


Release 1.1's top differs from release 1.0's in the figures below; every other row above holds for it as well
(same die, pins, channels, layers and partitions).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1 top
     - Run
   * - Setup, slow corner, 5% OCV
     - slack >= 0 in every mode
     - +0.463 ns (func, FILTER_SHIFT to the filter's update), +1.293 ns (shift)
     - sign-off ``slack``
   * - Hold, every corner
     - slack >= 0 in every mode
     - +0.122 ns
     - sign-off ``slack``
   * - Flat timing, every mode
     - slack >= 0
     - setup +0.098 ns (shift, ``scan_en`` to an SRAM enable), +0.338 ns (func); hold +0.105 ns
     - ``make eco-flat-timing``
   * - ECO goals
     - as derived in the ECO record
     - 537 cells added (at most 700), 167 removed (410), 0 moved, 0 resized, 1,304 nets rerouted (1,500)
     - sign-off ``goals``, ``frozen``
   * - Hold buffers
     - under 10% of cell area
     - 2.43%
     - ``make eco-final-dre_top``
   * - Static IR, workload
     - 1.3%
     - 0.427% (5.12 mV)
     - sign-off ``ir``
   * - Static IR, scan and BIST
     - same shares
     - worst capture 14.50 mV, BIST 13.51 mV, as release 1.0
     - ``make eco-shift-ir``
   * - Scan chains
     - at most 1,100 flops, balanced in group
     - group 4: 713, 713, 712, 712
     - ``make eco-final-dre_top``
   * - Scan shift, BIST, four-state reset on the final netlists
     - pass
     - 20 chains; 2 good and 20 fault runs; 10 outputs and 61 new registers known
     - ``make eco-own``
   * - CUT_THR = 0 equals release 1.0
     - every output, every cycle
     - 180,086 comparisons, no difference
     - ``make eco-lockstep``
   * - Power, workload
     - 
     - 127.1 mW
     - sign-off ``power``
   * - Mutants
     - 26 of 30 and 14 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 99.5% and 98.2%
     - sign-off ``coverage``


5 Static IR of Release 1.0
==========================

The static IR of every case, per rail, with the partition's and the top's drop and their sum at 1.25 times,
from sign-off's ``ir`` (functional) and ``make shift-ir`` in the release run (*Static IR Drop by Mode, Scan Group and Rail*):

.. list-table::
   :header-rows: 1

   * - Case
     - VDD partition (mV)
     - VDD top (mV)
     - VDD 1.25 x sum (mV)
     - VSS partition (mV)
     - VSS top (mV)
     - VSS 1.25 x sum (mV)
     - Limit (mV)
     - Result
   * - Functional, workload power
     - 0.61
     - 5.11
     - 7.15
     - 1.10
     - 4.06
     - 6.45
     - 24
     - PASS
   * - Shift, group 0
     - 2.69
     - 9.04
     - 14.66
     - 2.84
     - 12.70
     - 19.42
     - 24
     - PASS
   * - Shift, group 1
     - 2.69
     - 4.78
     - 9.33
     - 2.84
     - 7.21
     - 12.56
     - 24
     - PASS
   * - Shift, group 2
     - 2.69
     - 9.07
     - 14.69
     - 2.84
     - 12.90
     - 19.68
     - 24
     - PASS
   * - Shift, group 3
     - 2.69
     - 4.81
     - 9.37
     - 2.84
     - 7.29
     - 12.66
     - 24
     - PASS
   * - Shift, group 4
     - 0.00
     - 10.11
     - 12.63
     - 0.00
     - 7.27
     - 9.09
     - 24
     - PASS
   * - Capture, group 0
     - 2.89
     - 13.90
     - 20.99
     - 3.15
     - 14.44
     - 21.98
     - 24
     - PASS
   * - Capture, group 1
     - 2.89
     - 8.46
     - 14.19
     - 3.15
     - 8.51
     - 14.58
     - 24
     - PASS
   * - Capture, group 2
     - 2.89
     - 14.10
     - 21.24
     - 3.15
     - 14.50
     - 22.06
     - 24
     - PASS
   * - Capture, group 3
     - 2.89
     - 8.57
     - 14.33
     - 3.15
     - 8.53
     - 14.60
     - 24
     - PASS
   * - Capture, group 4
     - 0.00
     - 9.49
     - 11.86
     - 0.00
     - 6.83
     - 8.54
     - 24
     - PASS
   * - BIST, u_stripe0 marched
     - 0.52
     - 12.50
     - 16.27
     - 0.90
     - 13.50
     - 18.00
     - 24
     - PASS
   * - BIST, u_stripe1 marched
     - 0.52
     - 8.92
     - 11.80
     - 0.90
     - 8.84
     - 12.18
     - 24
     - PASS
   * - BIST, u_stripe2 marched
     - 0.52
     - 12.71
     - 16.53
     - 0.90
     - 13.51
     - 18.02
     - 24
     - PASS
   * - BIST, u_stripe3 marched
     - 0.52
     - 8.97
     - 11.86
     - 0.90
     - 8.85
     - 12.20
     - 24
     - PASS


6 What Is Closed and What Is Open
=================================

What is closed: both levels' sign-off in every mode at the customer's targets for release 1.0, with the release
bars, the own checks, both benches, clock gating and the hand-off views, which a clean build reproduces byte for
byte (*Hand-off Views*). For release 1.1: the ECO'd top's whole sign-off under its own
configuration (``signoff/dre_top_eco.toml``, SIGNOFF PASS, ``frozen`` and the ECO's goals included), the own checks on
it, the lockstep comparison with release 1.0 at CUT_THR = 0, and its hand-off views
(*Hand-off Views, Release 1.1*). For release 1.2: both levels' whole sign-off under their own
configurations with release 1.0's planted faults and the spare check's, the release bars, the own checks, the spare
clusters' distance, contents and share, the fix of the thin flat ``scan_en`` path at its cause (the partition's
budget, *Release 1.2*, section 1), its hand-off views
(*Hand-off Views, Release 1.2*), and releases 1.0 and 1.1 rebuilt equal to their hand-off tables
(``make release-hashes``). For release 1.3: the ECO'd top's whole sign-off under ``signoff/dre_top_r13.toml`` (SIGNOFF
PASS with ``frozen`` keeping the base layers and all four cell goals at 0), the release bars (``--release``, SIGNOFF PASS, 33 checks), the own checks that tell used
spares from unused ones, the lockstep with release 1.2, its hand-off views (*Hand-off Views, Release 1.3*),
and releases 1.0 to 1.2 rebuilt equal to their hand-off tables.

What is open: for releases 1.0 to 1.3, nothing in ``signoff/pending`` (its rows are release 1.4's). Release 1.3's thinnest margin is the slew of its IRQ_STATUS select tap,
0.939 of 1.0 ns, since no cluster lies within 200 um of the select's ``nor2_1`` and no other routed net carries it. A
BIST start within four pixel cycles after a cut solve's knot 31 can leave IRQ_STATUS[4] clear (the Interface,
section 7), and no bench case sweeps that window. ``frozen`` leaves ``clock_tree`` out, as the release asks where the new
registers' clock pins fail it. The two used registers keep their spare names, and only the spare use table maps them
to IRQ_STATUS[4] and IRQ_ENABLE[4]. The thinnest margins of release 1.2 are flat hold of +0.087 ns (a scan
input into the distributor, fast corner), the partition's hold of +0.094 ns, and the partition's main draw of
mutants at exactly the bar (26 of 30). The top's mutant survivors of release 1.1 and 1.2 are main 7 and control
92, 103 and 104, each argued in *Partition Mutants*, section 6, without a test that catches it;
release 1.0's top survivors got no new test, since its bench is locked. No pattern generator's patterns were
simulated, and in capture with random chain data the histogram SRAM can read and write one address at once, which
the top bench does not check there (the cause is traced in *Release 1.0*). Metal density was
not checked, since the block holds no fill. ``faults`` is not applicable to release 1.1's top, since no planted fault
is listed for it, and the bench does not read STATUS[8] inside the two ``hclk`` cycles after an AHB reset alone,
where it reads 0 (the design review table, the *Disparity Retargeting Engine Design Review*). The records in
``runs/`` list what each check leaves out.


7 RTL Freeze
============


The RTL was frozen as of commit ``d92784d``. One change followed, for a review finding: commit ``9d69893`` puts the
top's register banks behind clock gates (*Clock Gating of Both Levels*), and the new netlist is proved equal to the frozen
RTL. Coverage is 100% of lines and 99.4% of branches at the partition and 99.4% and 98.2% at the top, with no
exclusion, and it ran in CI until the release 1.4 hand-off; CI now leaves releases 1.0 to 1.3 to ``make signoff-1.0`` to ``make signoff-1.3``. Since release 1.0, ``rtl/`` and ``tb/`` are locked. Release 1.1's changes are the
patch ``eco/scene_cut.patch``, and release 1.3's the patch ``eco/scene_cut_irq.patch``, which make applies after it, each
to a copy.


