=====================
Power of Release 1.4
=====================

Release 1.4 is release 1.3's function with a third patch on the partition (``eco/stripe_power.patch``), laid out
anew inside release 1.2's abstract (Release 1.4 Partition Layout Inside the Abstract) under release 1.3's unchanged
top. Its goals are 25.0 mW for the partition and 116.5 mW for the block on the run named ``workload``, as in
release 1.3, with no ``[power]`` override. The plan and release 1.3's breakdown are in Power of Release 1.3 and the
Plan of Release 1.4.

The runs are these:

=========================================  ==============================================================
Run                                        What it gives
=========================================  ==============================================================
``signoff/dre_stripe_r14.toml``,           The partition's whole sign-off on the layout of commit 7321a58,
``--record``                               ``build/signoff/dre_stripe_r14``: SIGNOFF OPEN, mutants open
                                           (the pending row), every other check passed
``signoff/dre_top_r14.toml``,              The block's whole sign-off over it, ``build/signoff/dre_top_r14``
``--record``                               (sections 4.2 and 5)
``signoff/dre_stripe_r12.toml``,           Release 1.3's figures, the same runs as in the record of
``signoff/dre_top_r13.toml``               release 1.3
``scripts/power_breakdown.py``             The tables of sections 1 and 2, run on each output folder
                                           (``make power-breakdown POWER_PARTITION=dre_stripe_r14
                                           POWER_BLOCK=dre_top_r14``)
``scripts/slack_compare.py``               The slack tables of section 4
=========================================  ==============================================================

1 Partition
-----------

1.1 Classes and Groups
~~~~~~~~~~~~~~~~~~~~~~

=============  =======  =======  ======
Figure (mW)    1.3      1.4      Change
=============  =======  =======  ======
internal       23.185   18.774   -4.412
switching      4.663    4.103    -0.560
leakage        0.006    0.006    0.000
clock          5.427    4.287    -1.140
sequential     13.169   9.540    -3.629
combinational  2.238    2.034    -0.205
macro          7.021    7.022    +0.001
total          27.855   22.883   -4.972
=============  =======  =======  ======

The partition draws 22.883 mW, 17.8% below release 1.3 and 2.117 mW under its goal of 25.0 mW. The workload's
energy falls from 14,478 nJ to 11,894 nJ over the same 519,773 ns.

1.2 Kinds
~~~~~~~~~

======================================  =====  =====  ======  ======
Kind                                    1.3    1.4    Change  Cells
                                        (mW)   (mW)   (mW)    (1.4)
======================================  =====  =====  ======  ======
SRAM ``u_hist.u_bins.u_macro``          5.246  5.246  0.000   1
SRAM ``u_rowbuf.u_bank*_*.u_macro``     1.775  1.776  +0.001  4
clock tree of clk                       4.705  3.295  -1.410  191
clock trees behind clock gates          0.215  0.474  +0.259  616
clock tree, SRAM branch                 0.105  0.119  +0.014  7
clock gates                             0.403  0.400  -0.003  145
flops: u_window                         6.241  3.901  -2.340  2588
flops: u_rowbuf                         2.266  1.206  -1.060  459
flops: dre_stripe's own                 1.792  1.606  -0.186  265
flops: u_hist                           1.333  1.248  -0.085  199
flops: u_resample                       1.220  1.262  +0.042  169
flops: u_curve                          0.221  0.222  +0.001  673
flops: u_bist_collar                    0.097  0.095  -0.002  15
logic, all units                        0.948  0.996  +0.048
setup repair buffers                    0.920  0.698  -0.222  2688
slew, capacitance and fanout buffers    0.220  0.199  -0.021  295
hold buffers                            0.109  0.097  -0.012  376
port buffers                            0.041  0.043  +0.002  188
======================================  =====  =====  ======  ======

Release 1.3's column is the table of the plan's record, section 1.3. The tie, spare, fill, tap and antenna cells
draw nothing in either release. The SRAMs are unchanged, as planned: the patch changes no enable, and each SRAM's
figure is release 1.3's within 1 uW.

1.3 Clock
~~~~~~~~~

