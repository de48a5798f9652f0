==============================================
Disparity Retargeting Engine Integration Notes
==============================================

The disparity retargeting engine is delivered as one hard block, ``dre_top``, 2,340 by 3,325.06 um in IHP SG13G2.
It holds four placed copies of the hard partition ``dre_stripe`` on either side of a north-south spine that holds the
top's own logic. The video ports are on the south edge, the AHB-Lite bus, clocks, resets and test pins on the west
edge, and the supply enters at twelve TopMetal2 taps at the north end. The ports and registers are given in the
Disparity Retargeting Engine Interface, and the design in the Disparity Retargeting Engine Specification.


1 Views
=======

``make`` writes the views of each level to ``build/handoff/<level>/``, and the Hand-off Views list every file with
its size, its SHA-256, the commit and the tool versions. The chip uses the top's views. The partition's views serve
the top's own build and are given for reference. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the routed layout, with the partitions merged into the top's
   * - DEF
     - the routed layout
   * - LEF
     - abstract with pins, obstructions and the supply taps
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a session of
       its own from that corner's SPEF, with ``scan_en`` left free so that its arcs are in the model
   * - netlist
     - scan-stitched Verilog, the top with the partitions as instances, and a copy with supply pins
   * - SPEF
     - slow, typical and fast corners, from one extraction at the rules' nominal values with every capacitance
       scaled by 1.12, 1.00 and 0.88 (resistance unscaled), as sign-off scales its own extraction
   * - SDC
     - one file for each of ``func``, ``shift``, ``capture`` and ``mbist``, written out whole
   * - chain list
     - each chain's ports, length and flops in shift order, from the routed layout (``doc/chains/``)

Each speed grade has views of its own, timed at its pixel clock (the Specification, section 2.5). The grades are
listed below. Release 1.5's layouts are release 1.2's partition and release 1.3's top, byte for byte, so its GDS,
DEF, netlists, SPEF, chain and spare lists equal those of release 1.3. Its SDC files carry the 6.734 ns pixel
clock, and its LEF and Liberty views, written again from those constraints, came out equal to release 1.3's, since
no arc of the views depends on the clock's period. Release 1.6 mends four framing defects of the earlier releases
(the Interface, sections 2.2 and 2.4) and is laid out anew at both levels at 6.734 ns, on release 1.2's floorplans,
pins, grids and spare clusters. Its views are in ``build/handoff_1.6/`` after ``make r16``, and it replaces the
earlier releases in both grades. Its die, supply taps and video pins are those of the earlier releases. The
pins on the west edge stay in the stretches and layers of section 2.1, but the placer has put them in another
order, so a chip must take release 1.6's LEF and may need its west-edge wiring redone.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Grade
     - Releases
     - Views timed at
     - Video timing carried
   * - 142.75 MHz
     - 1.0 to 1.4
     - ``pix_clk`` 7.005 ns
     - 1080p120 with reduced blanking (1,040-cycle lines), and any timing whose pixel clock is at least 110 MHz and
       at most 142.75 MHz, with lines of at least 1,040 cycles and at least 4 lines of vertical blanking
   * - 148.5 MHz
     - 1.5, 1.6
     - ``pix_clk`` 6.734 ns
     - 1080p120 to CEA-861 (VIC 63, 1,100-cycle lines, 45 lines of vertical blanking), and every timing of the
       142.75 MHz grade


2 Placement and Pins
====================

2.1 Block Pins
--------------

The block's signal pins are listed below by edge. Coordinates are from the block's lower left corner. The north
and east edges carry no signal pin.

.. list-table::
   :header-rows: 1
   :widths: 44 10 26 20

   * - Ports
     - Edge
     - Stretch (um)
     - Layers
   * - ``vin_l_*``, ``vin_r_*``, ``vout<k>_*``
     - south
     - x = 444 to 1,890, 6 um apart
     - Metal2
   * - ``ahb_*``, ``irq``, ``pix_clk``, ``hclk``, ``hresetn``
     - west
     - y = 1,677.4 to 1,717.3
     - Metal3, Metal5
   * - ``test_clk``, ``pix_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - west
     - y = 5 to 115
     - Metal3, Metal5

