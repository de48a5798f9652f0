==========================================
Disparity Retargeting Engine Specification
==========================================

The disparity retargeting engine (DRE) takes both eyes of 1080p120 stereo video, in which every pixel carries a
signed disparity, remaps the scene's disparity range into the viewer's comfort zone and re-renders both views. Each
eye is cut into two half-width stripes that overlap by 32 pixels, and each of the four stripes is warped by one copy
of the partition ``dre_stripe``. The top level ``dre_top`` holds the stripe distributor, the histogram merge, the
curve solver, the knot broadcast, the memory BIST controller, the AHB-Lite register file and the test clock
generator. The design is built in IHP SG13G2 for a 142.75 MHz pixel clock, and in a 148.5 MHz speed grade (section
2.5), with about 81,000 cells and 20 SRAMs as placed.

What is seen at the ports and registers, including every outcome where requests meet, is given in the Disparity
Retargeting Engine Interface. This document gives the algorithms, the clocking, the floorplan and the budgets.


1 Function and Rates
====================

1.1 Pixel Format
----------------

Video enters on two 64-bit AXI4-Stream ports, one for each eye, with two pixels in each beat and no backpressure.
The lower pixel of a beat is in [31:0] and the upper one in [63:32]. The fields of a pixel are listed below.

=======  =====================================================================
Bits     Field
=======  =====================================================================
[31:24]  disparity d, signed, in quarter pixels (-128 to 127)
[23:16]  R
[15:8]   G
[7:0]    B
=======  =====================================================================

A disparity of -128 is -32.0 pixels and 127 is +31.75 pixels. A larger disparity is nearer to the viewer. Each of
the four output streams carries one 24-bit RGB pixel in each beat.

1.2 Stripes
-----------

Partitions ``u_stripe0`` and ``u_stripe1`` take stripes 0 and 1 of the left eye (``vin_l``), ``u_stripe2`` and
``u_stripe3`` those of the right eye (``vin_r``), and ``u_stripe<k>`` drives ``vout<k>``. The stripe-local index x
counts a stripe's pixels from 0 to 991. The split is given in the table below.

======  ===========  ==============  ==========  ===============
Stripe  Eye beats    Eye pixels      Own x       Output pixels
======  ===========  ==============  ==========  ===============
0       0 to 495     0 to 991        0 to 959    0 to 959
1       464 to 959   928 to 1,919    32 to 991   960 to 1,919
======  ===========  ==============  ==========  ===============

Only a stripe's own pixels are counted in its histogram and sent out. The other 32 pixels (the overlap) feed the
resampling and the hole fill near the stripe's inner edge, which is why a stripe's output matches that of a
full-width engine (section 3.7).

1.3 Line and Frame Figures
--------------------------

The line and frame figures that the design is built for are listed below for the 142.75 MHz grade. The pixel clock
is half the reduced-blanking pixel rate of 1080p120 (2,080 by 1,144 pixel times at 120 Hz, 285.5 MHz), so each
input stream carries two pixels a cycle and each partition warps one. The 148.5 MHz grade keeps every minimum and
maximum in cycles, and its CEA-861 timing is given in section 2.5.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Pixel clock
     - 142.75 MHz (7.005 ns)
   * - Line period
     - 1,040 cycles nominal, also the minimum (section 5.2)
   * - Active beats per eye and line
     - 960, gap-free, ``tlast`` on beat 959
   * - Horizontal blanking
     - 80 cycles nominal
   * - Frame
     - 1,080 active lines (register FRAME_LINES) of 1,144, so vertical blanking is 64 lines (66,560 cycles) nominal
   * - Minimum vertical blanking
     - 4 lines, 4,160 cycles (section 5.1)
   * - Largest eye skew
     - 1,040 cycles (section 5.3)
   * - Partition step rate
     - one step a cycle, 992 + D/2 steps a stripe row (1,024 at D = 64)
   * - Output
     - 960 pixels a stripe row, on consecutive cycles when the input is gap-free
   * - Latency
     - at most 1,120 cycles from beat 0 of an eye's line to the first output pixel of each of its stripes

D is the parameter ``WINDOW_DEPTH``, a multiple of 8, set once in the RTL package and used by both levels. D is 64.
The largest disparity change the engine applies is D/2 pixels in either direction, 32 pixels at D = 64.


2 Levels, Clocks and Modes
==========================

2.1 Levels
----------

The design has two levels, listed below. The four partitions are identical. Their eye and stripe arrive on static
``cfg_eye`` and ``cfg_stripe`` inputs that the top ties.

=========  ==========  ==============================  ==============  ===========
Level      Module      Instances                       Planned cells   Scan group
=========  ==========  ==============================  ==============  ===========
Top        dre_top     1                               13,000 (own)    4
Partition  dre_stripe  u_stripe0 to u_stripe3          17,000 each     0 to 3
=========  ==========  ==============================  ==============  ===========

2.2 Clocks
----------

The clocks are listed below. Each partition has one clock port, ``clk``, which the top drives through a clock
multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Clock
     - Period
     - Source and relation
   * - ``pix_clk``
     - 7.005 ns (6.734 ns at the 148.5 MHz grade, section 2.5)
     - port ``pix_clk``, the main clock
   * - ``hclk``
     - 10.0 ns
     - port ``hclk``, asynchronous to ``pix_clk``
   * - ``test_clk``
     - 10.0 ns
     - port ``test_clk``, asynchronous to ``pix_clk``, used in the scan modes only
   * - ``scan_clk0`` to ``scan_clk4``
     - 50 ns
     - generated at the top from ``test_clk``, a 5 ns pulse on every fifth ``test_clk`` cycle (section 2.4)

2.3 Modes
---------

The four modes are listed below. At the partition level the same mode names apply, and ``clk`` carries the pixel
clock's period (7.005 ns, or 6.734 ns at the 148.5 MHz grade) in ``func`` and ``mbist`` and 50 ns in ``shift`` and
``capture``. Every mode's constraints cover every port.

.. list-table::
   :header-rows: 1
   :widths: 11 11 16 10 26 26

   * - Mode
     - test_mode
     - scan_en
     - BIST select
     - Partition k ``clk``
     - Top branches (pixel, AHB)
   * - ``func``
     - 0
     - 0
     - 0
     - ``pix_clk``
     - ``pix_clk``, ``hclk``
   * - ``shift``
     - 1
     - free, timed as an input
     - 0
     - ``scan_clk<k>``
     - ``scan_clk4``, ``scan_clk4``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``scan_clk<k>``
     - ``scan_clk4``, ``scan_clk4``
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``pix_clk``
     - ``pix_clk``, ``hclk``

``scan_en`` is gated by ``test_mode`` inside the top before it reaches any partition or cell, so it has no effect
in ``func`` and ``mbist``. The BIST select is the ``bist_sel`` signal that the BIST controller drives while a run is
in progress (section 4.8).

2.4 Test Clock Generator
------------------------

``dre_testclk`` holds a ring of five flops on ``test_clk``. While ``test_mode`` is 0 the ring is held at state 0
(00001) without needing a ``test_clk`` edge. While ``test_mode`` is 1 the ring moves one state on every ``test_clk``
rising edge, and from any state that is not one-hot it returns to 00001 on the next edge. Group k's clock
``scan_clk<k>`` is ``test_clk`` through a clock gate (``dre_icg``, cell ``sg13g2_slgcp_1``) enabled while ring
bit k is 1. Counting ``test_clk`` cycles from 0 at the first rising edge after ``test_mode`` rises, group k is
therefore clocked on cycles 5m + k, a 50 ns period with the 5 ns high phase of ``test_clk``, and no two groups are
ever clocked on one edge. This holds in ``shift`` and in ``capture`` alike.

Six clock multiplexers (``dre_clkmux``, cell ``sg13g2_mux2_1``) select the clocks listed below. The ring and the
multiplexers are not scanned.

==========================  =========================  ==============
Multiplexer output          test_mode = 0              test_mode = 1
==========================  =========================  ==============
``clk`` of u_stripe<k>      ``pix_clk``                ``scan_clk<k>``
top pixel branch            ``pix_clk``                ``scan_clk4``
top AHB branch              ``hclk``                   ``scan_clk4``
==========================  =========================  ==============

Both top branches are balanced in the scan modes, so group 4's ``hclk`` flops shift with its ``pix_clk`` flops.


2.5 Speed Grades
----------------

