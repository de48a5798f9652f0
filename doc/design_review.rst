==========================================
Disparity Retargeting Engine Design Review
==========================================

The plan of the disparity retargeting engine was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding is a fault shown by a concrete case worked through the plan: area and
pin counts against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's
own hazards. The plan was changed to remove each fault, and the fixes below are part of the Disparity Retargeting
Engine Specification and Interface. No requirement was eased. A second review of the corrected plan gave findings
DR-35 to DR-39.

The bench runs in the last column belong to the top-level testbench, which is written from the Specification and
the Interface. All twelve runs pass in Verilator, in the simulator and on the final netlists. The other runs in the
last column were not available when the table was first written. All of them have since run on the routed layouts: whole sign-off at both levels (placement,
routing, timing in every mode at three corners, crossings, functional IR, DRC and LVS), and the own checks, which are
shift and capture IR of each group and of BIST, flat timing in every mode at the slow and fast corners, the scan
shift, BIST and four-state simulations on the final netlists and the hold-cell share (see the run records). Flat
timing found DR-29's ``scan_en`` path 0.748 ns late into the northern partitions in ``shift``, which is now closed,
and the IR runs widened the top's TopMetal2 straps.

1 Findings of the First Review
==============================

The findings of the first review are listed below in number order.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-1
     - Limiting each view's shift to D/2 let the total change reach D (26 pixels applied at D = 48, against 24
       required), and a shift range of D/2 either way needs D + 1 window positions.
     - high
     - Both the solver and ``dre_resample`` cap the change at D/2 pixels, which keeps each view within D/4, and
       the window emits a position D/2 steps after the input reaches it.
     - bench run frame_edges (knots past a D/2 change, disparities of -128 and 127)
   * - DR-2
     - In capture every scan group was clocked on the same edge, which the power grid cannot supply.
     - high
     - Capture is staggered like shift on ``scan_clk0`` to ``scan_clk4``, and the partition's ``clk`` is 50 ns
       in both modes.
     - capture timing at both levels and flat, shift and capture IR run of each group
   * - DR-3
     - Because ``hresetn`` passed through a synchronizer, a write issued in the first cycle after reset got an
       OKAY response and was lost.
     - high
     - ``hresetn`` resets ``dre_regs`` without a synchronizer and is timed as an ``hclk`` input.
     - bench run reset_ahb, bench run registers (accesses 1, 2 and 3 cycles after release, with and without other
       traffic)
   * - DR-4
     - Starting BIST in mid-line changed the BIST select while an SRAM access was under way, an order that the
       datasheet rules out and that timing analysis cannot see, and a miscompare from a distant partition could
       still be arriving after done.
     - high
     - The SRAM ports rest for one cycle before and after the select changes, the select is driven by a flop
       clocked with the SRAMs, their BIST clock pins share the SRAM clock net, done follows the farthest
       compare, and the start rules are stated.
     - bench run bist_pin, bench run bist_reg, BIST simulation on the final netlists with a fault injected at
       partition 3's last address
   * - DR-5
     - Resetting only one clock domain could drop, duplicate or stall a configuration transfer, or leave the
       pixel domain on reset values while the registers showed the programmed ones.
     - high
     - After a commit and after its own reset, the pixel domain copies the complete configuration. The snapshot
       stays still while a request is up, and each domain learns of the other's reset through a synchronizer.
     - bench run reset_pix, bench run reset_ahb, bench run reset_both (minimum length, random start, each handshake
       cycle, access in the first cycle after release)
   * - DR-6
     - The last histogram updates of stripe 1 arrive well after vertical blanking begins, so a read-out that
       began with the blanking overlapped them and the bin clears.
     - medium
     - Each partition raises ``hist_done`` after its last update, the merge waits for all four, and the minimum
       vertical blanking of 4 lines covers the lag.
     - bench run framing (blanking of 4 lines, knots checked against the model)
   * - DR-7
     - Nothing cleared the histogram SRAM, so its power-up contents, a partial frame before a reset, or BIST
       patterns entered the first merge.
     - high
     - After a reset or a BIST run every bin is cleared and counting waits for the next start of frame, so the
       knots remain at the identity until one complete frame has been counted.
     - bench run reset_pix (mid-frame, random start), bench run bist_reg
   * - DR-8
     - Filtering the 10-bit knots without fraction bits let an approach from one side settle up to seven units
       away from the target.
     - medium
     - The filter state carries 4 fraction bits, the broadcast knot is rounded, and FILTER_SHIFT is at most 3.
     - bench run scene_types (still scene from above and from below)
   * - DR-9
     - The latency figure started at each stripe's own first pixel, so stripes 1 and 3 left 464 cycles
       uncounted.
     - medium
     - The figure now starts at beat 0 of the eye's line, and each row is read from its first written word on.
     - bench run workload (``FIGURE latency_cycles`` against 1,120)
   * - DR-10
     - Built in its default direction, TopMetal2 ran east-west, so no top metal carried current toward the south
       over the partitions, and the TopMetal1 of the spine alone dropped about 33 mV where the top's share was
       then 12 mV.
     - high
     - TopMetal2 is made vertical in the top's database before the grid command runs, with the reason noted
       there. Its north-south straps land on the partitions' TopMetal1 pin straps, which are placed
       symmetrically, and trunks along the north edge tie them to the taps.
     - top IR run fed only from the twelve taps
   * - DR-11
     - Scan group 4 contains flops of both the pixel and the AHB branch, but only one clock multiplexer was
       planned for it, which left the ``hclk`` flops without a shift clock.
     - high
     - One clock multiplexer for each partition and one for each top branch (six), with the two top branches
       balanced in the scan modes and kept on separate chains.
     - shift simulation through every chain on the final netlists
   * - DR-12
     - The five macros have their pins on one long edge, and standing them rotated so that the pins face the
       port edge needs a column 3,841 um tall in a 1,550 um partition.
     - medium
     - The macros stay unrotated (R0 or MX) in one column along the outer edge. The two macros of each bank face
       a shared register channel of 110 to 125 um, their backs meet across a blocked gap, and the histogram
       macro faces the logic.
     - floorplan check in CI (orientation, halos, keep-outs), partition global route without overflow at the
       channel mouths
   * - DR-13
     - The 135 nets of the west edge were all routed through the 40 um west channel, whose horizontal tracks
       number about 190.
     - medium
     - Moving the test pins, ``test_clk`` and ``pix_rst_n`` to the southern end of the west edge leaves about 90
       nets in the channel.
     - top global route without overflow in the west channel, pin-side check in CI
   * - DR-14
     - Flat regions of an image make the histogram read and write one bin in the same cycle, which the two-port
       macro does not handle. Because the kit's simulation model returns the old word, a simulation would pass
       where silicon may fail.
     - medium
     - A read that would meet a write to the same bin is suppressed and the value in flight is forwarded. The
       wrapper asserts against such a cycle, and its model drives X if one occurs.
     - bench run hist_collide
   * - DR-15
     - Spacing 32 knots 8 codes apart left no upper knot for the nearest content, codes 120 to 127, and the
       lookup of the following knot wrapped to knot 0.
     - high
     - Knot i is placed at disparity -128 + 8i. Codes beyond the last knot extend its segment.
     - bench run frame_edges (ramp over all 256 codes)
   * - DR-16
     - The solver divided by zero on a black or fading frame, whose total weight is 0, and on a flat (2D) frame,
       whose percentile range is 0.
     - high
     - A minimum range, the identity target where the range already fits, a skip below a weight threshold, and
       stated outcomes for register extremes.
     - bench run scene_types (2D flat, black, fade), bench run registers (register extremes)
   * - DR-17
     - Equal-disparity collisions are common (24 in a row on a ramp under a compressing curve), and at an image
       edge a hole has only one neighbour, so RTL and model could part ways without stated rules.
     - medium
     - The Specification defines the tie rules for collisions and fills, the rule at image edges and the window
       clear at every row start, and the model implements the same rules.
     - bench run frame_edges (compressed ramp in both eyes, near object at either image edge)
   * - DR-18
     - A start of frame that fell inside the broadcast, through eye skew or short blanking, left the knot bank
       half updated, so the two views of one frame could use different curves.
     - medium
     - Knot 31 commits a set, each partition copies it at its own following start of frame, a solve that is
       skipped or late keeps the knots, and the largest eye skew is stated.
     - bench run framing (blanking of 0, 1, 3 and 4 lines, eye skew at and over the limit)
   * - DR-19
     - Beyond its inner edge a stripe has just 32 pixels, and at the earlier shift limit its fill there could
       differ from a full-width engine (7 of 400 random rows).
     - low
     - With the limit of DR-1 an own position depends on pixels at most D/2 away, which the overlap covers, so
       for D up to 64 the stripes match a full-width engine. The model is the striped engine.
     - bench run frame_edges (constructed seam row)
   * - DR-20
     - One-cycle pulses sent from the pixel domain are lost on the ``hclk`` side in about 30% of cases.
     - low
     - Pixel-domain events reach ``hclk`` as toggles or held levels.
     - bench run workload (solve-done interrupts counted against frames)
   * - DR-21
     - A set of related registers written across a start of frame could take effect partly in one frame and
       partly in the next, and the AHB outcome of a pending write, a byte write and an unmapped address was not
       defined.
     - medium
     - A commit applies a snapshot of the set at one start of frame, and the Interface states every such
       outcome.
     - bench run registers (AHB outcomes, commit across a start of frame)
   * - DR-22
     - Without a ``tlast`` a line ran on into the next and the beat counter wrapped, without a ``tuser`` the
       histogram clears never came, and a line period shorter than planned cut into stripe 1's flush.
     - medium
     - The beat counter saturates, framing errors are checked and reported in status and by interrupt, each eye
       resynchronizes on ``tuser``, and a minimum line period is stated.
     - bench run framing (missing ``tlast`` and ``tuser``, short line, then clean recovery)
   * - DR-23
     - Nothing set the start state of the five-state ring, which is not scanned, so its first edges might clock
       none of the groups, or two at once.
     - high
     - While ``test_mode`` is 0 the ring sits at state 0, and any state that is not one-hot returns to state 0
       on the next edge.
     - bench run test_modes (ring from every start state), shift simulation
   * - DR-24
     - Changing modes out of order could glitch a clock through the plain multiplexers or leave scan data in the
       reset synchronizers, since both switch with ``test_mode``.
     - medium
     - The Specification fixes the order of a mode change, and ``test_mode`` gates ``scan_en`` inside the top.
     - bench run test_modes (every mode change, in the specified order)
   * - DR-25
     - During shift the SRAM enables followed the scan data in their driving flops, so the SRAMs were accessed
       at random, at about 90 pJ per partition on each shift pulse.
     - medium
     - While ``scan_en`` is 1 the SRAM enables are forced off.
     - shift IR run of each group, shift simulation on the final netlists
   * - DR-26
     - Marching all 20 SRAMs together would draw about 2.4 times the SRAM energy of functional operation.
     - medium
     - The BIST controller tests one partition's five SRAMs at a time.
     - the project's IR script run with BIST activity
   * - DR-27
     - In 8 bits the change d' - d wraps (it can reach 255), a negative shift needs floor rounding, unsigned
       codes sort -100 above +100, and weights wider than 12 bits can overflow a 32-bit bin.
     - medium
     - The change and the shift carry a sign and nine bits, negative shifts round down, bins are ordered by
       signed disparity and saturate, a merged bin has 34 bits, and the weight has 9 bits.
     - bench run frame_edges (extreme disparities against the model)
   * - DR-28
     - When the partitions left reset one cycle after the top, they could miss a ``tuser`` and lose a frame, and
       the top then solved an empty histogram.
     - medium
     - The distributor forwards nothing until it arms after every partition has left reset (now the arming rule
       of DR-35).
     - bench run reset_pix (reset released 0 to 4 cycles ahead of a ``tuser``)
   * - DR-29
     - No budget was set for the ports in the test modes, and the partition's scan ports would have been checked
       at 50 ns while the top saw them against the 10 ns test clock.
     - medium
     - The constraints of every mode time every port. Scan ports are checked against the clock of their group
       and ``scan_en`` against ``test_clk``.
     - early sign-off run in every mode, flat timing in ``shift`` and ``capture``
   * - DR-30
     - No strip at the north edge was reserved for the top, so the trunks and straps of both rails had to share
       TopMetal2 and one rail's trunk crossed the other's straps.
     - high
     - A 40 um strip along the north edge is reserved for the top, and one rail's trunk runs there on TopMetal1.
     - top grid check and top IR run, floorplan check of the strip in CI
   * - DR-31
     - At its earlier figure of 12 mV, the top's share called for 190 to 260 um of TopMetal2 straps per rail
       running north-south, and the plan gave no width, while the partition's drop from its own pins is only
       about 0.2 mV.
     - high
     - The budget is split as 0.3% for the partition and 1.3% for the top, together 1.6% at the workload's power
       and so 2% at 1.25 times the peak, and the Specification derives 150 to 200 um of strap per rail.
     - partition IR run and top IR run
   * - DR-32
     - Metal1 and Metal5 run in the same (horizontal) direction, so Metal5 straps never cross the followpins to
       join them, and straps laid on top of them would take tracks from Metal2 to Metal4.
     - medium
     - Vertical TopMetal1 straps join the followpins, and the Metal5 straps are used only to reach the macros'
       Metal4 supply pins.
     - partition grid check and partition IR run
   * - DR-33
     - About 740 bits crossing between the partitions and the top would have needed fast-corner hold padding
       that was never planned (about 4% of the top's cells), and ``scan_en`` was checked for hold against its
       own launching edge.
     - low
     - The partition's setup and hold budgets come from the top's floorplan and clock plan, hold at the boundary
       is repaired on the top's side, and the input delay of ``scan_en`` is measured from the average clock
       arrival.
     - flat timing at the fast corner in every mode, hold-cell share of ``make final-dre_top``
   * - DR-34
     - The plan put the output registers in two different places, and the SRAM figures it quoted were table
       minima.
     - low
     - The output registers are placed beside their pins in the south strip, the SRAM figures now come from the
       slow and fast tables, and a budget of about one delay cell for each SRAM input is set.
     - placed timing of the output ports, hold-buffer area script


2 Findings of the Second Review
===============================

The second review worked the corrected plan through resets, BIST and the configuration copy. Its findings and the
fixes now in the design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-35
     - A reset or a BIST run that ends between the two eyes' starts of frame lets the right eye's histograms
       start counting a frame before the left eye's, and from then on the merge reads the right eye's
       histograms while they are still counting, in every frame.
     - high
     - The distributor arms only after both eyes have been idle together for 1,100 cycles, so both start in the
       same frame, and ``hist_done`` is cleared at every start of frame.
     - bench run reset_pix, bench run reset_both, bench run bist_reg (each ending between the two eyes' starts of
       frame)
   * - DR-36
     - The continued last segment can pass the comfort limit, and an 8-bit compare could wrap. Knots 30 and 31
       at 56 and 60 with CMAX = 60 give about 64 at d = 127, and knots at 121 and 127 give 132.
     - high
     - The curve saturates d' to signed 8 bits, the window stores d plus the limited change, which is always in
       range, and the solver lowers the broadcast knot 31 until the continued segment at d = 127 meets CMAX,
       unless the change limit forbids it.
     - bench run frame_edges (ramp over all codes with knots 30 and 31 set steep, knots past a D/2 change)
   * - DR-37
     - An AHB reset during the configuration copy can leave a mixed configuration in the pixel domain.
     - medium
     - The pixel side captures into a staging register and applies it only if the synchronized ``hresetn`` stays
       high for 4 ``pix_clk`` cycles after the capture. Otherwise it discards it and requests a copy again after
       the release.
     - bench run reset_ahb (reset asserted in each handshake cycle)
   * - DR-38
     - The commit bit did not fix which values applied, so a write after the commit but before the copy, or a
       pixel reset in the middle of a set, mixed two sets.
     - medium
     - A commit snapshots all configuration registers in the ``hclk`` domain, every copy reads only the
       snapshot, and a commit during a copy stays pending until the copy ends.
     - bench run registers (writes after a commit, commit across a start of frame), bench run reset_pix
   * - DR-39
     - Video was taken while the histograms were still being cleared after a reset or a BIST run.
     - medium
     - The arming rule's 1,100-cycle idle window starts only once every partition has left reset and BIST has
       ended, and it is longer than the 256-cycle clear.
     - bench run reset_pix, bench run bist_reg (video offered during the clear)

3 Findings of the Release 1.1 Review
====================================

Scene-cut detection (release 1.1) was reviewed before its patch was written, by a reader who had no part in it and
read only the Specification's new section 4.4.1, the Interface's new fields and the ECO method (``eco/README.rst``).
The findings and what was done about each are listed below. The bench runs named here are the patched bench's
(``build/eco/source/tb``), whose run scene_cut plays six cases in turn.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-40
     - The ECO method copied only registers' next-state cones, so the new clock gate's enable was never built, and a
       clock joined by location near the spine's centre could put pixel flops on an ``hclk`` gate.
     - high
     - Every input pin of a new register or gate is an endpoint whose cone is copied. A clock pin joins the tree of
       the routed registers that share its clock in the new netlist, and the new gate joins a gate of its own unit.
     - sign-off ``equiv``, ``rtl``, ``clocks`` and ``crossings`` on the release 1.1 top
   * - DR-41
     - "The cycle that knot 31 is written" also matched the identity broadcast after BIST, which would restore a
       cut solve's range and STATUS[8], so the first solve after BIST could be a cut.
     - medium
     - The previous range and STATUS[8] change only in the cycle that the solver writes its own knot 31, and a pixel
       reset or a BIST start clears them first.
     - bench run scene_cut, case cut_first (a cut solve, BIST, then a range change past CUT_THR)
   * - DR-42
     - The method legalized the new cells into free sites before it removed the fill, and the routed top has none.
     - medium
     - The fill is removed first and put back before detailed routing. The stage fails if any cell of release 1.0
       moves.
     - ECO stage (0 cells moved), sign-off ``frozen`` and ``goals`` (cells_moved at 0)
   * - DR-43
     - Stitching each new flop next to the nearest chain flop would leave group 4's chains unbalanced (the solver's
       flops lie mostly on one chain) and could join the pixel and AHB branches more than once. Section 7 still gave
       695 and 696 flops.
     - medium
     - New flops follow the nearest flop of their own branch, and the joined order is cut again into four chains of
       712 and 713. Section 7 gives the new lengths.
     - ``make eco-final-dre_top`` (scan-balance), ``make eco-shift-sim`` at the new lengths
   * - DR-44
     - CUT_THR in COMFORT's order would move 68 bits of the snapshot, staging and applied copies, so 204 registers'
       cones would count as changed.
     - medium
     - CUT_THR takes the snapshot's bits [92:85], above every existing field.
     - the ECO's patch report (35 changed endpoints, none in the copy), sign-off ``equiv``
   * - DR-45
     - The frozen table's exceptions covered neither the cone gates nor the repair's buffers, nor cells that the
       repair would resize.
     - medium
     - The ECO's cells and buffers are named ``eco_*``, the added registers and swept cells are listed from the
       stage's report, and the repair leaves every cell of release 1.0 in place and at its size.
     - sign-off ``frozen`` and ``goals`` (cells_resized at 0)
   * - DR-46
     - The last-segment example of section 4.5 gave 232, where the rule stops at 233.
     - low
     - The example now gives 233.
     - bench run scene_cut, case cut_scene (a cut followed by the bound), model tests
   * - DR-47
     - After an AHB reset alone STATUS[8] reads 0 for two ``hclk`` cycles while its synchronizer refills, which the
       text called kept.
     - low
     - Section 4.4.1 states the two-cycle window, as for STATUS[5:1].
     - bench run scene_cut, case cut_commit reads STATUS[8] = 1 after the window. The reads inside the window are not checked,
       since the text does not fix the edge that starts it.
   * - DR-48
     - The method named three changed units, but ``dre_top`` also carries CUT_THR and STATUS[8] and widens the
       snapshot.
     - low
     - The method lists four RTL files.
     - sign-off ``rtl`` on the release 1.1 top
   * - DR-49
     - Software cannot tell release 1.1 from 1.0 by ID, and CUT_THR = 255 can never detect a cut.
     - low
     - ID stays, since CUT_THR = 0 must match release 1.0 at every port. The Interface tells the releases apart by
       writing COMFORT[23:16] and reading it back, and states that 0 and 255 detect no cut.
     - bench run registers (COMFORT reads back 0x00FFFFFF), model tests at CUT_THR = 254 and 255


