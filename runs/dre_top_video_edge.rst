Video Pins and Their Registers
==============================

The top's 242 video pins first came out packed at the spine's foot, and
their registers well inside the spine. The pins are now spread evenly along
the south edge, and each port's register stands in the south strip above its
pin, as the plan and the design review (output registers next to their pins)
ask.

1 Symptom
---------

The pin placer kept the pipe's byte order but packed every video pin at the
least pitch of 0.48 um, from x = 1,062.72 to 1,178.40 um, since that is
nearest the distributor. The output registers ``u_dist.vout_tdata`` then
stood between x = 1,014 and 1,203 um and up to y = 295 um, above the 120 um
strip. The picture showed the strip empty but for the spine's foot.

2 Cause
-------

A region on an edge only bounds the pin placer, which goes by wire length.
The registers have one net to their pin and several into the spine, so
placement drew them to the spine too.

3 Fix
-----

``flow/dre_top/pins.tcl`` places each video pin itself, in the pipe's order,
6.02 um apart over 1,452 um centred on the spine (x = 444 to 1,896 um). It
then puts the one register on each pin's net above the pin, on the strip's
first four rows in turn, so that neighbours in a row stand 24 um apart, and
holds them in place (FIRM) through placement and repair. The scan swap keeps
each flop's place. The floorplan check gained a rule that every video pin's
register lies within 20 um of its pin across and inside the strip.

4 Figures
---------

The two runs compare as follows. Both repaired in all four modes.

===================================== ============= =============
Figure                                Before        After
===================================== ============= =============
Video pin span                        116 um        1,452 um
Video pin pitch                       0.48 um       6.02 um
Register farthest from its pin        295 um up     within 20 um
Worst setup, func (ns)                1.131         1.060
Worst setup, shift and capture (ns)   1.739         1.751
Worst hold, ideal clocks (ns)         0.206         0.196
===================================== ============= =============

The functional slack fell by 71 ps, since the registers now drive the
distributor's logic across the strip instead of the pins. The longest
register path is still inside the histogram merge:

::

    Startpoint: u_hist_merge.product_bit[2]$_DFFE_PP0P_
    Endpoint: u_hist_merge.lower_lsw[33]$_DFFE_PP0P_
    1.06 slack (MET)

5 Not Checked
-------------

The strip's routing is not run, so whether six streams crossing in it route
clean is still open. The pitch of the neighbouring pipe's pins is not given
anywhere, and 6.02 um is this flow's choice.
