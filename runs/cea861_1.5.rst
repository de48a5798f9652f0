Release 1.5 on CEA-861 1080p120 Timing
======================================

Release 1.5 is a 148.5 MHz speed grade of release 1.3 for CEA-861 1080p120 (VIC 63), in which a line is 2,200 pixel
times and a frame 1,125 lines at 297 MHz. At two pixels a cycle that gives a 6.734 ns pixel clock, 1,100-cycle lines
and 45 lines of vertical blanking. The top bench of the earlier releases runs only the specification's minimum line
of 1,040 cycles and frames of a few lines, so ``make r15-cea861`` runs release 1.3's RTL (``build/r13/source/rtl``,
top ``dre_top``) in the simulator on CEA-861 timing and compares every output beat of three whole frames with the
reference model. The run below was made at commit ``5cfada3`` from an empty ``build/`` and passed.

1 Timing Driven
---------------

The bench drives the figures below. Both clock periods are read from the release 1.5 design file of the top, and
the line and frame figures come from the CEA-861 table in the case generator. The last column gives the limits of
the Disparity Retargeting Engine Specification, sections 1.3 and 5.

==============================  ===================================  =====================================
Figure                          Run                                  Specification
==============================  ===================================  =====================================
Pixel clock                     6.734 ns (148.5 MHz)                 7.005 ns before release 1.5
``hclk``                        10.0 ns, asynchronous, fixed phase   10.0 ns
Line period                     1,100 cycles (2,200 pixel times)     at least 1,040 cycles
Active beats a line             960, gap-free, ``tlast`` on 959      960
Horizontal blanking             140 cycles                           80 cycles nominal
Active lines (FRAME_LINES)      1,080, written and committed         1,080 at reset
Vertical blanking               45 lines (49,500 cycles)             at least 4 lines (4,160 cycles)
Last beat to next ``tuser``     49,641 cycles                        at least 4,160 cycles
Frame period                    1,237,500 cycles (8.333 ms)
Eye skew                        0 cycles                             at most 1,040 cycles
Frames                          3 of 1,080 lines
==============================  ===================================  =====================================

The configuration is the reset one except COMFORT, whose CUT_THR is set to 24 so that frame 1's solve is a scene
cut. FRAME_LINES is written with 1,080, IRQ_ENABLE with the solve-done and scene-cut bits, and the whole set is
committed before the pixel reset is released. Frame 0's ``tuser`` comes 1,258 cycles after the bring-up, once the
distributor has armed.

2 Stimulus and Model
--------------------

The bench (``tests/cea861/dre_cea861_tb.sv``) reuses the top bench's video source and AHB master from release 1.3's
sources unchanged. Its case comes from ``tests/cea861/gen_cea861.py``, which imports release 1.3's model
(``dre_model.py``) and the line records of the top bench's case generator. For each frame and eye it draws 256 line
records of up to eight segments (constant, two-valued, ramped and masked random disparities, with random, scaled or
flat colour). Each record stands on four to seven of the frame's 1,080 lines in shuffled order (1,232 of the run's
1,536 records on four), and each frame's records are loaded into the sources in the vertical blanking before it.
They give 3,026 distinct output rows.

The generator renders the rows with the model's ``stripe_row`` on the curve in use, counts each stripe's histogram
over all 1,080 lines with ``histogram``, and solves with ``merge`` and ``Engine.solve``, as ``Engine.frame`` does.
It renders each distinct line once. Its case files were the same byte for byte as those of commit ``69d13b7``,
which ran ``Engine.frame`` on every line. The model's figures of each frame are listed below. The last column counts
the output beats that the curve of the frame before would change, that is the beats at which a broadcast not taken
in time would show.

=====  ==================  ============  ==========  ===============================
Frame  Disparities drawn   d_lo, d_hi    Scene cut   Beats changed by the new curve
=====  ==================  ============  ==========  ===============================
0      -96 to 88           -89, 83       no          (identity curve)
1      -24 to 120          -19, 116      yes         2,942,539 of 4,147,200
2      -30 to 112          -27, 108      no          3,184,741 of 4,147,200
=====  ==================  ============  ==========  ===============================

3 What Is Compared
------------------

Every beat that leaves the four outputs while the video runs is checked. The checks are listed below.

=======================  ==============================================================================================
Check                    Rule
=======================  ==============================================================================================
Pixels                   each of the 12,441,600 output beats of the three frames equals the model's pixel for its frame,
                         output, row and position. Frame 0 is on the identity curve, and frames 1 and 2 are on the
                         curves solved from frames 0 and 1.
