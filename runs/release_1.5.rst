======================================
Release 1.5, the 148.5 MHz Speed Grade
======================================

Release 1.5 is release 1.3 at a pixel clock of 148.5 MHz (6.734 ns), the clock of CEA-861 1080p120 at two pixels a
cycle. Its sources are release 1.3's (``rtl/`` with ``eco/scene_cut.patch`` and ``eco/scene_cut_irq.patch``), and
its layouts are release 1.2's partition and release 1.3's top, byte for byte. Release 1.4's power change is not
carried, since its partition draws 25 of 30 mutants on the locked bench and a grade must sign off on its own. Only
the period of ``pix_clk`` in ``func`` and ``mbist`` changes. The limits are the locked
``signoff/dre_stripe_r15.limits.toml`` and ``signoff/dre_top_r15.limits.toml``, bound by the configurations
``signoff/dre_stripe_r15.toml`` and ``signoff/dre_top_r15.toml``.


1 Constraints
=============

The grade's constraints are in ``constraints/r15/``. The func and mbist files of both levels create the pixel clock
at 6.734 ns and are otherwise those of release 1.3. Shift and capture source release 1.2's partition files and
release 1.3's top files unchanged, since the test and group clocks do not move. The values that follow the period
were derived again as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Constraint
     - Release 1.3
     - Release 1.5
     - Reason
   * - ``pix_clk`` (top), ``clk`` (partition) in ``func``, ``mbist``
     - 7.005 ns
     - 6.734 ns
     - the grade
   * - ``set_max_delay`` between ``pix_clk`` and ``hclk``, both ways
     - 7.0 ns
     - 6.734 ns
     - one pixel period, shorter than an ``hclk`` period
   * - ``set_max_delay`` from ``pix_rst_n`` and ``mbist_start``
     - 7.0 ns
     - 6.734 ns
     - one pixel period into each synchronizer
   * - ``set_max_delay`` from ``hresetn`` into its synchronizer
     - 10.0 ns
     - 10.0 ns
     - one ``hclk`` period, unchanged
   * - port budgets in ns of both levels
     - as specified
     - unchanged
     - the limits keep them, and the partition keeps 3.524 ns of each port path in place of 3.795 ns

The partition's budgets were derived again from the top's paths at 6.734 ns. The top's share of a port path is its
register's clock to output, the spine wire and the skew between the trees, none of which follows the period, so
the partition keeps input and output delays of 3.0 ns and its own share falls from 3.795 to 3.524 ns. Flat timing
of both levels on the grade's constraints (``make r15-flat-timing``) confirms the split. The worst functional path
from a top register into a partition has +1.923 ns (``u_rst.release_far[0]`` to a curve clock gate of
``u_stripe1``), and the worst from a partition register into the top +3.714 ns (``u_stripe3/out_data[4]`` to
``u_dist.return_data[28]``), against the partition's +0.951 ns inside. Only the held scan inputs come closer
(+0.304 ns across the edge).


2 Timing at 6.734 ns Before Any Change
======================================

Release 1.2's routed partition and release 1.3's routed top were timed at 6.734 ns in every mode and corner by
sign-off's timing group (``--only timing``, each level with its own ``--out``) before anything else was done, and
both met. The layouts were therefore kept byte for byte and no timing ECO was run. ``make r15-frozen`` holds the hand-off's
layout files (GDS, DEF, both netlists, the three SPEF corners, the chain and spare lists and the spare use table)
to the tables of Hand-off Views, Release 1.2 and Release 1.3, and ``make r15-frozen-fault`` shows it failing on a
partition GDS with one byte more. The configurations have no ``[frozen]`` table.

