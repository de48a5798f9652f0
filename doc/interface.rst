======================================
Disparity Retargeting Engine Interface
======================================

``dre_top`` is reached through two AXI4-Stream video inputs, four stripe outputs, an AHB-Lite slave with one
interrupt, three clocks, two resets and the test pins. This document gives what is seen at those ports and at the
registers, the outcome wherever two requests meet on one address or resource, and the ports of the partition
``dre_stripe``. The algorithms that produce the output pixels and the knots, the frame timing limits and the reset
lengths are given in the Disparity Retargeting Engine Specification, cited below as the Specification.


1 Top-Level Ports
=================

The top-level ports are listed below. Ports on ``pix_clk`` are sampled and driven on its rising edge, and likewise
for ``hclk``. ``<k>`` stands for 0 to 3, one port for each stripe output.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Name
     - Dir.
     - Width
     - Clock
     - Description
   * - ``vin_l_tdata``
     - in
     - 64
     - ``pix_clk``
     - left-eye beat, two pixels, lower pixel in [31:0]
   * - ``vin_l_tvalid``
     - in
     - 1
     - ``pix_clk``
     - beat valid
   * - ``vin_l_tuser``
     - in
     - 1
     - ``pix_clk``
     - start of frame, with beat 0 of line 0
   * - ``vin_l_tlast``
     - in
     - 1
     - ``pix_clk``
     - end of line, with beat 959
   * - ``vin_r_tdata``
     - in
     - 64
     - ``pix_clk``
     - right-eye beat, as ``vin_l_tdata``
   * - ``vin_r_tvalid``
     - in
     - 1
     - ``pix_clk``
     - as ``vin_l_tvalid``
   * - ``vin_r_tuser``
     - in
     - 1
     - ``pix_clk``
     - as ``vin_l_tuser``
   * - ``vin_r_tlast``
     - in
     - 1
     - ``pix_clk``
     - as ``vin_l_tlast``
   * - ``vout<k>_tdata``
     - out
     - 24
     - ``pix_clk``
     - RGB of stripe k's output pixel (R in [23:16], G in [15:8], B in [7:0])
   * - ``vout<k>_tvalid``
     - out
     - 1
     - ``pix_clk``
     - output pixel valid
   * - ``vout<k>_tuser``
     - out
     - 1
     - ``pix_clk``
     - first pixel that the output carries in the frame
   * - ``vout<k>_tlast``
     - out
     - 1
     - ``pix_clk``
     - 960th pixel of a row
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - always 1 (zero wait states)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high level
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 142.75 MHz, or 148.5 MHz at the faster speed grade
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 100 MHz, asynchronous to ``pix_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 100 MHz, used in ``shift`` and ``capture`` only
   * - ``pix_rst_n``
     - in
     - 1
     - async.
     - pixel-domain reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan enable, gated by ``test_mode`` inside
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk<g>``
     - chain inputs, [4k+3:4k] for u_stripe<k>, [19:16] for the top
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk<g>``
     - chain outputs, numbered as ``scan_in``, 0 while ``test_mode`` is 0
   * - ``mbist_start``
     - in
     - 1
     - async.
     - BIST start on a rising edge, synchronized to ``pix_clk``
   * - ``mbist_done``
     - out
     - 1
     - ``pix_clk``
     - BIST run ended
   * - ``mbist_fail``
     - out
     - 1
     - ``pix_clk``
     - BIST found a fault, meaningful while ``mbist_done`` is 1

Stripe output k comes from ``u_stripe<k>``: 0 is the left eye's stripe 0 (pixels 0 to 959), 1 the left eye's
stripe 1 (pixels 960 to 1,919), 2 and 3 the same for the right eye. The port budgets are in the Specification,
section 10.3, and the pin order in section 8.4.


2 Video Streams
===============

2.1 Input
---------