4 Findings of the Release 1.2 Review
====================================

The plan of release 1.2 (spare clusters at both levels, release 1.1's function laid out anew) was reviewed before its
first layout run, by one reader who had no part in it. The reader worked from the Specification's new section 12,
the flow's scripts and settings, the check scripts and release 1.1's build. The findings and what was done about each
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-50
     - The tie-cell rework behind the clock tree removes every tie cell whose net reaches no port, and re-ties the
       loads eight to a new cell by 20 um square, so each cluster would lose its six ties and share ties with design
       loads. A spare inverter or buffer with an output net would be taken for a repeater on a constant net.
     - high
     - The rework skips ``spare_*`` tie cells, spare outputs carry no net, and every spare but the flops is held by
       dont_touch from insertion (the flops from the clock tree on, since the tree builder stops on a held flop).
     - ``make r12-spares``: PASS at both levels, 26 cells a cluster, 798 and 1,008 spare inputs each on a tie of
       its own cluster
   * - DR-51
     - The plan did not name the cause of release 1.1's +0.098 ns flat ``scan_en`` path. The partition is
       constrained with 43.0 ns of its 50 ns period for ``scan_en`` in ``shift``, which leaves it 7.0 ns inside,
       where the flat path leaves 3.43 ns, so the partition's own repair never saw the path as critical.
     - high
     - The partition's ``scan_en`` budget in ``shift`` is 45.5 ns (Specification, section 10.3), and its views carry
       the arcs through the hold-off, so that the top times its tree against them (Release 1.2 run record,
       section 1).
     - ``make r12-flat-timing``: +1.289 ns in ``shift`` (+0.098 ns in release 1.1), and the partition's own
       figure for the path within 1 ps of it
   * - DR-52
     - Tied spare flops are unclocked registers, which the placed-design check's ``check_setup`` reports, and the
       ``scan-flops`` rule would list their scan enables as driven from elsewhere.
     - medium
     - Both checks leave ``spare_*`` out by name and the spare check holds every spare input on a spare tie net.
     - ``make r12-placed-dre_stripe``, ``r12-placed-dre_top``, ``r12-final-dre_stripe``, ``r12-final-dre_top``:
       PASS, with 38 and 48 spare flops counted apart and in no chain
   * - DR-53
     - Release 1.0's planted faults damage release 1.0's files, so in release 1.2's configurations they would land
       where nothing reads them.
     - medium
     - Every damage script takes the folder it damages, and release 1.2's entries name only ``build/r12`` files.
     - ``faults`` in the whole sign-off of both release 1.2 levels: 3 of 3 and 5 of 5 caught
   * - DR-54
     - Every partition input of the top's build and checks defaults to release 1.0's partition (views, GDS, chain
       list, netlist, parasitics), so release 1.2's top could be built or checked on the wrong partition unnoticed.
     - medium
     - Release 1.2's make rules and configurations name release 1.2's partition views, GDS, chains and verdict
       explicitly (the top's ``[[macro]]`` gives the partition run's report).
     - ``levels`` in the top's sign-off (PASS on the partition run's report), ``make r12-own`` (every input named
       under ``build/r12``)
   * - DR-55
     - A script that a stage sources but its key does not list is not rebuilt on change, and the ECO's finish writes
       into a folder that a shared script could redirect onto release 1.0's top.
     - medium
     - The spare script is a listed input of the placement stage, the shared finish steps are a listed input of
       both finish stages, and releases 1.0 and 1.1 are rebuilt and compared with their manifests.
     - ``make release-hashes`` after every layout stage of releases 1.0 and 1.1 reran: 64 views equal to their
       tables; the release run of release 1.2's top plants a damaged table
   * - DR-56
     - The spares near the spine's centre fall far short of a change the size of release 1.1's scene cut.
     - medium
     - Section 12.1 states the class of fix that the clusters serve (a few gates, a register or two and their hold
       cells near any cell), and that a change of the scene cut's size needs new base layers.
     - none; no trial metal-only fix was made in release 1.2
   * - DR-57
     - The plan did not say how a spare register gets its clock, reset and scan connection in metal, and a cluster
       had no constant 1 for a reset held inactive.
     - medium
     - Section 12.1 gives the connections, and each cluster gains an ``sg13g2_tiehi`` with its output open.
     - ``make r12-spares`` (contents rule, tie-high output open)
   * - DR-58
     - A metal-only fix cannot add an antenna diode.
     - low
     - Section 12.1 breaks long new wires by layer jumps instead.
     - none in release 1.2
   * - DR-59
     - The hold-buffer share counted the spares' delay cells.
     - low
     - The share leaves ``spare_*`` out, and the routed check reports how many it left out.
     - ``make r12-final-dre_stripe``, ``r12-final-dre_top``: 1.04% and 2.72%, with 38 and 48 spare delay cells
       left out
   * - DR-60
     - Section 12 gave 25 cells before ties (it is 19), and row spans that did not match the floorplan, and left the
       rows beside ``u_bins`` out of every region.
     - low
     - The figures are corrected and the rows beside ``u_bins`` are named as covered by neighbouring clusters.
     - ``make r12-spares``: worst 267.0 um (partition) and 268.0 um (top)

