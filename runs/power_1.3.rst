Power of Release 1.3 and the Plan of Release 1.4
================================================

Release 1.3's whole sign-off gives 27.855 mW for the partition and 127.907 mW for the block on the run named
``workload`` at 7.005 ns, typical corner. The block's figure is the top's own 16.488 mW and four partitions at the
partition's figure. Release 1.4 must bring the partition to 25.0 mW or less under release 1.3's unchanged top.
This record breaks both figures down, counts the SRAM accesses on the workload, and checks the recoveries of
release 1.4's patch (``eco/stripe_power.patch``) against the breakdown.

The runs are these:

=====================================  ==================================================================
Run                                    What it gives
=====================================  ==================================================================
``signoff/dre_stripe_r12.toml``        The partition's report.json, ``power/instances.tsv``, activity and
                                       netlist, in the main build's ``build/signoff/dre_stripe_r12``
``signoff/dre_top_r13.toml``           The same for the block, in ``build/signoff/dre_top_r13``
``make power-breakdown``               The tables of sections 1 and 2 (``scripts/power_breakdown.py``),
                                       with ``POWER_SIGNOFF`` naming the folder that holds both outputs
``make power-breakdown-cases``         The breakdown failing on two damaged copies (section 7)
``make power-counts``                  The counts of sections 3 and 4 (``tests/power/``,
                                       ``scripts/power_counts.py``), on release 1.3's sources and on a
                                       copy with release 1.4's patch
=====================================  ==================================================================

The tables below are the scripts' output, shortened where a note says so. Every instance of the power table lands
in exactly one kind, and the kinds, the units and the classes each sum to the report's figures within 0.001 mW,
which the script checks before it prints.

1 Partition
-----------

1.1 Classes
~~~~~~~~~~~

Sign-off's class figures of the partition (``signoff/dre_stripe_r12.toml``) are listed below.

=============  ======  =====
Class          mW      %
=============  ======  =====
internal       23.185  83.2
switching      4.663   16.7
leakage        0.006   0.0
clock          5.427   19.5
sequential     13.169  47.3
combinational  2.238   8.0
macro          7.021   25.2
total          27.855  100.0
=============  ======  =====

1.2 Units
~~~~~~~~~

The power summed by the first level of each instance's name is given below. Clock tree, repair buffers and
synthesized logic carry no unit in their names, and section 1.3 assigns them.

============================  =====  ======  =====
Unit                          Cells  mW      %
============================  =====  ======  =====
no unit in the name           12236  7.449   26.7
u_hist                        361    6.578   23.6
u_window                      2548   6.387   22.9
u_rowbuf                      891    4.041   14.5
dre_stripe's own registers    265    1.792   6.4
u_resample                    169    1.220   4.4
u_curve                       706    0.292   1.0
u_bist_collar                 15     0.097   0.3
fill, tap and antenna         55661  0.000   0.0
============================  =====  ======  =====

1.3 Kinds
~~~~~~~~~

The kinds are listed below. Logic without a unit in its name carries the unit of most of the registers, macros
and ports that its fan-out cone reaches, from the routed netlist. The clock kinds (tree, SRAM branch and gates)
sum to 5.427 mW, equal to sign-off's clock group.

======================================  =====  ======  =====
Kind                                    Cells  mW      %
======================================  =====  ======  =====
SRAM ``u_hist.u_bins.u_macro``          1      5.246   18.8
SRAM ``u_rowbuf.u_bank*_*.u_macro``     4      1.775   6.4
clock tree of clk                       280    4.705   16.9
clock trees behind clock gates          531    0.215   0.8
clock tree, SRAM branch                 7      0.105   0.4
clock gates                             147    0.403   1.4
flops: u_window                         2484   6.241   22.4
flops: u_rowbuf                         455    2.266   8.1
flops: dre_stripe's own                 265    1.792   6.4
flops: u_hist                           198    1.333   4.8
flops: u_resample                       169    1.220   4.4
flops: u_curve                          673    0.221   0.8
flops: u_bist_collar                    15     0.097   0.3
logic: u_hist                           841    0.290   1.0
logic: u_resample                       601    0.210   0.8
logic: u_window                         2784   0.206   0.7
logic: u_rowbuf                         498    0.125   0.4
logic: u_curve                          895    0.100   0.4
logic: u_bist_collar and own            431    0.017   0.1
setup repair buffers (rebuffer)         2464   0.920   3.3
slew, capacitance and fanout buffers    386    0.220   0.8
hold buffers (hold)                     440    0.109   0.4
port buffers (input, output)            188    0.041   0.1
tie cells                               1940   0.000   0.0
spare cells (spare\_\*)                 494    0.000   0.0
fill, tap and antenna                   55661  0.000   0.0
======================================  =====  ======  =====

