Locksteps of Release 1.4 against Release 1.3
=============================================

Release 1.4 changes the partition alone, by the third patch ``eco/stripe_power.patch`` on a copy of release 1.3's
sources (``make r14-source``, ``build/r14/source``). Its function must stay release 1.3's on every output in every
cycle. Two locksteps check that under the locked benches, one of the partition and one of the top with the patched
partition inside, and a set of mutants shows that each lockstep and each of the patch's three assertions fails when
the change is broken. All figures below come from the make targets named with them, run on the patch of commit
``3ceadff`` with the scripts committed beside this record, four simulations side by side on one thread each.

1 Method
--------

``scripts/lockstep_pair.py`` writes both sides' RTL with every module and package name prefixed (``r13_`` for
release 1.3, ``r14_`` for the patched copy) and a shell module under the name that the bench instantiates
(``dre_stripe`` or ``dre_top``). The shell holds both sides on the same inputs and drives the bench from the patched
side. Each output is compared four-state (``!==``, so an X equals only an X) at the falling edge of every clock and
again 1 ps after any change of an output, which also covers a change without a clock, such as an asynchronous reset.
The script refuses two identical sides and any difference outside ``dre_stripe.sv``, ``dre_rowbuf.sv``,
``dre_hist.sv`` and ``dre_window.sv``, so the top lockstep runs release 1.3's top exactly. ``scripts/lockstep.sh``
runs the bench's runs, and ``scripts/lockstep_verdict.py`` judges each log.

A run passes only if every condition below holds.

==================================  ==================================================================
Condition                           Read from
==================================  ==================================================================
The log exists                      ``RUN.log``
The simulator exited with 0         ``RUN.rc``
The bench's last verdict            ``BENCH PASS``
No failed assertion                 the simulator's assertion lines, on either side
At least one clock sample           the shell's summary line
The lockstep's verdict              ``LOCKSTEP PASS`` as the last lockstep line
==================================  ==================================================================

On a mismatch the run goes on to the bench's end, and the last lockstep line is the first mismatch, with its time,
clock cycle, output and both values, for example
``LOCKSTEP MISMATCH at 2294.963 ns, after a change in clk cycle 327: out_data release 1.3 44dd68, release 1.4 000000``.

2 Partition Lockstep
--------------------

``make r14-lockstep-stripe`` ran the partition bench's 12 runs (those of ``designs/dre_stripe_r12.json``) on the 9
outputs of ``dre_stripe`` and passed all 12 in 6.7 s. A comparison below is one output at one sample.

================  ============  ==============  ============  ========
Run               Clock cycles  After a change  Comparisons   Time (s)
================  ============  ==============  ============  ========
workload                74,189          49,715     1,115,136       2.5
reference               49,229          26,135       678,276       1.5
knots                   53,456          39,854       839,790       1.6
histogram               39,761          30,612       633,357       1.5
reset_running           23,995          14,715       348,390       1.2
reset_stopped           19,897          11,364       281,349       0.9
bist                    27,698          11,185       349,947       0.9
gaps                    27,997          23,969       467,694       1.1
margin                  11,933           9,937       196,830       0.7
test_modes              13,005           7,898       188,127       0.8
random_a                82,627          55,853     1,246,320       2.0
random_b                94,180          64,572     1,428,768       2.0
Total                  517,967         345,809     7,773,984
================  ============  ==============  ============  ========

Every bit of every output toggled in at least one run, except ``scan_out``, which the RTL ties to 0.

3 Top Lockstep
--------------

``make r14-lockstep-top`` ran all 12 runs of the top bench (those of ``designs/dre_top_r13.json``) on the 23 outputs
of ``dre_top`` and passed all 12 in 44.1 s. The clock columns count falling edges.

================  ========  ========  ========  ==============  ============  ========
Run               pix_clk   hclk      test_clk  After a change  Comparisons   Time (s)
================  ========  ========  ========  ==============  ============  ========
workload            23,459    16,435         0          13,387     1,225,463       4.6
frame_edges         31,699    22,207         0          18,317     1,661,129       5.8
scene_types         54,174    37,953         0          20,060     2,580,301       7.0
framing             60,736    42,551         0          29,212     3,047,477       8.0
reset_pix           51,836    36,315         0          12,424     2,313,225       5.8
reset_both_ahb      63,118    44,220         0          33,771     3,245,507       9.0
registers           23,897    16,741         0           9,537     1,154,025       4.0
bist_reg            39,495    27,669         0           7,826     1,724,770       5.8
bist_pin            47,801    33,489         0           2,794     1,933,932       6.8
test_modes          89,481    62,690    51,121          10,153     4,909,235       9.6
hist_collide        51,175    35,852         0          19,375     2,447,246       8.5
scene_cut_irq      322,675   226,065         0         120,980    15,403,560      27.6
Total              859,546   602,187    51,121         297,836    41,645,870
================  ========  ========  ========  ==============  ============  ========