5 Findings of the Release 1.3 Review
====================================

The plan of release 1.3 (the scene-cut interrupt as a metal-only change of release 1.2's routed top) was reviewed
after its first layout and sign-off run, by one reader who had no part in it. The reader worked from the RTL patch,
the spare use table and its generator, the edit, route and finish stages and their reports, the sign-off
configuration, the Interface and the Specification, sections 2, 6, 7, 10 and 12. The reader's probes timed release
1.2's and the first mapping's final layouts in every mode at the slow and fast corners, measured every changed net,
and simulated ``dre_regs`` with ``dre_cfg_sync`` under random crossing delays, resets, BIST clears and clearing
writes. Faults come first, then the cases found sound. The layout figures of the second mapping are those of Scene-
Cut Interrupt, Metal-Only (Release 1.3), the run record.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-61
     - No test exercised the new bit, and the register test still expected IRQ_ENABLE to read 0x0F after a write
       of ones, so ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed.
     - high
     - Every outcome check reads IRQ_STATUS[4] against the case's STATUS[8] and clears bits 4:0. A new run,
       ``scene_cut_irq``, enables bit 4 alone and checks ``irq`` one cycle after each change, clears across a cut
       solve, reads in every cycle, a pixel reset and an AHB reset alone while STATUS[8] reads 1. It takes the
       place of ``scene_cut`` in the sign-off design, whose twelve runs are the limit, and plays all of its cases.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim`` (PASS); 12 of 13 hand mutants of the new logic
       caught in the simulator (the survivor uses the unsynchronized level, which no RTL simulation shows)
   * - DR-62
     - The Interface had no IRQ_STATUS[4] or IRQ_ENABLE[4], and section 12.4 of the Specification misstated when
       the level changes and how far cluster 05 lies from the interrupt registers.
     - medium
     - The Interface, sections 4.2 and 4.4, gives both bits from release 1.3 on, and says how software tells
       release 1.3 from earlier ones (IRQ_ENABLE[4] reads back). Section 12.4 is corrected.
     - the register test, whose masks follow section 4.2 (PASS)
   * - DR-63
     - The registers took the gated leaves of IRQ_STATUS[0] and IRQ_ENABLE[0], 258 and 277 um away. The leaves
       grew to 315 and 344 um, the IRQ_ENABLE bank's clock slew rose from 68.6 to 144.7 ps (limit 150), and the
       design's worst hold moved onto that bank (0.137 to 0.121 ns, func, fast).
     - medium
     - Each register loads its full next state in every cycle, the hold term included, so it takes a free leaf
       of the AHB tree 59 and 75 um away. The banks' leaves keep release 1.2's loads and wires. The spare clock
       gates stay free for a later bank.
     - sign-off ``clocks`` (68.6 ps, release 1.2's), ``slack`` (worst hold 0.137 ns func, 0.122 ns shift, both
       release 1.2's), ``equiv`` and ``rtl`` (PASS with the clock gates proved as enables)
   * - DR-64
     - The long nets were driven by ``_1`` cells without repeaters, the four legs between clusters 05 and 20 ran
       459 to 497 um, and the tap on the IRQ_STATUS select (``_01335_``, a ``nor2_1``) gave the top's worst slew,
       0.937 ns of 1.0 ns.
     - medium
     - The next values leave cluster 05 through its ``buf_4`` and ``buf_1``, and the ``irq`` term crosses as one
       NAND output, so three legs remain. The select tap stays: no cluster lies within 200 um of its driver and no
       other routed net carries the select. Its slew of 0.939 ns stays the top's thinnest electrical margin.
     - sign-off ``electrical`` (PASS, 0.939 of 1.0 ns); the run record's endpoint comparison (read data keeps at
       least 1.39 ns of setup)
   * - DR-65
     - Release 1.3's own checks and planted faults were not in place, and two faults errored on the clean copy.
     - medium
     - The spare check, the chain rule, the hold share, the reset check and the IR runs read the spare use table.
       ``make r13-own`` runs them, and the faults of release 1.2 are pointed at release 1.3's top, with three
       new ones: a used register out of its chain, a used input back on its tie net, and a swapped input in the
       mapping.
     - sign-off ``faults`` (PASS, all planted faults caught); ``make r13-own`` (PASS)
   * - DR-66
     - ``frozen`` leaves ``clock_tree`` out, so a later edit that moved a design sink to another leaf would pass.
     - low
     - Left out, as the release's request asks where the new registers' clock pins fail the item. The
       configuration gives the reason. Base layers hold the tree's cells and places.
     - sign-off ``frozen`` (PASS on the kept items); no own check of the sinks, since ``clock_tree`` is
       sign-off's
   * - DR-67
     - A BIST start 1 to 4 ``pix_clk`` cycles after knot 31 of a cut solve clears STATUS[8] before it crosses, so
       IRQ_STATUS[0] is set and IRQ_STATUS[4] may stay clear. The probe lost bit 4 in 132 of 415 such solves.
     - low
     - The window is stated in the Interface, section 7. Removing it needs a cut-qualified toggle on the pixel
       side, which no cluster near the solver can give in metal.
     - none: no bench case sweeps a BIST start across knot 31
   * - DR-68
     - The draft of section 12.4 overstated the spares left near the interrupt bank.
     - low
     - Section 12.4 names the cells left in clusters 05, 06 and 20. Only cluster 06 is whole near the bank.
     - ``make r13-lists`` (609 spares left), ``make r13-spares`` (PASS)
   * - DR-69
     - Chain 18 now passes pixel branch, AHB branch, pixel branch, which section 7 did not describe, and the
       hand-off netlist names the two registers only by spare names.
     - low
     - Section 12.4 describes the links, and the integration notes name both registers' functions.
     - sign-off ``slack`` in ``shift`` and ``capture`` (PASS, the new links hold by +0.145 ns and more);
       ``make r13-shift-sim`` (20 chains at 713 and 1,064 to 1,065 flops, PASS)
   * - DR-70
     - The generator matches nets and compares the patched netlist on 65,536 random vectors, which is no proof.
     - low
     - It is called a check, and sign-off's ``equiv`` and ``rtl`` are the proof.
     - sign-off ``equiv`` and ``rtl`` (PASS); fault ``spare_mapping`` (caught)
   * - DR-71
     - Order of the level and the event: the level is written on the edge that raises ``solve_done``, the toggle
       flips a cycle later, the level crosses in two stages and the event in three, and the next solve comes at
       least 512 ``pix_clk`` cycles later.
     - high
     - Sound as built.
     - the review probe (4,000 solves, either path a cycle late: bit 4 equal to the cut every time);
       ``scene_cut_irq`` and the lockstep (PASS)
   * - DR-72
     - AHB reset alone while STATUS[8] reads 1, and pixel reset alone.
     - high
     - Sound as built: the receivers follow the toggles for four cycles and ``cut_synced`` refills in two.
     - the review probe (no false set in 3,200 solves); ``scene_cut_irq`` cases ``cut_commit`` and ``cut_first``
       (PASS). A pixel reset with the toggle at 1 and STATUS[8] at 1 is not played.
   * - DR-73
     - Skipped, late and abandoned solves, and CUT_THR = 0.
     - medium
     - Sound as built: none raises solve-done.
     - every bench run's outcome check (PASS)
   * - DR-74
     - Event and clearing write in one cycle, and the clock gates.
     - medium
     - Sound as built: the set wins, and the registers need no gate (DR-63).
     - ``scene_cut_irq`` (clears in every cycle across a cut solve, PASS); sign-off ``equiv``
   * - DR-75
     - Read data of bit 4 from the raw address.
     - medium
     - Sound as built.
     - sign-off ``equiv`` and ``rtl``; ``scene_cut_irq`` reads in every cycle (PASS)
   * - DR-76
     - Hold on the new short paths, capture and ``mbist``.
     - medium
     - Sound as built.
     - sign-off ``slack`` in all four modes at three corners (PASS)
   * - DR-77
     - Antennas without diodes, fanout and the metal-only bounds.
     - medium
     - Sound as built. The reset net ``net2116`` carries 8 loads, the limit.
     - sign-off ``antenna``, ``drc``, ``lvs``, ``frozen`` and ``electrical`` (PASS)
   * - DR-78
     - X at power-up and the renamed registers.
     - medium
     - Sound as built.
     - ``make r13-reset-xcheck`` (PASS, both registers watched, 49 releases each, never unknown); sign-off
       ``equiv`` and ``rtl``
   * - DR-79
     - Hold-cell share and IR.
     - low
     - Sound as built.
     - ``make r13-final-dre_top`` (2.72%), sign-off ``ir`` and ``make r13-shift-ir`` (PASS)

6 Findings of the Release 1.4 Review
====================================

Release 1.4 keeps release 1.3's function and lowers the partition's power with the third patch on release 1.3's
sources: clock gates on the registers at the macro outputs (``row_word``, ``bin_word``), on ``in_data_q`` and on
``macro_din``, four write data banks in the occlusion window, and the histogram macro's read and write enables
tied to its port enables. The patch was reviewed before the new partition's first sign-off. The review worked from
the patch applied to release 1.3's sources, the Specification, sections 3, 7 and 9 to 12, the Interface, both
testbenches, release 1.2's final partition netlist and the first release 1.4 layout up to its clock-tree repair.

The review's probe is a counting monitor bound into ``dre_rowbuf``, ``dre_hist``, ``dre_window`` and
``dre_stripe``. It ran on the patched sources in the simulator, on the partition bench's 12 runs and on the top
bench's 12 runs with release 1.3's top, and every run ended BENCH PASS with no assertion failure. Its mutants were
run on the partition bench. Its timing figures come from OpenSTA on that layout's post-clock-tree DEF with placement
parasitics, so they are estimates and no sign-off figure. Faults and weaknesses come first, then the cases found
sound.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-80
     - Every new gate can be forced open without any function check seeing it, since an open gate gives back
       release 1.3's register. The probe's mutants with the row gates, the bank loads or the pixel gate enabled
       in every cycle passed the workload, bist, knots, reference and gaps runs with no assertion failure. Such
       mutants in the new lines can only survive, and lower sign-off's mutant score.
     - medium
     - None in the design. A surviving mutant of this kind goes to ``signoff/pending`` with its reason, as the
       release's rules ask. The locksteps' own mutants must close a gate (a stale copy), because opening one
       proves nothing.
     - sign-off ``mutants`` (not yet run on the patched sources); ``make r14-lockstep-faults``
   * - DR-81
     - The gate of ``macro_din`` on ``write_take`` saves almost nothing. Release 1.2's final netlist already
       clocks ``macro_din`` through 13 gates that synthesis inferred on ``write_take`` (``clockgate$_8`` to
       ``clockgate$_20``, four or five flops each). Only ``row_word``, ``bin_word``, ``in_data_q`` and the
       window's write bus were loaded in every cycle.
     - low
     - Kept, since it is equal in function. The power record must not credit it with a saving.
     - sign-off ``power`` on the new partition (by bank in ``power/instances.tsv``)
   * - DR-82
     - ``row_read`` and ``bin_fetch`` have no reset. With a reset added there, a read that a reset interrupts in
       the next cycle never reaches the copy, and the locked bench cannot see it, because a stale copy is never
       used before the next read. The probe's mutants with that reset passed reset_running and reset_stopped
       and failed only ``a_row_held`` and ``a_bin_held``. The partition's ``hist_data`` port follows ``bin_word``
       in every cycle, so the partition lockstep would see such a copy too.
     - medium
     - Sound as built: the enables have no reset and become known at the first clock edge in reset. Only the
       assertions and the partition lockstep guard the choice.
     - ``a_row_held``, ``a_bin_held`` (reset_running); ``make r14-lockstep-stripe``; own check four-state reset
   * - DR-83
     - ``a_bank_copy`` compares the disparity alone. A mutant that loads the entries' RGB from the next bank
       passes it.
     - low
     - Sound as built: RGB and disparity load in one process from one bank. The bench failed that mutant with
       30,854 errors in knots and 46,080 in workload.
     - ``make r14-lockstep-stripe``
   * - DR-84
     - The scan chains grow to 1,092 flops of the 1,100 allowed. Release 1.2 stitched 4,259 flops and release
       1.4's scan stage takes 4,368, which adds 128 bank flops and five enable flops and removes the 24 of
       ``write_rgb``. Section 7 still estimates about 3,800 flops a partition and says that the RTL gates only the
       window entries and the knot banks.
     - low
     - None in the patch. A further bank of that size would break the limit. Section 7 needs text for release
       1.4 and later on the new gates and the chain lengths.
     - partition's final check (scan balance); own check shift simulation at 1,092 flops
   * - DR-85
     - The top lockstep's minimum runs miss two cases. Only frame_edges reaches the largest shift at the top,
       since the workload stays within -6 and +6 pixels. Only framing plays a missing line, a short line, a
       missing ``tuser``, blanking below the minimum and a skew beyond the limit.
     - low
     - ``make r14-lockstep-top`` must keep frame_edges and framing among its runs. Both passed in the bench on
       the patched partition.
     - ``make r14-lockstep-top`` on frame_edges and framing
   * - DR-86
     - Equality with release 1.3 rests on simulation and on the invariant that the macro's output holds between
       reads. Sign-off's ``equiv`` proves the netlist equal to the patched RTL, not to release 1.3.
     - low
     - Accepted. The assertions check the invariant in every RTL run of both benches.
     - none formal; ``make r14-lockstep-stripe``, ``make r14-lockstep-top``
   * - DR-87
     - A skipped read while its word is written, at the ping-pong swap at the row's end and with the write
       running ahead in the same row.
     - high
     - Sound as built: the patch skips no SRAM read. The copy stands for the macro's output, which changes only
       on an edge that samples MEN with REN. A write with REN low leaves the output as it was, which release 1.3
       already relies on, since its reader steps a word's two pixels while the writer writes the same macro
       (11,808 such cycles in the stripe workload). A read one word behind the writer occurs in every run. The
       probe found 4 swaps with a read landing and 9 rows cut by the next start in gaps, and one more cut row in
       framing. It found a write to the held word's address with no read since once in gaps and 22 times in
       reset_pix, and in no run a held word used after such a write.
     - ``a_row_held`` in every run of both benches; ``make r14-lockstep-stripe`` (all 12 runs),
       ``make r14-lockstep-top``
   * - DR-88
     - A row's first and last pixels and the stripe overlap's edges.
     - high
     - Sound as built: no new enable depends on the step or the position. Steps 0 and 991 and targets at
       positions 0 and 991 occur in every run with video, and targets dropped beyond both ends in every run with
       a nonzero shift. Stripe 1 is set in workload, gaps, knots, margin and reset_stopped, and stripe 0 in the
       other partition runs.
     - ``make r14-lockstep-stripe``; ``make r14-lockstep-top`` (four partitions, both stripes)
   * - DR-89
     - The largest shift in both directions, D/4 pixels a view for a change of D/2.
     - high
     - Sound as built: bank b loads on the one-hot ``target_hot`` that ``write_hot`` registers, so entry k is
       written at an edge only if its bank loaded at the edge before, whatever the shift or the wrap around the
       entry ring. Every depth of 48 to 64 in steps of 8 gives whole groups. Shifts of -16 and +16 pixels occur in
       knots (1,471 and 1,292 steps), reference, random_a, reset_running, reset_stopped and test_modes, and at the
       top in frame_edges only (10,845 and 8,868). The stripe workload reaches -10 and +8 pixels and has 2,032
       targets that wrap the ring.
     - ``a_bank_copy``; ``make r14-lockstep-stripe``; ``make r14-lockstep-top`` with frame_edges (DR-85)
   * - DR-90
     - Line gaps, blanking, a late or missing line.
     - medium
     - Sound as built: the pixel gate opens on ``in_valid`` at the port, and the row buffer takes ``in_data_q``
       only with ``in_valid_q``, one edge after a valid beat loaded it. Copies and banks hold through blanking.
       gaps plays gaps within and beyond the margin, rows of 1 to 495 beats and row starts 600 to 1,030 cycles
       apart, histogram an ``in_sof`` while counting, and framing the cases of DR-85. A mutant gated on
       ``in_valid_q`` failed workload with 32 errors.
     - ``make r14-lockstep-stripe`` (gaps, margin, histogram); ``make r14-lockstep-top`` with framing
   * - DR-91
     - A pixel reset mid-row and mid-frame.
     - high
     - Sound as built: a read sampled before the assertion still lands in its copy (DR-82), no read starts in
       reset, since the macro enables are reset, and ``write_hot`` is reset, so no entry takes a bank. The banks
       and ``in_data_q`` have no reset, like ``write_rgb`` and ``in_data_q`` before. In reset_running the probe saw
       a reset with a row read landing once, with a bin read landing twice and with an entry write pending once.
       In reset_pix, summed over the four partitions, 34 resets fell mid-row, and 2, 12 and 14 met those cases.
     - ``a_row_held``, ``a_bin_held``; ``make r14-lockstep-stripe`` (reset_running, reset_stopped, random_a,
       random_b); ``make r14-lockstep-top`` (reset_pix, reset_both_ahb); own check four-state reset
   * - DR-92
     - A BIST start, and the collar's multiplexing of the enables.
     - high
     - Sound as built: a row gate's enable takes the macro's own select, BIST access and read while
       ``sram_bist_en`` is 1 and MEN with REN otherwise, and the histogram's takes ``sram_bist_read``, which drives
       both of port A's BIST enables. The guard holds the functional enables off around the select change, and the
       compare two cycles after a read meets the copy loaded on the edge after it. The bist run gives 4,520 BIST
       reads a macro under three selects between frames, and bist_pin starts a run from the pin in line 0 of a
       frame.
       Mutants without the BIST term failed both the assertions and the bench.
     - ``a_row_held``, ``a_bin_held``; ``make r14-lockstep-stripe`` (bist, random_a, random_b);
       ``make r14-lockstep-top`` (bist_reg, bist_pin); own check BIST simulation
   * - DR-93
     - Scan capture with random chain data, where a held word or bin comes from the chain and not from an SRAM.
     - high
     - Sound as built: every new gate opens while ``scan_en`` is 1, so shift loads every copy. After capture
       the mode change resets the reader, the histogram and the collar. ``row_word`` is used only for words read
       in the current row, ``bin_word`` only by an update whose read was issued, by a read-out with
       ``hist_valid`` and by a compare after a BIST read, so no chain value reaches a checked output. The
       partition's ``hist_data`` port shows it while ``hist_valid`` is 0, until the first port A read. The top's
       merge takes ``hist_data`` only with ``hist_valid``, and neither bench checks it there. The RTL has no
       chains, so neither lockstep sees this case.
     - sign-off ``gatesim`` (test_modes of both benches on the final netlists); own check shift simulation
   * - DR-94
     - Clock-gate enables on new timing paths. A gate's clock pin sits ahead of its leaf buffers, so each enable
       loses that insertion (0.26 against 0.63 ns at row gate 2 after the tree).
     - medium
     - Sound as built. Setup at the slow corner in ``func`` is 2.116 ns at the bank gates (target decode and a
       16-input OR), 2.465 ns at the pixel gate (port ``in_valid`` at its 3.0 ns budget), 3.248 ns at the
       ``macro_din`` gate and more at the row and bin gates. The SRAM read into the copies keeps 1.131 ns. In
       ``shift`` the worst ``scan_en`` path to a gate is 1.285 ns, at an existing curve gate. Hold at the new endpoints
       is at least 0.195 ns at the fast corner. These figures come from a layout before the final one, with the
       histogram enables tied; on the final layout sign-off's ``slack`` passes in every mode and corner (Power of
       Release 1.4, section 4).
     - sign-off ``slack`` in every mode and corner; own check flat timing (``in_valid`` and ``scan_en`` from the
       frozen top)
   * - DR-95
     - Hold after downsizing.
     - medium
     - The patch resizes nothing. A recovery stage that downsizes after routing changes tree and data delays,
       so hold must be judged after it.
     - sign-off ``slack`` (hold at the fast and slow corners, every mode); own check flat timing at the fast
       corner; final check hold-buffer share. Release 1.4 has no downsizing stage, so the case did not arise;
       hold at the final layout is +0.091 ns at the partition and +0.110 ns at the top (sign-off ``slack``).
   * - DR-96
     - Each scan group's and BIST's IR.
     - medium
     - Sound as planned: in ``shift`` and ``capture`` every new gate is open, so the group toggles as in release
       1.3, with the 11 gates of the RTL in place of the 13 that synthesis put on ``macro_din``. In BIST the copies
       load only after reads.
     - sign-off ``ir``; own check group IR at the new power. Both pass on the final layout: the partition drops
       0.79 mV in function, its worst scan capture 2.72 mV and its BIST 0.75 mV of 3.6 mV; the block's worst scan
       capture 14.60 mV and BIST 12.80 mV of 15.6 mV (``make r14-shift-ir``).
   * - DR-97
     - Histogram macro enables tied to the port enables.
     - low
     - Not taken. With MEN low a port does nothing, so the tie would be sound, but sign-off's power weighs the
       enables' duties as independent and would credit 2.03 mW that the workload does not save; the patch keeps
       release 1.3's enables (Power of Release 1.4, section 3).
     - ``a_no_collision``; ``make r14-lockstep-stripe`` (histogram); ``make r14-lockstep-top`` (hist_collide)