A beat is taken on every ``pix_clk`` edge at which ``tvalid`` is 1. There is no ``tready``, so a beat that the
engine does not take is lost. ``tdata``, ``tuser`` and ``tlast`` are sampled only with ``tvalid``. A line is 960
beats with ``tlast`` on beat 959, and a frame is FRAME_LINES lines with ``tuser`` on beat 0 of line 0. The minimum
line period, the allowed gaps in ``tvalid``, the minimum vertical blanking and the largest eye skew are given in the
Specification, section 5. Beats are taken only while the distributor is armed (section 2.3).

2.2 Output
----------

Each output carries its stripe's pixels in position order, 960 a row, one row for each input line, with ``tlast``
on the 960th pixel and ``tuser`` on the first pixel that the output carries in the frame. ``tdata``, ``tuser`` and
``tlast`` are meaningful only while ``tvalid`` is 1. With gap-free input, each row's 960 pixels leave on consecutive
cycles and begin a fixed number of cycles after beat 0 of the eye's line, at most 1,120 cycles (the Specification,
section 11).
The pixel values are those of the Specification, sections 3 and 4, for the curve in the partition's working bank.
A partition takes a new curve only at its start of frame, so every row of one output frame uses one curve.

While the distributor is disarmed by a reset or a BIST run, every ``tvalid`` is 0. A row in progress when a BIST
run starts is cut without ``tlast``. Output resumes with the frame at which the distributor arms, on the pixel that
carries its ``tuser``.

2.3 Arming
----------

After a pixel reset and after a BIST run the distributor forwards nothing until it is armed. It arms once both eyes
have had ``tvalid`` at 0 together for 1,100 consecutive ``pix_clk`` cycles, counted from the cycle in which every
partition has left reset and no BIST run is in progress. It then takes each eye from that eye's next ``tuser`` beat.
Beats before it are dropped and not flagged. The 1,100-cycle window can only fall in a vertical blanking that both
eyes share (or while no video arrives), so both eyes start in the same frame, and it also covers the 256-cycle
histogram clear. A reset or a BIST start disarms it again.

2.4 Framing Errors
------------------

While armed, the distributor checks each eye's framing. Every framing error sets that eye's STATUS bit (6 left,
7 right) and IRQ_STATUS bit 2. The cases and their outcomes are listed below. In every case the knots in use are
kept over the frames without a solve, and the lines after the recovery point are output correctly. No case leaves
more than its own frame and the next one unsolved (the next two when both eyes have errors in that frame), and every
later frame without a framing error is solved.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - ``tlast`` on a beat other than 959 (short line)
     - error. The next beat is beat 0 of the next line. The line's rows are cut on the stripes it reached, and the
       line still counts, so the frame stays in step and is solved from the beats received. When line 0 ends
       before beat 464, stripe 1 starts the frame with its first later row. A short last line leaves that frame and
       the next unsolved, as a missing ``tlast`` does.
   * - ``tlast`` missing on beat 959
     - beats past 959 are dropped and flagged until the next ``tlast``, so the following line is lost. The line
       count falls one behind, the frame never reaches ``in_eof``, and neither it nor the next frame is solved.
   * - ``tuser`` on a beat other than beat 0
     - error. The counters restart with that beat as beat 0 of line 0, and a new frame starts. The interrupted row
       is cut, and the frame that was being counted is discarded, as is the new one.
   * - ``tuser`` missing, or more than FRAME_LINES lines
     - the lines after line FRAME_LINES - 1 are dropped and flagged until the next ``tuser``. A frame without
       ``tuser`` is lost in full. The eye resumes at its next ``tuser``.
   * - fewer than FRAME_LINES lines before a ``tuser``
     - not flagged. The frame never reaches ``in_eof``, and neither it nor the next frame is solved.
   * - gaps in ``tvalid`` within a line
     - not an error, within the limit of the Specification, section 5.2

A frame that is not solved does not raise the skipped or late interrupt, because its histograms never reach the
merge.