The outputs that no run toggled are ``ahb_hreadyout`` and ``ahb_hresp`` (constants of the register file),
``scan_out`` (the top's chains are stitched after synthesis) and bits 31, 29, 28 and 27 of ``ahb_hrdata``. None of
them comes from the partition.

4 Mutants
---------

``make r14-lockstep-faults`` plants each mutant of ``tests/faults/stripe_power.sh`` in a copy of the patched
sources, runs one lockstep run on it and requires the evidence listed. It caught every mutant in 80.4 s.

===========  ===========================================================  ============================  ===================  ==========================
Mutant       Change                                                       Level, run                    Lockstep             Assertion
===========  ===========================================================  ============================  ===================  ==========================
row_stale    ``row_read`` held at 0                                       partition, workload           mismatch, out_data   a_row_held, 293,482 times
bin_stale    ``bin_fetch`` held at 0                                      partition, workload           mismatch, hist_data  a_bin_held, 1,720 times
bank_late    each bank's gate enabled one cycle late                      partition, workload           mismatch, out_data   a_bank_copy, 4,645 times
bank_group   each bank loads on the next group's steps                    partition, workload           mismatch, out_data   a_bank_copy, 40,171 times
bank_rgb     each entry takes its colour from the next group's bank       partition, workload           mismatch, out_data   none required
row_bist     the row buffer's read marks miss the BIST reads              partition, bist               mismatch, bist_fail  a_row_held, 47,145 times
bin_bist     the histogram's read mark misses the BIST reads              partition, bist               mismatch, hist_data  a_bin_held, 12,634 times
row_reset    the row buffer's read marks cleared by the reset             partition, reset_running      none required        a_row_held, 1,346 times
bin_reset    the histogram's read mark cleared by the reset               partition, reset_stopped      mismatch, hist_data  a_bin_held, 802 times
pixel_late   the pixel data register's gate enabled one cycle late        partition, workload           mismatch, out_data   none required
bank_late    as above                                                     top, workload                 mismatch, vout0      a_bank_copy, 5,626 times
row_stale    as above                                                     top, workload                 mismatch, vout0      a_row_held, 342,544 times
===========  ===========================================================  ============================  ===================  ==========================

The locked bench failed every mutant but two. It passed ``row_reset`` and ``bin_reset`` in the runs above (BENCH
PASS). The lockstep caught ``bin_reset``, and only ``a_row_held`` caught ``row_reset``, whose lockstep run passed.
``a_bank_copy`` compares the bank's disparity with the step's and not its colour, so ``bank_rgb`` failed no assertion.

The same target also damages a copy of a passing run's log in six ways and requires the verdict to fail on each.
It failed on every one, as listed below.

==============  ==============================================  ============================================
Damage          Change                                          Verdict's reason
==============  ==============================================  ============================================
missing         log removed                                     no log
no_bench        bench verdict removed                           no bench verdict
bench_fail      BENCH PASS made BENCH FAIL                      BENCH FAIL (1 errors)
no_verdict      lockstep verdict removed                        no lockstep verdict
assertion       a real a_row_held failure line added            assertion a_row_held failed 1 times
exit            exit code made 1                                simulator exit 1
==============  ==============================================  ============================================

5 Unchecked
-----------

The RTL has no scan chains, so neither lockstep sees a held copy or bank loaded from the chain in scan shift or
capture. The mutant ``bin_test`` of ``tests/faults/stripe_power.sh`` ties the histogram's new clock gate's test
enable low, and it passed both benches, both locksteps and every assertion in all 12 partition runs. Such a fault
is left to the netlist's shift simulation and to equivalence, which this record did not run.

``test_clk`` runs only in the top's ``test_modes`` run. A difference inside the partition that never reaches a port
in a run is not seen. Release 1.4's sign-off function checks (bench, coverage, mutants, gate-level runs) were not run
here.

5.1 The Assertions' Qualifier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's gate-level runs of the top (``signoff/dre_top_r14.toml``, ``gatesim``), which start every register at a
random value, failed ``a_bin_held`` at 4 ns in all 24 runs: before the first read after power-up the held copy and
the SRAM's output hold unrelated power-up values, which nothing uses. A first qualifier (commit 5b74f07) checked
only once the read mark had loaded a copy since the last reset; it made those runs pass, but it also left
``bin_reset`` at the partition and ``row_stale`` at the top to the lockstep alone (``make r14-lockstep-faults``: 22
of 27, in a CI rehearsal on a clean clone). The qualifier now comes from the read as the SRAM sees it (``macro_read``
and ``port_a_read``), is set once after power-up and is not cleared by a reset, since a reset changes neither the
SRAM's output nor the copy (commit 7970938). With it the two locksteps are equal in 12 of 12 runs each, the faults
give 27 of 27 with the counts of the table above, and the top's gate-level runs pass 24 of 24 (``--only gatesim``).
The qualifier is assertion state alone: the partition's netlist is the same byte for byte.

6 Time
------

``scripts/ci.sh`` runs the four targets after release 1.3's steps. Their times in this record sum to 2 min 12 s
(``make r14-source`` 1.1 s with release 1.3's copy built, ``make r14-lockstep-stripe`` 6.7 s,
``make r14-lockstep-top`` 44.1 s, ``make r14-lockstep-faults`` 80.4 s). The whole CI was not run again.