7 Findings of the Release 1.5 Review
====================================

Release 1.5 is the 148.5 MHz speed grade of release 1.3 for CEA-861 1080p120 (VIC 63), with release 1.2's partition
and release 1.3's top unchanged and the pixel clock at 6.734 ns in ``func`` and ``mbist`` at both levels. The review
worked from the commit that added the release 1.5 constraints, design files and sign-off configurations
(``47d71c2``), before any make rule of the grade existed, and from release 1.3's sources, the
Specification, the Interface, the integration notes and both routed layouts with the partition's views. Sign-off's
timing group of both release 1.5 configurations had been run before the review. Its other groups (``bench``,
``gatesim``, ``crossings``, ``power``, ``ir``) were not run at 6.734 ns.

The review ran flat timing across both levels with the release 1.5 constraints in ``func`` and ``mbist`` at the slow
and fast corners, OpenSTA probes of the partitions' port paths, the crossings and the reset paths on the flat and
the top's netlists, the BIST cases of the group IR script with the pixel period set to 6.734 ns, an ngspice run of
the synchronizer flop's metastable settling at the slow corner, and both benches in the simulator at
``+period_ns=6.734``. Every run of both benches ended BENCH PASS (12 of 12 at the top on release 1.3's sources, 12 of
12 at the partition on its own). The timing figures of the review's own runs come from OpenSTA on the flow's
parasitics at sign-off's capacitance scale, so they are estimates and no sign-off figure. Sign-off figures are named
as such. Faults and weaknesses come first, then the cases found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-98
     - The flat timing run of the release 1.5 top configuration times release 1.3's grade. The ``flat_timing``
       fault's command in ``signoff/dre_top_r15.toml`` sets ``FLAT_PARTITION_SDC_DIR=constraints/r12/dre_stripe``
       and no ``FLAT_TOP_SDC_DIR``, so the script reads ``constraints/dre_top``. Run as written on the release 1.5
       layouts, its effective constraints hold ``pix_clk`` and ``clk`` at 7.005 ns, and it reproduces release 1.3's
       figures (+1.210, +0.575 and +0.453 ns in ``func`` at the slow corner). No make target times release 1.5 flat.
     - medium
     - Fixed in ``c63a0c4``: the command sets ``FLAT_TOP_SDC_DIR=constraints/r15/dre_top``,
       ``FLAT_PARTITION_SDC_DIR=constraints/r15/dre_stripe`` and ``FLAT_PARTITION_VIEWS=build/r15/dre_stripe/views``,
       and ``make r15-flat-timing`` times every mode at both corners with them.
     - sign-off ``faults`` (``flat_timing`` caught), ``make r15-flat-timing`` (PASS), the review's flat run
   * - DR-99
     - Nothing in the Makefile builds or checks release 1.5. ``signoff/dre_top_r15.toml`` reads
       ``build/r15/dre_stripe/views``, which no rule writes, so a clean checkout cannot run it, and ``make signoff``
       runs neither release 1.5 configuration nor any own check at 6.734 ns. The hand-off constraints of release 1.5
       are not written either.
     - medium
     - Fixed in ``c63a0c4`` and ``ff6f410``: ``make r15`` writes both levels' views from the grade's constraints
       and the hand-off with its SDC files at 6.734 ns, ``make r15-own`` runs the own checks with DR-98 and DR-100,
       and ``make signoff`` signs off both release 1.5 configurations and compares the views with Hand-off Views,
       Release 1.5.
     - ``make r15``, ``make r15-own`` and ``make signoff`` from an empty build (PASS); views equal to releases
       1.2's and 1.3's
   * - DR-100
     - The BIST IR cases take the pixel period from ``scripts/group_ir.tcl``, which fixes it at 7.005 ns (lines
       94, 95 and 110), and ``scripts/group_ir.py`` (line 191) prints the same period in its report. At 6.734 ns
       the block's BIST current rises from 92.91 to 96.63 mA and the worst drop (``bist0`` and ``bist2``) from
       13.72 to 14.30 mV of the 15.6 mV allowed, so a release 1.5 run of the script as it stands reports 4% too
       little. ``scripts/power_counts.py`` (line 18) fixes 7.005 ns for the power record in the same way.
     - medium
     - Fixed in ``c63a0c4`` for the IR script: ``group_ir.tcl`` takes the BIST period from ``PIX_PERIOD``
       (7.005 ns unless set), the report prints it, and ``make r15-shift-ir`` sets 6.734 ns.
       ``power_counts.py`` serves only release 1.4's power record and keeps 7.005 ns.
     - ``make r15-shift-ir`` (PASS: block 14.30 mV of 15.6, partition 1.31 mV of 3.6, as the review's copy)
   * - DR-101
     - The documents still give release 1.3's grade. The Specification gives 142.75 MHz (introduction, section
       1.3), the 285.5 MHz reduced-blanking timing with 80 cycles of horizontal blanking and 64 lines (66,560
       cycles) of vertical blanking (section 1.3), 7.005 ns (sections 2.2 and 2.3), a BIST run of about 143.5 us
       (section 4.8, 138.0 us at 6.734 ns for the bench's 20,499 cycles), 6.795 ns for a ``pix_clk`` path (section
       10.1), 1.4 ns left after an SRAM read of the 7.30 ns available (section 10.2), 3.995, 3.595 and 3.795 ns left
       inside the ports, 3.795 ns for the partition's port register and a maximum delay of 7.0 ns for ``pix_rst_n``
       and ``mbist_start`` (section 10.3). The Interface (``pix_clk`` row) and the integration notes' clock table
       give 142.75 MHz and 7.005 ns.
     - medium
     - Fixed: the Specification's section 2.5 gives both grades and their 1080p120 timings, sections 1.3, 2.2,
       2.3, 4.8, 10.1 to 10.4 give the 148.5 MHz figures beside the others, and the Interface and the integration
       notes name both grades. The review asked for: 148.5 MHz (6.734 ns), lines of 1,100 cycles with 140
       cycles of horizontal blanking and 45 lines (49,500 cycles) of vertical blanking, and the figures that
       follow: 6.524 ns for a ``pix_clk`` path, 7.02 ns available for an SRAM read with 1.17 ns left as planned,
       3.724, 3.324 and 3.524 ns left inside, 3.524 ns for the partition's port register, a maximum delay of
       6.734 ns, and a BIST run of about 138 us. The cycle figures of sections 4 and 5 stay. The largest eye skew
       stays 1,040 cycles, which is 0.95 of a CEA-861 line, so the text must give it in cycles and not as one
       line. The Interface and the integration notes name both grades.
     - none (documents, read after the change)
   * - DR-102
     - Section 10.4 bounds every crossing by one period of the receiving clock, but the constraints bound
       ``pix_clk`` to ``hclk`` by one pixel period (6.734 ns, where ``hclk``'s is 10.0 ns). The constraints are the
       ones the design needs. STATUS[8] is launched one pixel cycle before its solve-done toggle (DR-71), and only a
       bound of at most one pixel period keeps the level from arriving after the toggle. A bound of 10 ns, as the
       text reads, would let the level arrive up to 3.3 ns after it and leave only the toggle's extra stage.
     - low
     - Fixed: section 10.4 states a maximum delay of one pixel period in both directions and one ``hclk`` period
       for ``hresetn`` into its synchronizer.
     - sign-off ``slack`` (release 1.5), the review's crossing probe (request 5.723 ns, acknowledge 5.795 ns,
       start toggle 5.822 ns and snapshot 5.895 ns of slack at the slow corner)
   * - DR-103
     - The top's sign-off ``func`` setup of +0.116 ns (+0.387 ns at 7.005 ns) is a held test input:
       ``scan_in[6]`` to ``u_stripe1/scan_in[2]``, with the 3.0 ns input delay that ``func`` gives the scan inputs.
       The top spends 5.53 ns of that path (the port's 3.0 ns and about 2.5 ns of wire to the partition), where the
       partition's own constraints allow it 3.0 ns. It closes only because the partition's scan input paths are
       short. Release 1.4's partition, whose view gives +0.016 ns on such a path at 7.005 ns, would miss by about
       0.26 ns at this grade. The top's worst real path is the merge's percentile product
       (``u_hist_merge.product_bit[0]`` to ``upper_count[8]``, +0.182 ns flat, +0.453 ns at 7.005 ns).
     - low
     - None for release 1.5, whose layouts are fixed, and listed as open. The partition's budget stays 3.0 ns,
       since at 5.6 ns its own check against the mean clock reads about -0.3 ns (+2.297 ns at 3.0 ns, sign-off),
       where the top through the views and flat timing find the whole path met. A partition laid out for this
       grade must constrain ``scan_in*`` in ``func`` and ``mbist`` with an input delay of at least 5.6 ns.
     - sign-off ``slack`` (release 1.5), the review's flat run (edge +0.304 ns, the top with the views +0.127 ns)
       and port share probe
   * - DR-104
     - One AHB reset of the bench's reset_ahb case is shorter than the minimum of section 6.3 (4 ``hclk`` cycles,
       40 ns). ``hresetn`` falls at a pixel edge and rises on the fourth falling ``hclk`` edge after it, which held
       it for 34.9 ns at 6.734 ns and 30.0 ns at 7.005 ns. Every pixel reset lasts 40 ns or more. The length
       follows the phase of the two clocks, so no run plays the minimum exactly.
     - low
     - The bench is locked. Its next revision lowers ``hresetn`` on a falling ``hclk`` edge in that case, so that
       the pulse lasts exactly 4 cycles, unless section 6.3 is changed to 3 cycles after a run at that length.
     - the review's reset-length probe (bound into the top bench) in reset_both_ahb at both periods
   * - DR-105
     - No bench plays release 1.5's video timing. The top bench plays lines of 1,040 cycles and blankings of at
       most 4,460 cycles, and never a line of 1,100 cycles or a blanking of 45 lines.
     - low
     - None in the design, since every figure of the video path counts pixel cycles and the longer line and
       blanking only add margin (DR-111). Added: ``make r15-cea861`` plays three 1,080-line frames at CEA-861
       timing and compares every output beat with the model. The workload at 1,040-cycle lines carries 5.8% more
       pixels a second than CEA-861 1080p120 at 148.5 MHz, so it stays a conservative load for power.
     - ``make r15-cea861`` (PASS, 12,441,600 beats) and ``make r15-cea861-fault`` (PASS)
   * - DR-106
     - SRAM read and BIST compare at 6.734 ns, slow corner.
     - high
     - Sound as built. The histogram macro's read into ``bin_word`` keeps +0.951 ns in sign-off (+0.939 ns flat)
       and the ``bist_fail`` ports +2.206 ns. In the review's partition run the row macros' reads into
       ``row_word`` keep +1.006 ns and the collar's compare (``odd_stage[1]`` to ``bist_fail[1]``) +1.002 ns.
       The macro's clock arrives 0.30 ns ahead of the capture register, not the 0.5 ns planned, and its derated
       clock to output is 5.571 ns. The SRAM clock pins keep +2.91 ns of pulse width, and the kit's Liberty gives
       no minimum cycle.
     - sign-off ``slack`` of ``signoff/dre_stripe_r15.toml`` in ``func`` and ``mbist``, the review's flat run
   * - DR-107
     - Port budgets at 6.734 ns: the video, BIST status and AHB ports, and the partition's 3.0 ns each way against
       the top's real paths into and out of the partitions.
     - high
     - Sound as built. Measured from each partition's mean clock arrival at the slow corner, the top spends at most
       2.647 ns on an input (``in_data`` of ``u_stripe1``), 2.617 ns on the knots, 2.273 ns on ``rst_n``, 1.991 ns
       on the BIST inputs and 1.617 ns on the histogram inputs, and at most 2.204 ns after an output
       (``out_valid``), so 3.0 ns is still the top's share but for the scan inputs of DR-103. The partition closes
       its ports in 3.524 ns with +1.202 ns (``rst_n`` to a curve clock gate), and the worst functional boundary
       path flat keeps +1.921 ns. The video inputs keep +2.620 ns, the stripe outputs +2.254 ns, ``mbist_done``
       +0.557 ns (+0.663 ns in sign-off, the thinnest output) and AHB +1.218 ns. Hold is release 1.3's (flat
       +0.087 ns at the top, +0.090 ns in the partitions).
     - the review's flat run (PASS in ``func`` and ``mbist`` at both corners), port share probe, sign-off
       ``slack`` of both release 1.5 configurations
   * - DR-108
     - Exceptions and comments that follow the pixel period.
     - medium
     - Sound as built. The only bounds tied to the pixel period are the maximum delays of ``pix_rst_n`` and
       ``mbist_start`` and of both clock crossings, all 6.734 ns in ``func`` and ``mbist``, with comments that say
       one pixel period. The ``hresetn`` bound stays one ``hclk`` period. Neither level has a multicycle path, and
       ``shift`` and ``capture`` are release 1.2's and 1.3's. The real crossing paths take 0.5 to 1.0 ns (5.72 ns
       of slack and more), ``hresetn`` keeps +1.161 ns of its 10.0 ns bound and ``mbist_start`` +2.892 ns. The
       partition's views written at 6.734 ns are byte-equal to release 1.2's, since their arcs do not depend on
       the period.
     - sign-off ``exceptions`` and ``slack`` (release 1.5), the review's crossing probe
   * - DR-109
     - Synchronizer settling at 148.5 MHz.
     - high
     - Sound as built. The six synchronizers on the pixel side (``hresetn``, acknowledge, pending, BIST toggle,
       BIST pin, pixel reset release) settle with at least 5.616 ns beyond clock to output (pending, slow corner),
       0.271 ns less than at 7.005 ns. The 34 on the ``hclk`` side keep at least 8.937 ns, as before. The
       ``sg13g2_sdfrbpq_1`` flop settles with a time constant of about 105 ps at the slow corner (240 ps a decade
       of the input's offset), so the pixel side's MTBF is about 14 times shorter than at 7.005 ns and stays above
       10^10 years a synchronizer, even with the input changing in every ``hclk`` cycle.
     - the review's flat run (slack of each synchronizer's second stage), ngspice at ``mos_ss``, 1.08 V and
       125 C (estimate)
   * - DR-110
     - The handshake and the reset orderings at the new clock ratio (``hclk`` 1.485 pixel cycles).
     - high
     - Sound as built. The copy's check of 4 pixel cycles (26.9 ns) covers ``hresetn``'s way to its synchronizer
       (1.975 ns from the pin, at most 5.0 ns by its bound) and two pixel edges. The BIST start toggle that
       ``hresetn`` clears reaches its synchronizer 2.418 ns after the pin, later than ``hresetn`` itself, so
       ``hclk_up`` falls first whatever the period. Event toggles flip at most once in 8 pixel cycles (53.9 ns,
       over 5 ``hclk`` cycles). The minimum reset of 40 ns is 5.9 pixel cycles, and every pixel reset of the bench
       lasts 40 ns or more. A copy at a start of frame takes about 3 ``hclk`` and 9 pixel cycles.
     - simulator at 6.734 ns: reset_pix, reset_both_ahb, registers, bist_reg, bist_pin and scene_cut_irq (BENCH
       PASS), the review's reset path probe at the slow corner
   * - DR-111
     - The solver and the knot broadcast in 45 lines of blanking and in the 4-line minimum.
     - high
     - Sound as built. The merge, the solver, the broadcast and the distributor's counters all run on
       ``pix_clk``, so the 2,304-cycle budget of section 5.1 holds in cycles. Forty-five lines of 1,100 cycles give
       49,500 cycles, and the 4,160-cycle minimum is unchanged. Arming's 1,100 idle cycles exceed the 140-cycle
       horizontal blanking. Only wall time shrinks, to 28.0 us at the minimum (29.1 us before) and 333 us nominal
       (466 us at 64 lines), which software must meet for a commit to apply at the next start of frame.
     - framing at 6.734 ns (BENCH PASS: a 3,201-cycle blanking broadcasts with 2,013 cycles to spare, a
       1,121-cycle blanking gives a late solve, and a skew of 1,200 cycles no solve)
   * - DR-112
     - RTL, models and benches that assume 7.005 ns.
     - medium
     - Sound as built. The RTL and the models hold no time in ns. Both benches take the period from
       ``+period_ns`` and sign-off gives them the design file's 6.734 ns. Their video timeline counts cycles, and
       their own times in ns (the 40 ns reset) do not follow the period. The BIST run of the bench ended at
       289.45 us at 6.734 ns against 300.90 us at 7.005 ns, so the period was applied. The defaults of 7.005 ns in
       the benches and in ``make bench-simulator`` belong to releases 1.0 to 1.4.
     - simulator at 6.734 ns, 12 of 12 top runs and 12 of 12 partition runs (BENCH PASS)