3 AHB-Lite Slave
================

The register file is a 32-bit AHB-Lite slave on ``hclk``. A transfer is taken in the cycle in which ``ahb_hsel``
and ``ahb_hready`` are 1 and ``ahb_htrans`` is NONSEQ (2) or SEQ (3). IDLE and BUSY transfers have no effect. Bursts
are treated as a sequence of single transfers. The slave has the behaviour listed below.

- Zero wait states. ``ahb_hreadyout`` is always 1, during reset too.
- Every response is OKAY (``ahb_hresp`` = 0).
- The address is decoded on ``ahb_haddr[11:2]``. ``ahb_haddr[1:0]`` is ignored.
- A write is performed at the end of its data phase, only if ``ahb_hsize`` is 2 (32 bits). A write of any other
  size is ignored.
- A read of any size returns the whole word on ``ahb_hrdata`` in its data phase.
- An unmapped address reads 0 and ignores writes. Reserved bits read 0, and writes to them and to read-only
  registers are ignored.
- A read in the transfer after a write to the same register returns the value after that write.


4 Registers
===========

4.1 Register Map
----------------

The registers are listed below. Every register is a 32-bit word. The reset values hold after both resets, and
section 6 states which reset clears which field.

======  ============  ======  ===========
Offset  Name          Access  Reset value
======  ============  ======  ===========
0x000   ID            RO      0x44524501
0x004   CTRL          RW      0x00000001
0x008   STATUS        RO      0x00000000
0x00C   IRQ_STATUS    W1C     0x00000000
0x010   IRQ_ENABLE    RW      0x00000000
0x020   COMFORT       RW      0x000028D8
0x024   PERCENTILE    RW      0x00FB0005
0x028   SHAPE         RW      0x02400010
0x02C   WEIGHT_MIN    RW      0x00000010
0x030   BIST_RESULT   RO      0x00000000
0x034   FRAME_COUNT   RO      0x00000000
0x038   FRAME_LINES   RW      0x00000438
======  ============  ======  ===========

4.2 Register Fields
-------------------

The fields are listed below. Disparities are in quarter pixels, and knot slopes in sixteenths of a pixel for each
8-code segment. The configuration fields (marked C) reach the pixel domain only through a commit (section 4.3).

