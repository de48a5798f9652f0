Closure Runs: Clock Gating, Balanced Chains and Hold Margin
===========================================================

These runs took both levels from SIGNOFF OPEN (partition at ``355c667``, mutants; top at ``9bc9e5f``, levels) to
SIGNOFF PASS in whole runs of commit ``9068689``, on layouts that are unchanged since.

1 Group 4 Chains
----------------

Group 4 held chains of 818, 818, 818 and 327 flops, one per clock branch. Both branches run on ``scan_clk4`` in the
scan modes, so the stitcher now joins the pixel branch's serpentine and the AHB branch's and cuts them into four
chains of 695 or 696 (``flow/stitch.tcl``). Chain 19 passes from ``u_mbist.north_addr[4]`` on the pixel tree to
``u_regs.g_event[3].u_sync.meta`` on the AHB tree. In the trial layout (``top_12``) that link had +0.40 ns of hold
at the fast corner in shift with no hold buffer, its capture clock 0.14 ns after its launch clock, so it takes no
lock-up latch. The floorplan check's new ``scan-balance`` rule fails on the earlier stitch (327 against 818).

2 Hold Margin at the Top
------------------------

Clock gating (runs/clock_gating.rst) left the top's hold at +0.026 ns in sign-off, on ``scan_in[2]`` into
``u_stripe0`` at the fast corner, where the flow read +0.050 ns. The flow extracts at nominal capacitance and
sign-off at 0.88 times it at the fast corner. The top's hold margin went from 0 to 0.05 and then 0.10 ns:

=========================  ============  ============  ============
Figure                     0 ns (9bc9e5f) 0.05 ns      0.10 ns
=========================  ============  ============  ============
Flow hold, fast            +0.066        +0.050        +0.141
Sign-off hold              +0.027        +0.026        +0.132
Sign-off setup             +0.664        +0.668        +0.557
Hold cells                 0.88%         0.97%         2.14%
=========================  ============  ============  ============

The flat-timing hold at ``vin_l_tdata[30]`` (+0.009 ns before) is now +0.085 ns at worst, on an output of the
distributor.

3 Final Whole Runs
------------------

Both runs were made from a clean clone of commit ``9068689`` with ``--record``, the partition first.

========================  ====================  ====================
Figure                    dre_stripe            dre_top
========================  ====================  ====================
Verdict                   SIGNOFF PASS (30)     SIGNOFF PASS (31)
Setup slack               +1.154 ns             +0.557 ns
Hold slack                +0.099 ns             +0.132 ns
Power                     27.6 mW               126.9 mW
IR drop                   0.092%                0.487%
Die area                  1,612,400 um2         7,780,600 um2
Mutants                   26 of 30, 19 of 20    28 of 30, 16 of 20
Coverage                  100%, 99.4%           99.4%, 98.2%
Duration                  13.4 min              11.5 min
========================  ====================  ====================

The partition's power rose from 25.6 to 27.6 mW because its activity now comes from its own bench's workload. The
worst paths of every mode and corner are in runs/worst_paths.rst. The top's functional setup is set by
``scan_in[6]`` into ``u_stripe1``: a 2.6 mm scan wire from the west pins up the channel, timed on the 3.0 ns input
budget of the scan inputs, with hold buffers at the partition pin. In shift and capture it is set by the recovery
of ``u_mbist.done`` from ``pix_rst_n`` through the reset's buffer chain. Flat timing's thinnest setup, +0.109 ns in
shift, runs from ``scan_en`` to an SRAM enable in ``u_stripe0``; it fell from +0.798 ns as the 65 new gates added
load to the scan enable tree. ``make own`` passes on the same layouts.
