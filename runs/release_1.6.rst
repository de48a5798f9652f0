===============================
Release 1.6, the Framing Repair
===============================

Release 1.6 is release 1.5 with one RTL repair of four framing faults, in the 148.5 MHz grade. Its sources are
release 1.5's (``rtl/`` with ``eco/scene_cut.patch`` and ``eco/scene_cut_irq.patch``) with
``eco/framing_repair.patch``, which also carries the tests. Both levels were laid out anew from those sources at
6.734 ns, on release 1.2's floorplans, pins stage, grids and spare clusters, into ``build/r16``. The limits are the
grade's locked ``signoff/dre_stripe_r15.limits.toml`` and ``signoff/dre_top_r15.limits.toml``, bound by
``signoff/dre_stripe_r16.toml`` and ``signoff/dre_top_r16.toml``.


1 Faults and Repairs
====================

Each fault showed at the ports of every earlier release. The causes and repairs are listed below, and the
Specification (sections 3.1, 3.2, 4.1, 4.2 and 5.2) and the Interface (sections 2.2, 2.4 and 8) describe the
repaired design.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Repair
   * - 13 idle cycles before beat 464 cut stripe 1's last position and ``tlast``
     - The reader's first step comes 4 cycles after ``in_sol``, so a row of 1,024 steps needs 1,028 cycles. Gaps
       before beat 464 delay stripe 1's ``in_sol`` but not the next line's, which left 1,027, and the next ``in_sol``
       restarted the reader before step 1,023.
     - ``dre_rowbuf``: flush steps need no macro, so those that the next ``in_sol`` interrupts run on in that cycle
       and the three after it, until the new row's first step. The new row is never delayed.
   * - after one partition counted a frame that another missed, no frame was solved again
     - Partitions in DONE go to CLEAR at the next ``in_sof`` while those in ARMED start counting, so the two groups
       counted alternate frames and the merge never saw four ``hist_done`` together.
     - ``dre_hist_merge``: a start of frame that finds the flags mixed schedules a discard of all four histograms
       2,048 cycles after the last start of frame of either eye. ``dre_hist``: ``hist_clr`` without ``hist_rd`` sends the
       histogram to CLEAR from any state.
   * - a line 0 ending before beat 464 gave stripe 1 no start of frame
     - ``dre_dist`` gave stripe 1's ``in_sof`` only with beat 464 of line 0.
     - ``dre_dist``: a flag for each eye, set at stripe 0's start of frame, gives ``in_sof`` with stripe 1's next
       ``in_sol``.
   * - a first row without own pixels lost that output's frame or its ``tuser``
     - ``dre_window`` raised ``out_sof`` only on the first own position of the row that carried the start of frame.
     - ``dre_window``: the start of frame is owed to the first own position of a later row.

The design review of the repair (Design Review, section 8) found one more fault, DR-113: with the eyes about 1,000
cycles apart, the later eye's stripe 1 could start its frame after a discard counted from the earlier eye, and a
third frame went unsolved. The discard delay now restarts at every start of frame while a discard is pending.


2 Tests
=======

The tests are in the patch. Each fails on release 1.5's RTL and passes on the repair, and each bench keeps 12 runs,
the command's limit. The figures below are from the simulator at 6.734 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - Run and case
     - Bench
     - Checks
     - Release 1.5
   * - framing: gap_budget
     - top
     - 13 idle cycles in line 1 only, after beat 0, spread over beats 1 to 421, before beat 464, and split; every row
       960 pixels with ``tlast``
     - FAIL (40 errors)
   * - framing: recover_tuser_missing, recover_tuser_mid_line, recover_tuser_early, recover_unread,
       recover_skew_short
     - top
     - a frame without the left ``tuser``, a ``tuser`` in mid-line, a ``tuser`` before beat 464 on both eyes, and
       DR-113's case: the bad frames and at most the next unsolved, then a solve after every clean frame; histograms
       all done and unread are cleared, not discarded
     - FAIL (28, 28, 28, 0 and 35 errors)
   * - framing: short_first_line
     - top
     - line 0 ending on beat 300 (left) and 463 (right): stripe 1's rows with ``tuser`` and the new curve, and a solve
     - FAIL (31 errors)
   * - framing: first_row_power_up, first_row_pixel_reset, first_row_bist
     - top
     - line 0 ending on beats 483 and 495, and on beat 15: the output opens on line 1 with ``tuser``, also in a later
       frame
     - FAIL (23, 4 and 13 errors)
   * - gaps: row_tail, row_tail_long
     - partition
     - rows with 1 to 4 flush steps left complete and the next row on time; with 5 to 32 left, exactly four run on
     - FAIL (8 and 4 errors)
   * - margin: first_row
     - partition
     - ``out_sof`` on the first own position of the next row; a reset drops it
     - FAIL (3 errors)
   * - histogram: discard
     - partition
     - ``hist_clr`` alone from COUNTING, after ``in_eof``, from DONE before and during a read-out, from ARMED and
       CLEAR, and the next frame counted from zero
     - FAIL (10,319 errors)

