Top from Placement to GDS
=========================

These runs took the top from its own RTL, on the routed partition's views,
through scan stitching, the clock trees and routing to GDS, with partitions 2
and 3 mirrored (MY). Timing is this flow's own in every mode at the slow and
fast corners, with the partitions timed by their Liberty views. Flat timing
across the levels was not run.

1 Scan Chains Over the Limit
----------------------------

The top synthesizes to 2,786 flops. The five flops of the test clock ring stay
out of scan, which leaves 2,454 behind the pixel branch's clock multiplexer
and 327 behind the AHB branch's. The stitch gives each branch its own chains
and cuts them evenly:

::

    stitch: chain 16 of branch pix holds 1227 flops, over the limit of 1100
    stitch: chain 17 of branch pix holds 1227 flops, over the limit of 1100
    stitch: scan_in[18] to scan_out[18], branch hclk, 327 flops, 9496 um between flops

The floorplan check fails on it:

::

    FAIL  scan-chains            2781 flops stitched, longest chain 1227 (limit 1100)

The pixel branch needs three chains of at most 1,100 flops (818 each), so the
top needs four chains, not three, and 20 scan ports in all. The top's ports
stop at ``scan_in[18]``, and the scan constraints give group 4 the bits 16 to
18, so the fix lies in the RTL, the constraints and the chain plan, not in the
layout. The chains are stitched as they stand so that the rest of the flow
runs. No chain ends on a synchronizer's first stage (the chains end on
``u_knot_bcast.knot_data[9]``, ``u_mbist.north_addr[7]`` and
``u_regs.snapshot[64]``). The 16 partition chains pass through the top
unchanged, and ``doc/chains/dre_top.txt`` lists 19,817 flops in 19 chains.

2 Clock Trees
-------------

The trees were built in functional and shift mode together. In functional
mode the pixel clock reaches the four partitions' clock pins and the top's
pixel branch, and the tree builder counts each partition's latency from its
view. In shift mode the group 4 clock reaches both of the top's branches
through their multiplexers, so the builder balances them against each other
in the same pass.

================================ ============ ============ =============
Clock (estimate, slow)           Buffers      Latency      Skew
================================ ============ ============ =============
pix_clk, partitions included     745          1.13-2.33 ns  see below
hclk                             63           1.16-1.17 ns  14 ps
test_clk                         26           1.04-2.93 ns  see below
================================ ============ ============ =============

The pixel clock's spread is the partitions' own tree: their clock pins are
reached at 0.79 to 0.92 ns (slow, extracted) and their registers about 1.2 ns
later by the view, where the top's pixel registers are clocked up to 2.07 ns.
The test clock's spread is the ring and its clock gates, clocked early on
purpose. Sign-off's clock check passed all 26 items, with 90 ps of skew and
51 ps at port registers.

3 Antenna Diodes and the Grid
-----------------------------

The partition's abstract carries no antenna values, so 758 diodes
(``sg13g2_antennanp``) went beside the partitions' input pins and beside every
gate that a partition output drives, before global routing.

The first detailed route left 18 metal spacing markers on TopMetal2, one at
each VDD strap over a partition, the first from (72.68, 3,274.72) to
(82.68, 3,276.26) um. The grid's strap ends at the partitions' top edge (3,274.72 um), while the
stub up to the VDD trunk started at the core's top less 1 um (3,276.26 um).
The stub now starts at the partitions' top edge, and the route is clean.

4 Sign-off Cross-check
----------------------

A partial sign-off run (``--only slack,electrical,clocks,routing,antenna,placement``)
failed electrical:

::

    fail port_buffers: 110 ports meet logic with no buffer or pad between: ahb_hreadyout, ahb_hresp, vout0_tdata[0], ...

The video output registers are held beside their pins (dont_touch), so the
port buffering passed them by. They are now freed for that step and held
again. ``ahb_hreadyout`` and ``ahb_hresp`` are constants, and the step that
replaces buffered constant nets by tie cells beside their loads had removed
their buffers with the rest. It now keeps a buffer or tie cell that drives a
port. The next run passed slack, electrical and clocks.

5 GDS
-----

The first GDS of the top had both mirrored partitions drawn over the spine
and the western partitions, which the routed picture showed at once. The
layout reader looks for LEF files beside the DEF, found no partition LEF at
its relative path, made an empty macro without a size, and mirrored each
copy about its origin. The merge script now passes absolute paths, and the
copies stand at x = 1,304.64 to 2,340 um as placed.

6 Figures
---------

The final layout's figures are listed below, this flow's own and the partial
sign-off run's (maximum RC for setup, minimum RC for hold).

============ ================= ================= ================= =================
Mode         Setup slow (own,  Setup fast (own,  Hold slow (own,   Hold fast (own,
             sign-off) ns      sign-off) ns      sign-off) ns      sign-off) ns
============ ================= ================= ================= =================
func         0.128, 0.049      1.192, 1.174      0.227, 0.207      0.058, 0.045
shift        1.559, 1.316      4.601, 4.607      0.175, 0.275      0.036, 0.009
capture      1.559, 1.316      4.601, 4.607      0.175, 0.275      0.036, 0.009
mbist        0.128, 0.049      1.192, 1.174      0.227, 0.207      0.058, 0.045
============ ================= ================= ================= =================

Other figures of the final layout follow.

==================================== ==========================================
Figure                               Value
==================================== ==========================================
TNS, every scene                     0.000 ns
Router markers, antennas, opens      0, 0, 0
Global route                         no edge beyond capacity; 13 edges use 16
                                     tracks of the 30 % reserve
Top cells, no fill                   285,866 um2
Hold and delay cells                 0.77 % of the top's cell area
Design area with partitions          6,735,579 um2
==================================== ==========================================

The setup margin in functional mode is thin. The worst path is the AHB reset
into the pixel clock's synchronizer, ``u_cfg_sync.u_hresetn_sync.meta``,
whose bound of 7.0 ns starts after the port's input delay of 5.0 ns. That
leaves 2 ns to cross from the west edge to the spine's centre. The reserve
edges lie at the spine's centre (x = 1,030 to 1,140 um, y = 1,418 to
1,447 um), where the clock multiplexers, the test clock ring and its tree
stand beside the spine's VSS strap.

The stages took 1 s (floorplan to grid), 5 s (placement and stitch), 4 s
(repair), 3 s (trees), 39 s (repair behind them), 16 s (route), 5 s (finish)
and 8 s for the GDS.

7 Not Checked
-------------

The chain limit is missed at the top (section 1). DRC, LVS, the IR drop, power
and flat timing were not run. The cells of the video strip stand at the die's
edge (the core has no margin at the sides), and their layouts reach 0.24 um
beyond it in the GDS, which DRC has still to judge.