.. list-table::
   :header-rows: 1
   :widths: 15 9 15 9 9 43

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ID
     - [31:0]
     - ID
     - RO
     - 0x44524501
     - identifies the block
   * - CTRL
     - [0]
     - SOLVE_EN (C)
     - RW
     - 1
     - 0 skips every solve
   * - CTRL
     - [8]
     - COMMIT
     - RW
     - 0
     - writing 1 commits the configuration. Reads 1 while a commit is pending, as STATUS[0]. Writing 0 has no
       effect.
   * - CTRL
     - [16]
     - BIST_START
     - WO
     - 0
     - writing 1 starts a BIST run (section 5). Reads 0.
   * - STATUS
     - [0]
     - copy pending
     - RO
     - 0
     - 1 from a commit until the copy that carries its snapshot has completed
   * - STATUS
     - [1]
     - BIST running
     - RO
     - 0
     - a run is in progress
   * - STATUS
     - [2]
     - BIST done
     - RO
     - 0
     - as ``mbist_done``
   * - STATUS
     - [3]
     - BIST fail
     - RO
     - 0
     - as ``mbist_fail``
   * - STATUS
     - [4]
     - last solve skipped
     - RO
     - 0
     - the most recent solve was skipped (the Specification, section 4.3, step 1). Each solve sets or clears
       bits 4 and 5.
   * - STATUS
     - [5]
     - last solve late
     - RO
     - 0
     - the most recent solve was abandoned because a ``tuser`` came before its broadcast
   * - STATUS
     - [6]
     - framing error left
     - RO
     - 0
     - set by a framing error of the left eye, cleared by writing 1 to IRQ_STATUS[2]
   * - STATUS
     - [7]
     - framing error right
     - RO
     - 0
     - as bit 6 for the right eye
   * - STATUS
     - [8]
     - last broadcast a cut
     - RO
     - 0
     - the most recent solve that broadcast was a scene cut (the Specification, section 4.4.1). Cleared by a BIST
       start. Release 1.1 and later.
   * - IRQ_STATUS
     - [0]
     - solve done
     - W1C
     - 0
     - a solve's knot set was broadcast
   * - IRQ_STATUS
     - [1]
     - solve skipped or late
     - W1C
     - 0
     - a solve was skipped or abandoned
   * - IRQ_STATUS
     - [2]
     - framing error
     - W1C
     - 0
     - a framing error on either eye. Writing 1 also clears STATUS[7:6].
   * - IRQ_STATUS
     - [3]
     - BIST done
     - W1C
     - 0
     - a BIST run ended
   * - IRQ_STATUS
     - [4]
     - scene cut
     - W1C
     - 0
     - a solve's knot set was broadcast, and the solve was a scene cut (the Specification, section 4.4.1). Release
       1.3 and later.
   * - IRQ_ENABLE
     - [3:0]
     - enables
     - RW
     - 0
     - one enable for each of IRQ_STATUS[3:0]
   * - IRQ_ENABLE
     - [4]
     - scene-cut enable
     - RW
     - 0
     - enable of IRQ_STATUS[4]. Release 1.3 and later. ID is unchanged, and earlier releases read this bit as 0
       whatever is written.
   * - COMFORT
     - [7:0]
     - CMIN (C)
     - RW
     - 0xD8
     - comfort minimum, signed (-40, that is -10 pixels)
   * - COMFORT
     - [15:8]
     - CMAX (C)
     - RW
     - 0x28
     - comfort maximum, signed (40). CMIN > CMAX skips every solve.
   * - COMFORT
     - [23:16]
     - CUT_THR (C)
     - RW
     - 0
     - scene-cut threshold, unsigned. A solve whose low or high percentile moves by more than this from the last
       broadcast solve's takes its targets at once (the Specification, section 4.4.1). 0 and 255 detect no cut.
       Release 1.1 and later. ID is unchanged, and release 1.0 reads this field as 0 whatever is written, so
       software tells the releases apart by writing it and reading it back.
   * - PERCENTILE
     - [7:0]
     - PCT_LO (C)
     - RW
     - 5
     - low percentile in 1/256
   * - PERCENTILE
     - [24:16]
     - PCT_HI (C)
     - RW
     - 251
     - high percentile in 1/256, 0 to 256. Above 256 the high bin is 255.
   * - SHAPE
     - [7:0]
     - RANGE_MIN (C)
     - RW
     - 16
     - minimum disparity range, 0 taken as 1
   * - SHAPE
     - [14:8]
     - SLOPE_MIN (C)
     - RW
     - 0
     - minimum knot slope (identity 32)
   * - SHAPE
     - [22:16]
     - SLOPE_MAX (C)
     - RW
     - 64
     - maximum knot slope. SLOPE_MIN > SLOPE_MAX turns the slope clip off.
   * - SHAPE
     - [25:24]
     - FILTER_SHIFT (C)
     - RW
     - 2
     - temporal filter shift a
   * - WEIGHT_MIN
     - [15:0]
     - WEIGHT_MIN (C)
     - RW
     - 16
     - a frame with (T >> 8) below this is skipped
   * - BIST_RESULT
     - [19:0]
     - fail flags
     - RO
     - 0
     - bit 5k + j for partition k and SRAM j (0 bank 0 even, 1 bank 0 odd, 2 bank 1 even, 3 bank 1 odd,
       4 histogram). Cleared at the start of a run and by a pixel reset, final while STATUS[2] is 1.
   * - FRAME_COUNT
     - [15:0]
     - count
     - RO
     - 0
     - solves broadcast since the AHB reset, wrapping
   * - FRAME_LINES
     - [10:0]
     - FRAME_LINES (C)
     - RW
     - 1080
     - active lines a frame, values below 2 taken as 2