The partition bench drove random values on ``hist_clr`` while ``hist_rd`` was 0, which is now a discard, and holds it
at 0 instead. The run row_tail_long was first written to a draft rule in which every flush step ran on and the next
row waited, which the design does not follow, and its expectation was changed to the Specification's.


3 Layout
========

Both levels were laid out from the patched sources with release 1.2's flow and settings, spare clusters included,
and with the grade's constraints (``constraints/r15``) from synthesis on, so that the flow repairs at 6.734 ns. The
top was laid out on the new partition's views. The die, the floorplans, the grids and the spare clusters are release
1.2's. The top's video pins are where they were. The pins on its west edge stay in their stretches and layers, but
the pins stage placed them in another order, as it places them from the netlist.

The first layout placed the partition freely. It met timing (+0.860 ns setup and +0.103 ns hold in sign-off's
timing group), but the scan groups' own IR check (``make r16-shift-ir``) failed at the partition::

    shift        dre_stripe       52.89    4.662    4.110   0.389     5.827      3.6  FAIL        64  VDD FILLER_154_983 (477.1200, 589.6800)
    capture0     dre_top          78.30   16.000   16.000   1.333    20.000     15.6  FAIL        69  VSS u_stripe0_VSS_3_2 (462.6800, 219.8300)

The average drop was 0.2 mV, so the fault was local. Release 1.2's partition, run through the same check at
6.734 ns, read 1.69 mV with the same total current (51.9 mA against 52.9 mA). The cells within 55 um of the worst
point drew 1.72 mW in the shift case, against 0.12 mW at the same place in release 1.2's layout. Most of it was in
eight buffers (``rebuffer3413`` to ``rebuffer3443``, 0.12 to 0.29 mW each) on the outputs of the histogram's
luminance adder, which the placer had put about 300 um from the registers ``u_hist.a_luma`` and
``u_hist.luma_last`` near the bin macro. The check propagates each register's toggle rate through the adder's XOR
tree, so those long nets carry high rates. In release 1.2's layout the registers sit beside the adder and the nets
are short and unbuffered. The grid is the same in both layouts, via for via.