The video pins follow the pin order of the neighbouring video pipe, byte-interleaved over all six streams (the
Specification, section 8.4), so the block is placed with its south edge facing that pipe. The block uses every layer
from Metal1 to TopMetal1, and TopMetal2 over it carries its own supply straps, so no chip wire can cross it.

2.2 Partitions
--------------

``dre_stripe`` is 1,035.36 by 1,557.36 um. At R0 every signal pin lies on its east edge, on Metal3, between
y = 181 and 1,299 um, and its supply pins are the TopMetal1 straps of section 3.2. The four copies are placed as
listed below, so that every copy's pin edge faces the spine.

=============  ===========  ====================  ============  ======================
Instance       Orientation  Lower left (um)       Pin edge      Stripe
=============  ===========  ====================  ============  ======================
``u_stripe0``  R0           (0, 120)              east          left eye, stripe 0
``u_stripe1``  R0           (0, 1,717.36)         east          left eye, stripe 1
``u_stripe2``  MY           (1,304.64, 120)       west          right eye, stripe 0
``u_stripe3``  MY           (1,304.64, 1,717.36)  west          right eye, stripe 1
=============  ===========  ====================  ============  ======================


3 Power
=======

3.1 Taps
--------

VDD and VSS each enter at six TopMetal2 taps, four on the north edge and one at the north end of each of the west
and east edges. The LEF names them as pins of their own on the supply nets, as listed below, and the chip's grid
must join all twelve.

==============================  =====  ======================  ======================
Pins                            Net    x (um)                  y (um)
==============================  =====  ======================  ======================
``VDD_tap1`` to ``VDD_tap4``    VDD    290 to 310, 790 to      3,323.06 to 3,325.06
                                       810, 1,530 to 1,550,
                                       2,030 to 2,050
``VDD_tap5``, ``VDD_tap6``      VDD    0 to 20, 2,320 to       3,289.5 to 3,304.5
                                       2,340
``VSS_tap1`` to ``VSS_tap4``    VSS    540 to 560, 1,040 to    3,323.06 to 3,325.06
                                       1,060, 1,280 to 1,300,
                                       1,780 to 1,800
``VSS_tap5``, ``VSS_tap6``      VSS    0 to 20, 2,320 to       3,308.5 to 3,325.06
                                       2,340
==============================  =====  ======================  ======================

The LEF's pins ``VDD`` and ``VSS`` also list the ends of the Metal1 rails at the west and east edges. They are no
supply entries, and the chip must keep its own Metal1 clear of them.

3.2 Straps
----------

In a partition the Metal1 rails are joined by full-height TopMetal1 straps, 10 um wide, which are the partition's
supply pins: 9 for VDD, centred 77.68 + 110k um from its west edge at R0, and 8 for VSS half-way between them. They
are symmetric about the partition's centre line, so the R0 and MY copies present them at the same places.

At the top a TopMetal2 strap 28 um wide runs north-south over every partition strap, and the spine has straps of its own
(VDD at x = 1,115 and 1,225 um, VSS at 1,060, 1,170 and 1,280 um). In the north strip VDD runs on a TopMetal2 trunk
(y = 3,289.5 to 3,304.5 um) and VSS on a TopMetal1 trunk (y = 3,308.5 to 3,325.06 um), and the taps sit on them.

3.3 Supply and Drop
-------------------

The supply is 1.2 V nominal. The workload draws 127.1 mW, about 106 mA on each rail (sign-off's power check at the
top in the release run, commit ``ad76550``). The block's static drop from its taps is held to 2% at 1.25 times the
load, shared between the partition and the top (the Specification, section 9), so the chip must hold the supply at the
taps within its own share. The drops of every mode, scan group and BIST case on each rail are given in the run
record Static IR Drop by Mode, Scan Group and Rail.


4 Clocks
========