4.3 Configuration Commit and Copy
---------------------------------

A write to a configuration register changes only that register, which reads back the written value at once. The
pixel domain uses only its own copy, which is loaded from a snapshot in the following way.

1. Commit. A write to CTRL with COMMIT = 1 copies all the C fields (the SOLVE_EN of that same write included) into
   the snapshot at the end of its data phase. If a copy is in progress at that time, the commit is pending instead,
   and the snapshot is taken when that copy ends, with the register values of that moment. Several commits during
   one copy give one snapshot.
2. Request. The pixel domain requests a copy at the first ``tuser`` beat of either eye, taken or not, after it has
   seen a commit, at once after its own reset, and at the first ``tuser`` after it has seen ``hresetn`` asserted,
   the copy then waiting for the release. A copy that a ``tuser`` requests up to 2 ``pix_clk`` cycles before
   ``hresetn`` falls may also wait for the release, and then carries the reset configuration. The ``hclk`` side
   holds the snapshot still while the request is up.
3. Capture and apply. The pixel side captures the snapshot into a staging register. It applies it only if the
   synchronized ``hresetn`` stays high for 4 ``pix_clk`` cycles after the capture. Otherwise it discards it, keeps
   its previous configuration and requests again by the AHB-reset rule of step 2.

A configuration applies from a frame when that frame's ``in_eof`` uses its FRAME_LINES and the solve after the
frame uses its solver fields. A commit whose write completes 5 or more ``pix_clk`` cycles before a ``tuser``
applies from the frame that this ``tuser`` starts, for both eyes. A commit whose write completes more than 3
``pix_clk`` cycles plus 3 ``hclk`` cycles after the ``tuser`` applies from the next frame. Between the two, the
frame is free. With skewed eyes, the ``tuser`` of this rule is the later eye's. COMMIT and STATUS[0] read 1 from the
commit until the ``hclk`` side sees the request of the copy that carries its snapshot fall.

4.4 Interrupts
--------------

The pixel domain's events (solve done, solve skipped or late, framing error, BIST done) cross to ``hclk`` as
toggles, so none is lost or repeated, except as stated for the resets in section 6. An event sets its IRQ_STATUS
bit. In release 1.3 and later, a solve-done event whose broadcast was a scene cut also sets IRQ_STATUS[4]. These are
the solves after which STATUS[8] reads 1. Skipped and late solves do not broadcast and do not set bit 4, and neither
does a reset or a BIST start, which clears STATUS[8]. Writing 1 clears a bit, and an event in the same cycle as the
clearing write leaves the bit set. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE over bits 4:0 (bits 3:0 before
release 1.3), registered, so it follows a change of either register one ``hclk`` cycle later.


5 Memory BIST
=============

A BIST run tests all 20 SRAMs with March C- (the Specification, section 4.8). It runs with ``test_mode`` at 0 and
the functional clocks (mode ``mbist``) and is started in either of the following ways.

- A write of 1 to CTRL.BIST_START, which crosses to the pixel domain as a toggle.
- A rising edge of ``mbist_start``, which is synchronized to ``pix_clk``. The pin must stay high for at least 3
  ``pix_clk`` cycles and low for at least 3 before the next rising edge. A pin held high through the end of a pixel
  reset does not start a run.

Each start seen when no run is in progress begins one run. A start that arrives while a run is in progress is
ignored, and so is one that arrives in the same cycle as the start that begins a run, so a register start and a pin
start together give one run. A start during video disarms the distributor at once (section 2.2) and abandons any
merge, solve or broadcast in progress without an event.