The partition's registers and clock gates now start global placement at release 1.2's places
(``scripts/placement_seed.tcl``, as release 1.4 did, without its keep-outs), and the rest is placed around them.
The registers that the repair adds start free. The check then passed at both levels, and timing improved. The
results of the two layouts are listed below (flow figures at the finish stage, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - First layout (free)
     - Final layout (seeded)
   * - partition setup, func (flow)
     - not at this period
     - +0.868 ns
     - +0.900 ns
   * - partition scan shift IR, of 3.6 mV
     - 1.69 mV (at 6.734 ns)
     - 4.66 mV
     - 2.70 mV
   * - top capture IR, of 15.6 mV
     - 14.51 mV (release 1.3's top)
     - 16.00 mV
     - 15.30 mV
   * - partition hold and delay cells
     - 1.04 %
     - 1.08 %
     - 0.62 %

Releases 1.0 and 1.2 still build equal to their hand-off tables after the flow's placement script gained the seed
alone (``python3 scripts/release_hashes.py`` on both, 66 views and 4 manifests).


4 Sign-Off
==========

Both configurations were run whole with ``--record`` at commit ``68d3bb8``, each on 7 to 9 cores, the partition
first, since the top reads its verdict. Both gave SIGNOFF PASS::

    SIGNOFF PASS dre_stripe_r16: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS dre_top_r16: 31 passed; not applicable: frozen, rebuilt, record

With ``--release`` at commit ``820f339``, each with its own ``--out`` and 5 cores, side by side, both passed again,
the top with the release hashes of releases 1.0 and 1.2 among its faults and every recorded figure within 2%::

    SIGNOFF PASS dre_stripe_r16: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dre_top_r16: 32 passed; not applicable: frozen, rebuilt

The main figures are listed below against release 1.5, whose layouts are release 1.2's partition and release 1.3's
top.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Partition, 1.5
     - Partition, 1.6
     - Top, 1.5
     - Top, 1.6
   * - setup, func, slow corner
     - +0.951 ns
     - +0.751 ns
     - +0.116 ns
     - +0.364 ns
   * - setup, shift, slow corner
     - +1.580 ns
     - +1.422 ns
     - +1.201 ns
     - +1.069 ns
   * - hold, every mode and corner
     - +0.094 ns
     - +0.097 ns
     - +0.122 ns
     - +0.119 ns
   * - power on the workload
     - 28.980 mW
     - 28.699 mW
     - 133.041 mW
     - 131.708 mW
   * - static IR, workload
     - 0.106%
     - 0.117%
     - 0.461%
     - 0.429%
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
     - 99.5%, 98.2%
     - 99.3%, 97.9%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - synthesized cells
     - 11,194
     - 11,203
     - 8,814
     - 8,940

Laid out at 6.734 ns, the top's worst func slack is +0.364 ns, again on a held scan input into a partition
(``scan_in[2]`` into ``u_stripe0``), where release 1.5 had +0.116 ns. Flat timing of both levels
(``make r16-flat-timing``) gives +0.386 ns on the merge's adder, which release 1.5 had at +0.182 ns, +0.401 ns across
the edge on a held scan input, +1.178 ns in shift and +0.108 ns hold. The partition's worst func path is the BIST
collar's compare (``u_bist_collar.odd_stage[1]`` to ``bist_fail[0]``) at +0.751 ns, where release 1.2's layout had
+0.951 ns on the SRAM read into the histogram.

The top's bench now takes about 50 s of the 40 s that the command advises for all runs together, since its framing
run plays eleven cases. The command noted it, and its gate-level and mutant runs took longer (top whole run about
30 minutes on 9 cores).


5 Own Checks
============

``make r16-own`` ran on the final layouts. Every check passed. Its first run failed the scan shift simulation only
because the committed chain lists were still those of the first layout, and passed once they were copied again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - floorplan and scan rules
     - 0 rules failed at either level; chains 4 x 1,066 to 1,067 and 4 x 716 to 717 (group 4)
   * - spare clusters
     - 19 and 24 clusters, none used, every rule passed
   * - scan shift on the final netlists
     - 20 chains at their listed lengths, 1,667 shifts each, no mismatch or X
   * - BIST on the final netlists
     - 2 good runs and 20 fault runs, each SRAM reported at its partition and index
   * - four-state reset
     - 10 control outputs known in 523,323 samples of 9 runs
   * - scan and BIST IR
     - partition shift 2.70 mV of 3.6, top capture 15.30 mV of 15.6, top BIST 14.23 mV of 15.6
   * - flat timing
     - 24 runs, every slack positive (section 4)
   * - CEA-861 1080p120 on the RTL
     - 12,441,600 beats of three frames equal to the model; the fault target fails as it must

The gate-level benches are the locked ones with the pixel half period of 3.367 ns, as for release 1.5.


6 Build and CI
==============

``make r16`` builds the release from release 1.5's sources and the patch. ``make signoff`` now signs off release
1.6 and holds releases 1.0, 1.2 and 1.6 to their hand-off tables. The metal changes of releases 1.1 and 1.3, and
releases 1.4 and 1.5 on them, left ``make signoff`` and CI; they run with ``make signoff-1.1`` to ``signoff-1.5``.
At commit ``f54a0d9``, ``make eco r13 r14 r15`` rebuilt them equal to their tables::

    release_hashes PASS 137 views and 8 manifests of 4 releases

CI gained release 1.6's function checks with coverage and mutants and the flow through placement of both its levels,
and lost release 1.2's top placement and release 1.5's steps, which release 1.6's run on the same flow and
constraints. On a clean clone of commit ``68d3bb8``, CI passed 43 of 43 steps in 2,197 s, while both ``--release``
runs shared the machine. On a clean clone of commit ``50c01f1``, alone on the machine, it passed 43 of 43 in 2,488 s.
Its slowest steps were ``function-top-r16`` (420 s) and ``function-top-r14`` (417 s), so CI is well over its
20-minute aim.

A clean ``make signoff`` of commit ``f54a0d9``, from an empty ``build/``, took 4,337 s and ended with exit status 0.
Both configurations gave SIGNOFF PASS with every figure equal to the runs above (the top's RTL simulation time
aside), ``make r16-own`` passed every check, and the hand-off tables of releases 1.0, 1.2 and 1.6 held::

    SIGNOFF PASS dre_stripe_r16: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS dre_top_r16: 31 passed; not applicable: lock, frozen, rebuilt
    release_hashes PASS 100 views and 6 manifests of 3 releases

Its ``lock`` was not applicable, as the clone stood outside the project's folder.


7 Not Done and Weaknesses
=========================

- The partition's mutant score, 26 of 30 (86.7%), is one mutant above the bar. The new RTL adds terms that no
  legal input reaches (the tail's ``bist_guard`` terms) or that reach no port (the tail's term of ``step_last``), and
  a mutant there would survive.
- The top's scan capture drop is 15.30 mV of 15.6 mV, up from release 1.3's 14.51 mV, since the partition's scan
  current now lies differently along its straps.
- The top's west-edge pins are in another order than in release 1.5. A chip built on release 1.5's abstract must
  take release 1.6's LEF.
- The 2,048-cycle discard delay is held only by outcomes: any delay from about 500 to about 4,000 cycles passes the
  benches. The DR-113 case covers a skew of 1,000 cycles only.
- ``gaps`` accepts any cut length for rows with gaps. Only ``row_tail_long`` checks the exact cut, for gap-free rows.
- The partition keeps its 3.0 ns budget on ``scan_in`` in func (DR-103), and the locked bench keeps one AHB reset of
  34.9 ns (DR-104).
- The CEA-861 run is of the RTL only, with synthetic lines and no gaps or skew, as for release 1.5.