The clocks are listed below. ``pix_clk``, ``hclk`` and ``test_clk`` are asynchronous to each other, and no phase
relation is needed.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 34

   * - Clock
     - Source
     - Period
     - Runs in
   * - ``pix_clk``
     - port, the video pipe's clock
     - 7.005 ns, or 6.734 ns at the 148.5 MHz grade
     - ``func``, ``mbist``
   * - ``hclk``
     - port, the AHB fabric clock
     - 10.0 ns
     - ``func``, ``mbist``
   * - ``test_clk``
     - port, the tester's clock
     - 10.0 ns
     - ``shift``, ``capture``, held low otherwise
   * - ``scan_clk0`` to ``scan_clk4``
     - ``test_clk`` through a clock gate each, inside
     - 50 ns
     - ``shift``, ``capture``, a 5 ns pulse on ``test_clk`` cycles 5m + k

Six clock multiplexers select each branch's clock with ``test_mode``. The clock of each branch in every mode is
listed below.

===========  =========  =======  ===================  ================  ==============
Mode         test_mode  scan_en  u_stripe<k> ``clk``  top pixel branch  top AHB branch
===========  =========  =======  ===================  ================  ==============
``func``     0          0        ``pix_clk``          ``pix_clk``       ``hclk``
``shift``    1          1        ``scan_clk<k>``      ``scan_clk4``     ``scan_clk4``
``capture``  1          0        ``scan_clk<k>``      ``scan_clk4``     ``scan_clk4``
``mbist``    0          0        ``pix_clk``          ``pix_clk``       ``hclk``
===========  =========  =======  ===================  ================  ==============

The scan modes' constraints take ``pix_clk`` and ``hclk`` as stopped, since the multiplexers pass only the group
clocks. They may keep running, as they do in the shift simulation of the final netlists.


5 Resets and Mode Changes
=========================

5.1 Resets
----------

The resets are listed below. Each must be held for at least 4 cycles of ``pix_clk`` and 4 cycles of ``hclk`` (40 ns
at the nominal periods). They are independent and may be asserted alone or together, in either order. What a
reset of one domain alone does is given in the Interface, section 6.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Port
     - Assertion
     - Release
   * - ``pix_rst_n``
     - asynchronous
     - at any time, synchronized to ``pix_clk`` inside (bypassed while ``test_mode`` is 1)
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, within the 5.0 ns input budget, as on any AHB system

Both resets are held at 1, and ``mbist_start`` at 0, in ``shift`` and ``capture``.

5.2 Mode-Change Order
---------------------

The clock multiplexers are plain multiplexers, and the reset bypass changes over with them, so a mode change must
follow this order:

1. Stop ``test_clk`` low.
2. Assert ``pix_rst_n`` and ``hresetn``.
3. Change ``test_mode``.
4. Release both resets after their minimum length, with the new mode's clocks running, then start ``test_clk`` for
   ``shift`` or ``capture``.

``pix_clk`` and ``hclk`` may keep running throughout. The first ``test_clk`` pulse after entering a scan mode this
way clocks group 0.


6 Test
======

6.1 Scan Chains
---------------

The block has 20 chains in five groups. Chains ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]`` run through partition
k (group k), and chains 16 to 19 through the top's own flops (group 4). The chain lists in ``doc/chains/``, generated
from the routed layouts, give each chain's ports, length and flops in shift order, and the top's list names each
partition chain where it stands in. The longest chain there sets the shift length. Every ``scan_out`` is 0 while
``test_mode`` is 0.

6.2 Shift
---------

In ``shift`` (``test_mode`` 1, ``scan_en`` 1) ``test_clk`` runs at 100 MHz and group k is clocked on cycles 5m + k,
counted from the first ``test_clk`` rising edge after the mode change, so each chain moves one place every five
cycles (50 ns). No two groups are ever clocked on one edge. The tester presents each chain's next bit and reads its
output within its own group's slot, by the budgets listed below. A group's clock edge is taken at its registers
(the mean arrival), which the handed-over SDC names as its reference pin.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Ports
     - Clock
     - Budget
   * - ``scan_in`` and ``scan_out`` of group k (bits 4k to 4k + 3, bits 16 to 19 for group 4)
     - ``scan_clk<k>``
     - 5.0 ns each way, minimum 0
   * - ``test_mode``, ``scan_en``, ``pix_rst_n``, ``mbist_start``
     - ``test_clk``
     - input 3.0 ns, minimum 0