8 Findings of the Release 1.6 Review
====================================

Release 1.6 is release 1.5 with one RTL repair of four framing faults, the patch ``eco/framing_repair.patch`` on
release 1.5's sources. The row buffer lets the flush steps of a row run on past the next ``in_sol`` (Specification,
sections 3.1 and 5.2). The merge discards all four histograms when their ``hist_done`` flags disagree at a start of
frame (section 4.2), and the partition takes ``hist_clr`` without ``hist_rd`` as that discard (section 3.2). The
distributor owes stripe 1 its start of frame until its first row of the frame (section 4.1), and the window owes
``out_sof`` to the first own position of a later row when the row with ``in_sof`` gives none (Interface, sections
2.2 and 8.1). The review worked from the patch as applied in ``build/r16/source`` at commit ``0c2e2bc``, from release
1.5's RTL, the Specification, the Interface, both testbenches and the chain lists of the release 1.6 layouts. No
release 1.6 timing or sign-off record existed, so the timing of the new paths was not reviewed.

The review ran its own benches in the simulator at 6.734 ns. A row buffer bench plays about 1,100 pairs of rows
with gap patterns and row spacings and checks each row's steps. A partition bench compares rows that meet a flush
tail with the same rows 1,040 cycles apart and plays rows with ``in_sof`` that give no own pixel. A second partition
bench discards the histogram in each state and compares the next frame's bins with a reference frame's. A top bench
runs FRAME_LINES 2, WEIGHT_MIN 0, lines 1,040 cycles apart and 4,300 cycles of blanking plus the eye skew, and counts
the solves, the discards and each output's rows and ``tuser`` by frame. Where a case shows a fault of release 1.5,
the bench ran on release 1.5's RTL as well. The review also ran the top bench's 12 runs, and the partition bench's 12
runs from a copy that holds ``hist_clr`` at 0 while ``hist_rd`` is 0 and counts discards and flush tails. A copy of
the top bench with the same probe ran framing, frame_edges and workload. These benches are not kept in the
repository. Faults and weaknesses come first, then the cases found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covering test or run
   * - DR-113
     - The discard comes 2,048 cycles after the last start of frame that finds the flags mixed, and the later eye's
       start of frame need not find them mixed. If that eye's line 0 then ends before beat 464, its stripe 1 takes the
       start of frame at beat 464 of line 1, up to about 2,560 cycles after the earlier eye's ``tuser`` and so after the
       discard and its clear. That partition counts the frame alone, and the next start of frame finds the flags mixed
       again. With the right eye 1,000 cycles late, a frame without the right ``tuser`` followed by one whose right line
       0 ends on beat 300 left three frames unsolved, where two are expected. The discard came at cycle 19,810,
       partition 3 began counting at 20,269 and was DONE alone at 21,268, and a second discard followed. A skew of 850
       cycles does the same. Skews of 0 and 750 cycles, or the second frame whole, leave two. The Interface's rule (its
       own frame and the next) still holds, because the second frame is itself a framing error, but section 4.2's
       statement that the discard follows every partition's start of that frame does not.
     - low
     - Restart the delay at every start of frame while a discard is pending (load the count on
       ``discard_seen | (frame_seen & discard_pending)``), so that it counts from the later eye's ``tuser``. Every
       partition then starts within about 1,525 cycles of that ``tuser``, and the clear ends about 2,310 cycles after
       it, some 3,850 cycles before the next frame at FRAME_LINES 2. Section 4.2 then says so. A copy of the merge
       with that change solved from the third frame at a skew of 1,000 cycles and left the other cases it ran as they
       were.
     - the review's top bench (skews 0, 750, 850 and 1,000 cycles, with and without the short line 0); on the changed
       copy also the top bench's framing, hist_collide and reset_pix (BENCH PASS); to be added as a top bench run
   * - DR-114
     - No run of either project bench fails on release 1.5's RTL and passes on the repair. The patch changes only RTL.
       The top bench's 12 runs, which pass on release 1.5's RTL (DR-112), pass on the repair too, and its framing run
       plays two discards without telling the repair from release 1.5. The partition bench drives random ``hist_clr``
       while ``hist_rd`` is 0, which is now a discard, so its runs with that noise fail on ``hist_done`` (6 of 6 run by
       the review). With the noise held at 0 all 12 pass, but none plays a discard, and only gaps and margin meet a
       flush tail (four ``in_sol`` in a flush, six steps after them).
     - medium
     - The partition bench holds ``hist_clr`` at 0 while ``hist_rd`` is 0 and keeps the noise on ``hist_addr``. Runs to
       add, each of which fails on release 1.5: at the top, a frame without one eye's ``tuser`` followed by clean
       frames, line 0 ending on beat 300, line 0 ending on beat 483 after arming and in a later frame, and the case of
       DR-113. At the partition, stripe 1 rows 1,024 cycles apart, stripe 0 rows 996 apart compared with the same rows
       1,040 apart, rows with ``in_sof`` that give no own pixel, and a discard in each state followed by a compared
       frame.
     - the review's benches, whose cases fail on release 1.5's RTL (DR-117, DR-120 to DR-122)
   * - DR-115
     - Specification 5.2 says that gaps among a row's first beats stall the reader by up to three cycles more than their
       length, and derives the 13-cycle limit from that. The reader stalls by less than the gaps. In 600 patterns of 1
       to 16 cycles of gaps inside a stripe 1 row, spread over its first 4 to 120 beats, the last step came at most the
       gaps' total less one cycle late, and a single gap of 17 cycles before the row's second beat still left the row
       complete (18 cut it). The limit of 13 cycles holds with 3 cycles in hand, but its derivation does not describe
       the design. The partition bench's margin comment makes the same claim.
     - low
     - Section 5.2 states that a gap stalls the reader by less than its length, so that gaps of up to 16 cycles keep
       every row complete, and that the limit stays 13 cycles to keep 3 in hand.
     - the review's row buffer bench (600 patterns, single gaps of 14 to 18 cycles)
   * - DR-116
     - Three passages do not match the RTL. Specification 3.1 says that the new row's first pixel step comes 4 cycles
       after the ``in_sol`` at the earliest and that at least four flush steps run on. Word 0 is written with the
       ``in_sol``'s beat and read in the next cycle, so that step comes exactly 4 cycles after it unless another
       ``in_sol`` or the BIST guard comes first, and at most four run on (rows 1,020 cycles apart gave 1,020 steps, the
       last 3 cycles after the ``in_sol``). Specification 4.1 and the Interface, section 2.4, give stripe 1's start of
       frame with line 1 when line 0 ends before beat 464, where the flag waits for the first later line that reaches
       beat 464. The state table of Specification 3.2 lists neither the discard nor an ``in_sof`` in COUNTING among the
       ways into CLEAR, and no state's exits list the discard, so a reader of the table alone misses it.
     - low
     - Section 3.1: the first pixel step comes 4 cycles after the ``in_sol``, so up to four flush steps run on. Section
       4.1 and the Interface's short-line row: the first later line that reaches beat 464. Section 3.2: a discard, to
       CLEAR, in every state's exits and among the entries of CLEAR.
     - the review's row buffer bench (spacings 1,020 to 1,027 cycles); ``dre_dist`` and ``dre_hist`` read
   * - DR-117
     - Row completeness with 13 cycles of gaps anywhere in the line, the tail's boundary, rows closer than a line
       period, short rows, the BIST guard and D other than 64.
     - high
     - Sound as built. Within the limit every row was complete, its last step at most in the next ``in_sol``'s own
       cycle. Rows 1,024 cycles apart are complete with the last step 3 cycles after the ``in_sol``, rows 1,023 to 1,020
       apart lose exactly their last steps, and the row after each is complete. Release 1.5's partition cut every stripe
       1 row 1,024 cycles apart at 956 pixels. A short row stops in its pixel steps, so it starts no tail, and the BIST
       guard closes the tail. The tail's position is 992 plus its 5-bit count, which holds for every D of 48 to 64, and
       at D = 48 the boundary moved with the 1,016 steps (complete at 1,016 cycles apart).
     - the review's row buffer bench (488 pairs: one gap of 1 to 13 cycles before beats 1 to 24 with the rest of 13
       before the ``in_sol``, 13-cycle gaps later in the row, 150 random splits of 13 cycles, spacings 1,020 to 1,027,
       and D = 48 in a run of its own), the review's partition bench on both RTLs, the partition bench copy's gaps and
       margin (BENCH PASS)
   * - DR-118
     - A flush tail followed at once by the new row's first step, in the window's entry ring, valid bits and fill, and
       the step flags of tail steps.
     - high
     - Sound as built. The window's entry counter runs on across rows, so the new row's first writes miss the entries
       that the last emissions still search, and the valid bits clear on the edge after the last emission has taken
       them. Stripe 0 rows 996 cycles apart and stripe 1 rows 1,024 apart, where no idle step separates two rows, gave
       every row equal to the same rows 1,040 apart, and rows 1,000 apart were cut at 936 pixels (932 in release 1.5)
       with the next row whole. Tail steps carry the new row's ``step_sof`` and ``step_eof``, which no unit reads on a
       flush step. The histogram takes the frame's end only on a pixel step, the window takes the start of frame only
       with a row's first step and at the first own position, and ``step_last`` ends at the resampler.
     - the review's partition bench (12 rows compared pixel by pixel); ``dre_hist``, ``dre_resample`` and ``dre_window``
       read
   * - DR-119
     - The partition's discard in each state, with updates and clearing writes in flight, in the cycle of an ``in_sof``,
       and the macro's rule against a read and a write of one address.
     - high
     - Sound as built. A discard squashes the update pipeline in its own cycle, and from the next the state is CLEAR and
       port A reads nothing, so the last update and any clearing write land before the fill passes their bins. Discards
       300 cycles into a counted row, in DONE just after 100 clearing reads, in the ``in_sof``'s cycle, and in ARMED and
       then in CLEAR each left the next frame's 256 bins equal to a reference frame's. The frame of the ``in_sof`` was
       not counted, and the discard in CLEAR restarted the 256-cycle clear. The partition bench's noise on ``hist_clr``
       gave 156,262 discards, 52 of them in ARMED, 19 in DONE and 18 with an update or a clearing write in flight, and
       none raised a collision.
     - the review's discard bench (PASS); the partition bench copy with the noise kept (``a_no_collision`` silent in 6
       runs)
   * - DR-120
     - The merge's discard against the faults it must recover from, the 2,048-cycle delay against the eye skew and the
       next frame, a BIST run while it is pending, the merge's start and abort, and a short last line.
     - high
     - Sound as built, but for DR-113. A frame without the left ``tuser`` left that frame and the next unsolved, with
       one discard in the next, and every later frame was solved, where release 1.5 solved none. A frame without the
       right ``tuser`` at a skew of 1,000 cycles gave the same. A discard is pending only after a start of frame, which
       also aborts a running merge, and it bars a start, so it never meets a read-out. A BIST start 500 cycles into the
       delay cleared it, no discard followed, and the first frame after arming was solved. The clear ends about 2,310
       cycles after the last start of frame, and at FRAME_LINES 2 the next frame's first ``tuser`` comes at least 6,159
       cycles after the later eye's. The merge sees the flags one or two registers behind the partitions, so a start of
       frame sees them before its own ``in_sof`` arrives. A merge aborted below the minimum blanking can leave the flags
       mixed at the later eye's ``tuser``, and the discard then falls on histograms that the frame has already lost.
       Line 1 ending on beat 700 left that frame and the next unsolved, as the Interface's short-line row says.
     - the review's top bench; the top bench's framing run (two discards, BENCH PASS)
   * - DR-121
     - Stripe 1's owed start of frame after a short line 0, a disarm, a BIST run or a reset with the flag set, a
       ``tuser`` in mid-line, FRAME_LINES 1 and 2, and frames without ``tuser``.
     - high
     - Sound as built. With the left line 0 ending on beat 300, ``vout1`` carried line 1 with ``tuser`` on its first
       pixel and the frame was solved, where release 1.5 gave ``vout1`` no ``tuser`` and solved no later frame. The flag
       is set only by a forwarded beat 0 of line 0, which is a ``tuser`` beat, and after a reset, a BIST run or a disarm
       forwarding starts again only at a ``tuser``, so a flag left set is set again before stripe 1's next row. A
       ``tuser`` in mid-line restarts line 0 and sets the flag. FRAME_LINES below 2 is taken as 2, and with line 0 short
       the row of line 1 carries both ``in_sof`` and ``in_eof`` and is counted as the frame. A frame without ``tuser``
       forwards nothing.
     - the review's top bench (line 0 ending on beat 300); the top bench's framing run; ``dre_dist`` read
   * - DR-122
     - The owed ``out_sof`` after a row without own pixels, after arming, and across a reset, a BIST run and a frame
       that ends before it is delivered.
     - high
     - Sound as built. A stripe 1 row of 20 beats and a stripe 0 row of 15 beats, each with ``in_sof``, gave ``out_sof``
       on the first pixel of the next row and on no other, and two such rows in turn gave one. At the top, line 0 ending
       on beat 483 in the first frame after arming and in a later frame gave ``vout1`` line 1 with ``tuser`` on its
       first pixel, where release 1.5 gave nothing in the first frame and no ``tuser`` in the later one. The flag is
       reset with the partition. A flag left by a frame that ends before delivery, or by a BIST run, meets only a row
       that carries ``in_sof`` itself, because every forwarded frame starts with such a row on both stripes, so it never
       adds a ``tuser``.
     - the review's partition bench and top bench, on both RTLs
   * - DR-123
     - Reset values, four-state behaviour, scan, clock gating and power of the new flops.
     - medium
     - Sound as built. ``tail_open``, ``tail_step``, ``sof_owed``, both ``north_owed``, ``discard_pending`` and
       ``discard_count`` reset asynchronously, and none of those checked, nor the video outputs or ``irq``, was unknown
       after the reset. All of them are in the chain lists of the release 1.6 layouts, whose chains hold at most 1,067
       flops and are balanced within their groups. The merge's new gate takes ``scan_en`` as test enable and opens in
       reset, like its other gates. It also stays open through a whole BIST run, because ``clear`` is held then, and
       clocks 12 flops for about 20,500 cycles to no effect. An enable of ``clear`` with ``discard_pending`` would close
       it, for a negligible saving.
     - the review's top bench; the chain lists of release 1.6 (``doc/chains/r16``)
   * - DR-124
     - Regression of the functions that the repair does not touch.
     - medium
     - Sound as built. The top bench's 12 runs ended BENCH PASS on the release 1.6 sources with their case folder, and
       the partition bench's 12 runs ended BENCH PASS from the copy that holds ``hist_clr`` at 0 while ``hist_rd`` is 0
       (DR-114). No SRAM assertion failed in any run.
     - simulator at 6.734 ns, 12 of 12 top runs and 12 of 12 partition runs (BENCH PASS)

After the review, the faults were dealt with as follows. The tests are in the patch from commit ``879b1bf`` on.

- DR-113: the merge restarts the discard delay at every start of frame while a discard is pending, as proposed, and
  Specification 4.2 counts the delay from the later eye's ``tuser``. The top bench's framing run holds the case as
  recover_skew_short (right eye 1,000 cycles late). It fails on release 1.5's RTL (35 errors) and on a copy of the
  repair without the restart (9 errors, frame 3 not solved), and passes on the repair.
- DR-114: the partition bench holds ``hist_clr`` at 0 while ``hist_rd`` is 0. The top bench's framing run plays
  gap_budget, five recovery cases, short_first_line and three first-row cases, and the partition bench's gaps,
  margin and histogram runs play row_tail, row_tail_long, first_row and discard. Every one of these fails on release
  1.5's RTL and passes on the repair, and each bench keeps its 12 runs.
- DR-115 and DR-116: Specification 3.1, 3.2, 4.1 and 5.2 and Interface 2.4 say what the RTL does (commit
  ``0bb97e4``), and the state table of section 3.2 names the discard in its CLEAR row. The clock gate of DR-123
  was not changed.