The worst slack of each mode in the whole sign-off with ``--record`` is listed below, over the three corners, against
release 1.3's (``signoff/dre_stripe_r12.toml`` and ``signoff/dre_top_r13.toml``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 13 13

   * - Mode
     - Check
     - Partition, 1.3
     - Partition, 1.5
     - Change
     - Top, 1.3
     - Top, 1.5
     - Change
   * - func
     - setup
     - +1.222
     - +0.951
     - -0.271
     - +0.387
     - +0.116
     - -0.271
   * - func
     - hold
     - +0.094
     - +0.094
     - 0
     - +0.137
     - +0.137
     - 0
   * - shift
     - setup
     - +1.580
     - +1.580
     - 0
     - +1.201
     - +1.201
     - 0
   * - shift
     - hold
     - +0.094
     - +0.094
     - 0
     - +0.122
     - +0.122
     - 0
   * - capture
     - setup
     - +44.217
     - +44.217
     - 0
     - +1.496
     - +1.496
     - 0
   * - capture
     - hold
     - +0.094
     - +0.094
     - 0
     - +0.122
     - +0.122
     - 0
   * - mbist
     - setup
     - +1.222
     - +0.951
     - -0.271
     - +0.387
     - +0.116
     - -0.271
   * - mbist
     - hold
     - +0.094
     - +0.094
     - 0
     - +0.137
     - +0.137
     - 0


3 Func and Mbist, Path by Path
==============================

Only func and mbist moved, each by 271 ps at both levels. ``scripts/endpoint_slack.py`` joined the slow corner's
endpoint slacks of the two releases' sign-off runs. At the partition all 9,436 setup endpoints lost exactly
0.271 ns in both modes. At the top 5,664 of 6,361 lost 0.266 to 0.271 ns (the crossing bounds lost 0.266 ns), and
697 on ``hclk`` alone did not move. No hold endpoint moved at either level, in any mode. Mbist gives the same lists
as func. The partition's worst endpoints are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Endpoint
     - Startpoint
     - Release 1.3 (ns)
     - Release 1.5 (ns)
     - Change (ns)
   * - ``u_hist.bin_word[3]$_DFF_P_/D``
     - ``u_hist.u_bins.u_macro/A_DOUT[3]``
     - +1.222
     - +0.951
     - -0.271
   * - ``u_hist.bin_word[2]$_DFF_P_/D``
     - ``u_hist.u_bins.u_macro/A_DOUT[2]``
     - +1.232
     - +0.961
     - -0.271
   * - ``u_hist.bin_word[4]$_DFF_P_/D``
     - ``u_hist.u_bins.u_macro/A_DOUT[4]``
     - +1.232
     - +0.961
     - -0.271
   * - ``u_hist.bin_word[0]$_DFF_P_/D``
     - ``u_hist.u_bins.u_macro/A_DOUT[0]``
     - +1.232
     - +0.961
     - -0.271
   * - ``u_hist.bin_word[5]$_DFF_P_/D``
     - ``u_hist.u_bins.u_macro/A_DOUT[5]``
     - +1.233
     - +0.962
     - -0.271

The top's worst endpoints are those from the held scan inputs into the partitions' ``scan_in`` pins, which the
func and mbist constraints time against ``pix_clk`` with a 3.0 ns input delay although ``scan_en`` is 0. The first
three are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Endpoint
     - Startpoint
     - Release 1.3 (ns)
     - Release 1.5 (ns)
     - Change (ns)
   * - ``u_stripe1/scan_in[2]``
     - ``scan_in[6]``
     - +0.387
     - +0.116
     - -0.271
   * - ``u_stripe3/scan_in[3]``
     - ``scan_in[15]``
     - +0.394
     - +0.123
     - -0.271
   * - ``u_stripe2/scan_in[2]``
     - ``scan_in[10]``
     - +0.396
     - +0.125
     - -0.271

