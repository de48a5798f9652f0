Partition from Placement to GDS
===============================

These runs took the partition from its first global placement through scan
stitching, the clock tree, routing and the hand-off files to GDS and its
views. Timing is this flow's own, from the router's extraction at the rules'
nominal values, in every mode at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners. SRAM timing rests on the kit's Liberty views.

1 Scan Chains
-------------

The place stage stitches the chains once global placement has set the flops'
first places. The 4,259 flops of the single clock branch are ordered along one
serpentine through horizontal strips of 28 um and cut into four equal chains,
listed below from ``doc/chains/dre_stripe.txt``. The partition has no
synchronizer, and every flop is on ``clk`` behind its clock gates, so no
chain crosses a clock domain and no lockup latch is needed.

============== =============== ======= ==========================
Scan input     Scan output     Flops   Wire between flops
============== =============== ======= ==========================
scan_in[0]     scan_out[0]     1,065   19.1 mm
scan_in[1]     scan_out[1]     1,065   18.0 mm
scan_in[2]     scan_out[2]     1,065   16.3 mm
scan_in[3]     scan_out[3]     1,064   17.1 mm
============== =============== ======= ==========================

Repair puts buffers and inverter pairs into the longer links, so the
floorplan check first counted a chain of 477 flops. It now traces through
them and counts 1,065.

2 Clock Tree and SRAM Lead
--------------------------

The tree was built in functional mode with leaves of 8 pins and a skew bound
of 0.15 ns. The SRAMs' 20 clock pins are taken off the net first and get a
branch of their own from the clock port, one root buffer and one buffer
beside each macro. The stage compares that branch with the registers at the
macros' pins and would add delay cells ahead of its root if the lead came out
over 0.58 ns. None were needed.

========================================== ============== ==============
Figure (slow corner)                       Estimate       Extracted
========================================== ============== ==============
Register latency                           1.15-1.26 ns   up to 1.25 ns
Tree skew                                  115 ps         n/a
SRAM clock pins                            0.675 ns       0.62-0.70 ns
Registers at the macro pins (mean)         1.212 ns       n/a
Lead                                       0.537 ns       about 0.55 ns
========================================== ============== ==============

At the fast corner the lead shrinks to about 0.15 ns (SRAM pins 0.31 ns,
registers 0.46 ns), while the macros' input hold is 0.34 ns there. Every
repair behind the tree therefore holds the SRAM inputs to 0.1 ns more hold
slack than the rest, by a clock uncertainty of 0.15 ns on the SRAM clock pins
in those sessions only. Routed, the SRAM inputs keep 0.144 ns of hold at the
fast corner against the constraints as written.

The scan enable reaches its 4,259 SCE pins and 97 clock gates through a
buffer tree that repair built from the fanout limit.

3 Routing Reserve
-----------------

The first route held back 30 % of every layer. The first global route was
clean, but the incremental route after repair on its wires left 221 gcell
edges 322 tracks over the capacity that the reserve leaves, every one of them
still short of its full capacity. The congestion report put these edges in
two places: vertical ones at
x = 778 to 800 um along the SRAM column's east edge between y = 230 and
500 um, where the nets of the two register channels turn north to the logic,
and vertical ones over the macros, where TopMetal1 is the only vertical layer.
Detailed routing closed with no violation all the same.

Three changes were tried, each read from that report.

============================================ ============== ===============
Reserve held back                            Edges over     Detailed route
============================================ ============== ===============
0.3 on all, incremental route after repair   221            clean
0.2 on Metal2, Metal4, TopMetal1             710            1 open left
0.3 on all, full route after repair          20             clean
0.3, TopMetal1 0.1, full route after repair  2 to 3         clean
============================================ ============== ===============

Less reserve on the lower vertical layers let the global router pack them,
and the detailed router then left an open on TopMetal1, so that change was
dropped. The 20 edges of the third run were all over the macros at
x = 115 and 389 um, with one TopMetal1 track left between the pin straps, and
carried the write data that the row buffer shares across all four macros in
both channels (``u_rowbuf.macro_din``). TopMetal1 carries no pins, so its
reserve came down to 0.1. The last edges sit where the channel's nets reach
the pins on the macros' edges. No edge is beyond its real capacity.

4 Extracted Parasitics and Sign-off Cross-check
-----------------------------------------------

The first extraction showed slew up to 1.41 ns (limit 1.0 ns) on a buffered
net in the row buffer and 0.075 ns of SRAM input hold. A repair on extracted
wires was added after detailed routing, and the SRAM hold margin was kept in
the route stage's repairs too.

A partial sign-off run (``--only slack,electrical,clocks,routing,antenna,placement``)
on that layout passed slack, clocks, routing, antennas and placement, and
failed electrical:

::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_rowbuf.step_data[28]$_DFF_P_/RESET_B 1.213 ns (at most 1)
    fail port_buffers: 166 ports meet logic with no buffer or pad between: bist_addr[0], ...

The slew was on the reset pins of flops without a reset, which repair had tied
high through a tree of 706 buffers and inverters spread over the die (one
buf_1 drove a 490 um wire). This flow's own timing saw no slew there, since
the net is constant. The stage behind the tree now takes such trees apart and
gives the loads tie cells beside them, up to eight in one 20 um square: 4,065
loads on 1,359 tie cells. The port buffers come from ``buffer_ports`` in the
repair stage. Slew and capacitance keep 25 % and 20 % of their limits in hand
from the tree on, since sign-off extracts at maximum RC. The same partial run
then passed all six groups.

5 Figures
---------

The first routed layout and the last one compare as follows.

====================================== ================ ================
Figure                                 First route      Final
====================================== ================ ================
Setup WNS func, slow / fast (ns)       1.165 / 2.733    1.201 / 2.860
Setup WNS shift, slow / fast (ns)      2.891 / 5.179    3.226 / 5.319
Setup WNS capture, slow / fast (ns)    44.160 / 45.728  44.196 / 45.855
Setup WNS mbist, slow / fast (ns)      1.165 / 2.733    1.201 / 2.860
TNS, every scene (ns)                  0.000            0.000
Hold WNS, slow / fast (ns)             0.221 / 0.071    0.280 / 0.083
SRAM input hold, fast (ns)             0.075            0.144
Router markers, antennas, opens        0, 0, 0          0, 0, 0
Global route edges in the reserve      221              3
Cell area, no fill (um2)               384,431          392,936
Hold and delay cells                   0.32 %           0.69 %
Design area with macros (um2)          853,420          861,924
====================================== ================ ================

The partial sign-off run on the final layout gave these slacks, at maximum RC
for setup and minimum RC for hold.

============ ============== ============== ============== ==============
Mode         Setup slow     Setup fast     Hold slow      Hold fast
============ ============== ============== ============== ==============
func         1.076          2.855          0.293          0.060
shift        3.062          5.331          0.293          0.060
capture      44.071         45.850         0.293          0.060
mbist        1.076          2.855          0.293          0.060
============ ============== ============== ============== ==============

Its clock figures were 1.25 ns of latency, 167 ps of skew, 97 ps of skew at
port registers and 64 ps of clock slew.

The whole flow from synthesis to GDS and views takes about a minute: the
floorplan to the grid under 1 s, placement and stitching 5 s, repair 6 s, the
tree 4 s, the repair behind it 9 s, routing 27 s, the finish 5 s, the GDS 4 s
and the three views 3 s.

6 Not Checked
-------------

DRC and LVS of the GDS, IR drop, power and flat timing with the top were not
run here. The extraction uses the nominal rules for both corners, so the
corners' RC spread is only in sign-off's figures.