=============================  =======  =====  ======  =====  =======  =====  ======  =====
Clock tree                     1.3                            1.4
-----------------------------  -----------------------------  -----------------------------
\                              Buffers  mW     Leaves  Sinks  Buffers  mW     Leaves  Sinks
=============================  =======  =====  ======  =====  =======  =====  ======  =====
of clk                         280      4.705  189     1428   191      3.295  140     1062
behind clock gates             531      0.215  447     2906   616      0.474  505     3386
SRAM branch                    7        0.105  5       12     7        0.119  5       12
=============================  =======  =====  ======  =====  =======  =====  ======  =====

The patch's gates take 366 sinks off the tree of clk, whose leaves fall from 189 to 140 and its power by 1.410 mW;
the trees behind the gates gain 480 sinks and 0.259 mW. The new gates pass, on the workload, these shares of the
clock's edges (the breakdown's gate table): the row buffer output registers 8.0% (4 gates, 256 flops), the window's
write data groups 16.0% (4 gates, 128 flops), the histogram output register 55.8% (1 gate, 32 flops), the pixel
data and the row buffer write data registers 32.1% each (1 gate and 64 flops each).

2 Recoveries, Measured
----------------------

Each recovery's measured saving is the change of its registers' flops line in section 1.2. The saving in the tree of
clk is shared by all of them, since each takes its registers' sinks off that tree, and is listed once.

===============================  =========  ==========  ========================================================
Recovery                         Plan (mW)  Measured    Notes
                                            (mW)
===============================  =========  ==========  ========================================================
Window entry data banks          2.8        2.340       ``u_window`` flops; the four banks' 128 flops and gates
                                                        are in the line
Row buffer output registers and  1.6 and    1.060       ``u_rowbuf`` flops, both recoveries together
``macro_din``                    0.06
Histogram output register        0.09       0.085       ``u_hist`` flops
``in_data_q``                    0.30       0.186       the partition's own flops
Clock tree, shared               in the     1.151       tree of clk -1.410, gated trees +0.259
                                 above
Repair and hold buffers          -          0.255       fewer setup repair buffers on the new netlist
Other lines                      -          -0.055      logic +0.048, resample flops +0.042, SRAM branch and
                                                        the rest
Total                            4.9        4.972
===============================  =========  ==========  ========================================================

The plan expected 23.0 mW and the run gives 22.883 mW. The window's line saves 2.340 mW against the plan's 2.8 mW,
and includes the four banks' own 128 flops, which this breakdown does not separate from the entries. The tree of
clk saves more than the plan's per-recovery tree figures summed.

3 Tried and Dropped
-------------------

* Tying the histogram macro's read and write enables to the port enables (the plan's section 5.5). It saves
  0.045 mW on the workload, but sign-off's power multiplies the enable pins' duty cycles as if they were
  independent, so it would have credited 2.03 mW that the workload does not save (Power of Release 1.3 and the
  Plan of Release 1.4, section 4). Taken out before the layout; the patch keeps release 1.3's enables.
* The candidates of the plan's section 6 (write combining, the curve delay line, the clock tree's leaves, the
  window's one-hot registers and the histogram sums) were not taken, for the causes listed there. None was needed
  for the goals.

4 Timing against Release 1.3
----------------------------

4.1 Partition
~~~~~~~~~~~~~

Sign-off's worst slack of each mode, slow corner for setup and fast corner for hold (``scripts/slack_compare.py`` on
the two report.json files):

=======  =====  ========  ========  ======  =======================================================================
Mode     Check  1.3 (ns)  1.4 (ns)  Change  1.4's worst path
=======  =====  ========  ========  ======  =======================================================================
func     setup  +1.222    +1.163    -0.059  ``u_hist.c_match_a`` to ``u_hist.sum_last[5]``
func     hold   +0.094    +0.091    -0.003  ``u_window.g_entry[11].rgb[15]`` to ``g_entry[10].rgb[15]`` (scan data)
shift    setup  +1.580    +0.576    -1.004  ``scan_en`` to ``u_rowbuf.u_bank0_even.u_macro/A_BIST_MEN``
shift    hold   +0.094    +0.091    -0.003  as func
capture  setup  +44.217   +44.158   -0.059  as func
capture  hold   +0.094    +0.091    -0.003  as func
mbist    setup  +1.222    +1.163    -0.059  as func
mbist    hold   +0.094    +0.091    -0.003  as func
=======  =====  ========  ========  ======  =======================================================================

