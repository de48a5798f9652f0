Partition Mutants
=================

Sign-off draws 30 mutants of the partition's RTL (the main draw, bar 85%) and 20 of its control logic (bar 70%), and
runs the top bench's twelve runs against each, with the partition tested in place as ``dut.u_stripe0``. This record
covers the bench work on the survivors and the argument for each one left.

1 Figures
---------

The table gives the figures before and after the bench work of commit ``608b5bb``, from
``signoff run signoff/dre_stripe.toml --only bench,mutants,coverage`` and the same for ``dre_top.toml``.

=========================  ===================  ===================
Figure                     Before               After
=========================  ===================  ===================
Partition, main draw       23 of 30 (76.7%)     25 of 30 (83.3%)
Partition, control draw    19 of 20             19 of 20
Partition coverage         98.5% / 96.2%        98.9% / 96.8%
Top, main draw             29 of 30             29 of 30
Top, control draw          15 of 20             16 of 20
Top coverage               not run              98.6% / 96.3%
=========================  ===================  ===================

The partition's main draw stays one mutant short of its bar, and the item stays open in ``signoff/pending``.

2 Survivors Caught
------------------

* ``u_curve.working`` never reset. The ``test_modes`` run now enters test mode with both resets asserted and
  ``test_mode`` raised within one low phase of ``pix_clk``, which the mode-change order of the specification,
  section 6.4, allows. The partitions then see no clock edge during the reset, and frame 2, run in capture on the
  group clocks, must show the identity knots. The mutant keeps frame 0's knots.
* ``B_CLK`` of the histogram SRAM inverted. ``scan_en`` rises 2 ns into group 0's pulse and falls 2 ns into group
  1's, within its 3.0 ns input budget. The design clears bin 0 on the rising edge, and the mutant, writing on the
  falling edge, sees ``scan_en`` high and skips the clear, so frame 3's knots differ.
* Top control mutant 107, ``row_eof`` of ``u_stripe3`` inverted, is caught by the new gaps in ``tvalid`` in run
  ``framing``: an odd gap total moves stripe 3's end of frame to row 0, which changes the knots.

3 Survivors Left
----------------

Each argument below rests on reading the RTL against the specification's rules for resets, clocks, frame timing
and BIST. None is a proof.

* 1, ``~bist_guard`` stuck at 1 in the histogram's port B enable. While ``select_macro`` is 1 the macro takes only
  its BIST pins, so two guard cycles matter. In the entry cycle the mutant may write one bin, and March C- starts with
  up(w0) over all 256 addresses before its first read. In the exit cycle nothing is written. After the run, or after
  a pixel reset, CLEAR rewrites every bin before counting.
* 2, ``u_window.write_hot`` never reset. Its input includes the reset ``win_valid``, so it differs only until the
  partition's first edge. In a scan mode a stale value can set ``entry_valid`` bits and write invalid entries'
  data, which no output or compare reads, and the next row's first step reloads the valid bits before any write,
  emission or search.
* 4, ``hist_valid`` never reset. Its input ``out_pending`` is reset. In functional mode the partition sees at least
  3 edges in reset. In a scan mode groups 0 to 3 are clocked before group 4 samples them, and the merge takes data
  only while a pass runs and all four flags are set, neither of which holds after a reset.
* 11, ``a_read`` set while squashed. The extra port A reads come in the cycle after a squash, which clears
  ``a_valid``, so no update uses their data, and they reach ``hist_data`` only while ``hist_valid`` is 0.
* 25, entry 32 freed at entry 40's emission. Entry 32 at position p is freed at step p + 40 in place of p + 32. In
  that window it stands for position p + 64, which a write reaches only from step p + 48, and the searches at p + 1
  to p + 8 look at offsets 0 to 16 while entry 32 lies at offsets 56 to 63.

4 Weaknesses
------------