The design is built in two speed grades, which differ only in the period of ``pix_clk`` in ``func`` and ``mbist``.
Every other clock, port budget in ns and limit is the same in both. The grades are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Grade
     - Releases
     - ``pix_clk``
     - Crossing and asynchronous pin bound (section 10.4)
   * - 142.75 MHz
     - 1.0 to 1.4
     - 7.005 ns
     - 7.0 ns
   * - 148.5 MHz
     - 1.5, 1.6
     - 6.734 ns
     - 6.734 ns

A grade carries any video timing whose pixel clock is at least 110 MHz and at most its own, with lines of at least
1,040 cycles (section 5.2) and a vertical blanking of at least 4 lines (section 5.1). The 148.5 MHz grade therefore
also carries the timing of the slower grade. A slower pixel clock can miss a BIST_START toggle that two writes in
consecutive ``hclk`` cycles hold for one ``hclk`` period only. The 1080p120 timings are listed below, at two pixels
a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 10 16 12 12

   * - Timing
     - Pixel rate
     - ``pix_clk``
     - Line
     - Vertical blanking
     - 142.75 MHz grade
     - 148.5 MHz grade
   * - reduced blanking, 2,080 by 1,144
     - 285.5 MHz
     - 142.75 MHz
     - 1,040 cycles
     - 64 lines (66,560 cycles)
     - yes
     - yes
   * - CEA-861 VIC 63, 2,200 by 1,125
     - 297 MHz
     - 148.5 MHz
     - 1,100 cycles
     - 45 lines (49,500 cycles)
     - no
     - yes


3 Partition dre_stripe
======================

A partition processes one stripe row in each line, one step a cycle. Its units are listed below in data-flow
order. SRAMs, clock gates and synchronizers sit behind the wrappers ``dre_sram_sp256x64``, ``dre_sram_dp256x32``,
``dre_icg`` and ``dre_sync``. Every port is registered inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - ``dre_rowbuf``
     - two ping-pong row banks, reader one pixel a cycle
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - ``dre_hist``
     - luminance, contrast weight, weighted disparity histogram
     - 1 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``dre_curve``
     - 32-knot piecewise-linear map d to d'
     - flops (shadow and working bank)
   * - ``dre_resample``
     - limited change, shift for the eye, two-tap blend
     - flops
   * - ``dre_window``
     - occlusion window of D entries with background-side fill
     - flops
   * - ``dre_bist_collar``
     - march operations on the five SRAMs, sticky fail flags
     - flops

3.1 Row Buffer
--------------

The row buffer has two banks, toggled at each ``in_sol``. Each bank is two 256x64 macros that hold two pixels a
word. Stripe beat w (0 to 495) is written to the macro numbered w[0] of the bank at address w[8:1], one word for
each valid beat. The reader starts on the row's first word and delivers pixels x = 0 to 991 in order, one a cycle.
It never passes the writer, and a read of word w uses the macro of the pair that the writer is not using in that
cycle. After x = 991 it delivers D/2 flush steps without a pixel. A new ``in_sol`` restarts the reader on the new
bank, even if the previous row was short, which is how a framing error is recovered.

The macros' bit-mask pins are tied high and ``A_DLY`` is tied to 1. The functional enables are forced off while the
gated ``scan_en`` is 1, and while the registered BIST select is 1 or in its one-cycle guard on either side.

In release 1.4 and later, a macro's output changes only on the edge that samples a read, so the register that holds
each macro's output word loads only on the edge after a read, in function or BIST, by a clock gate of its own, and
holds its copy of the unchanged output otherwise. The register has no reset, so that a reset in the cycle after a
read still lets it take that read's data. The pixel data register and the macros' write data register load only in
the cycles that bring or take a beat. These gates leave the ports' behaviour unchanged in every cycle.

In release 1.6 and later, the flush steps of a row run on past the next ``in_sol``, since they need no macro data.
The step of the ``in_sol``'s cycle is delivered, and the rest follow one a cycle while the reader starts on the new
bank, until the new row's first pixel step. That step comes exactly 4 cycles after the ``in_sol``, because the
``in_sol`` beat is the row's first word, its read issues in the next cycle and the word takes three more cycles to
reach the reader. So up to four flush steps run on, and the new row is never delayed. Flush steps still left at the
new row's first step, and the rest of a row whose pixel steps are not done when the ``in_sol`` comes, are cut.

3.2 Histogram
-------------

The histogram weights each disparity by the local luminance contrast::

    Y = (77*R + 150*G + 29*B) >> 8              8 bits
    w = 1 + |Y(x) - Y(x-1)|                     9 bits, 1 to 256
    bin = d + 128                               signed disparity order, bin 0 is d = -128
    bin[d] = min(bin[d] + w, 2^32 - 1)          saturating 32-bit bins

For x = 0 of stripe 0, Y(x-1) is taken as Y(x). Stripe 1's own pixels start at x = 32, so their left neighbour is
always in the overlap. Only own pixels count, on their original d.

Each update is a read, a register stage, an add and a write over three cycles on the two-port macro (port A reads,
port B writes). In release 1.4 and later, the register of port A's output loads only on the edge after a read, by a
clock gate, and holds its copy of the unchanged output otherwise, without a reset. Every update in flight is forwarded to a later read of the same bin. The macro has no handling of a
read and a write to one address in one cycle, so such a read is suppressed and the forwarded value is used. The
wrapper asserts that no such cycle reaches the macro, and its simulation model drives X if one does.

The histogram's states are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Behaviour
     - Leaves on
   * - CLEAR
     - writes 0 to all 256 bins, one a cycle (256 cycles). Entered after reset, after a BIST run, on an
       ``in_sof`` in DONE and, in release 1.6 and later, on a discard in any state. An ``in_sof`` in CLEAR is
       ignored.
     - last bin written, to ARMED
   * - ARMED
     - waits for a frame start
     - ``in_sof``, to COUNTING
   * - COUNTING
     - counts own pixels from the frame's first row
     - last own pixel of the row that carried ``in_eof`` written into the macro, to DONE. An ``in_sof`` here is a
       framing error, to CLEAR, and that frame is not counted.
   * - DONE
     - ``hist_done`` is 1 and the top reads the bins with ``hist_rd`` (``hist_clr`` clears each bin after reading)
     - bin 255 read with ``hist_clr``, to ARMED. An ``in_sof``, to CLEAR (unread frame, not counted).

``hist_done`` is 0 in every state but DONE, so it also falls at every ``in_sof``.

In release 1.6 and later, ``hist_clr`` at 1 with ``hist_rd`` at 0 is a discard. The histogram leaves any state for
CLEAR and drops what it has counted, which lets the merge bring the four partitions back into one frame (section
4.2).

3.3 Curve
---------

The curve has 32 knots. Knot i sits at disparity x_i = -128 + 8i, and its value K_i is a signed 10-bit number in
sixteenths of a pixel (quarter of a quarter pixel). Codes 120 to 127 lie above the last knot and continue the last
segment, so no code reads a knot beyond 31::

    u = d + 128                       0 to 255
    i = u >> 3,  t = u & 7
    num = 8*K_i  + (K_(i+1) - K_i)*t  for i < 31
    num = 8*K_31 + (K_31 - K_30)*t    for i = 31
    d' = saturate_s8((num + 16) >>> 5)

The shift ``>>>`` is arithmetic (floor), and d' is saturated to -128 to 127, so no later compare wraps. Both banks
reset to the identity curve K_i = 32i - 512, which maps every d to itself. The output d' follows the input d by
exactly 2 cycles. Knots are written into a shadow bank and copied into the working bank at a start of frame
(section 4.6).

3.4 Resample
------------