The top's worst endpoints on paths that can toggle in func are in the histogram merge, listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Endpoint
     - Startpoint
     - Release 1.3 (ns)
     - Release 1.5 (ns)
     - Change (ns)
   * - ``u_hist_merge.upper_count[8]$_DFF_PP0_/D``
     - ``u_hist_merge.product_bit[0]$_DFF_PP0_/Q``
     - +0.533
     - +0.263
     - -0.271
   * - ``u_hist_merge.total_carry$_DFFE_PP0P_/D``
     - ``u_hist_merge.bin_sum[0]$_DFF_P_/Q``
     - +0.563
     - +0.292
     - -0.271
   * - ``u_hist_merge.total_lsw[33]$_DFF_PP0_/D``
     - ``u_hist_merge.bin_sum[0]$_DFF_P_/Q``
     - +0.617
     - +0.346
     - -0.271
   * - ``u_hist_merge.bin_sum[32]$_DFF_P_/D``
     - ``u_hist_merge.pair_sum[1][0]$_DFF_P_/Q``
     - +0.636
     - +0.365
     - -0.271
   * - ``u_hist_merge.pair_sum[1][31]$_DFF_P_/D``
     - ``u_hist_merge.data_q[2][0]$_DFF_P_/Q``
     - +0.637
     - +0.366
     - -0.271


4 The Thinnest Path
===================

The top's +0.116 ns is the path from the west pin ``scan_in[6]`` to ``u_stripe1/scan_in[2]``. Of its 6.734 ns,
3.0 ns is the pin's input delay and 2.07 ns the wire to the partition, through a chain of nine repair inverters and
buffers and three hold cells that shift's hold repair put in. In func the path carries no data, since ``scan_en``
is 0 in both levels. The thinnest path that can toggle is ``u_hist_merge.product_bit[0]`` to
``u_hist_merge.upper_count[8]`` at +0.263 ns (flat timing +0.182 ns), the merge's multiply and compare in one
cycle. A next layout of the top would take the scan inputs into the spine on a higher layer with fewer and
larger repeaters, and keep the hold cells next to the partitions' pins. For the merge path, which is logic depth
and not wire, a layout alone gains little. Splitting the product and compare over two cycles would need an RTL
change, which this grade does not make.


5 Views and Flat Timing
=======================

The partition's Liberty views were written again from the grade's constraints, one corner a session, and came out
byte-equal to release 1.2's, and the top's to release 1.3's, together with both LEF files. No arc or check of the
views depends on the clock period. The top's sign-off reads the grade's copies (``build/r15/dre_stripe/views``).
``make r15-flat-timing`` timed both levels flat on the grade's constraints, as listed below (worst over the slow
and fast corners).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup
     - Hold
     - Worst setup path
   * - func, mbist
     - +0.182 ns
     - +0.087 ns
     - ``u_hist_merge.product_bit[0]`` to ``upper_count[8]``
   * - shift
     - +1.289 ns
     - +0.090 ns
     - ``scan_en`` to ``u_stripe1/u_rowbuf.u_bank0_even.u_macro/A_MEN``
   * - capture
     - +1.552 ns
     - +0.090 ns
     - ``pix_rst_n`` to ``u_stripe1/u_curve.g_shadow[13].u_icg.u_cell/GATE``

Partition paths in the flat run gave +0.939 ns in func, and paths across the edge +0.304 ns.


6 Function
==========

The design files give ``pix_clk`` 6.734 ns, so the locked benches ran at that period in bench, gatesim, coverage and
mutants at both levels. The partition drew 26 of 30 mutants (86.7%) and 19 of 20 control mutants, as release 1.3
did, and the top 29 of 30 and 17 of 20. Coverage was release 1.3's: 100% of lines and 99.4% of branches at the
partition, 99.5% and 98.2% at the top. Row and latency figures were 959 and 545 cycles at the partition and 959
and 549 at the top.

The locked bench runs the specification's minimum line of 1,040 cycles. ``make r15-cea861`` runs release 1.3's RTL
on CEA-861 1080p120 timing at 148.5 MHz (1,100-cycle lines, 1,080 active lines and 45 lines of vertical blanking)
and compares every output beat of three frames with the model. Its record is Release 1.5 on CEA-861 1080p120
Timing. ``make r15-cea861-fault`` shows it failing on a case with one expected beat inverted and on a case without
its expected rows.