Video in capture mode is read from the constraints (the capture SDC times the video ports on ``scan_clk4``); the
interface does not state it. The test of the inverted SRAM clock depends on one placement of ``scan_en`` and on
frame 1's content. Only two gap patterns exist, both in ``framing``. Top control survivors 91, 102, 103 and 104
were not worked on, since the top's bars pass.

5 Third Attempt: the Partition's Own Bench
------------------------------------------

Through the top's ports the partition's histogram read-out, its own reset behaviour and its BIST pins are hidden
behind the merge and the BIST controller. The partition now has a self-checking bench with ``dre_stripe`` as the
unit under test (``tb/stripe/``), written from the specification and the interface, and it is the main bench of
the partition's sign-off configuration. It drives the stripe video, knot writes, histogram read-out, BIST collar
and test ports as the top does, and checks every output in every cycle where the specification fixes it, also while
``rst_n`` is low after an assertion in mid-traffic and in mid read-out, with the clock running and stopped. Its
model is checked against the reference model's frames in the ``workload`` and ``reference`` runs. The table gives
the sign-off figures of the bench, coverage and mutants checks before and after, at the same seed.

=============================  ======================  ======================
Figure                         Top bench (355c667)     Own bench (e2d5d55)
=============================  ======================  ======================
Main draw                      25 of 30 (83.3%)        26 of 30 (86.7%)
Control draw                   19 of 20                19 of 20
Line coverage                  98.9%                   100%
Branch coverage                96.8%                   99.4%
RTL simulation, all runs       14.5 s (1ab7820)        5.2 s (11 runs)
=============================  ======================  ======================

Survivor 4, ``hist_valid`` never reset, is caught: the bench asserts ``rst_n`` in mid read-out and checks that
``hist_valid`` falls with it. Survivors 1, 2, 11 and 25 stay, for the reasons of section 3, and control survivor 103
(``sram_bist_read`` stuck at 1) adds BIST reads whose data no compare uses. With 26 of 30 the main draw is exactly
at the bar, so one more survivor in a later draw would reopen the check.

The bench also found a fault of the specification. An early gap in ``tvalid`` delays the row by up to three cycles
more than its length, so gaps of 14 to 16 cycles at the start of a line cut stripe 1's last one to three pixels,
where section 5.2 allowed 16. Section 5.2 now allows gaps totalling 13 cycles at D = 64, and the ``margin`` run
plays early gaps at that limit, which must leave the rows whole, and up to three cycles beyond it, where the row may
be cut and the next row must be whole. With the limit set one cycle higher the run fails on the missing pixel 959.
The limit of D = 48 (21 cycles) follows from the same rule but was not simulated.

6 Release 1.1's Top
-------------------

Sign-off draws the ECO'd top's mutants from the patched RTL (``signoff/dre_top_eco.toml``). Its first whole
sign-off, at commit ``68b5b6d``, caught 28 of 30 in the main draw and 16 of 20 in the control draw, above the bars
of 26 and 14. The survivors were main 7 and 12 and control 92, 102, 103 and 104. The patched bench now catches two
of them, and the other four are argued below from the RTL and the interface. Each argument was read against the
RTL and is not a proof. The figures after the change are from the whole sign-off named in
``runs/eco_scene_cut.rst``, section 7.

* Main 12, ``u_cfg_sync.copy_now`` stuck at 0: after a pixel reset the pixel domain no longer requests a copy at
  once, and copies only at the first ``tuser``, since the reset's synchronizer makes ``hclk`` look reset. The
  configuration it holds until then is the reset configuration. The ``reset_pix`` run now resets the pixel domain
  in line 1 of a frame whose commit has already been copied, and resets the AHB side two ``hclk`` cycles after the
  next ``tuser``. The interface (sections 4.3, 6.1 and 6.2) has that frame run on the committed configuration, so
  it ends after its two lines and its solve broadcasts. With the mutant the copy at that ``tuser`` is abandoned,
  the frame runs with FRAME_LINES = 1080, and the run fails on frames 20 and 21 (no solve, no expected output).