A chain's input must therefore change within 5 ns after its group's edge and hold until the group's next edge, and
its output is read in the last 5 ns before that edge. ``scan_en`` changes within 3 ns after a ``test_clk`` rising
edge, which gives it one cycle to reach every group before the next group's edge.

6.3 Capture
-----------

In ``capture`` ``scan_en`` is 0 and each group captures in its own slot, as in shift. With ``scan_en`` low for five
``test_clk`` cycles every group captures once, one after another in slot order, so a path from one group into a group
that captures later sees the first group's captured value. The pattern generator must model the five group clocks
as pulsed one after another in that order. ``scan_en`` then returns to 1 for the next shift.

In the scan modes the top's video, bus and BIST status registers belong to group 4. The video and bus ports are
therefore timed on ``scan_clk4`` with the functional budgets. The capture constraints give them as listed below,
and the shift constraints the same.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Ports
     - Clock
     - Budget
   * - ``vin_l_*``, ``vin_r_*``
     - ``scan_clk4``
     - input 2.8 ns, minimum 0
   * - ``vout<k>_*``, ``mbist_done``, ``mbist_fail``
     - ``scan_clk4``
     - output 3.2 ns, minimum 0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``, ``hresetn``
     - ``scan_clk4``
     - input 5.0 ns, minimum 0
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``scan_clk4``
     - output 5.0 ns, minimum 0

The tester drives a video input as it drives a scan input of group 4. A new value is applied within 2.8 ns after
group 4's edge (``test_clk`` cycle 5m + 4) and held until its next edge, where the video input registers capture
it. The video outputs and the BIST status change only after group 4's edges and are read in the last 3.2 ns before
its next edge. In ``shift`` the inputs have no effect, and the outputs follow the chains.

6.4 Memory BIST
---------------

The memory BIST tests all 20 SRAMs with March C- on the functional clocks. A run is made as follows:

1. Keep ``test_mode`` at 0, run ``pix_clk`` and ``hclk``, and release both resets.
2. Start the run by writing 1 to CTRL[16] (BIST_START) over AHB, or by a rising edge of ``mbist_start``. The pin is
   synchronized to ``pix_clk`` and must stay high for at least 3 ``pix_clk`` cycles, and low for at least 3 before
   its next rising edge. A pin held high through the end of a pixel reset starts no run.
3. Wait for ``mbist_done``, or STATUS[2], or the interrupt with IRQ_ENABLE[3] set. It comes within 21,000
   ``pix_clk`` cycles, and STATUS[1] reads 1 while the run is in progress.
4. Read ``mbist_fail`` or STATUS[3], which is 1 if any SRAM failed. BIST_RESULT names the failing SRAMs, bit 5k + j
   for partition k and SRAM j (0 bank 0 even, 1 bank 0 odd, 2 bank 1 even, 3 bank 1 odd, 4 histogram). The result
   holds until the next start or a pixel reset.

A start during a run is ignored, and a register start and a pin start together give one run. The video outputs stop
during a run, and a row in progress is cut. They resume at a start of frame once both video inputs have been idle
together for 1,100 ``pix_clk`` cycles after the run. On the final netlists a good run took 20,503 cycles from the
register and 20,499 from the pin, and a stuck bit planted in each of the 20 SRAMs in turn was reported at its
partition and SRAM index (``make bist-sim`` in the release run, commit ``ad76550``).


7 Known Limits
==============

The block has the limits listed below.

- The video inputs have no backpressure, and a beat that is not taken is lost. A line period of at least 1,040
  cycles, a vertical blanking of at least 4 lines and an eye skew of at most 1,040 cycles are required, with the
  gaps in ``tvalid`` of a line within the margin of the Specification, section 5.2. The outcome of shorter ones is
  given there.
- Hold at the video inputs is +0.216 ns at the fast corner in flat timing with the 0 ns minimum input delay
  (``make flat-timing`` in the release run, commit ``ad76550``). The chip's video path must keep that minimum.