Count                    exactly 12,441,600 beats compared, 1,080 rows a frame on each output, three starts of frame
Framing                  ``tuser`` on the first beat of each frame alone, ``tlast`` on pixel 959 of every row and on no
                         other pixel, no valid beat outside a frame and no unknown ``tvalid``
Rows                     the 960 pixels of a row on consecutive cycles
Latency                  first pixel of each row at most 1,120 cycles after beat 0 of its line
Solve                    after each frame's last beat, IRQ_STATUS is polled until the solve's event appears before the
                         next ``tuser``. IRQ_STATUS[4:0], STATUS[8:0], the FRAME_COUNT step and ``irq`` must then equal
                         the model's outcome (a broadcast each time, a scene cut for frame 1), and ``irq`` must fall
                         once IRQ_STATUS is cleared.
Register                 FRAME_LINES reads 1,080 after its write
Case                     every table whole and every line file of 256 records, or the run stops with FAIL
=======================  ==============================================================================================

``tests/cea861/verdict.py`` reads the run and prints the target's one PASS or FAIL line. It passes only with exit
status 0 and exactly one bench verdict, which must be ``CEA861 PASS``. A timeout of 1,200 s, a crash, a missing log
or status, or a log without a verdict is a FAIL.

4 Result
--------

``make r15-cea861`` printed ``PASS  r15-cea861: 12441600 beats compared, 0 mismatches, 1231 AHB transfers, 3667378
cycles, 225 s``. Its figures are listed below.

==============================  ==================================================================
Figure                          Value
==============================  ==================================================================
Output beats compared           12,441,600, no mismatch
Solve event after last beat     1,212 cycles (frame 0), 1,191 (frames 1 and 2)
Latency                         51 cycles on ``vout0`` and ``vout2``, 549 on ``vout1`` and ``vout3``,
                                the same for every row
AHB transfers                   1,231
Cycles simulated                3,667,378 (24.7 ms)
Time from an empty ``build/``   267 s (sources 8 s, case 34 s, simulation 225 s)
==============================  ==================================================================

The solve figures include the polling period and the crossing into ``hclk``, and leave about 48,400 cycles of each
blanking unused. The larger latency equals the ``latency_cycles`` figure of the top bench's run ``workload``, whose
lines are 1,040 cycles. The machine ran layout jobs at the same time (load average 8 to 10 on 15 cores), and the
same case took 177 to 225 s of simulation in four runs.

5 Faults
--------

``make r15-cea861-fault`` runs the bench on two damaged cases and passes only if both fail as listed below. It
passed both.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Damaged case
     - Required
     - Result
   * - the run's last expected beat (frame 2, ``vout3``, row 1,079, pixel 959) inverted, on a row of its own
     - FAIL, with that beat's MISMATCH as the bench's only error
     - ``CEA861 FAIL (1 errors)`` and ``vout3 MISMATCH frame 2 row 1079 pixel 959: got 781be3, expected 87e41c``,
       220 s
   * - ``rows.hex`` removed
     - FAIL, naming ``rows.hex``
     - ``CEA861 FAIL`` at time 0, after ``rows.hex: not 3026 rows``

A timeout was also seen to fail once, by hand, with ``R15_CEA_SECONDS=20``, which printed ``FAIL  r15-cea861: timed
out after 20 s`` and left no simulator running. That check is not part of the fault target.

6 What the Run Does Not Cover
-----------------------------

The run differs from a CEA-861 source in the following ways.

- The frame content is synthetic. Each eye of a frame has 256 distinct lines, each on four to seven lines, rather
  than 1,080 lines of a picture, because the top bench's video source holds 256 line records.
- Frame 0 follows the bring-up and the arming window rather than a vertical blanking of 45 lines, and the run ends
  about 3,200 cycles after frame 2's last beat, once its solve is checked. Frame 2's curve is not shown on a
  fourth frame.
- Both eyes start together and send gap-free lines. There are no framing errors, resets, BIST runs, scan or
  register writes while the video runs.
- FRAME_LINES is written with its reset value, so the run cannot tell a write that is not applied.
- Three frames do not show the temporal filter settling over a scene.

The run is of the RTL with zero delays. The 6.734 ns period sets only the ratio of the pixel clock to ``hclk`` at
the crossings, with one ``hclk`` phase. Timing at 6.734 ns is sign-off's timing group of the release 1.5
configurations, which this run does not replace, and the routed netlists were not simulated on this timing.