``mbist_done`` and STATUS[2] rise within 21,000 ``pix_clk`` cycles of the start (a run takes about 20,490) and stay
1 until the next start. ``mbist_fail`` and STATUS[3] are the OR of the 20 fail flags, meaningful while
``mbist_done`` is 1, and BIST_RESULT holds the flags. IRQ_STATUS[3] is set when a run ends. After a run the
histograms are cleared, the identity curve is broadcast and the distributor arms by the rule of section 2.3.


6 Resets
========

The minimum length of each reset is given in the Specification, section 6.3. While a domain is in reset none of
its ports takes a transfer.

6.1 Pixel Reset Alone
---------------------

While ``pix_rst_n`` is 0 and ``hresetn`` is 1:

- Every ``vout<k>_tvalid``, ``mbist_done`` and ``mbist_fail`` is 0 from the assertion on, and the video inputs are
  ignored.
- The AHB slave works as usual and every register keeps its value, but STATUS[5:1], STATUS[8] and BIST_RESULT read 0. A BIST
  run in progress ends without a done event. An event that would have crossed is not raised.
- A configuration handshake in progress is abandoned by both sides.

After the release the pixel domain requests a copy of the snapshot at once (this copy also completes a pending
commit), the working and shadow knot banks are at the identity, the histograms are cleared, and the video arms by
the rule of section 2.3. A BIST_START write within 4 ``hclk`` cycles of either edge of the pixel reset may
start a run after the release or be ignored (the order is free). Outside that window a write during the reset is
ignored.

6.2 AHB Reset Alone
-------------------

While ``hresetn`` is 0 and ``pix_rst_n`` is 1:

- ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY, every transfer is ignored and ``irq`` is 0.
- Every register of the ``hclk`` domain returns to its reset value, the snapshot, IRQ_STATUS, FRAME_COUNT and
  STATUS[7:6] included. STATUS[5:1], STATUS[8] and BIST_RESULT keep showing the pixel domain's state.
- The video path keeps running on the configuration that the pixel domain holds, and solves and BIST runs go on.
  An event raised while ``hresetn`` is 0, or within 4 ``pix_clk`` cycles of either of its edges, can be lost, and
  no event is reported twice or falsely after the release.
- A configuration copy that the reset overlaps is discarded by the rule of section 4.3, so the pixel domain never
  applies a mixed configuration.

After the release the pixel domain copies the reset configuration by the rule of section 4.3, step 2. A
BIST_START write that completes within 2 ``hclk`` cycles before ``hresetn`` falls may start a run or not.

6.3 Both Resets
---------------

Both resets together return the block to its power-on state. Their releases may come in either order. The pixel
domain then runs on the reset configuration, the knots are at the identity and the video arms by the rule of
section 2.3.

6.4 First Access After Each Reset
---------------------------------

The first accesses after each reset have the outcomes listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Access
     - Outcome
   * - AHB transfer whose address phase is in the first ``hclk`` cycle with ``hresetn`` at 1
     - taken, read or write, with the register values of the reset
   * - AHB transfer in the first cycle after a pixel reset
     - taken as usual (the ``hclk`` domain was not reset)
   * - video beat after a pixel reset or a BIST run
     - taken only after arming (section 2.3), starting with a ``tuser`` beat
   * - BIST start in the first ``pix_clk`` cycle after the pixel domain leaves reset
     - begins a run (a register start written after the window of section 6.1, or a new rising edge of the pin)


7 Where Requests Meet
=====================