* Control 102, the CTRL case item stuck at 1 in the logic of SOLVE_EN: every register write also writes SOLVE_EN
  from bit 0 of the data. The ``registers`` run now reads CTRL back after writes to COMFORT, BIST_RESULT,
  IRQ_STATUS and WEIGHT_MIN with bit 0 at 1 and then at 0, and fails twice with the mutant.
* Main 7, ``~drain_done`` inverted in ``u_mbist.state_hold``: the state's clock gate opens in the drain's first
  cycle, so the drain lasts one cycle in place of eight (DRAIN_LAST = 7) and the run ends 7 cycles early. The
  compares of the last reads of the final March element may then be lost, so a fault that only those reads see
  would not be flagged. The bench's memories have no fault, and no port of the block can put one into an SRAM, so
  no run of the sign-off bench can tell. The interface gives the run's length only as "about 20,490" cycles. The
  fault runs of ``make bist-sim`` put faults into the kit's SRAM models on the netlists, where no mutant is
  applied. Not caught.
* Control 92, ``u_stripe1.u_hist.a_read`` stuck at 1: port A of the histogram SRAM reads at ``a_bin`` in every
  cycle outside DONE. Each update still uses the data of its own read, and a read that the design suppresses,
  because a pending update writes that bin, is replaced by the forwarded sum, so no output changes. Such a read
  meets port B's write of the same address in one cycle, which the kit's datasheet rules out and which
  ``dre_sram_dp256x32``'s assertion ``a_no_collision`` flags. Sign-off simulates mutants without assertions and
  with the kit's ideal SRAM model. The same change written into a copy of the patched ``dre_hist`` (all four
  partitions, not only ``u_stripe1``) and simulated with the bench and its assertions failed ``hist_collide`` and
  ``workload`` at 1.13 us on that assertion. This run is outside sign-off's count, and the mutant stays a
  survivor there.
* Control 103, ``u_stripe1.u_curve.knot_we`` stuck at 1 in the commit: knot address 31 alone commits the shadow
  bank. The knot address rests at 31 after every broadcast, so the bank is copied at every ``in_sof``. That differs
  from the design only if ``u_stripe1`` sees an ``in_sof`` while a broadcast is writing its shadow bank. A solve
  broadcasts only if it starts before the next ``tuser`` (interface, section 7), it writes one knot a cycle, and
  ``u_stripe1``'s ``in_sof`` comes with beat 464 of its eye's first line (``STRIPE1_FIRST``), at least 464 cycles
  after that ``tuser``. The ``hist_collide`` case was played with the blanking of its broadcast frame cut from
  1,162 cycles to 1,160, 1,156, 1,150, 1,140, 1,139 and 1,138 down to 1,120: at 1,139 and above every stripe 1 took
  the new knots, and at 1,138 and below the solve was late. No legal or illegal input timing reaches the case, so
  the mutant is not caught.
* Control 104, ``~bist_guard`` stuck at 1 in ``u_stripe0.u_rowbuf.pixel_ready``: the row buffer may emit a pixel in
  the first cycle of the BIST guard, since the guard clears ``read_open`` from the next cycle on. The guard starts
  after ``bist_running`` has risen, which holds every video output of the distributor low, and the row buffer's
  macro enables are held off in the guard, so that pixel reads no SRAM. After the run the rows restart from ``in_sol``, and an output opens only with a ``tuser``. No output
  changes, and the mutant is not caught.

7 Release 1.2
-------------

Release 1.2's configurations run the same RTL and benches as release 1.1 (the patched copy), and sign-off drew the
same mutants. The whole runs with ``--record`` at commit ``7281245`` gave 26 of 30 and 19 of 20 at the partition
(survivors 1, 2, 11 and 25, control 103, as in release 1.0) and 29 of 30 and 17 of 20 at the top (survivors main 7
and control 92, 103 and 104, as in section 6). No survivor is new, and no new test was written for them.