The four row buffer macros are one line here, at 0.444 mW each, and the two smallest logic lines are joined. The
repair buffers are named by the router's repair (``rebuffer`` and ``split`` for setup, ``load_slew``, ``fanout``,
``wire`` and ``max_length`` for slew, capacitance and fanout, ``hold`` for hold, ``input`` and ``output`` for the
port buffers). Its rebuilt cones (``remap``) are logic and count with their unit.

1.4 Clock
~~~~~~~~~

The tree's buffers by root are listed below. A leaf buffer drives sinks alone.

==============================  =======  =====  ======  =====  ==============  ====
Clock tree                      Buffers  mW     Leaves  Sinks  Sinks per leaf  Most
==============================  =======  =====  ======  =====  ==============  ====
of clk                          280      4.705  189     1428   7.6             8
behind clock gates              531      0.215  447     2906   6.5             8
SRAM branch (sram_clock\_\*)    7        0.105  5       12     2.4             4
==============================  =======  =====  ======  =====  ==============  ====

The tree of clk drives 1,348 flops and 147 clock gates. Its leaf buffers take 2.692 mW, 1.9 uW for each sink they
drive, and the whole tree 3.3 uW a sink. Of its 211 ``clkbuf_leaf_*_clk`` cells 147 are ``buf_4``, 46 ``buf_8``
and 14 ``buf_16``; their internal power is 1.57 mW and the switching of their nets 1.71 mW.

The clock gates with most power are listed below, with the share of clock edges that they passed on the workload
(from the activity).

=============================  =====  =====  =====  ==============  ======================================
Gates                          Gates  uW     Loads  Edges passed %  Banks
=============================  =====  =====  =====  ==============  ======================================
``u_window.g_entry[*].u_icg``  64     145.7  2048   1.0             ``u_window.g_entry[*].rgb``, ``disp``
``u_curve.g_shadow[*].u_icg``  32     68.7   320    0.0             ``u_curve.g_shadow[*].knot``
``clockgate$_*``               13     39.3   64     32.1            ``u_rowbuf.macro_din``
``clockgate$_*``               8      26.3   32     16.0            ``u_rowbuf.macro_addr``
``clockgate$_*``               5      19.6   24     64.2            ``u_resample.last_rgb``
=============================  =====  =====  =====  ==============  ======================================

The ``clockgate$_*`` gates are synthesis's, inferred from the registers' enables.

1.5 Register banks
~~~~~~~~~~~~~~~~~~

The register banks of most power are listed below, shortened to the ones that the plan names or that section 6
weighs. Edges and changes are per cycle of the bank's clock before any gate.

=================================  =====  ======  ===========  =====  ===============  ===================
Register bank                      Flops  uW      uW per flop  Clock  Edges per cycle  Q changes per cycle
=================================  =====  ======  ===========  =====  ===============  ===================
``u_window.g_entry[*].rgb[*]``     1536   2868.2  1.87         gated  0.010            0.005
``u_rowbuf.row_word[*]``           256    1366.9  5.34         clk    1.000            0.038
``u_window.g_entry[*].disp[*]``    512    664.0   1.30         gated  0.010            0.005
``delay_data[*][*]``               64     518.3   8.10         clk    1.000            0.304
``in_data_q[*]``                   64     403.6   6.31         clk    1.000            0.152
``u_window.write_hot[*]``          64     403.3   6.30         clk    1.000            0.018
``u_window.read_hot[*]``           64     398.9   6.23         clk    1.000            0.017
``u_window.entry_valid[*]``        64     329.3   5.15         clk    1.000            0.017
``u_rowbuf.step_data[*]``          32     283.7   8.87         clk    1.000            0.304
``u_rowbuf.macro_din[*]``          64     226.4   3.54         gated  0.321            0.152
``hist_data[*]``                   32     219.4   6.85         clk    1.000            0.094
``u_hist.bin_word[*]``             32     217.3   6.79         clk    1.000            0.094
``u_hist.sum_last[*]``             32     215.1   6.72         clk    1.000            0.116
``u_hist.sum_before[*]``           32     215.0   6.72         clk    1.000            0.116
``u_window.write_rgb[*]``          24     200.5   8.35         clk    1.000            0.311
=================================  =====  ======  ===========  =====  ===============  ===================