7 Own Checks, Power and Drop
============================

``make r15-own`` passed: both layouts equal to their tables, shift through all 20 chains, BIST with 2 good and 20
fault runs and the four-state reset on the final netlists with the gate-level benches at the 3.367 ns half period,
chains, floorplan and pin rules, hold cells at 1.04% and 2.72% of cell area, spares, group IR and flat timing.
The scan groups' IR figures are release 1.3's (the test clock is unchanged). BIST marches at 6.734 ns here, which
raised the top's worst BIST case to 14.30 mV of 15.6 mV.

Power on the workload at 148.5 MHz is listed below beside release 1.3's. No goal applies to the grade.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.3
     - Release 1.5
     - Limit
   * - Partition power
     - 27.855 mW
     - 28.980 mW
     - none
   * - Block power
     - 127.907 mW
     - 133.041 mW
     - none
   * - Partition drop on the workload
     - 0.102%
     - 0.106%
     - 0.3%
   * - Block drop on the workload
     - 0.443%
     - 0.461%
     - 1.3%

The workload's energy is the same (14,478 nJ at the partition), and its power rose by the ratio of the periods.


8 Sign-off
==========

Each configuration was signed off whole, with ``--record`` and then with ``--release``, each with its own ``--out``,
on 7 cores. The runs are listed below. The ``--release`` runs gave every figure of the ``--record`` runs again,
and only the simulator's time differed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - Commit
     - Verdict
     - Items
   * - partition, ``--record``
     - ``47d71c2``
     - SIGNOFF PASS
     - 30 passed; ``frozen``, ``rebuilt``, ``levels`` and ``record`` not applicable
   * - block, ``--record``
     - ``01ca3be``
     - SIGNOFF PASS
     - 31 passed; ``frozen``, ``rebuilt`` and ``record`` not applicable
   * - partition, ``--release``
     - ``e7b362a``
     - SIGNOFF PASS
     - 31 passed; ``frozen``, ``rebuilt`` and ``levels`` not applicable
   * - block, ``--release``
     - ``e7b362a``
     - SIGNOFF PASS
     - 32 passed, the release hashes among the 9 faults; ``frozen`` and ``rebuilt`` not applicable

The lines below are from the block's ``--release`` run.

.. code-block:: text

   PASS  slack        96 of 96 items passed, 345 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 190 s
   SIGNOFF PASS dre_top_r15: 32 passed; not applicable: frozen, rebuilt

