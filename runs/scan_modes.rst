Repair in Every Mode
====================

The first placements repaired timing in the functional mode alone. Timing the
placed databases in the other three modes then showed the top failing in
both scan modes. The flow now repairs all four modes at once, and the test
clock ring stays out of scan.

1 Symptom
---------

The top's placed database, timed in each mode at the slow corner, gave the
following report lines in shift mode:

::

    Startpoint: scan_en (input port clocked by test_clk)
    Endpoint: u_mbist.fail$_DFFE_PP0P_
    -4.06 slack (VIOLATED)

    Startpoint: pix_rst_n (input port clocked by test_clk)
    Endpoint: u_mbist.done$_DFFE_PP0P_
    -0.51 slack (VIOLATED)

In the first run the ring flops ``u_testclk.ring`` had also been swapped to
scan flops, with their SCE on the scan enable:

::

    u_testclk.ring[2]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    9.36    8.34    1.01 (MET)

2 Cause
-------

The functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis, so repair saw neither the scan enable's tree nor the reset's path
through the test bypass of ``dre_rst``. Each reaches every register of the
top and both were left as long chains of buffers that placement had spread
over the spine. In shift mode the scan enable has 10 ns from a test clock
edge to the next group clock, less its 3.0 ns budget.

The ring makes the scan clocks, so the plan keeps it out of scan. The swap
script had no list of exceptions.

3 Fix
-----

Placement and repair now read every mode's constraints (``read_sdc -mode``)
into a scene each at the slow corner, so that one repair serves all four. The
scan settings gained ``scan_exclude``, which holds ``u_testclk.*`` at the
top, and the floorplan check allows those flops to stay plain.

4 Figures
---------

The worst setup slack of each mode before and after, in ns, is listed below.
Both runs used the same netlists and floorplans.

=========== ============== ======= ======= ======= ======= ======= ===========
Level       Repair         func    shift   capture mbist   hold    TNS (worst)
=========== ============== ======= ======= ======= ======= ======= ===========
dre_stripe  func only      0.935   0.422   43.930  0.935   -0.349  0.000
dre_stripe  four modes     0.933   2.461   43.928  0.933   -0.469  0.000
dre_top     func only      0.984   -4.063  -0.505  0.984   0.196   -1191.072
dre_top     four modes     1.060   1.751   1.751   1.060   0.196   0.000
=========== ============== ======= ======= ======= ======= ======= ===========

The partition's hold grew worse by 0.12 ns at the same SRAM inputs, since its
repaired scan enable tree changed their neighbours. Hold is left for the
clock tree stage.

5 Not Checked
-------------

Clocks are ideal, so the group clocks' latency through the clock gates and
multiplexers, and hold on the shared scan enable, are still to be judged
after the clock tree. The top rests on the adapted RTL that
``dre_stripe_floorplan.rst`` describes.