- The functional drop at the top is sign-off's, which loads each partition at one point. That model read low in the
  group IR check, so the functional top figure may be low (Static IR Drop by Mode, Scan Group and Rail, section 4).
- Capture is timed at both levels and flat. On the final netlists it is simulated only by sign-off's runs of the
  top bench, one of which runs a frame in ``capture`` on the group clocks and then shifts and captures random chain
  data. No pattern generator's patterns were simulated.
- In a capture cycle, random chain data can select a partition's BIST ports with both read and write set, and the
  histogram macro then reads and writes one address in the same cycle. Its read data is undefined there, so a
  pattern generator must treat the SRAMs' read data as unknown in capture.
- The fast corner uses the SRAMs' -55 C views, since the kit has none at -40 C.
- The block holds no metal fill, and sign-off's ``drc`` did not check density. The chip's fill must cover the block
  and meet the kit's density rules.
- The block is not signed off until both levels' sign-off says PASS. The README gives the status.


8 Release 1.1
=============

Release 1.1 adds scene-cut detection to the curve solver (Specification, section 4.4.1). It was made as an ECO on
release 1.0's routed top, so the block's outline, pins, pin order, partitions, power grid and clock tree are
release 1.0's, and the partitions' views are unchanged. For an integrator the changes are listed below.

- Registers: CUT_THR at COMFORT[23:16] and STATUS[8] (Interface, section 4.2). COMFORT's reset value is unchanged,
  and with CUT_THR at 0 the block behaves at its ports exactly as release 1.0. ID is unchanged. Software tells the
  releases apart by writing COMFORT[23:16] and reading it back, since release 1.0 reads 0 there.
- Views: every view of ``dre_top`` is new (GDS, DEF, LEF, Liberty, netlists, SPEF, SDC, chain list), and
  ``make eco`` writes them to ``build/handoff_1.1/``. The LEF has release 1.0's pins, with new antenna areas on
  some pins and new obstruction shapes where the ECO's wires run. The SDC hold release 1.0's constraints, except
  that each port budget's reference register is picked anew, as the register nearest the new mean clock arrival.
- Scan: group 4 holds 2,850 flops in chains 16 to 19 of 713, 713, 712 and 712 flops, in place of 696 and 695. The
  shift length is still set by the partitions' chains of 1,065 flops, so a test program's shift count is unchanged,
  but its chain list and patterns must come from release 1.1's chain list.
- Timing: setup at the top is +0.463 ns and hold +0.122 ns at sign-off. Flat shift setup from ``scan_en`` to a
  partition SRAM's enable is +0.098 ns (+0.138 ns in release 1.0).
- Power and drop: 127.1 mW on the workload and 5.12 mV of functional drop at the top, as in release 1.0.



9 Release 1.2
=============

Release 1.2 is the next full mask set: release 1.1's function laid out anew at both levels, with clusters of spare
cells for later fixes in metal alone (Specification, section 12). Outline, pins, pin order, partitions, macro
places, power grid and supply taps are release 1.0's. For an integrator the changes are listed below.

- Views: every view of both levels is new, and ``make r12`` writes them to ``build/handoff_1.2/``. The partition's
  LEF has release 1.0's pins and outline, and the top's LEF release 1.0's pins. The partition's Liberty carries
  the arcs from ``scan_en`` through the SRAM enables' hold-off, so its ``scan_en`` setup arc is longer than
  before, since the views are written with ``test_mode`` free.
- Spares: 19 clusters in each partition and 24 at the top, 26 cells each, named ``spare_<cluster>_<cell>_<index>``.
  The spare list (``<level>_spares.txt``) gives each spare's cell, place and cluster. Every spare input is tied low,
  outputs are open, and spare registers are in no chain and no clock tree. Spares are counted in the netlists,
  power and IR.
- Scan: the chains hold the same flops as release 1.1 (4 x 1,064 or 1,065 a partition, 712 or 713 at the top), in
  a new order, so patterns must come from release 1.2's chain lists.