A clean ``make signoff`` of commit ``ff6f410`` from an empty ``build/`` ran for 6,015 s on 8 cores. Both release 1.5
configurations gave SIGNOFF PASS with every figure of the runs above (only the simulator's time differed),
``make r15-own`` passed in full, release 1.4 came out OPEN as recorded, and ``scripts/release_hashes.py`` found
releases 1.0 to 1.5 equal to their hand-off tables (203 views and 12 manifests). Its ``lock`` check was not
applicable, since the clone stood outside the project's folder. No file that the build reads changed after that
commit.


9 Not Done and Weaknesses
=========================

The items below are left open or were not run.

- The partition's budget for ``scan_in`` in ``func`` and ``mbist`` is 3.0 ns, but the top spends about 5.5 ns of
  those paths (Design Review, DR-103). The whole path is met at the top through the views (+0.116 ns) and flat
  (+0.304 ns), and ``scan_en`` is 0 there, but the partition's own figure would read about -0.3 ns at 5.6 ns.
  A partition laid out for this grade needs the larger budget.
- One AHB reset of the locked bench's reset_both_ahb run lasts 34.9 ns at 6.734 ns, below the 40 ns minimum
  (DR-104). The bench is locked and was not changed.
- The CEA-861 run uses synthetic lines, each on four to seven lines of a frame, with no eye skew, no gaps, no
  register writes while video runs and FRAME_LINES at its reset value, and runs the RTL alone. Its record lists the
  rest.
- CI runs release 1.5's benches and constraint checks, and leaves its coverage, mutants, layout checks, own checks
  and the CEA-861 run (about 4 minutes) to ``make signoff``.
- The first ``make r15-own`` in the working build overlapped a rebuild of the grade's views, which came out equal
  again. The clean ``make signoff`` below ran every own check from an empty build.
- The CEA-861 bench lies under ``tests/``, which the source copies of releases 1.1 and 1.3 take whole, so an edit
  there copies those sources again. Only steps keyed on their inputs' content are spared.


10 Targets of Release 1.5
=========================

A run named "sign-off" is the whole sign-off of ``signoff/dre_stripe_r15.toml`` (at commit ``47d71c2``) or
``signoff/dre_top_r15.toml`` (at commit ``01ca3be``) with ``--record`` (rows ``dre_stripe_r15`` and ``dre_top_r15``
of ``runs/signoff.csv``). A ``make`` target is its run in the clean ``make signoff`` of commit ``ff6f410``, which
gave the sign-off figures again, all equal.

The figures against each target were these, as the README gave them at commit ``152fabe``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 24 20

   * - Target
     - Required
     - Partition
     - Block
     - Run
   * - Setup, slow corner, 5% OCV
     - slack >= 0 in every mode
     - +0.951 ns func, +1.580 ns shift
     - +0.116 ns func (+0.263 ns on a path that can toggle), +1.201 ns shift, +1.496 ns capture
     - sign-off ``slack``
   * - Hold, every corner
     - slack >= 0 in every mode
     - +0.094 ns
     - +0.122 ns
     - sign-off ``slack``
   * - Flat timing across both levels
     - slack >= 0
     - 
     - setup +0.182 ns (func), +1.289 ns (shift); hold +0.087 ns
     - ``make r15-flat-timing``
   * - Layouts
     - release 1.2's and 1.3's
     - equal to Hand-off Views, Release 1.2
     - equal to Hand-off Views, Release 1.3
     - ``make r15-frozen``, ``r15-frozen-fault``
   * - Row and latency
     - at most 1,040 and 1,120 cycles
     - 959 and 545
     - 959 and 549
     - sign-off ``goals``
   * - CEA-861 1080p120
     - every output beat
     - 
     - 12,441,600 beats of three 1,080-line frames equal to the model
     - ``make r15-cea861``
   * - Power on the workload
     - no goal
     - 28.980 mW (release 1.3: 27.855)
     - 133.041 mW (release 1.3: 127.907)
     - sign-off ``power``
   * - Die area
     - at most 1,652,000 and 7,952,000 um2
     - 1,612,428 um2
     - 7,780,640 um2
     - sign-off ``goals``
   * - Scan chains
     - at most 1,100 flops, balanced in group
     - 4 x 1,064 to 1,065
     - group 4: 4 x 713
     - ``make r15-final-dre_stripe``, ``-dre_top``
   * - Scan shift, BIST, four-state reset, final netlists
     - pass
     - 
     - 20 chains; 2 good and 20 fault runs; 10 outputs known
     - ``make r15-own``
   * - Static IR, workload
     - 0.3% and 1.3%
     - 0.106% (1.27 mV)
     - 0.461% (5.53 mV)
     - sign-off ``ir``
   * - Static IR, scan and BIST
     - 3.6 and 15.6 mV
     - capture 2.02 mV, BIST 1.31 mV
     - capture 14.51 mV, BIST 14.30 mV
     - ``make r15-shift-ir``
   * - Slew
     - Liberty limits, 1.0 ns at most
     - 0.408 ns at an SRAM input (limit 0.595 ns)
     - 0.939 ns (release 1.3's spare tap)
     - sign-off ``electrical``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Mutants
     - 85% of all, 70% of control
     - 26 of 30 (86.7%), 19 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 100% and 99.4%
     - 99.5% and 98.2%
     - sign-off ``coverage``
   * - Planted faults
     - each caught
     - 3 of 3
     - 8 of 8, and the release hashes in ``--release``
     - sign-off ``faults``