The outcomes where two requests meet on one address or resource are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - write to a configuration register, and a commit
     - a write in an earlier transfer is in the snapshot, a write in a later transfer is not (it waits for the
       next commit), unless that commit is pending, when the snapshot takes the values at the end of the copy
   * - commit, and a copy in progress
     - the commit is pending, and its snapshot is taken when the copy ends. The copy is in progress from 3
       ``pix_clk`` cycles plus 3 ``hclk`` cycles after the ``tuser`` that requests it.
   * - commit, and a start of frame
     - the frame it applies from is given in section 4.3
   * - commit, and a pixel reset
     - the copy after the pixel reset carries the snapshot and completes the commit
   * - AHB reset, and a configuration copy
     - the captured copy is discarded, the old configuration is kept, and the reset configuration is copied by
       the rule of section 4.3, step 2
   * - pixel reset, and a configuration copy
     - the handshake is abandoned, and a new copy follows the release at once
   * - event setting an IRQ_STATUS bit, and a write of 1 clearing it, in one cycle
     - the bit stays set (STATUS[7:6] alike for a framing error)
   * - BIST start from CTRL and from ``mbist_start`` together
     - one run
   * - BIST start while a run is in progress
     - ignored
   * - BIST start during video
     - the distributor is disarmed, rows in progress are cut, and a merge, solve or broadcast in progress is
       abandoned without an event
   * - BIST start during a pixel reset
     - ignored, except in the window of section 6.1
   * - BIST start within four ``pix_clk`` cycles after knot 31 of a solve that was a scene cut (release 1.3 and
       later)
     - IRQ_STATUS[0] is set, and IRQ_STATUS[4] may stay clear, since the start clears STATUS[8] before the level
       has crossed to ``hclk``
   * - merge, and a ``tuser`` of either eye before the broadcast starts
     - the solve is abandoned, STATUS[5] and IRQ_STATUS[1] are set, and the knots and filter state are unchanged
   * - knot broadcast, and a ``tuser`` after the broadcast starts
     - the broadcast completes. Each partition copies the set at its next ``in_sof`` after knot 31. A partition
       whose ``in_sof`` comes before knot 31 keeps its curve for that frame and takes the set at the following one.
       This can happen only below the minimum vertical blanking or beyond the largest eye skew.
   * - knot 31, and ``in_sof``, at a partition's ports in one cycle
     - the set is copied at the following ``in_sof``
   * - knot writes, and a commit not yet copied
     - the copy at the next ``in_sof`` takes the shadow bank as it is then, which mixes two sets only when two
       broadcasts fall within one frame, that is below the minimum vertical blanking
   * - histogram read-out, and the frame's last updates
     - ``hist_done`` rises only after the last own pixel's update has been written into the SRAM, so every read
       sees every update. No update happens in DONE.
   * - histogram read-out, and ``in_sof``
     - the merge stops at the ``tuser``, before the ``in_sof`` reaches the partitions, and the solve is abandoned
       as late. Each partition goes to CLEAR and ``hist_done`` falls.
   * - histogram update, and a read of the same bin in one cycle
     - the read is suppressed and the value in flight is forwarded
   * - two pixels with one window target
     - the larger stored disparity stays, and on a tie the earlier pixel stays
   * - hole fill, with both candidates at equal disparity
     - the left candidate fills the hole
   * - AHB read, and a status change in one cycle
     - the old or the new value (free)


8 Partition Ports
=================

8.1 Port List
-------------