- Timing: the partition's budget for ``scan_en`` in ``shift`` is 45.5 ns of the 50 ns group period, in place of
  43.0 ns (Specification, section 10.3), and flat shift setup from ``scan_en`` to a partition SRAM's enable rose
  from +0.098 ns to +1.289 ns. The other budgets are unchanged.
- Sign-off figures: setup +1.222 ns and hold +0.094 ns at the partition, +0.387 ns and +0.122 ns at the top; 127.9 mW
  on the workload (all levels) and 5.31 mV of functional drop at the top (Release 1.2 run record).
- Hand-off: ``make r12`` writes each level's views to ``build/handoff_1.2/<level>/``, the top's folder with the top's
  own views only, as in release 1.1. Hand-off Views, Release 1.2 lists them with their checksums.

10 Release 1.3
==============

Release 1.3 adds the scene-cut interrupt, IRQ_STATUS[4] and IRQ_ENABLE[4] (the Interface, sections 4.2 and 4.4), to
release 1.2's top by changing metal alone. Every base layer of release 1.2's top is kept: the same cells, fill
included, in the same places. The partition and its views are release 1.2's. For an integrator the changes are
listed below.

- Registers: IRQ_STATUS[4] is set by a solve that broadcasts a scene cut, and IRQ_ENABLE[4] is its enable. Both
  reset to 0. ``irq`` is the registered OR over bits 4:0. Software that writes 1s to IRQ_ENABLE or IRQ_STATUS beyond
  bit 3 now sets or clears bit 4. No port changes.
- Netlist: the two new registers are spare cells and keep their spare names, ``spare_05_dff_0`` (IRQ_STATUS[4])
  and ``spare_05_dff_1`` (IRQ_ENABLE[4]). The spare use table (``dre_top_spares_used.txt``) gives each used spare's
  function and nets, and the spare list (``dre_top_spares.txt``) now lists only the 609 spares left.
- Scan: the two registers sit in chains 18 and 19, so all four chains of the top's group hold 713 flops, and
  patterns must come from release 1.3's chain list. The partitions' chains are release 1.2's.
- Timing and power: every mode's worst setup and hold at the top is release 1.2's. The read-data endpoints of the
  register file lose up to 0.5 ns of their setup margin, and keep at least 1.39 ns.
- Hand-off: ``make r13`` writes the top's views to ``build/handoff_1.3/dre_top/`` and copies release 1.2's partition
  views to ``build/handoff_1.3/dre_stripe/``. Hand-off Views, Release 1.3 lists them with their checksums.

11 Release 1.4
==============

Release 1.4 lowers the workload power of the partition with release 1.3's function. The partition is laid out anew
from a third patch (Specification, sections 3.1, 3.2, 3.5 and 7, "release 1.4 and later") inside release 1.2's
abstract, and release 1.3's routed top takes it unchanged. For an integrator the changes are listed below.

- What stays: the partition's abstract (``dre_stripe.lef``: outline, pins, supply pins and obstructions) equals
  release 1.2's, and the top's DEF, netlists, SPEF and spare lists are release 1.3's byte for byte. No port, register
  or pin changes, and the ports behave as in release 1.3 in every cycle.
- What changes: the partition's GDS, DEF, netlists, SPEF, Liberty views and chain list, and the top's GDS (release
  1.3's top merged with the new partition), its Liberty and LEF views (written over the new partition's views) and
  its chain list.
- Scan: each partition's 4,368 flops form four chains of 1,092, so the 20 chains are 16 of 1,092 and four of 712 or
  713 flops. The shift length is now 1,092, and patterns must come from release 1.4's chain lists.
- Power: on the workload the partition draws 22.9 mW in place of 27.9 mW, and the block 108.0 mW in place of
  127.9 mW (sign-off's power of both configurations, Power of Release 1.4).
- Timing: the top's setup margin in ``func`` falls from +0.387 ns to +0.016 ns at ``scan_in[13]`` into partition 3,
  since the new partition's chain 1 starts farther from its pin; hold is within 13 ps of release 1.3's.
- Hand-off: ``make r14`` writes both levels' views to ``build/handoff_1.4/``. Hand-off Views, Release 1.4 lists them
  with their checksums.