An ungated flop whose data is quiet costs about 5.1 uW at its clock pin (``u_window.entry_valid``: 5.08 uW of
internal power a flop at 0.017 changes a cycle), and 1.9 uW more in the leaf buffers that drive it. The window
entries are gated to 1.0% of the edges, so their 3.519 mW of internal power is almost all at the data pins: less
0.107 mW at the clock pins (2,048 x 5.1 uW x 0.0102), the data part is 3.41 mW. A fit of every flop's internal
power against its pins' activity gives a like split (3.37 mW at the data pins, from 0.040 pJ a data transition and
0.018 pJ a clock transition).
The write bus to the entries (``write_rgb``, ``write_disp``) fans out through 405 setup repair buffers of 0.503 mW.

2 Block
-------

The block's figure (``signoff/dre_top_r13.toml``) holds the four partitions at 27.855 mW each (111.419 mW, sign-off's
macro group) and the top's own cells at 16.488 mW (internal 11.529, switching 4.955, leakage 0.004). The top's own
part by kind is listed below, shortened to its lines of 0.05 mW or more.

=============================================  =====  =======
Kind                                           Cells  mW
=============================================  =====  =======
partitions ``u_stripe0`` to ``u_stripe3``      4      111.419
clock tree behind the pixel clock multiplexer  251    3.979
clock tree behind the AHB clock multiplexer    25     0.289
other clock trees, gates and multiplexers      470    0.619
flops: u_dist                                  659    4.901
flops: u_hist_merge                            517    2.006
flops: u_solver                                829    0.744
flops: dre_top's own                           104    0.654
flops: u_mbist, u_regs and the rest            746    1.207
logic: u_hist_merge                            2091   0.155
setup repair buffers                           2065   1.211
slew, capacitance and fanout buffers           388    0.472
hold and port buffers                          997    0.228
other logic, ties and spares                   4603   0.023
=============================================  =====  =======

The clock kinds sum to 4.887 mW, sign-off's clock group. The spare cells' 0.009 mW are the two spare registers and
the gate that release 1.3's change uses. The largest banks of the top are the distributor's three data registers
of 128 flops (1.115, 1.053 and 1.019 mW, ungated, 0.246 changes a cycle). The top stays as it is in release 1.4.

3 SRAM Accesses on the Workload
-------------------------------

A monitor (``tests/power/dre_power_monitor.sv``) is bound into the partition beside the locked bench and counts, at
each clock edge of each macro port, the enables that the port sees, in function and in BIST, with the pixels that
the row buffer's writer takes. ``make power-counts`` runs it on the bench's ``workload`` and ``bist`` runs of
release 1.3's partition and of release 1.4's patched partition. Both workload runs take 47,616 pixels in 74,190
cycles and pass, as do both BIST runs. The counts are listed below.

=======  ==================  =====  ======  =======  ==============  =========  ==========  =========  ==========
Release  Macro port          Reads  Writes  Neither  Idle with WEN   Reads per  Writes per  Reads per  Writes per
                                                     or REN          pixel      pixel       cycle      cycle
=======  ==================  =====  ======  =======  ==============  =========  ==========  =========  ==========
1.3      each row buffer     5952   5952    0        0               0.1250     0.1250      0.0802     0.0802
1.3      histogram, port A   41373  0       0        32817           0.8689     0           0.5577     0
1.3      histogram, port B   0      47878   0        26312           0          1.0055      0          0.6453
1.4      each row buffer     5952   5952    0        0               0.1250     0.1250      0.0802     0.0802
1.4      histogram, port A   41373  0       0        0               0.8689     0           0.5577     0
1.4      histogram, port B   0      47878   0        0               0          1.0055      0          0.6453
=======  ==================  =====  ======  =======  ==============  =========  ==========  =========  ==========

Neither is an edge with the port enabled and neither the read nor the write enable asserted, which the
workload never shows. The idle edges with an enable are release 1.3's histogram ports, whose read and write enables
are tied high. The row buffer writes and reads each 64-bit word (a pixel pair) once, 0.125 times a pixel on each
macro, so it cannot fetch less. The histogram's port A reads 0.869 times a pixel, for its 46,080 updates less the
reads skipped by forwarding and for 3,072 read-out reads in the blanking. Port B writes the updates and clears the
bins. The BIST run shows the collar's ports at every macro (4,520
BIST reads and 3,850 BIST writes on each port that has them) and is equal in both releases.

