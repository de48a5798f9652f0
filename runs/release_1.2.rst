Release 1.2
===========

Release 1.2 is release 1.1's function laid out anew at both levels with spare clusters (Specification, section 12;
Spare Cells of Release 1.2). It keeps release 1.0's floorplan, outline, macro places, pins and pin order, channels,
power grid and supply taps: the stage scripts and the settings of those stages are release 1.0's, which the
floorplan check confirms on the routed layouts (utilization, aspect, orientation, keep-out, pins, pin order,
channels, layers and straps all as in release 1.0). The layouts were built at commit ``ee95ce5``, the last commit
that changes a layout input, and signed off at commit ``7281245`` with ``--record``.

A clean clone of commit ``7281245`` with an empty ``build/`` ran ``make signoff``: it built release 1.2 at both
levels (``make r12``), releases 1.0 and 1.1 (``make``, ``make eco``), ran whole sign-off on release 1.2's
partition and top, the own checks on release 1.2 (``make -k r12-own``) and the comparison of releases 1.0's and
1.1's views with their hand-off tables. It ended with exit 0 after 2,870 s. Its results, read from its log, are
listed below.

==========================================  ==============================================================
Run                                         Result
==========================================  ==============================================================
Partition, whole sign-off                   SIGNOFF PASS, 30 passed (``lock``, ``frozen``, ``rebuilt``,
                                            ``levels`` not applicable); setup +1.222 ns, hold +0.094 ns,
                                            27.86 mW, faults 3 of 3
Top, whole sign-off                         SIGNOFF PASS, 31 passed (``lock``, ``frozen``, ``rebuilt`` not
                                            applicable); setup +0.387 ns, hold +0.122 ns, 127.90 mW,
                                            faults 5 of 5
``make r12-final-dre_stripe``               0 rules failed; hold cells 1.04%, 38 spare flops in no chain
``make r12-final-dre_top``                  0 rules failed; hold cells 2.72%, 48 spare flops in no chain
``make r12-spares``                         PASS at both levels; worst cell 267.0 um and 268.0 um
``make r12-shift-sim``                      PASS, 20 chains at their lengths, 1,665 shifts each
``make r12-bist-sim``                       PASS, 2 good runs and a fault in each of the 20 SRAMs
``make r12-reset-xcheck``                   PASS, 10 control outputs known, 9 runs, 63 resets
``make r12-shift-ir``                       PASS, partition capture 2.02 mV, top capture (group 2)
                                            14.51 mV and BIST 13.72 mV
``make r12-flat-timing``                    PASS, setup +0.453 ns (func), +1.289 ns (shift); hold +0.087 ns
``scripts/release_hashes.py``               PASS, 64 views of releases 1.0 and 1.1 equal to their tables
==========================================  ==============================================================