Two losses are over 50 ps:

* **func, capture and mbist setup, -0.059 ns.** The worst path is the histogram's forwarding path, from the
  match flag ``c_match_a`` through the forwarded-value multiplexer and the saturating 32-bit add to
  ``sum_last[5]``, 35 stages. The patch does not touch it; release 1.3's same endpoint had +1.755 ns and its worst
  path was elsewhere at +1.222 ns. The new synthesis and a placement held to release 1.2's Metal2 footprint
  (placement blockages where release 1.2 has no Metal2) leave this path 0.59 ns longer than in release 1.3.
* **shift setup, -1.004 ns.** The worst shift path runs from ``scan_en`` (input delay 45.5 ns of the 50 ns test
  clock cycle, the partition's budget) through the collar's hold-off of the SRAM enables to ``A_BIST_MEN`` of the
  row buffer macros, and its last 0.96 ns are five slew buffers (``load_slew*``) on the enable's wire along the
  macro column. The hold-off's AND gate sits at y = 1,005 um, north of the window, and the enable passes the BIST
  OR gate at y = 601 um before it reaches the lowest macro's pin row at y = 144 um, some 1,100 um of wire. The
  same endpoint had +1.726 ns in release 1.3, whose worst shift path ended at ``A_MEN`` with +1.580 ns. The path
  was not moved closer, since it meets the shift budget with +0.576 ns.

Hold is within 3 ps of release 1.3's in every mode.

4.2 Top
~~~~~~~

Sign-off's worst slack of the top with the new partition views, against release 1.3's run
(``scripts/slack_compare.py`` on ``dre_top_r13`` and ``dre_top_r14``):

=======  =====  ========  ========  ======  ==========================================================
Mode     Check  1.3 (ns)  1.4 (ns)  Change  1.4's worst path
=======  =====  ========  ========  ======  ==========================================================
func     setup  +0.387    +0.016    -0.371  ``scan_in[13]`` to ``u_stripe3/scan_in[1]``
func     hold   +0.137    +0.137    0.000   ``u_mbist.result[16]`` to ``u_hist_merge.lower_msw[7]``
shift    setup  +1.201    +0.279    -0.922  ``scan_en`` to ``u_stripe1/scan_en``
shift    hold   +0.122    +0.110    -0.013  ``scan_in[10]`` to ``u_stripe2/scan_in[2]``
capture  setup  +1.496    +1.078    -0.418  ``pix_rst_n`` to ``u_stripe1/rst_n``
capture  hold   +0.122    +0.110    -0.013  as shift
mbist    setup  +0.387    +0.016    -0.371  as func
mbist    hold   +0.137    +0.137    0.000   as func
=======  =====  ========  ========  ======  ==========================================================

The top's layout is release 1.3's, so each loss over 50 ps is a partition pin whose new timing view asks more:

* **func and mbist setup, -0.371 ns**: the view's setup arc at ``scan_in[1]`` is about -0.04 ns at the smallest
  slew, against -0.44 ns in release 1.2's view. The chains were stitched anew on the new placement, and chain 1's
  first flop (``u_resample.shift_current[7]``) lies farther from the pin. The path from the top's port keeps
  +0.016 ns; flat timing of the same pair gives +0.181 ns (``make r14-flat-timing``, ``scan_in[1]`` into
  ``u_stripe0``), since the view carries the worst of all slews.
* **shift setup, -0.922 ns**: the view's setup arc at ``scan_en`` grows by about 0.9 ns, the partition's own
  shift loss of section 4.1 (the SRAM enables' hold-off). Flat: +0.367 ns, against +1.289 ns in release 1.3.
* **capture setup, -0.418 ns**: the view's setup arc at ``rst_n`` grows by about 0.46 ns; flat, the worst path runs
  from ``pix_rst_n`` to the reset of ``u_rowbuf.macro_men[1]`` in partition 1 with +1.130 ns, against +1.552 ns.

Every mode keeps positive slack at the top, in the views and flat.

5 Block
-------

The block's sign-off (``signoff/dre_top_r14.toml``) counts each partition with the 22.883 mW of its own run:

==========================  =======  =======  =======
Figure (mW)                 1.3      1.4      Change
==========================  =======  =======  =======
top's own cells             16.488   16.504   +0.016
four partitions             111.419  91.532   -19.887
block                       127.907  108.036  -19.871
==========================  =======  =======  =======

The block draws 108.036 mW, 15.5% below release 1.3 and 8.464 mW under its goal of 116.5 mW. The top's own figure
is the sum of its instances in ``power/instances.tsv`` of both runs; its layout is release 1.3's byte for byte, and
the 16 uW come from the activity on the partition ports, which differs between the runs' simulations by the
partitions' new views.

6 Drop, Utilization and the Picture
-----------------------------------

* Drop: sign-off's static drop of the partition at its workload power is 0.79 mV (0.066%) against release 1.3's
  1.22 mV (0.102%). The scan groups' and BIST's drop at the new power is the own check ``make r14-shift-ir``
  (``scripts/group_ir.py``), which passes: the partition's worst scan capture drops 2.72 mV of its 3.6 mV limit and
  its BIST 0.75 mV; the block's worst scan capture 14.60 mV of 15.6 mV and its BIST 12.80 mV.
* Utilization: 55.2% of the partition's core (cells 407,806 um2, against release 1.2's 401,340 um2 and 54.7%),
  inside the goal of 50 to 56%. The outline is release 1.2's, 1,035.36 x 1,557.36 um.
* Picture: ``doc/figures/dre_stripe_r14_gates.png`` shows the routed partition with the patch's gates and banks
  highlighted (the row buffer output registers along the SRAMs' pin rows, the window's banks in the window's
  column), and ``doc/figures/dre_stripe_r14_routed.png`` its GDS with the routing layers (``make r14-figures``).

7 Sign-off on the Final Sources
-------------------------------

The runs of sections 1 to 6 used the second form of the held-copy assertions (commit 5b74f07), which the Locksteps
of Release 1.4 against Release 1.3 (section 5.1) replace by the third. The netlists are the same byte for byte, so
both configurations were signed off again at commit 293bba9, which holds the third form and a block configuration
without the ``[frozen]`` table. Each run had its own output folder and 7 cores, two runs side by side:

==========================  ===========  =============================================  ======
Run                         Verdict      Open or failed                                 Time
==========================  ===========  =============================================  ======
partition, ``--record``     OPEN         ``mutants`` (25 of 30, the pending row)         905 s
partition, ``--release``    FAIL         ``mutants``; 30 passed                          610 s
block, ``--record``         OPEN         ``levels`` (the partition is OPEN)             1,159 s
block, ``--release``        FAIL         ``levels``; 31 passed                           977 s
==========================  ===========  =============================================  ======

The ``--release`` runs were compared figure by figure with the earlier ones (``report.json`` of each). Every
timing, power, drop, area, wire and mutant figure is unchanged, and ``runs/signoff.csv`` came out unchanged from
both ``--record`` runs. Coverage moved, since the third form's qualifier has no reset branch:

==========================  ===================  ===================
Figure                      Commit 5b74f07       Commit 293bba9
==========================  ===================  ===================
partition lines             557 of 557           555 of 555
partition branches          163 of 164 (99.39%)  161 of 162 (99.38%)
block lines                 1,669 of 1,678       1,667 of 1,676
block branches              552 of 562 (98.22%)  550 of 560 (98.21%)
==========================  ===================  ===================

The block's ``--release`` run now passes 31 checks, against 30, and fails ``levels`` alone. The earlier run failed
``frozen`` and the five ``goals`` items that only ``frozen`` measures, since its start was the final layout. Release
1.4 changes no cell, wire or pin of the top, so the configuration has no ``[frozen]`` table and ``make
r14-frozen-top`` holds the top's DEF, netlists, SPEF and spare lists to release 1.3's hand-off table in every ``make
signoff``.

A clean ``make signoff`` of commit 0495c26 from an empty build folder (8 cores, 3,298 s) gave both configurations
SIGNOFF OPEN with the same figures as the ``--record`` runs (only the bench's run time differs), every own check of
``make r14-own`` passed, and releases 1.0 to 1.3 rebuilt equal to their hand-off tables (133 views and 8
manifests). ``scripts/release_hashes.py`` on the same build found release 1.4's 35 views and 2 manifests equal to
Hand-off Views, Release 1.4. Its ``lock`` check was not applicable, since the clone stood outside the project's
folder. CI on a clean clone of the same commit passed 33 of 33 steps in 1,114 s, with release 1.4's partition now
placed and checked in CI.


8 Targets of Release 1.4
========================

A run named "sign-off" is the whole sign-off of ``signoff/dre_stripe_r14.toml`` or ``signoff/dre_top_r14.toml`` with
``--record`` at commit ``293bba9`` (rows ``dre_stripe_r14`` and ``dre_top_r14`` of ``runs/signoff.csv``). A ``make``
target is its run in the clean ``make signoff`` of commit ``0495c26``, except the locksteps, which are CI's run of
the same commit. The clean run gave the sign-off figures again, all equal.

The figures against each target were these, as the README gave them at commit ``52e463d``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 20 22

   * - Target
     - Required
     - Partition
     - Block
     - Run
   * - Setup, slow corner, 5% OCV
     - slack >= 0 in every mode
     - +1.163 ns func, +0.576 ns shift, +0.999 ns reset recovery
     - +0.016 ns func, +0.279 ns shift, +1.078 ns capture
     - sign-off ``slack``
   * - Hold, every corner
     - slack >= 0 in every mode
     - +0.091 ns
     - +0.110 ns
     - sign-off ``slack``
   * - Flat timing across both levels
     - slack >= 0
     - 
     - setup +0.181 ns (func), +0.367 ns (shift); hold +0.089 ns
     - ``make r14-flat-timing``
   * - Power on the workload
     - at most 25.0 and 116.5 mW
     - 22.883 mW (release 1.3: 27.855)
     - 108.036 mW (release 1.3: 127.907)
     - sign-off ``power``, ``goals``
   * - Die area
     - at most 1,652,000 and 7,952,000 um2
     - 1,612,400 um2
     - 7,780,640 um2
     - sign-off ``goals``
   * - Abstract and top
     - as releases 1.2 and 1.3
     - abstract equal
     - top's files equal
     - ``make r14-abstract``, ``r14-frozen-top``
   * - Scan chains
     - at most 1,100 flops, balanced in group
     - 4 x 1,092
     - group 4: 4 x 713
     - ``make r14-final-dre_stripe``, ``r14-final-dre_top``
   * - Scan shift, BIST, four-state reset, final netlists
     - pass
     - 
     - 20 chains; 2 good and 20 fault runs; 10 outputs known
     - ``make r14-own``
   * - Static IR, workload
     - 0.3% and 1.3%
     - 0.066% (0.79 mV)
     - 0.430% (5.16 mV)
     - sign-off ``ir``
   * - Static IR, scan and BIST
     - 3.6 and 15.6 mV
     - capture 2.72 mV, BIST 0.75 mV
     - capture 14.60 mV, BIST 12.80 mV
     - ``make r14-shift-ir``
   * - Slew
     - Liberty limits, 1.0 ns at most
     - 0.526 ns at an SRAM input (limit 0.595 ns)
     - 0.939 ns (release 1.3's spare tap)
     - sign-off ``electrical``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Release 1.3 in lockstep
     - every output in every cycle
     - 12 of 12 runs equal
     - 12 of 12 runs equal; 27 of 27 mutants caught
     - ``make r14-lockstep-stripe``, ``-top``, ``-faults``
   * - Mutants
     - 85% of all, 70% of control
     - 25 of 30 (83.3%, open), 19 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 100% and 99.4%
     - 99.5% and 98.2%
     - sign-off ``coverage``
   * - Planted faults
     - each caught
     - 4 of 4
     - 7 of 7, and the release hashes in ``--release``
     - sign-off ``faults``