The histogram's updates are listed below.

=======  =======  =============  ====  ===========================  ===  ===========================  ===
Release  Updates  Reads skipped  %     Same bin as the one ahead    %    Same bin as the one two      %
                  by forwarding        (``b_match_a``)                   ahead only (``b_match_b``)
=======  =======  =============  ====  ===========================  ===  ===========================  ===
1.3      46080    7779           16.9  4560                         9.9  3219                         7.0
1.4      46080    7779           16.9  4560                         9.9  3219                         7.0
=======  =======  =============  ====  ===========================  ===  ===========================  ===

The registers that release 1.4 gates are listed below, with the clock edges that they see and how often their
value changes. For the window entries the value is the data input of each group of 16 entries.

=========================  =========  ===========  =========  ===========  ====================
Register                   1.3 edges  1.3 changes  1.4 edges  1.4 changes  Data pin toggles
                           a cycle    a cycle      a cycle    a cycle      a cycle, 1.3 and 1.4
=========================  =========  ===========  =========  ===========  ====================
``u_rowbuf.row_word[m]``   1.0000     0.0802       0.0802     0.0802       2.43 and 2.43
``u_hist.bin_word``        1.0000     0.5490       0.5577     0.5490       3.01 and 3.01
``in_data_q``              1.0000     0.3209       0.3209     0.3209       9.71 and 9.71
``u_rowbuf.macro_din``     1.0000     0.3209       0.3209     0.3209       9.71 and 9.71
entry data, four groups    1.0000     0.6425       0.155 to   0.155 to     584.6 and 146.3
                                                   0.166      0.166
=========================  =========  ===========  =========  ===========  ====================

The macros' outputs change 0.0802 times a cycle on each row buffer macro and 0.5490 times on the histogram's
port A, never more often than they are read, so a copy taken on the edge after each read stands for the output.
The entries' data pins toggle 0.250 times as often with the four bank copies (146.3 against 584.6 bit toggles a
cycle over the 2,048 entry flops), while the entries are written as before, 0.629 times a cycle over all 64 (1.0%
of the edges each). ``macro_din`` in release 1.3 sees every edge at its clock pin in the RTL, but
synthesis gates it (section 1.4).

4 How Sign-off Weighs the SRAM Enables
--------------------------------------

The macros' Liberty gives the clock pin's access energy by the state of MEN, WEN and REN (typical corner: 63.4 pJ
a write, 49.6 pJ a read on the 256x64 macro, 33.4 pJ and 26.0 pJ on the 256x32 macro, 0.3 to 1.9 pJ with the port
disabled and an enable high). Sign-off's power run has each pin's activity from the workload, and its macro
figures agree with weighing each state by the product of the three pins' duty cycles, as if the enables were
independent. They are not, and the table below sets the energy counted edge by edge against the energy from the
duties.

=======  ==================  ========  ========  ========  ===========  ==========
Release  Macro port          MEN duty  WEN duty  REN duty  Counted mW   From duties
                                                                        mW
=======  ==================  ========  ========  ========  ===========  ==========
1.3      each row buffer     0.1605    0.0802    0.0802    1.295        0.211
1.3      histogram, port A   0.5577    0         1         2.089        2.089
1.3      histogram, port B   0.6453    1         0         3.107        3.107
1.4      each row buffer     0.1605    0.0802    0.0802    1.295        0.211
1.4      histogram, port A   0.5577    0         0.5577    2.070        1.165
1.4      histogram, port B   0.6453    0.6453    0         3.082        2.005
=======  ==================  ========  ========  ========  ===========  ==========

The duties reproduce sign-off's figures: 2.089 + 3.107 = 5.196 mW of the histogram macro's 5.246 mW, and 0.211 mW
of each row buffer macro's 0.444 mW, the rest being the macros' other pins. Two consequences follow.

* Sign-off's figure under-counts the row buffer: 4 x (1.295 - 0.211) = 4.34 mW a partition, 17.3 mW at the block.
  The partition's workload power is nearer 32.2 mW than 27.855 mW.
* Release 1.4's histogram enables (read and write enables tied to the port enable) lower the counted energy by
  0.045 mW (0.31 pJ a cycle), and the figure from the duties by 2.03 mW (14.19 pJ a cycle). The accesses do not
  change. About 2.0 mW of release 1.4's partition figure, 8.1 mW of the block's, will therefore come from the
  power tool's weighing and not from the silicon, if sign-off weighs release 1.4 as it weighed release 1.3.

