Release 1.1
===========

Release 1.1 is release 1.0's partition and the top after the scene-cut ECO (``runs/eco_scene_cut.rst``). Its build
and sign-off were run from a clean clone of commit ``bc3794c`` with an empty ``build/``: ``make signoff`` built
release 1.0's levels, applied the patch, ran the ECO stage, ran whole sign-off on the partition, on release 1.0's
top and on the ECO'd top, and then the own checks on the ECO'd top (``make -k eco-own``). It ended with exit 0
after 3,449 s. The commits after ``bc3794c`` change records and documents only, which no build step reads.

1 Results
---------

The results of the clean run, read from its log, are listed below.

==========================================  ==============================================================
Run                                         Result
==========================================  ==============================================================
Partition, whole sign-off                   SIGNOFF PASS, 30 passed (``lock``, ``frozen``, ``rebuilt``,
                                            ``levels`` not applicable); setup +1.154 ns, hold +0.099 ns,
                                            27.6 mW
Release 1.0's top, whole sign-off           SIGNOFF PASS, 31 passed (``lock``, ``frozen``, ``rebuilt`` not
                                            applicable); setup +0.842 ns, hold +0.086 ns, 127.08 mW
ECO'd top, whole sign-off                   SIGNOFF PASS, 31 passed (``lock``, ``rebuilt``, ``faults`` not
                                            applicable); setup +0.463 ns, hold +0.122 ns, 127.14 mW, cell
                                            area 287,708 um2
``make eco-lockstep``                       PASS, 180,086 comparisons with release 1.0 at CUT_THR = 0
``make eco-final-dre_top``                  0 rules failed; hold cells 2.43%, chains of 712 and 713 flops
``make eco-shift-sim``                      PASS, 20 chains at their lengths, 1,665 shifts each
``make eco-bist-sim``                       PASS, 2 good runs and 20 fault runs
``make eco-reset-xcheck``                   PASS, 10 control outputs known, 61 added registers watched
``make eco-shift-ir``                       PASS, worst capture (group 2) 14.50 mV, BIST 13.51 mV, of
                                            15.6 mV
``make eco-flat-timing``                    PASS, setup +0.098 ns (shift, ``scan_en`` to an SRAM enable of
                                            ``u_stripe2``), +0.338 ns (func); hold +0.105 ns
==========================================  ==============================================================

``lock`` is not applicable in the clean clone, which has no copy of the lock beside it. The whole sign-off of the
ECO'd top with ``--record`` in the repository at the same commit passed ``lock`` as well (31 passed, ``rebuilt``,
``faults`` and ``record`` not applicable) and wrote the same figures to ``runs/signoff.csv``.

2 Agreement with the Earlier Clean Build
----------------------------------------

The ECO'd top's DEF, GDS, netlist and slow SPEF, and both release 1.0 levels' GDS, were compared by SHA-256 with
those of a clean ``make signoff`` of commit ``184958d``, which holds the same RTL and layout scripts and the bench
before the two tests of ``runs/mutants.rst``, section 6. They are identical, and so are the three levels' sign-off
figures. Every release 1.1 figure of the README was read again from the run at ``bc3794c``.

3 Release Bars
--------------

``signoff run signoff/dre_top_eco.toml --release -j 8 --out build/signoff_release/dre_top_eco`` on the same clean
build ended SIGNOFF PASS with 31 checks passed (``lock``, ``rebuilt`` and ``faults`` not applicable) in 750 s. Its
figures equal the whole run's: setup +0.463 ns, hold +0.122 ns, 127.14 mW, IR 0.427%, 0 DRC violations, mutants
29 of 30 and 17 of 20 (the same four survivors, main 7 and control 92, 103 and 104), coverage 99.46% of lines and
98.19% of branches, RTL simulation of the twelve runs 29.2 s. The release leaves out the kit's extra DRC rules for
a design of over 10,000 cells, as sign-off's note says; the whole run in ``make signoff`` ran them, clean.