The change c = d' - d is a signed 10-bit number. It is limited to plus or minus D/2 pixels and shared by the two
views, so each view moves by at most D/4 pixels (16 at D = 64)::

    c = clamp(d' - d, -2D, +2D)       quarter pixels
    s = +c (left eye), -c (right eye) eighth pixels, |s| <= 2D
    i = s >>> 3,  f = s & 7           whole and fractional parts, f 0 to 7
    t = x + i                         target position
    C_out = (C(x)*(8 - f) + C(x-1)*f + 4) >> 3      each of R, G and B, C(-1) = C(0)
    e = d + c                         stored disparity, always -128 to 127

3.5 Occlusion Window
--------------------

The window has D entries over positions 0 to 991, each holding RGB, e and a valid bit. Step x runs from 0 to
991 + D/2 - 1, and the steps above 991 are flush steps without a pixel. Each step does the following, in order:

1. Write. The step's pixel, if any, writes target t if 0 <= t <= 991. An empty entry is written. A valid entry is
   replaced only if e_new > e_old, so in a tie the earlier pixel stays. Targets outside 0 to 991 are dropped.
2. Emit. Position p = x - D/2, if p >= 0, is emitted and sees every write up to and including step x. Its entry is
   then freed.

A target satisfies t >= x - D/4, so every write lands at least D/4 positions ahead of the emitted one. When p is
emitted, it and the positions up to D/4 on either side of it are final.

An emitted position that is valid gives its RGB. An empty position is a hole and is filled from its background
side, from two candidates:

- L, the most recent emitted position q < p that was valid (not filled), if p - q <= D/4, with its RGB and e.
- R, the nearest valid position r from p + 1 to min(p + D/4, 991), as the window holds it after step x.

If both exist, the one with the smaller e (farther from the viewer) fills the hole, and on equal e the hole takes L.
If only one exists it fills the hole. If neither exists, which happens beside a hole wider than D/4 or at an image
edge, the hole is black (RGB 0). At the row's left edge L does not exist until a valid position has been emitted,
and at position 991 the search for R ends.

The valid bits and L are cleared at each row start. Stripe 0 sends positions 0 to 959 and stripe 1 positions 32 to
991.

The compare and write form a one-cycle loop. The target entry is decoded one-hot a cycle ahead and registered, so
the loop holds only the D-to-1 multiplexer of the stored e, the 8-bit compare and the write enable.

In release 1.4 and later, the entries are split into four groups of D/4, each with its own copy of the step's pixel
behind a clock gate, which loads only when the step targets an entry of its group. An entry takes its group's copy,
so its data inputs change only when its own group is written.

3.6 BIST Collar
---------------

``dre_bist_collar`` registers ``bist_sel`` on ``clk`` and drives ``A_BIST_EN`` and ``B_BIST_EN`` of all five
macros from that flop. The march write, read, address and data pattern are registered once and reach the macros'
BIST ports. The single-port macros use their A BIST port. The two-port macro writes on port B and reads on port A.
The BIST clock pins are on the SRAM clock net. Read data is registered at the macro pins and compared with the
expected pattern, which travels with the read. A mismatch sets the macro's sticky ``bist_fail`` bit 4 cycles after
``bist_cmp`` at the port. The pattern bit i of the word at address a is
``bist_inv ^ (bist_bg & (i[0] ^ a[0]))``, so ``bist_bg`` 0 is a solid background and 1 a checkerboard, and the
32-bit macro takes bits [31:0] of it.

3.7 Seam Between Stripes
------------------------

Beyond its inner edge a stripe has only 32 pixels. With the change limited to D/2 pixels, a position receives
writes from pixels at most D/4 away, and its fill reads positions at most D/4 away. An own position therefore
depends on pixels at most D/2 = 32 away (at D = 64), which the overlap supplies. The one stripe pixel with an
input cut off is x = 0 of stripe 1, whose blend neighbour x = -1 is missing. It reaches own position 32 only as
the L candidate through position 16, which needs i = 16, so s = 128 and f = 0, and then the blend does not use the
missing neighbour. For D from 48 to 64 a stripe's output therefore equals that of a full-width engine. A depth
above 64 would need a wider overlap.

The design review (finding DR-19) expected a difference next to the inner edge. That difference arose with the
earlier shift limit of D/2 pixels for each view and does not arise with the limit of section 3.4.


4 Top dre_top
=============

The top's units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``dre_dist``
     - beat and line counters, framing checks, arming and the stripe split, with the video input and output
       registers next to the pins and one extra pipeline stage on the buses of the northern pair (u_stripe1,
       u_stripe3)
   * - ``dre_hist_merge``
     - reads and sums the four histograms, finds the total and the percentile disparities
   * - ``dre_solver``
     - target curve, slope clip, comfort and change limits, temporal filter, last-segment bound
   * - ``dre_knot_bcast``
     - sends the 32 knots to all partitions on one bus, knot 31 last
   * - ``dre_regs``
     - AHB-Lite slave and register file (``hclk``), configuration snapshot and copy into the pixel domain
   * - ``dre_mbist``
     - March C- on the 20 SRAMs, one partition at a time
   * - ``dre_testclk``
     - five-state ring, five clock gates and six clock multiplexers (section 2.4)
   * - ``dre_rst``
     - synchronizes ``pix_rst_n`` to ``pix_clk``, bypassed by ``test_mode``

4.1 Distributor
---------------

Each eye has a beat counter and a line counter. The beat counter counts valid beats. A beat with ``tuser`` is beat
0, and a beat with ``tlast`` makes the next beat beat 0. The counter saturates at 960. The line counter starts at 0
on the ``tuser`` beat and advances at each beat with ``tlast``.

Stripe 0 receives beats 0 to 495 with ``in_sol`` on beat 0 and ``in_eol`` on beat 495. Stripe 1 receives beats 464
to 959 with ``in_sol`` on beat 464 and ``in_eol`` on beat 959. ``in_eof`` comes with the ``in_eol`` of line
FRAME_LINES - 1. Stripe 0's ``in_sof`` comes with the ``in_sol`` of line 0, the ``tuser`` beat. Stripe 1's ``in_sof``
comes with its first ``in_sol`` after that, which is beat 464 of line 0, or of the first later line that reaches
beat 464 when line 0 ends before it, so stripe 1 takes the frame's start and curve from its first row of the frame. A flag for each eye, set at
stripe 0's start of frame and cleared at stripe 1's next ``in_sol``, carries the start over.

The framing checks and their outcomes at the ports are listed in the Interface, section 2.4. They are applied only
while the distributor is armed. The distributor forwards nothing until it is armed. It is disarmed by a reset and by
a BIST start, and it arms when both eyes have been idle together for 1,100 consecutive cycles, counted once every
partition has left reset and no BIST run is in progress. It then forwards each eye from its next ``tuser``. The
figure of 1,100 cycles exceeds the 80-cycle horizontal blanking and the largest eye skew of 1,040 cycles, so both
eyes are then in the same vertical blanking and start in the same frame. It also exceeds the 256-cycle histogram
clear and lies within the minimum vertical blanking of 4,160 cycles.

4.2 Histogram Merge
-------------------

The merge starts once all four ``hist_done`` flags are 1 and reads the four histograms twice, in bin order 0 to 255.

1. Pass 1 reads without clearing and forms the total T, the sum of all bins of all four histograms. T is held in
   42 bits, which cannot overflow.
2. Pass 2 reads with ``hist_clr``, which clears each bin after reading it. A merged bin is the sum of the four
   32-bit bins (34 bits). The running sum cum(b) of merged bins 0 to b gives the percentile bins::

    thr_lo = (T * PCT_LO) >> 8
    thr_hi = (T * PCT_HI) >> 8
    b_lo   = smallest b with cum(b) >  thr_lo
    b_hi   = smallest b with cum(b) >= thr_hi, or 255 if there is none
    d_lo   = b_lo - 128,  d_hi = b_hi - 128

The last read of pass 2 (bin 255 with ``hist_clr``) returns each partition to ARMED.

A start of frame of either eye (a ``tuser`` beat at the distributor's input register, taken or not) that finds the
four ``hist_done`` flags neither all 0 nor all 1 shows that the histograms hold different frames. The merge then
discards all four histograms by one cycle of ``hist_clr`` without ``hist_rd`` (section 3.2), 2,048 cycles after the
last start of frame of either eye while the discard is pending, and starts no merge in between. A BIST run or a
pixel reset cancels a pending discard. Counted from the later eye's ``tuser``, the delay puts the discard after
every partition's start of that frame, since stripe 1 starts with beat 464 of line 0, or of line 1 when line 0 is
short (464 or 1,504 cycles later, with gaps). The 256-cycle clear that follows ends well before the next frame's
first ``tuser``, which comes at least two lines and the minimum vertical blanking after this one (about 5,100
cycles after the later eye's ``tuser``).

4.3 Curve Solver
----------------

The solver works on target knot values T_i in sixteenths of a pixel, for x_i = -128 + 8i. Its steps, in order, are
the following.

1. Skip test. The solve is skipped, with knots and filter state unchanged, STATUS bit 4 set and the skipped or late
   interrupt raised, if SOLVE_EN is 0, T is 0, (T >> 8) < WEIGHT_MIN, d_lo > d_hi or CMIN > CMAX. A black or fading
   frame is thereby skipped, and a low percentile above the high one either gives d_lo <= d_hi and solves or is
   skipped.
2. Range. ``r = max(d_hi - d_lo, max(RANGE_MIN, 1))`` and ``sc2 = d_lo + d_hi``. A flat (2D) frame has
   d_hi = d_lo and takes the minimum range.
3. Target. If d_lo >= CMIN and d_hi <= CMAX the range already fits and the target is the identity,
   ``T_i = 4*x_i``. Otherwise the range is compressed about the comfort centre::

    g   = min(256, floor(256*(CMAX - CMIN) / r))
    T_i = 2*(CMIN + CMAX) + (((2*x_i - sc2) * g) >>> 7)

4. Slope clip, for i = 1 to 31 in order, unless SLOPE_MIN > SLOPE_MAX::

    T_i = clamp(T_i, T_(i-1) + SLOPE_MIN, T_(i-1) + SLOPE_MAX)

5. Comfort limit. ``T_i = clamp(T_i, 4*CMIN, 4*CMAX)``.
6. Change limit. ``T_i = clamp(T_i, 4*x_i - 8D, 4*x_i + 8D)``, plus or minus D/2 pixels of change, as in the
   partition's resampling.
7. Temporal filter (section 4.4), which gives the knots K_i. A scene cut (section 4.4.1) runs it with a = 0.
8. Last-segment bound on K_31 (section 4.5).
9. Broadcast (section 4.6).

SLOPE_MIN and SLOPE_MAX are in sixteenths of a pixel for each 8-code segment, so the identity slope is 32.

4.4 Temporal Filter
-------------------

Each knot is filtered in time with a first-order filter whose state F_i carries 4 fraction bits (signed 15 bits,
Q4 of a knot unit)::

    F_i = F_i + ((16*T_i - F_i) >>> a)          a = FILTER_SHIFT, 0 to 3
    K_i = (F_i + 8) >>> 4                       rounded broadcast value

F_i resets to 16 * (4*x_i), the identity. It is updated only when a broadcast starts.

A still scene settles on the same knot from either side. Let e = 16*T_i - F_i. From below (e > 0) the step
floor(e / 2^a) is 0 once e < 2^a, so F_i stops with e from 0 to 2^a - 1. From above (e < 0) the step
floor(e / 2^a) is -1 or less for every e <= -1, so F_i moves until e = 0. The rounded knot is T_i whenever e is
from 0 to 8, and 2^a - 1 <= 7 for every a <= 3, so both directions give K_i = T_i. With a = 4 the filter could
stop up to 15 below the target and round to one knot unit short, so FILTER_SHIFT is limited to 0 to 3.

4.4.1 Scene Cuts
^^^^^^^^^^^^^^^^

At a scene cut the percentile range jumps, and the filter would take many frames to follow it. With a = 3 a jump of
200 knot units comes within one unit only after about 40 frames, a third of a second at 120 Hz, and the new scene
is shown for that time on the old scene's curve. The solver therefore detects a cut and takes the new targets at
once. Detection was added in release 1.1. With CUT_THR = 0, its reset value, the solver behaves exactly as in
release 1.0.

The solver keeps the previous range (P_lo, P_hi), the d_lo and d_hi of the last solve that broadcast, and a flag
that says whether the previous range exists. A solve is a cut when all of the following hold:

- CUT_THR is not 0,
- the previous range exists,
- ``|d_lo - P_lo| > CUT_THR`` or ``|d_hi - P_hi| > CUT_THR``, with d and CUT_THR in quarter pixels.

The test uses the d_lo, d_hi and configuration of the solve's skip test (section 4.3, step 1). A cut
runs the filter with a = 0, so F_i = 16*T_i and K_i = T_i, and the last-segment bound then applies to K_31 as for
any other solve. A solve that is not a cut runs the filter with a = FILTER_SHIFT.

The previous range and STATUS[8] change only when a solve broadcasts, in the cycle that the solver writes the
solve's knot 31 (the cycle that raises solve-done). The solve's d_lo and d_hi then become the previous range,
whatever CUT_THR is, and STATUS[8] is set to 1 if the solve was a cut and cleared if it was not. The identity
broadcast after a BIST run is not a solve and changes neither. A pixel reset and a BIST start clear the previous
range's flag and STATUS[8], and take precedence. Because ``|d_lo - P_lo|`` is at most 255, CUT_THR = 255 never detects
a cut. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - first solve after a pixel reset
     - no previous range, so not a cut. The filter starts from the identity with a = FILTER_SHIFT.
   * - first solve after a BIST run
     - no previous range, so not a cut. A BIST start forgets the previous range and clears STATUS[8], as it
       returns F to the identity.
   * - skipped solve (section 4.3, step 1)
     - nothing is broadcast, and the previous range and STATUS[8] are unchanged
   * - late or abandoned solve (section 4.6)
     - nothing is broadcast, and the previous range and STATUS[8] are unchanged
   * - skipped or late frames between two scenes
     - the next solve that broadcasts is compared with the last one that broadcast, however many frames lie between
   * - d_lo or d_hi moves by exactly CUT_THR
     - not a cut. One code more is a cut, in either direction and at either end of the range, for CUT_THR from 1
       to 254.
   * - CUT_THR committed between frames
     - applies from the solve that uses the new configuration (section 4.7). The previous range is kept, so a
       threshold set after a run of solves with CUT_THR = 0 compares with the last of them.
   * - AHB reset alone
     - CUT_THR returns to 0 in the registers, and the pixel domain takes 0 with the reset configuration by the
       copy of section 4.7. The previous range and STATUS[8] are in the pixel domain and are kept,
       though STATUS[8], like STATUS[5:1], reads 0 for the first two ``hclk`` cycles after the release while its
       synchronizer refills.
   * - range that already fits (identity target)
     - a cut takes the identity knots at once

4.5 Last-Segment Bound
----------------------

Codes 120 to 127 continue the last segment, so the curve at d = 127 is about
K_31 + 7(K_31 - K_30)/8, which can exceed the comfort maximum. For example, knots 30 and 31 at 56 and 60 quarter
pixels with CMAX = 60 give about 64 at d = 127. The solver therefore lowers the broadcast K_31 (not F_31)::

    while K_31 > K_30 and K_31 > 4*x_31 - 8D
          and K_31 + (((K_31 - K_30) * 7) >>> 3) > 4*CMAX:
        K_31 = K_31 - 1

In the example K_31 goes from 240 to 233, where 233 + ((9 * 7) >>> 3) = 240 is no longer above 4*CMAX, and the
curve at d = 127 is then 60. The loop stops at the change limit,
which takes precedence, and leaves K_31 above K_30. It runs at most K_31 - K_30 times (fewer than 1,024).

4.6 Knot Broadcast and Commit
-----------------------------

``dre_knot_bcast`` writes knots 0 to 31 in order on the shared bus (``knot_we``, ``knot_addr``, ``knot_data``),
one a cycle, to all four partitions. The write of knot 31 commits the set. Each partition copies its whole shadow
bank into its working bank at its next ``in_sof`` after a commit, so every row of a frame in one partition uses one
curve. The broadcast starts only if no ``tuser`` has been seen on either eye since the merge started. Otherwise the
solve is abandoned, the knots and F are unchanged, and STATUS bit 5 (late) is set. A solve that broadcasts sets the
solve-done interrupt and counts in FRAME_COUNT.

After a pixel reset the working banks, the shadow banks and F are at the identity, and there is no previous range
(section 4.4.1). After a BIST run F is returned to the identity, the previous range is forgotten, and the top
broadcasts the identity set (32 writes, committed), so each partition takes it at its first
start of frame after the run. That broadcast raises no event and is not counted. A BIST start abandons any merge,
solve or broadcast in progress without writing knot 31. Because the histograms are cleared after a reset or a run
and count from the next start of frame, the knots stay at the identity until one whole frame has been counted and
solved.

4.7 Configuration Copy
----------------------

The solver, the distributor and the histogram read only the pixel domain's copy of the configuration. The
configuration is written over AHB in the ``hclk`` domain, fixed by a commit into a snapshot, and copied into the
pixel domain by a request and acknowledge handshake. The copy is requested by the rule of the Interface, section
4.3, step 2. The pixel side captures the snapshot into a staging register and applies it only if the synchronized
``hresetn`` stays high for 4 ``pix_clk`` cycles after the capture. The rules at the registers are given in the
Interface, section 4.3.

4.8 Memory BIST
---------------

``dre_mbist`` runs on ``pix_clk``. A run does the following, in order:

1. Disarm the distributor, which stops the video outputs.
2. One idle cycle, then ``bist_sel`` = 1 to all partitions, then one idle cycle, so that every SRAM port is idle
   for a cycle on each side of the select change, as the SRAM datasheet requires.
3. March C- on partition 0's five SRAMs together with the solid background, then again with the checkerboard::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

4. The same for partitions 1, 2 and 3.
5. Wait for the last compare of partition 3 (4 cycles, plus 1 for the extra stage of the northern partitions).
6. One idle cycle, ``bist_sel`` = 0, one idle cycle, then done.

Here 0 and 1 are the background and its inverse (``bist_inv``). Each element touches 256 addresses with one
operation a cycle, so a background takes 10 x 256 = 2,560 cycles and a run about 4 x 2 x 2,560 = 20,480 cycles plus
the guard and compare cycles (about 143.5 us, or 138 us at the 148.5 MHz grade). Marching one partition at a time keeps the SRAM current below the
functional peak. After the run the histograms are cleared, F and the knots return to the identity and the
distributor arms by the rule of section 4.1. The start rules, pins and result registers are given in the
Interface, section 5.


5 Frame Timing Limits
=====================

5.1 Minimum Vertical Blanking
-----------------------------

The minimum vertical blanking is 4 line periods (4,160 cycles), counted from the last beat of line
FRAME_LINES - 1 of the later eye to the next ``tuser`` of the earlier eye. The histogram read-out, the solve and
the broadcast must finish within it. The budget is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step, after the later eye's last beat
     - Budget (cycles)
     - Basis
   * - last own pixel of stripe 1 written into the histogram (row read from beat 464 for 992 steps, plus
       the pipeline)
     - 520
     - estimate
   * - pass 1 (256 reads, read latency 4, spine stage)
     - 264
     - design
   * - pass 2 with clear and percentiles
     - 264
     - design
   * - target, slope clip, limits and filter for 32 knots, including the division for g
     - 200
     - planned
   * - last-segment bound, one step a cycle
     - 1,024
     - worst case
   * - broadcast
     - 32
     - design
   * - total
     - 2,304
     -

The margin of about 1,850 cycles covers the pipeline stages that are not yet fixed. At 4 lines or more, with the eye
skew within its limit, no solve is late. Below 4 lines a solve can be late, and then the knots stay unchanged. The
histograms of a frame whose next start of frame arrives before the read-out ends are discarded (section 3.2).

5.2 Minimum Line Period
-----------------------

A stripe row takes 992 + D/2 steps (1,024 at D = 64), one a cycle from the fourth cycle after its ``in_sol``
(section 3.1), so without gaps its last step comes 3 + 992 + D/2 cycles after the ``in_sol`` (1,027 at D = 64).
The next ``in_sol`` restarts the reader, and up to four flush steps that it interrupts run on in its cycle and the
three after it, so a row is complete if its last step comes at most 3 cycles after the next ``in_sol``. The minimum
line period is 1,040 cycles, measured between beat 0 of consecutive lines of one eye, and leaves a margin of
1,040 + 3 - (3 + 992 + D/2) cycles, 16 at D = 64.

A gap in ``tvalid`` takes its length from that margin wherever it lies in the line. A gap before a stripe's first
beat delays the row's ``in_sol`` but not the next row's, and a gap after it stalls the reader. Gaps among a row's
first beats stall the reader by less than their length, since the writer moves two pixels a cycle and the reader one.
The gaps of one line may total at most 13 cycles at D = 64, which keeps 3 cycles of the margin in reserve. With a shorter period or longer gaps, the last positions of a row are cut when
the next row starts its pixel steps, and the row after that is complete.

5.3 Largest Eye Skew
--------------------

The largest eye skew, from the ``tuser`` of one eye to the ``tuser`` of the other, is 1,040 cycles. Within it both
eyes share each vertical blanking, the distributor's idle window of section 4.1 finds them in the same blanking, and
a broadcast that meets the minimum vertical blanking ends before either eye starts its next frame, so both views of
a frame use one curve. Beyond it a solve can be late, and the two eyes can take a new curve in different frames.


6 Resets and Mode Changes
=========================

6.1 Pixel Reset
---------------

``pix_rst_n`` asserts asynchronously and is released through a two-flop synchronizer on ``pix_clk`` in ``dre_rst``,
which ``test_mode`` bypasses. It resets every ``pix_clk`` flop of the top and, through each partition's ``rst_n``
(released by the top on ``clk``), every partition flop. The SRAM contents are not reset. A pixel reset alone leaves
the ``hclk`` domain and its registers as they are. After the release the pixel domain clears the histograms (256
cycles), requests a copy of the configuration snapshot at once, holds the curve and filter at the identity and
waits for the distributor to arm. The ``hclk`` side sees the pixel reset through a synchronizer and abandons a
configuration handshake in progress.

6.2 AHB Reset
-------------

``hresetn`` resets ``dre_regs`` directly, without a synchronizer, because an AHB system releases it synchronously
to ``hclk``. It is timed as an ``hclk`` input, so a transfer in the first cycle after the release is taken. An AHB
reset alone leaves the video path running on the configuration that the pixel domain holds. The pixel domain sees
``hresetn`` through a synchronizer. It discards a captured configuration that the reset overlapped (section 4.7)
and requests a copy of the reset configuration by the rule of the Interface, section 4.3, step 2.

6.3 Minimum Lengths
-------------------

Each reset must be held for at least 4 cycles of ``pix_clk`` and 4 cycles of ``hclk``, which is 40 ns at the
nominal periods. Assertion clears every flop of its domain at once, so the length is set by the crossings. The
other domain's two-flop synchronizer needs up to 3 of its edges to capture the asserted level, and the fourth edge
gives one cycle of margin. The same 4 ``pix_clk`` cycles are the window in which the pixel side checks the
synchronized ``hresetn`` after a capture. Both resets may be asserted together, in any order and in any cycle of a
transfer between the clocks.

6.4 Mode-Change Order
---------------------

Because the plain clock multiplexers and the reset bypass both change over with ``test_mode``, a mode change
follows this order:

1. Stop ``test_clk`` low.
2. Assert ``pix_rst_n`` and ``hresetn``.
3. Change ``test_mode``.
4. Release the resets after their minimum length, with the clocks of the new mode running, then start
   ``test_clk`` if the new mode is ``shift`` or ``capture``.

``pix_clk`` and ``hclk`` may keep running throughout, because every flop they reach is held in reset, and every SRAM
enable is off, while the multiplexers switch. Entering a scan mode this way, the first ``test_clk`` pulse clocks
group 0.


7 Scan
======

Scan is full, with clock gating throughout (``sg13g2_slgcp_1``, test enable from the gated ``scan_en``). Every
register bank that loads under a shared enable of two bits or more is behind a gate, except three of the top's
banks that load in every cycle of the workload (the merge's read address, the knot broadcast's address and data,
and the AHB write register). In the partition the window entries and knot banks have gates in the RTL and synthesis
gates the other banks. At the top every clock passes a clock multiplexer, so its banks have ``dre_icg`` gates in the
RTL. Every gate opens while ``scan_en`` is 1, and the RTL's gates of the top and of the curve also open while
their bank's reset is asserted, so that a reset from power-up reaches the bank. The four
partitions and the top form scan groups 0 to 4, and each group's flops, the top's ``hclk`` flops included, are
clocked in the scan modes by that group's clock. The chains are listed below. A chain holds at most 1,100 flops,
stays within its group and is balanced with the other chains of its group, so that their lengths differ by one flop
at most. The flop counts are estimates until stitching, which sets the final chain lengths.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Group
     - Level
     - Chains
     - Ports
     - Estimated flops
   * - 0 to 3
     - u_stripe0 to u_stripe3
     - 4 each
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - about 3,800 each (window 2,112 at D = 64)
   * - 4
     - top, pixel and AHB branches
     - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 2,781 (stitched), 2,850 from release 1.1

Four chains of 1,100 flops give a partition 4,400 places for about 3,800 flops, a margin of about 14%. The plan's
three chains at the top, 19 in all, were set before stitching. The top's 2,781 stitched flops are cut into four
chains of 695 or 696, 20 in all, which keeps them shorter than the partitions' chains, so group 4 never sets the
shift length. Release 1.1 adds 69 flops to group 4, which its ECO stitches into the same four chains, now of 712 or
713 flops, with the pixel branch still first. The pixel branch's flops come
first in the stitching order and the AHB branch's last, so chain 19 passes from the pixel branch to the AHB branch.
Both branches run on ``scan_clk4`` in the scan modes, and that link needs no lock-up latch, since its hold is met
with margin at the fast corner. The chain list (``doc/chains/``) gives each chain's flops in order. The
ring and the clock multiplexers are not scanned. The SRAM enables are held off while ``scan_en`` is 1, so shift
draws no SRAM current. Scan ports are declared in the RTL and tied off until stitching (``scan_out`` driven 0).
Stitching puts an AND gate with ``test_mode`` ahead of each of the top's ``scan_out`` ports, since the chains end
on flops that no reset clears, so outside the scan modes every scan output is 0.

In ``capture`` each group captures in its own slot, as in ``shift``, and paths between groups are timed between the
slots of their clocks. The chain list is generated with the stitched netlists.

In release 1.4 and later, the partition adds the clock gates of sections 3.1, 3.2 and 3.5 (one for each row buffer
macro's output register, one for the histogram's, one each for the pixel data and write data registers and four for
the window's write data groups), each with its test enable from the gated ``scan_en``, and its 4,368 scan flops form
four chains of 1,092 flops. The top's chains are release 1.3's, so the 20 chains are 16 of 1,092 and four of 712 or
713 flops, and a partition's chains set the shift length.


8 Floorplan
===========

8.1 Partition Size
------------------

The partition's area follows from its macros and cells at 53% utilization, with the macros counted as placed area.
The derivation is shown below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - 4 x RM_IHPSG13_1P_256x64 (784.48 x 118.78 um)
     - 0.373 mm2
   * - 1 x RM_IHPSG13_2P_256x32 (702.83 x 136.97 um)
     - 0.096 mm2
   * - cells, 17,000 at about 22 um2 (estimate)
     - 0.38 mm2
   * - core at 53%, (0.469 + 0.38) / 0.53
     - 1.60 mm2
   * - at 1:1.5, width sqrt(1.60 / 1.5) and height 1.5 times the width
     - 1,035 x 1,550 um

The partition uses Metal1 to TopMetal1. All its ports sit on its long east edge, which faces the spine.

8.2 Macro Column
----------------

The macros have all their pins on one long edge (the south edge at R0). Rotated, a column of the five would be
4 x 784.48 + 702.83 = 3,841 um tall, more than twice the partition's height, so they stand unrotated (R0 or MX) in
one column along the partition's west (outer) edge, with their pins facing north or south. The column starts 3.78 um
above the partition's south edge and runs north, in the order listed below (y of the lower edge, in um).

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 50

   * - Macro
     - Orientation
     - y
     - North of it
   * - ``u_bank0_even``
     - MX
     - 3.78
     - register channel of 120.96 um, pins facing
   * - ``u_bank0_odd``
     - R0
     - 243.52
     - blocked gap of 7.56 um, backs facing
   * - ``u_bank1_even``
     - MX
     - 369.86
     - register channel of 120.96 um, pins facing
   * - ``u_bank1_odd``
     - R0
     - 609.60
     - blocked gap of 7.56 um, backs facing
   * - ``u_bins``
     - MX
     - 735.94
     - logic region, pins facing

The two macros of a bank face each other across one channel that holds both their port registers. A channel between
two facing pin edges was planned at 110 to 125 um from the register count of about 200 a macro, and is 120.96 um.
The column is 869 um tall and 784 um wide. The logic region takes the partition's north part (about 680 um tall)
and a strip of about 236 um along the east edge, about 0.91 mm2 in all, so the cells (0.39 mm2 after routing) sit
at about 43% there. The partition's Metal5 straps cross each macro's Metal4 supply pins.

8.3 Die
-------

The die is 2,340 by 3,325.06 um. Its regions are listed below from south to north and west to east
(coordinates in um, rounded).

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Region
     - x
     - y
     - Holds
   * - south strip
     - 0 to 2,340
     - 0 to 120
     - video pins, video input and output registers, distributor at the spine's south end, test pins at the west end
   * - u_stripe0 (R0)
     - 0 to 1,035
     - 120 to 1,677
     - stripe 0, left eye
   * - u_stripe2 (MY)
     - 1,305 to 2,340
     - 120 to 1,677
     - stripe 0, right eye
   * - west and east channels
     - 0 to 1,035 and 1,305 to 2,340
     - 1,677 to 1,717
     - 40 um plain channels, the west one leading from the AHB pins to the spine's centre
   * - u_stripe1 (R0)
     - 0 to 1,035
     - 1,717 to 3,275
     - stripe 1, left eye
   * - u_stripe3 (MY)
     - 1,305 to 2,340
     - 1,717 to 3,275
     - stripe 1, right eye
   * - spine
     - 1,035 to 1,305
     - 120 to 3,275
     - clock roots, registers, merge, solver, BIST and the partitions' bus registers
   * - north strip
     - 0 to 2,340
     - 3,275 to 3,325
     - power trunks

The height is 120 + 1,557.36 + 40 + 1,557.36 + 50.34 = 3,325.06 um and the width 2 x 1,035 + 270 = 2,340 um. The mirrored
(MY) copies put every partition's port edge against the spine. The spine and the south strip hold about 1.13 mm2
for the top's 13,000 cells (about 0.29 mm2, estimate), so the top's logic sits at about 26% and leaves room for the
buses of about 760 boundary bits.

8.4 Pins
--------

The video ports are on the south edge, in the order of the neighbouring video pipe's pins, from west to east. For
byte j = 0, 1 and 2 the order is byte j of ``vin_l_tdata``, ``vin_r_tdata``, ``vout0_tdata`` to ``vout3_tdata``.
Bytes 3 to 7 hold the two input streams alone. Each stream's sideband bits (``tvalid``, ``tuser``, ``tlast``)
follow its last byte, byte 2 for an output and byte 7 for an input. The 242 pins lie evenly over 1,452 um centred
on the spine (x = 444 to 1,896 um), 6.02 um apart, which keeps the distributor's wires short.

The AHB ports, ``irq``, ``pix_clk``, ``hclk`` and ``hresetn`` (90 pins) are on the west edge at the mouth of the
west channel. The channel's 40 um carry about 190 horizontal tracks on Metal3 and Metal5, so these 90 nets use about
half of them. The test ports, ``test_clk`` and ``pix_rst_n`` (45 pins) are at the south end of the west edge.


9 Power
=======

VDD and VSS each enter at six TopMetal2 taps, four along the north edge and one near the north end of each of the
east and west edges. TopMetal2 carries power only.

In a partition, the Metal1 followpins are joined by vertical TopMetal1 straps, which are the partition's supply
pins. Metal5 runs horizontal like Metal1, so it cannot join the followpins at crossings. Its straps serve the SRAMs
instead, crossing each macro's Metal4 supply pins and joining TopMetal1. The TopMetal1 pin straps are placed
symmetrically about the partition's centre line, so that the R0 and MY copies present straps at the same places.

At the top, TopMetal2 straps run north-south over the partitions and join their TopMetal1 pin straps and the spine's
own grid. The grid command lays straps along a layer's routing direction, and TopMetal2 is horizontal in the kit,
so the top's database sets TopMetal2 vertical before the grid is built. Trunks in the north strip join each rail's
taps, one rail on TopMetal2 and the other on TopMetal1, so that no trunk crosses the other rail's straps on its own
layer. The TopMetal2 straps are 28 um wide, against 10 um for the TopMetal1 pin straps below them, because the
southern partitions' current runs their whole length; 30 um is the widest TopMetal2 that needs no slit. Each VSS
strap over a partition ends in the north strip on a TopMetal1 stub of its own width, joined by a TopVia2 array of 5
by 13 cuts, so that its current does not crowd into the narrower pin strap on its way to the VSS trunk.

The static IR limit is 2% per rail at 1.25 times the peak functional power, so it is 1.6% at the workload's power.
Because the drops of the two levels add, the limit is shared as listed below (1.2 V nominal supply).

=========  =======  ========  ==================================================
Level      Share    Per rail  Basis
=========  =======  ========  ==================================================
Partition  0.3%     3.6 mV    from its TopMetal1 pins, estimated well below this
Top        1.3%     15.6 mV   from the taps to the partitions' pins
Total      1.6%     19.2 mV   workload power (2% at 1.25 times)
=========  =======  ========  ==================================================

The top's strap width follows from a strap of sheet resistance Rs and total width W that carries a current I drawn
evenly along its length L and fed from the north end, whose drop at the far (south) end is Rs L I / (2 W). With
Rs = 0.0145 ohm/sq (TopMetal2), L = 3,300 um, I = 130 mA per rail (estimate from the kit's datasheets and Liberty,
to be replaced by the first measured workload power) and a drop of 15.6 mV, W is about 200 um per rail. Over the
partitions the TopMetal1 pin straps (0.021 ohm/sq) run in parallel and bring the figure down to about 120 um there,
so the plan is 150 to 200 um of north-south TopMetal2 per rail, with matching TopMetal1 pin straps in the
partitions. The south edge, farthest from the taps, sets this figure.

In ``shift`` and ``capture`` the same shares apply to each group alone, with that group's flops and clock tree
switching within its own 10 ns slot, scaled by 1.25 alike. The shares hold at the slot's own current, as the
functional shares hold at the workload's power, and 1.25 times that current is held to the same shares of 2%
(0.375% and 1.625%), which is the same bound. At the partition the drop is taken from its pin straps along their
whole length, as the top's straps join them, because the top's own figure already counts the pin straps'
resistance. At the top each partition's current is drawn along its pin straps where its cells lie, not at one
point. BIST marches one partition's SRAMs at a time, so its
SRAM current stays below the functional peak.


10 Timing Plan
==============

10.1 Corners and Margins
------------------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C for the cells, the
SRAM models at -55 C) corners, in every mode, with extracted parasitics and 5% OCV. Setup uncertainty is 210 ps and
hold uncertainty 50 ps, so a ``pix_clk`` path has 6.795 ns (6.524 ns at the 148.5 MHz grade). Hold buffers must stay under 10% of the cell area.

10.2 Tight Paths
----------------

The tight paths and their plan are listed below. The SRAM figures are from the kit's slow and fast Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Plan
   * - SRAM read
     - clock to output 5.15 to 5.46 ns (single-port) and 5.25 to 5.57 ns (two-port) at the slow corner. A register
       sits at the macro pins with no logic before it, and the SRAMs' clock arrives about 0.5 ns before that of the
       registers around them. With 5% OCV the read takes about 5.85 ns of the 7.30 ns available, which leaves about
       1.4 ns for the wire, the register's setup and the derate of the clock paths (estimate). At the 148.5 MHz
       grade 7.02 ns are available and about 1.17 ns are left.
   * - SRAM input hold
     - up to 1.38 ns (slow) and 0.64 ns (fast). The early SRAM clock gives a credit that about halves at the fast
       corner. The bit-mask pins are tied high and the BIST data comes from a few pattern nets, so about 430 inputs
       a partition remain, each with about one delay cell (``sg13g2_dlygate4sd3_1``, 16.3 um2), about 2% of the
       cell area (estimate).
   * - window loop
     - one-hot target registered a cycle ahead. The loop is the D-to-1 multiplexer (about 4 levels), the 8-bit
       compare (about 5) and the write enable (about 3), about 3 ns at the slow corner (estimate).
   * - histogram update
     - read, register at the macro pins, add with saturation, write, over three cycles. Forwarding compares the
       read's bin with the updates in flight.
   * - partition ports
     - registered next to the pins on both sides. The northern pair's data has one more stage in the spine.
   * - video ports
     - input and output registers in the south strip, next to their pins.
   * - AHB
     - registers at the west channel's mouth.

10.3 Port Budgets
-----------------

The top's port budgets are listed below. The time left is what the design gets between the pin and its register,
after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 24

   * - Ports
     - Clock
     - Budget
     - Left inside
   * - ``vin_*``
     - ``pix_clk``
     - input delay 2.8 ns
     - 3.995 ns
   * - ``vout*``, ``mbist_done``, ``mbist_fail``
     - ``pix_clk``
     - output delay 3.2 ns
     - 3.595 ns
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 5.0 ns each way
     - 4.79 ns
   * - ``hresetn``
     - ``hclk``
     - input delay 5.0 ns, recovery and removal
     - 4.79 ns
   * - ``scan_in``, ``scan_out`` (``shift``, ``capture``)
     - ``scan_clk<k>`` of the chain's group
     - 5.0 ns each way, from the group clock's mean arrival
     - 44.79 ns
   * - ``test_mode``, ``scan_en``, ``pix_rst_n``, ``mbist_start`` (``shift``, ``capture``)
     - ``test_clk``
     - input delay 3.0 ns, from the mean arrival of the group clocks
     - 6.79 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (``func``, ``mbist``)
     - ``pix_clk``
     - 3.0 ns each way
     - 3.795 ns
   * - ``pix_rst_n``, ``mbist_start`` (``func``, ``mbist``)
     - none
     - asynchronous, each into its synchronizer within a maximum delay of one pixel period (section 2.5)
     -

In ``shift`` and ``capture``, ``pix_rst_n`` and ``hresetn`` are held at 1 and ``mbist_start`` at 0.

The figures left inside are those of the 142.75 MHz grade. At the 148.5 MHz grade every row on ``pix_clk`` leaves
0.271 ns less (3.724, 3.324 and 3.524 ns), and the rows on the other clocks are unchanged.

The partition's budgets follow from the top's floorplan and clock plan. A boundary bit is registered next to the
partition's pin and, in the spine, next to the partition's edge, so the hop crosses the 270 um spine and a stretch
along the edge, up to about 400 um of wire. The top spends up to 3.0 ns of each port path on its register's clock
to output, that wire with repeaters and the skew between its tree and the partition's, and the partition keeps the
remaining 3.795 ns (3.524 ns at the 148.5 MHz grade) for its port register. The partition is therefore constrained with input and output delays of
3.0 ns (maximum) against ``clk``, measured from the mean clock arrival, in every mode. The minimum input delay is
0.2 ns, which the top guarantees from its register at the fast corner, and the minimum output delay is 0 ns. Hold
across the boundary is met on the top's side, where the spine wire adds delay, and is checked by flat timing at the
fast corner. About 740 boundary bits may need a delay cell there, about 4% of the top's cell area (estimate).

In ``shift`` the test clock may change ``scan_en`` 10 ns before a group's edge, so 40 ns of the group's 50 ns
period are gone before the top's 3.0 ns input delay. Releases 1.0 and 1.1 gave the partition the rest, an input
delay of 43.0 ns, and so left the top's scan-enable tree (1.0 to 1.8 ns to a partition pin) and the top's launch
reference (0.27 ns after the partition's mean clock) in no budget. The partition's branch from ``scan_en`` through
the SRAM enables' hold-off was then repaired against 7 ns it did not have, and flat timing found 0.098 ns left in
release 1.1. From release 1.2 the partition's input delay for ``scan_en`` in ``shift`` is 45.5 ns, which keeps
2.5 ns for the top, and the partition's views carry the arcs through the hold-off, so that the top times its tree
against them.

10.4 Clock-Domain Crossings
---------------------------

Crossings between ``hclk``, ``pix_clk`` and the asynchronous pins use two-flop synchronizers behind ``dre_sync``. A
multi-bit value (the configuration snapshot) crosses by a request and acknowledge handshake and is held still
while the request is up. Single events (solve done, solve skipped or late, framing error, BIST done, BIST start and
commit) cross as toggles or levels, never as one-cycle pulses. Status levels and the BIST result cross through
synchronizers as quasi-static values. Every crossing path between ``pix_clk`` and ``hclk`` is bounded in both
directions by a maximum delay of one pixel period of the grade (section 2.5), which is shorter than an ``hclk``
period, and ``hresetn`` into its synchronizer by one ``hclk`` period.


11 Acceptance Figures
=====================

The top-level testbench's workload run is the peak functional load, dense texture with the widest disparity spread
at full line rate, and it gives the activity for power. It prints the two figures listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Line
     - Meaning
     - Limit
     - Design value
   * - ``FIGURE row_cycles N``
     - the most cycles between the first and the last output beat of one stripe row, on any output
     - 1,040
     - 960 consecutive beats
   * - ``FIGURE latency_cycles N``
     - the longest time from beat 0 of an eye's line to the first output pixel of any of its stripes
     - 1,120
     - about 550 (estimate)

The latency is set by stripe 1, whose first own position (x = 32) is emitted at step 32 + D/2, and whose row starts
at beat 464, so 464 + 64 = 528 cycles plus about 20 cycles of registers, SRAM access, curve, resampling, window and
output stages.

The project's own scripts measure utilization, aspect, channel widths, pin order, the hold-buffer area, the chains,
flat timing across the hierarchy, the shift simulation, the BIST simulation on the final netlists, the four-state
reset check and the shift IR drop of each group.


12 Spare Cells
==============

Releases 1.0 and 1.1 hold no spare cells. From release 1.2 on, both levels carry clusters of unused cells, so that
a later fix can be made by changing metal alone, with every base layer kept. Release 1.2 lays out release 1.1's
function (the RTL with the scene-cut patch applied) anew at both levels, with the floorplan, macro places, pins, grid
and supply taps of release 1.0.

12.1 Cluster Contents
---------------------

Each cluster holds the cells listed below, all from the cells that the flow already places, 19 cells and 321 um2
before its tie cells. A cluster's cells sit together, within about 40 um of its centre, which is taken as the mean of
their origins.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Count
     - Use in a metal-only fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register, of the scan flop with asynchronous reset that the design uses
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate for a new register bank
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - general logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - general logic, a select and a compare bit
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a repeater, and a driver for a long or heavily loaded net
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold repair on a changed path

Every input of a spare is tied low through ``sg13g2_tielo`` cells of the cluster, eight inputs at most to a tie
cell as the library's fanout limit asks, so a cluster has six of them. One ``sg13g2_tiehi`` with its output open
gives a fix a constant 1, so a cluster has 26 cells and 372 um2 in all. Outputs are left open. A spare register's
clock, reset, data and scan pins are tied low, so it stays in reset, is in no scan chain and takes no branch of a
clock tree. Spares are named ``spare_<cluster>_<cell>_<index>`` and their tie nets ``spare_<cluster>_low_<index>``,
so that sign-off and the hand-off can tell them from the design's cells.

A fix that uses a spare moves its inputs from the tie net to the new logic in metal, and the tie cell keeps serving
the others. A spare register takes its clock from a leaf of its branch's tree that drives fewer than eight pins,
its reset from the design's reset net of that branch or from the cluster's tie-high cell, and its scan enable from
the scan-enable net. It joins a chain between two neighbouring flops of its group, which lengthens that chain by
one, so two registers added to one group go to two different chains to keep the lengths within one flop. A spare
clock gate at the top must also open while its bank's reset is asserted (section 7), which takes the cluster's
OR2. The metal-only route has no antenna diode to add, so long new wires are broken by layer jumps.

The clusters are sized for the fixes that a metal-only change usually makes: a few gates of logic, a register or
two and their hold cells, near any cell of the level. A change as large as release 1.1's scene cut (70 registers
and about 450 gates on the spine) exceeds the spares within 300 um of its place and needs new base layers.

12.2 Placement
--------------

The clusters are spread over the rows of each level, so that every placed standard cell, fill included, has a
cluster centre within 300 um (Manhattan distance from the cell's origin). The layout puts each cluster centre at a
place listed below (um, rounded), after global placement and before repair, and legalization then settles its cells
into the rows. A region with n clusters across and m along is cut into n by m equal tiles, with a cluster at the
centre of each. A cell then lies at most half a tile's width plus half its height from a centre, which is kept under
270 um so that 30 um remain for legalization.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 14 24

   * - Level
     - Region
     - Rows (x, y)
     - Clusters
     - Largest distance by plan
   * - partition
     - east strip beside the macro column
     - 800 to 1,031, 4 to 877
     - 1 by 3
     - 116 + 146 = 262
   * - partition
     - bank 0 and bank 1 register channels
     - 5 to 800, 129 to 238 and 495 to 605
     - 2 by 1 each
     - 199 + 57 = 256
   * - partition
     - logic region, north of the column
     - 5 to 1,031, 877 to 1,554
     - 4 by 3
     - 128 + 113 = 241
   * - top
     - spine
     - 1,040 to 1,300, 113 to 3,277
     - 1 by 12
     - 130 + 132 = 262
   * - top
     - south strip
     - 0 to 2,340, 4 to 113
     - 6 by 1
     - 195 + 55 = 250
   * - top
     - west and east channels
     - 0 to 1,040 and 1,300 to 2,340, 1,682 to 1,716
     - 3 by 1 each
     - 173 + 17 = 190

The rows beside ``u_bins`` (x 718 to 800, y 733 to 877) are in no region, and are covered by the clusters of the
east strip and the logic region at up to about 265 um. The partition has 19 clusters (7,068 um2, about 1.8% of its
394,000 um2 of cells in release 1.0) and the top 24 (8,930 um2, about 3.1% of 288,000 um2 in release 1.1). The bound
for both levels is 1% to 4% of the level's standard-cell area without spares. Two clusters would reach each
channel's ends only at 277 um, so each channel has three. Utilization (section 8.1, with the macros counted as placed area) is 54.3% in release 1.0's
partition and about 54.7% with its spares.

12.3 Checks
-----------

The own spare check reads each level's routed DEF, finds every cluster and its centre, and fails if any placed
standard cell lies more than 300 um from every centre, if a cluster lacks a listed cell, if a spare input is not on a
tie cell's net, if a spare output is connected, or if the spare area lies outside 1% to 4%. It prints the worst cell
and its distance. The chain check fails on a spare in any chain, and the hold-buffer share counts the design's delay
cells without the spares'. Spares are counted in power and IR, since sign-off reads the final netlist with them. The
spare list of each level (instance, cell, location and cluster) is a hand-off view, generated from the routed DEF.

After a metal-only change the checks read the change's spare use table. A used spare must have every input driven by
the design (a port, a cell other than a tie cell, or a spare tie-high cell that the change uses too) and every
output loaded, and a used spare register must be in a chain. Used spares count as design cells in the
hold-buffer share and in the IR runs. Unused spares keep the rules above, and the placed-design check passes the
unclocked clock pin of a spare flop only where a tie cell drives its net.

12.4 Release 1.3
----------------

Release 1.3 adds the scene-cut interrupt (IRQ_STATUS[4] and IRQ_ENABLE[4], the Interface, sections 4.2 and 4.4) to
release 1.2's routed top by changing metal alone. Every cell keeps its master and place, and the partition is
release 1.2's. The RTL change sets the new status bit on the solve-done event while the synchronized STATUS[8]
reads 1. The solver writes STATUS[8] on the edge that raises its solve-done pulse, and the event's toggle flips at
least one pixel cycle later. STATUS[8] then crosses in two ``hclk`` stages and the toggle in three, so the level has
settled when its event fires. The next solve comes at least 512 pixel cycles later.

The change takes fifteen spares of two clusters, listed below. Cluster 05 lies on the spine, about 280 um from the
interrupt banks, and cluster 20 in the west channel between that logic and the read-data register
and ``irq``. No cluster lies within 200 um of the interrupt banks.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Cluster
     - Cells
     - Function
     - Logic
   * - 05
     - ``sdfrbpq_1``
     - IRQ_STATUS[4]
     - D from the next value below
   * - 05
     - ``sdfrbpq_1``
     - IRQ_ENABLE[4]
     - D from the next value below
   * - 05
     - AND2, NAND2, A21OI, INV
     - next IRQ_STATUS[4]
     - (IRQ_STATUS[4] AND NOT (status write AND hwdata[4])) OR (solve done AND STATUS[8])
   * - 05
     - MUX2
     - next IRQ_ENABLE[4]
     - hwdata[4] on a write of IRQ_ENABLE, else IRQ_ENABLE[4]
   * - 05
     - NAND2
     - ``irq`` term
     - NOT (IRQ_STATUS[4] AND IRQ_ENABLE[4])
   * - 05
     - BUF (``buf_4``, ``buf_1``)
     - drivers
     - the two next values, towards cluster 20
   * - 20
     - INV, OR2
     - ``irq``
     - the old OR term, OR the ``irq`` term
   * - 20
     - A21OI, two NAND2
     - read data bit 4
     - the old bit, OR the next status on a read of IRQ_STATUS, OR the next enable on a read of IRQ_ENABLE

Each register loads its full next state in every cycle, the hold term included, so it needs no clock gate. Both take
a free leaf of the AHB branch's tree about 60 to 75 um away, and the gated leaves of the IRQ_STATUS and IRQ_ENABLE
banks keep their release 1.2 loads. Reset and scan enable come from nets of their trees with room, and the
registers join scan chains 18 and 19 between neighbouring flops, so all four chains of the top's group hold 713
flops. Chain 18 passes from the pixel branch to the AHB branch and back there. Both branches run on ``scan_clk4`` in
the scan modes.

The generated table of the change, ``doc/spares/r13/dre_top_used.txt``, gives each spare's nets, and
``doc/spares/r13/dre_top.txt`` lists the 609 spares left. Clusters 04, 05, 06, 07, 18, 19, 20 and 21 each reach some
cells of the register file within 300 um. Cluster 06 is whole and nearest to the interrupt banks. Cluster 05 has no
register, buffer, AND2, NAND2, A21OI or MUX2 left, and cluster 20 keeps its registers, clock gate and buffers but no NAND2,
A21OI or OR2.