The goal is set on sign-off's figure. Release 1.4's record should give the partition's figure with and without
those 2.0 mW, and the recoveries below are estimated without them.

5 Plan of Release 1.4
---------------------

The plan's recoveries are listed below, each with its cause, the saving that the breakdown gives and its risk. A
flop's clock pin is taken at 5.1 uW and its leaf of the tree at 1.9 uW (section 1.5), a new clock gate at 3 to
4 uW (sign-off's mean of the partition's gates is 2.9 uW, the open ones 3.7 uW), and a bank flop's data pin at the
write bus's 1.8 uW (0.040 pJ x 0.311 changes a cycle x 142.76 MHz).

5.1 Window entry data banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,048 entry flops are gated, and their 3.53 mW is the data pins' (3.41 mW), which follow the one write bus at
the pixel rate. With four bank copies each entry's data pins toggle a quarter as often (section 3). The saving is

* data pins 3.41 x 0.750 = 2.56 mW, the write bus's buffers 0.503 x 0.75 = 0.38 mW, ``write_rgb`` removed
  (0.200 mW and its 24 leaves, 0.046 mW),
* less 128 bank flops at 5.1 uW x 0.160 + 1.8 uW = 2.6 uW (0.335 mW), and four gates with their leaves and gated
  trees (0.062 mW),

about 2.8 mW. The plan's three quarters of the data part less the bank flops agrees (2.2 mW), and the write bus's
buffers and ``write_rgb`` add 0.6 mW to it. Risks: the entry must take the bank copy of the step that writes it
(the patch's ``a_bank_copy`` checks the disparity), the bank gates' enables are a new path from the target decode,
and the partition's flops grow by 109 (128 bank flops, the four ``row_read`` flops and ``bin_fetch``, less
``write_rgb``'s 24), to 4,368 in four chains of 1,092, against 1,100 at most.

5.2 Row buffer output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_rowbuf.row_word`` (256 flops, 1.367 mW) loads on every edge, and each macro's output changes on 8.02% of the
edges, after its reads. With a gate per macro open on the edge after a read, the saving is

* clock pins 256 x 5.1 uW x (1 - 0.0802) = 1.20 mW, and 248 fewer sinks on the tree of clk, 0.47 mW,
* less the gated trees at 8.02% (0.039 mW), the four ``row_read`` flops (0.020 mW) and gates (0.012 mW),

about 1.6 mW. The plan's 1.37 mW is the registers' whole figure, and the tree adds 0.47 mW that it does not
count. Risks: the held copy must equal the macro output whenever the step stream reads it (the patch's
``a_row_held``), in BIST as in function, and after scan capture a word comes from the chain and stays until the
next read.

5.3 Histogram output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_hist.bin_word`` (32 flops, 0.217 mW) is not like ``row_word``: port A reads on 55.8% of the edges, so the gate
stays open on 55.8%. The saving is 32 x 5.1 uW x 0.442 = 0.072 mW and 30 leaves (0.057 mW), less the gated tree at
55.8% (0.034 mW), ``bin_fetch`` and the gate (0.009 mW), about 0.09 mW. The plan's "same" overstates it. The risk
is that of section 5.2 (``a_bin_held``).

5.4 Pixel input and row buffer write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_data_q`` (64 flops, 0.404 mW) loads on every edge and takes a beat on 32.1%. Its gate saves 64 x 5.1 uW x
0.679 = 0.22 mW and 63 leaves (0.120 mW), less its gated tree (0.039 mW) and gate, about 0.30 mW. ``macro_din`` is
already behind 13 gates that synthesis inferred from its enable (39.3 uW, 32.1% of the edges passed), so one
explicit gate saves only 12 gates and their leaves, about 0.06 mW. The plan counts it as a new gate. The row
buffer reads ``in_data_q`` only behind ``in_valid_q``, and on the BIST run the register holds other values than
release 1.3's in the idle cycles (3,241 changes against 7,596), which reach no output.

5.5 Histogram enables
~~~~~~~~~~~~~~~~~~~~~

Tying each port's read or write enable to its port enable removes the idle edges with an enable high (32,817 on
port A, 26,312 on port B), 0.045 mW, with no functional risk, since a disabled port ignores the other enables.
Sign-off's figure would drop by 2.03 mW for it (section 4), which the workload does not save, so the patch leaves
both enables tied high as in release 1.3 and this recovery is not taken.