A second clean ``make signoff``, of commit ``316418d`` (code of ``35b654a``, which leaves the partition's views out of
the top's hand-off folder), ended with exit 0 after 2,698 s with the same results line for line: both levels SIGNOFF
PASS with the same figures, ``record`` passing at both (16 and 17 figures), every own check PASS, and the release
hash comparison PASS. Its release 1.2 views equal the repository's build and Hand-off Views, Release 1.2, which
``scripts/handoff_table.py`` wrote again from that build without a change.

``lock`` is not applicable in the clean clone, which has no copy of the lock beside it. The whole runs with
``--record`` in the repository at the same commit passed ``lock`` as well. The clean run's hand-off views of
release 1.2 are byte for byte those of the repository's build, and its flat timing summary is line for line the
same. CI on a clean clone of commit ``35b654a`` passed 26 of 26 steps in 1,018 s.

Global routing ended with 2 tracks of overflow at the partition and 3 at the top (release 1.0: 1 and 6), and
detailed routing left no violation at either level (0 DRC, 0 antenna). The partition's first global route, ahead of
the repair, had ended with 4.

1 Flat Timing and the Scan Enable Budget
----------------------------------------

Release 1.1's thinnest flat path was +0.098 ns in ``shift`` at the slow corner, from ``scan_en`` to
``u_stripe2/u_rowbuf.u_bank0_odd.u_macro/A_MEN``. Its stages in release 1.1's flat run were as follows:

==============================================  ==============
Stage                                           ns
==============================================  ==============
Test clock edge and the top's launch reference  12.637
Input delay at the port                         +3.000
Top's scan-enable tree to the partition pin     +1.832
Partition's branch to the SRAM enable           +3.625
Arrival at A_MEN                                21.112
Required (group 2 clock at the SRAM, setup)     21.209
==============================================  ==============

The partition was constrained with an input delay of 43.0 ns on ``scan_en`` in ``shift``, which assumes that the
signal reaches the partition pin when it reaches the chip's port. The top's tree (1.0 to 1.8 ns, by partition) and
the top's launch reference, 0.27 ns after the partition's mean clock, were in no budget. The partition therefore
saw +2.278 ns on this path in its own run, and its repair left the branch from ``scan_en`` through the SRAM
enables' hold-off slow (11 stages, 3.55 ns, with a 0.435 ns hold cell and a ``buf_2`` driving 1.25 mm). The top
could not see the shortfall either, since the partition's views were written with ``test_mode`` held at 0, so they
carried no arc from ``scan_en`` through the hold-off (``scan_hold = scan_en & test_mode``). The 69 flops that the
ECO added to the scan-enable tree took 0.040 ns, the whole change from release 1.0's +0.138 ns, so they were not the
cause. The path was thin because of the budget at the partition pin.

The fix is made there. Release 1.2's partition is constrained with 45.5 ns on ``scan_en`` in ``shift``
(``constraints/r12/dre_stripe/shift.sdc``, Specification, section 10.3), which keeps 2.5 ns for the top, and its
views are written with ``test_mode`` free, so that the top times its tree against the partition's real need.
Release 1.0's and 1.1's constraints are unchanged. The results are listed below.

==========================================================  ==============  ==============
Figure                                                      Release 1.1     Release 1.2
==========================================================  ==============  ==============
Partition alone, ``scan_en`` to an SRAM enable (sign-off)   +2.279 ns       +1.580 ns
Top, ``scan_en`` to a partition pin (sign-off)              +1.293 ns       +1.201 ns
Flat, ``scan_en`` to an SRAM enable (slow)                  +0.098 ns       +1.289 ns
==========================================================  ==============  ==============

The flat path now ends at ``u_stripe1/u_rowbuf.u_bank0_even.u_macro/A_MEN`` and agrees with the partition's own
figure for the same path (+1.288 ns) to within 1 ps, so the partition's budget now holds the top's delivery.

Release 1.2's flat run (``make r12-flat-timing``) against release 1.1's (``make eco-flat-timing``) gives the worst
flat slack of each mode below, over both corners and all path kinds.

=======  =====  ==========  ==========  ==============================================================
Mode     Check  1.1 (ns)    1.2 (ns)    Release 1.2's worst path
=======  =====  ==========  ==========  ==============================================================
func     setup  +0.338      +0.453      ``u_hist_merge.product_bit[0]`` to ``u_hist_merge.upper_count[8]``
func     hold   +0.105      +0.087      ``scan_in[16]`` to ``u_dist.in_data[0]`` (SCD), fast
shift    setup  +0.098      +1.289      ``scan_en`` to ``u_stripe1`` bank 0 even SRAM enable
shift    hold   +0.105      +0.090      ``u_stripe0`` window entry 0 to ``left_rgb[5]`` (SCD), fast
capture  setup  +1.356      +1.552      ``pix_rst_n`` to a ``u_stripe1`` curve clock gate
capture  hold   +0.105      +0.090      as in shift
mbist    setup  +0.338      +0.453      as in func
mbist    hold   +0.105      +0.087      as in func
=======  =====  ==========  ==========  ==============================================================

No flat figure lost more than 50 ps. The thinnest flat hold, +0.087 ns, is a scan input into the distributor's
first flop in the south strip, at the fast corner.

2 Setup and Hold by Mode
------------------------

The tables below are generated by ``scripts/slack_compare.py`` from the ``report.json`` of release 1.1's whole runs
(commit ``bc3794c``) and of release 1.2's (commit ``7281245``). Each figure is the worst over the slow, typical and
fast corners, setup including output ports and hold including output ports.

The partition's figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 10 52

   * - Mode
     - Check
     - release 1.1 (ns)
     - release 1.2 (ns)
     - Change (ns)
     - release 1.2's worst path
   * - func
     - setup
     - +1.154
     - +1.222
     - +0.068
     - u_hist.u_bins.u_macro/A_DOUT[3] to u_hist.bin_word[3]$_DFF_P_/D (slow_1p08V_125C)
   * - func
     - hold
     - +0.099
     - +0.094
     - -0.005
     - u_window.g_entry[0].rgb[7]$_DFF_P_/Q to u_window.left_rgb[5]$_DFFE_PP_/SCD (fast_1p32V_m40C)
   * - shift
     - setup
     - +2.279
     - +1.580
     - -0.700
     - scan_en to u_rowbuf.u_bank0_even.u_macro/A_MEN (slow_1p08V_125C)
   * - shift
     - hold
     - +0.099
     - +0.094
     - -0.005
     - u_window.g_entry[0].rgb[7]$_DFF_P_/Q to u_window.left_rgb[5]$_DFFE_PP_/SCD (fast_1p32V_m40C)
   * - capture
     - setup
     - +44.149
     - +44.217
     - +0.068
     - u_hist.u_bins.u_macro/A_DOUT[3] to u_hist.bin_word[3]$_DFF_P_/D (slow_1p08V_125C)
   * - capture
     - hold
     - +0.099
     - +0.094
     - -0.005
     - u_window.g_entry[0].rgb[7]$_DFF_P_/Q to u_window.left_rgb[5]$_DFFE_PP_/SCD (fast_1p32V_m40C)
   * - mbist
     - setup
     - +1.154
     - +1.222
     - +0.068
     - u_hist.u_bins.u_macro/A_DOUT[3] to u_hist.bin_word[3]$_DFF_P_/D (slow_1p08V_125C)
   * - mbist
     - hold
     - +0.099
     - +0.094
     - -0.005
     - u_window.g_entry[0].rgb[7]$_DFF_P_/Q to u_window.left_rgb[5]$_DFFE_PP_/SCD (fast_1p32V_m40C)

The top's figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 10 52

   * - Mode
     - Check
     - release 1.1 (ns)
     - release 1.2 (ns)
     - Change (ns)
     - release 1.2's worst path
   * - func
     - setup
     - +0.463
     - +0.387
     - -0.076
     - scan_in[6] to u_stripe1/scan_in[2] (slow_1p08V_125C)
   * - func
     - hold
     - +0.122
     - +0.137
     - +0.015
     - u_mbist.result[16]$_DFF_PP0_/Q to u_hist_merge.lower_msw[7]$_DFF_PP0_/SCD (fast_1p32V_m40C)
   * - shift
     - setup
     - +1.293
     - +1.201
     - -0.092
     - scan_en to u_stripe1/scan_en (slow_1p08V_125C)
   * - shift
     - hold
     - +0.122
     - +0.122
     - +0.000
     - scan_in[10] to u_stripe2/scan_in[2] (fast_1p32V_m40C)
   * - capture
     - setup
     - +1.293
     - +1.496
     - +0.203
     - pix_rst_n to u_stripe1/rst_n (slow_1p08V_125C)
   * - capture
     - hold
     - +0.122
     - +0.122
     - +0.000
     - scan_in[10] to u_stripe2/scan_in[2] (fast_1p32V_m40C)
   * - mbist
     - setup
     - +0.463
     - +0.387
     - -0.076
     - scan_in[6] to u_stripe1/scan_in[2] (slow_1p08V_125C)
   * - mbist
     - hold
     - +0.122
     - +0.137
     - +0.015
     - u_mbist.result[16]$_DFF_PP0_/Q to u_hist_merge.lower_msw[7]$_DFF_PP0_/SCD (fast_1p32V_m40C)

Three figures lost more than 50 ps, each explained below.

- Partition, ``shift`` setup, -0.700 ns: the budget fix of section 1 takes 2.5 ns more of the period for the top,
  and the partition's repair took back 1.8 ns of it on the branch to the SRAM enables. The path is
  ``scan_en`` to ``u_rowbuf.u_bank0_even.u_macro/A_MEN``.
- Top, ``func`` and ``mbist`` setup, -0.076 ns: the worst path is now a scan input fed through the spine to
  ``u_stripe1/scan_in[2]``, timed in ``func`` on ``pix_clk`` as the Specification, section 10.3, asks. Against the
  same path in release 1.1 (+0.533 ns) it lost 0.146 ns: the input delay counts from the register nearest the
  tree's mean arrival, which lies 0.539 ns later in the new tree, the partition's clock pin gets its clock
  0.213 ns later, and the new partition view asks 0.096 ns more setup at that pin. The path never toggles in
  functional operation, and the worst functional path that can toggle is +0.534 ns (``u_hist_merge``), against
  release 1.1's +0.463 ns (Worst timing paths of release 1.2).
- Top, ``shift`` setup, -0.092 ns: ``scan_en`` to ``u_stripe1/scan_en``. The partition's views now carry the arcs
  through the SRAM enables' hold-off, so the top times its tree against them, as section 1 intends.

The scene-cut logic, which release 1.1 placed as an ECO strip down the spine, is now placed with the solver by the
placer. Release 1.1's worst functional path, ``u_cfg_sync.config_q[56]`` (FILTER_SHIFT) to the filter's update
``u_solver.filter[31][13]``, went from +0.463 ns to +0.792 ns, and the worst of the filter's update is now
+0.766 ns (``u_solver.filter[31][14]``).

3 Release Bars
--------------

Both release runs read the layouts of commit ``ee95ce5`` in the repository's build folder, at commit ``7281245``:

- ``signoff run signoff/dre_stripe_r12.toml --release -j 4 --out build/signoff_release/dre_stripe_r12`` ended
  SIGNOFF PASS with 31 checks passed (``frozen``, ``rebuilt`` and ``levels`` not applicable) in 837 s.
- ``signoff run signoff/dre_top_r12.toml --release -j 4 --out build/signoff_release/dre_top_r12`` ended SIGNOFF
  PASS with 32 checks passed (``frozen`` and ``rebuilt`` not applicable) in 1,306 s. Its ``faults`` caught all six
  planted faults, the release hash comparison among them.

Both passed ``lock`` and ``record`` (16 and 17 figures within 2% of the whole runs'), so their figures equal the
whole runs'. The release runs leave out the kit's extra DRC rules for a design of over 10,000 cells, as sign-off's
note says; the whole runs ran them, clean. Neither kind of run checked metal density, since the block holds no
fill.

4 Earlier Releases
------------------

Releases 1.0 and 1.1 were rebuilt in the repository's build folder after every layout script had changed (the build
folder and constraints folder variables, the spare hook and the finish steps shared with the ECO), which reran every
layout stage of both. ``make release-hashes`` (``scripts/release_hashes.py``) then compared all 64 hand-off views
with the tables of Hand-off Views and Hand-off Views, Release 1.1: every checksum and size matched. The script fails
on a damaged table (``tests/faults/release_hashes.sh``, run by the release run of release 1.2's top) and was seen
to fail on seven kinds of bad input. The clean run repeats the comparison.
