Spare Cells of Release 1.2
==========================

Release 1.2 carries clusters of spare cells at both levels, so that a later fix can be made in metal alone
(Specification, section 12). Each cluster holds 19 cells for logic, registers, a clock gate and hold repair, six
tie-low cells for their 42 inputs and one tie-high cell with its output open, 26 cells and 372 um2 in all. The
layout places the clusters at the centres of equal tiles of each level's row regions, after global placement and
stitching (``flow/spares.tcl``, settings ``spare_cells`` and ``spare_regions`` of each level). Every figure below is
from the layouts built at commit ``ee95ce5``, the last commit that changes a layout input. The clean build of
``make signoff`` reproduced them (Release 1.2, first table).

1 Clusters
----------

The spare check (``make r12-spares``, ``scripts/spare_check.py`` on each routed DEF) gave the figures below.

=====================================  ===================================  ===================================
Figure                                 Partition                            Top
=====================================  ===================================  ===================================
Clusters                               19                                   24
Spare cells                            494                                  624
Spare area                             7,067 um2                            8,927 um2
Share of cells without spares          1.79% of 394,273 um2                 3.15% of 283,718 um2
Bound                                  1% to 4%                             1% to 4%
Worst cell                             ``FILLER_0_2136`` (1,030.1, 3.8)     ``FILLER_378_2707`` (1,299.4, 1,432.6)
Distance to its nearest cluster        267.0 um (cluster 00)                268.0 um (cluster 04)
Cells measured                         72,353, fill included                79,932, fill included
Spread of a cluster about its centre   at most 32.3 um                      at most 28.1 um
Spare inputs on their cluster's ties   798                                  1,008
Spare outputs, all open                380                                  480
Utilization with and without spares    54.7% and 54.3% (macros counted)     24.2% and 23.4% outside partitions
=====================================  ===================================  ===================================

The worst cells are fill at the partition's south-east corner and at the spine's east edge beside ``u_stripe3``,
33 um and 32 um inside the limit. The partition's utilization stays inside the floorplan's goal of 50% to 56%. The
check passed on the placed layouts as well (partition 262.9 um, top within its limit), and it fails on a bad input:
``tests/faults/spare_distance.sh`` removes from a copy of the DEF the cluster whose loss leaves a cell farthest from
the other clusters, found by place rather than by number (cluster 03 at the partition's south-west, 17 at the east
end of the top's south strip). The check then reports 616.6 um at the partition and 642.4 um at the top. Both levels'
sign-off runs plant that fault (``faults``, spare_distance).

.. image:: ../doc/figures/dre_stripe_r12_spares.png
   :width: 360

.. image:: ../doc/figures/dre_top_r12_spares.png
   :width: 360

The pictures (``make r12-figures``) show the routed layouts without fill and wiring, with the spares highlighted.

2 Electrical Rules
------------------

The spare check also holds every spare input to a tie net of its own cluster, every tie cell to eight loads, and
every spare output open. The floorplan check (``make r12-final-dre_stripe``, ``r12-final-dre_top``) counts 38 and 48
spare flops in no chain, with every chain at its release 1.1 length, and leaves the spares' delay cells out of the
hold-buffer share. The placed-design check counts the spare flops' tied clock pins apart from the unclocked pins
that fail it. Sign-off's ``equiv``, ``rtl`` and ``structure`` passed on both levels with the spares in the netlists,
and ``power`` and ``ir`` count them.

3 Timing, Power and IR Against Release 1.1
------------------------------------------

The figures below compare release 1.2's whole sign-off runs (``signoff/dre_stripe_r12.toml`` and
``signoff/dre_top_r12.toml`` with ``--record`` at commit ``7281245``, whose layouts are those of ``ee95ce5``) with
release 1.1's (commit ``bc3794c``, whose partition is release 1.0's).

=================================  =================  =================  =================  =================
Figure                             Partition 1.1      Partition 1.2      Top 1.1            Top 1.2
=================================  =================  =================  =================  =================
Worst setup (every mode)           +1.154 ns          +1.222 ns          +0.463 ns          +0.387 ns
Worst hold (every mode)            +0.099 ns          +0.094 ns          +0.122 ns          +0.122 ns
Cell area                          394,182 um2        401,340 um2        287,708 um2        292,645 um2
Power, workload                    27.64 mW           27.85 mW           127.14 mW          127.90 mW
Functional IR drop                 1.10 mV (0.092%)   1.22 mV (0.102%)   5.12 mV (0.427%)   5.31 mV (0.443%)
=================================  =================  =================  =================  =================

Each mode's setup and hold are given in Release 1.2, section 2. The partition's cell area grew by 7,158 um2, about
its 7,067 um2 of spares. The top's grew by 4,937 um2 only, since its new layout needs 3,990 um2 less of other cells
than the ECO'd top. Power rose by 0.21 mW a partition and by 0.76 mW for the whole block (all levels), and both
drops stay far below their shares (0.3% and 1.3%).