5.6 Sum
~~~~~~~

The plan's estimates and the breakdown's are listed below.

=============================  ==================================  ===================
Recovery                       Plan                                Breakdown (mW)
=============================  ==================================  ===================
Window entry data banks        3/4 of the data part, less the      2.8
                               bank registers
Row buffer output registers    registers of about 1.37 mW          1.6
Histogram output register      as ``row_word``                     0.09
``in_data_q``                  gated on ``in_valid``               0.30
``macro_din``                  gated on ``write_take``             0.06 (already gated)
Histogram enables              small                               not taken (0.045, but
                                                                   2.03 on the sign-off
                                                                   figure)
Total                                                              4.9
=============================  ==================================  ===================

The breakdown expects about 27.86 - 4.9 = 23.0 mW for the partition and 16.49 + 4 x 23.0 = 108.4 mW for the block,
both under their goals of 25.0 and 116.5 mW. None of these savings has been measured yet, since only release 1.4's
layout and power run can give them.

6 Candidates Weighed and Not Taken
----------------------------------

The candidates that the plan weighs, and those that the breakdown adds, are listed below with their size and the
cause for leaving them.

==================================  ===========  ===========================================================
Candidate                           Size (mW)    Cause
==================================  ===========  ===========================================================
Histogram write combining of a      0.29 (0.50   A write whose bin the next update hits again can be left to
repeated bin                        with the     the later one: 4,560 writes (9.9% of updates), 3,219 more two
                                    one two      ahead, at 33.4 pJ. Small, and a dropped write must never be
                                    ahead)       the last before a squash, the end of the frame or BIST.
Gating the curve delay line and     about 0.25   ``delay_data`` (0.518 mW) and ``step_data`` (0.284 mW) load on
the step data                                    every edge with steps on 64% of them. Gating the idle 36%
                                                 changes the values that later stages see in idle cycles,
                                                 which every output in every cycle must not show.
Clock tree rebuilding               -            The leaves drive 7.6 sinks on average and 8 at most, the
                                                 Liberty's ``default_max_fanout`` and the tree builder's
                                                 cluster size. Larger clusters break the fanout limit.
Smaller leaf buffers                up to 0.4    147 of the 211 leaves are ``buf_4`` at 8 sinks, and the
                                                 leaves' internal power is 1.57 mW. Skew, slew and hold at
                                                 the SRAMs must be kept, and it is not an RTL change.
Window one-hot registers            0.7 to 0.9   ``write_hot``, ``read_hot`` and ``entry_valid`` (192 ungated
(``write_hot``, ``read_hot``,                    flops, 1.131 mW) change 0.017 times a cycle. Gating them in the
``entry_valid``)                                 four groups of the banks saves most of their clock pins and
                                                 leaves, but each gate's enable must cover every set and clear
                                                 of its group (``write_first``, ``emit_free``). Not in the patch.
``hist_data``, ``u_hist.sum_last``  about 0.2    Each loads on every edge and changes 0.09 to 0.12 times a
and ``sum_before``                  and 0.17     cycle. The sums feed forwarding, whose timing they would
                                                 change. Not in the patch.
==================================  ===========  ===========================================================

7 Checks, and What Was Not Run
------------------------------

``scripts/power_breakdown.py`` fails on a missing file, an unparsed line of the power table or the activity, a
netlist statement it cannot read, a cell outside the kit, an instance of the table missing from the netlist or
the other way round, a cell that the two name differently, and sums that differ from the report by more than
0.001 mW. ``make power-breakdown-cases`` damages a copy of the partition's output with
``tests/faults/power_breakdown.sh`` twice, and the script failed on both:

.. code-block:: text

   power_breakdown: FAIL internal power of the instances 24.1854 mW against the report's 23.1854 mW
   power_breakdown: FAIL instance bist_addr_q[1]$_DFF_P_ is sg13g2_sdfrbpq_9 in the power table and sg13g2_sdfrbpq_1 in the netlist

``scripts/power_counts.py`` fails on a bench run that did not pass, a count missing from the monitor's report, an
enable unknown at a clock edge, and BIST accesses on the workload.

The savings of section 5 are estimates from release 1.3's figures. No layout or power run of release 1.4 was made
for this record, and the monitor counts release 1.4's RTL, not its netlist. The data-pin split of the flops comes
from a fit and is good to about 10%. The power of new gates and their trees is taken from release 1.3's gates.
The monitor runs on the partition's bench only, not on the top's.
