First Sign-off Runs
===================

These were the first whole and partial `signoff` runs of both levels on routed layouts. Each subsection gives the
report lines that decided something, the cause, the fix and the figures after it.

1 Partition, First Whole Run
----------------------------

The run on the layout of commit ``b5fb269`` plus the first routing stages failed eleven checks. Two causes covered
all of them:

::

    ERROR rtl   ... final.v:58905: ERROR: Failed to detect width for identifier \constant_1267!
    FAIL  parasitics  1184 of 17087 loaded nets have no or partial parasitics: constant_1, constant_10, ...
    FAIL  bench  BENCH FAIL (26 errors), after: vout0 MISMATCH frame 0 row 0 pixel 0

The tie cells that replace buffered constant nets carried the same name as their nets, so the final netlist could not
be read back (rtl, structure, crossings, equiv, power, ir) and the constant nets lost their parasitics. They are now
named ``constant_tie_N``. The bench failed frame 0 in nine runs: the knot banks sit behind clock gates, and with the
reset low from power-up a simulator gave their flops neither a clock nor a reset edge, so they held zero knots. The
banks' gates now also open during reset (commit ``d92784d``).

2 Partition, Second Whole Run
-----------------------------

On the layout of commit ``d92784d`` every check passed but two, as the table shows.

================= ===================== =====================
Check             First run             Second run
================= ===================== =====================
bench             0 of 12 runs          12 of 12
gatesim           0 of 13               24 of 24
rtl, equiv        could not run         pass (retimed flags listed)
power, ir         could not run         26.1 mW, 0.136% drop
drc, lvs          pass                  pass
setup, hold       +1.076, +0.060 ns     +1.087, +0.102 ns
coverage          could not run         98.5% lines, 96.2% branches
mutants           could not run         23 of 30, 18 of 20
================= ===================== =====================

The rtl check found four step flags of the resampler's delay line merged by synthesis with the row buffer's; the
equivalence check proves the placed and routed netlists against the RTL, so they are listed under ``[[retimed]]``.

Directed bench phases then raised the control draw to 19 of 20 (a start of frame inside the knot broadcast). The
seven survivors of the main draw are a guard-cycle write enable, three lost resets of registers that reload during
the reset itself, an inverted write clock of the two-port SRAM, extra histogram reads outside counting and a
mis-decoded entry free that is cleared before the entry is written again. By reading the RTL against the
specification, none of them changes a port; this rests on that reading, not on a proof. The item stays open.

3 Top, First Runs
-----------------

The first top run (layout of commit ``0f80247``) listed unlisted crossings, two constant AHB outputs and nine unread
AHB inputs. The constant outputs and unread inputs are intended (zero wait states, word addressing, no field above
bit 25) and are listed under ``[[allow]]``; the crossings gained their schemes. The hclk chain's scan output had been
timed against ``pix_clk`` in the functional modes and is now timed against ``hclk``.

The second run (layout of commit ``d92784d``) showed:

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.020566 ns, hresetn to u_cfg_sync.u_hresetn_sync.meta$_DFF_PP0_/D
    FAIL  crossings  reset/pix_rst_n: in mode capture, pix_rst_n reaches u_stripe0.rst_n, which is no flip-flop
    FAIL  gatesim  synth/test=reset_both: fails from ones: Assertion failed in ...u_hist.u_bins.a_no_collision

The AHB reset's path into the pixel-side synchronizer was bounded by the 7.0 ns clock-group delay, which counted the
pin's 5.0 ns input budget and left 2 ns to cross from the west pins to the spine. It now has a bound of one hclk
period of its own. The scan modes' reset bypass is listed as a held input there. The bench's random start ran the
design for 300 cycles before any reset, where the SRAM collision check fired; the random inputs now arrive while both
resets are held.

================= ===================== =====================
Figure            Second run            After the fixes
================= ===================== =====================
setup, func slow  -0.021 ns             +0.559 ns
hold, worst       +0.052 ns             +0.016 ns
crossings         12 of 14 items        16 of 16
gatesim           22 of 24              24 of 24
IR drop           0.772% (9.27 mV)      not rerun
================= ===================== =====================

The top's DRC was started twice and stopped once its extra rule decks had run for 75 minutes; it has not been judged.