The partition ``dre_stripe`` has the ports listed below, all on its east edge and all registered inside. Every port
but ``rst_n`` and the static ``cfg_`` inputs is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Name
     - Dir.
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``pix_clk`` in ``func`` and ``mbist``, the group's scan clock in ``shift`` and ``capture``
   * - ``rst_n``
     - in
     - 1
     - asynchronous assertion, release synchronous to ``clk`` (released by the top)
   * - ``cfg_eye``
     - in
     - 1
     - 0 left, 1 right, tied by the top
   * - ``cfg_stripe``
     - in
     - 1
     - stripe 0 or 1, tied by the top
   * - ``in_data``
     - in
     - 64
     - beat
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_sof``
     - in
     - 1
     - with the stripe's first beat of a frame
   * - ``in_sol``
     - in
     - 1
     - with each stripe row's first beat (also with ``in_sof``)
   * - ``in_eol``
     - in
     - 1
     - with each stripe row's last beat (stripe beat 495)
   * - ``in_eof``
     - in
     - 1
     - with the ``in_eol`` of line FRAME_LINES - 1
   * - ``out_data``
     - out
     - 24
     - RGB of the output pixel
   * - ``out_valid``
     - out
     - 1
     - output pixel valid
   * - ``out_sof``
     - out
     - 1
     - first output pixel of the frame, on a later row when the row with ``in_sof`` gives none
   * - ``out_eol``
     - out
     - 1
     - 960th output pixel of a row
   * - ``hist_done``
     - out
     - 1
     - the frame's histogram is complete and unread (state DONE)
   * - ``hist_rd``
     - in
     - 1
     - read bin ``hist_addr``
   * - ``hist_clr``
     - in
     - 1
     - with ``hist_rd``, clear the bin after reading it. Without ``hist_rd``, discard the histogram.
   * - ``hist_addr``
     - in
     - 8
     - bin address, d + 128 (d with bit 7 inverted)
   * - ``hist_data``
     - out
     - 32
     - bin contents
   * - ``hist_valid``
     - out
     - 1
     - ``hist_data`` valid, 4 cycles after a ``hist_rd`` taken in DONE
   * - ``knot_we``
     - in
     - 1
     - write a knot into the shadow bank
   * - ``knot_addr``
     - in
     - 5
     - knot index, 31 commits
   * - ``knot_data``
     - in
     - 10
     - knot value, signed, sixteenths of a pixel
   * - ``bist_sel``
     - in
     - 1
     - BIST select, registered, drives the macros' BIST enables
   * - ``bist_we``
     - in
     - 1
     - march write
   * - ``bist_re``
     - in
     - 1
     - march read
   * - ``bist_addr``
     - in
     - 8
     - march address
   * - ``bist_bg``
     - in
     - 1
     - data background, 0 solid, 1 checkerboard
   * - ``bist_inv``
     - in
     - 1
     - inverts the background
   * - ``bist_cmp``
     - in
     - 1
     - compare the data of the read issued with it
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 5
     - sticky fail flags, [3:0] bank 0 even, bank 0 odd, bank 1 even, bank 1 odd, [4] histogram
   * - ``test_mode``
     - in
     - 1
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - 1
     - scan enable, already gated by ``test_mode``
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, driven 0 until stitching

8.2 Partition Behaviour
-----------------------

The flags on the input bus qualify beats with ``in_valid`` at 1. ``in_sol`` starts a row and restarts the reader
even if the previous row was short. Each row gives 960 output pixels in position order, which begin a fixed number
of cycles after ``in_sol`` and leave on consecutive cycles when the row's beats have no gaps.

``hist_rd`` acts only while ``hist_done`` is 1. It returns ``hist_data`` with ``hist_valid`` 4 cycles later, and
with ``hist_clr`` it writes 0 to the bin after reading it. Reading bin 255 with ``hist_clr`` ends the read-out and
drops ``hist_done``. In any other state ``hist_rd`` is ignored, with no ``hist_valid`` and no write.

``hist_clr`` at 1 with ``hist_rd`` at 0 discards the histogram in any state. The histogram drops what it has counted,
spends 256 cycles in CLEAR and counts from the first ``in_sof`` after that.

A knot write lands in the shadow bank. The write of knot 31 commits, and the whole shadow bank is copied into the
working bank at the next ``in_sof``. Both banks reset to the identity.

While ``bist_sel`` (registered) is 1, or in the guard cycle on either side of its change, the functional SRAM
enables are off. The march operations are applied one a cycle, and a mismatch sets the sticky flag 4 cycles after
``bist_cmp``. ``bist_clear`` clears the flags.

While ``rst_n`` is 0 no port takes a transfer, and the outputs ``out_valid``, ``hist_done``, ``hist_valid`` and
``bist_fail`` are 0. After the release the histogram spends 256 cycles in CLEAR and counts from the first
``in_sof`` after that. A knot write is taken from the first cycle after the release.
