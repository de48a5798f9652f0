================================================
Release 1.4 Partition Layout Inside the Abstract
================================================

Release 1.4's partition must keep release 1.2's abstract (outline, pins, supply pins, obstructions), so that
release 1.3's routed top takes it unchanged. The top routes over the partitions wherever that abstract has no
obstruction: 26 to 168 of its nets cross each of Metal2 to TopMetal1 more than 20 um inside a partition's outline
(release 1.3's routed DEF, counted per layer). The new layout must therefore keep all its wiring inside release
1.2's obstructions, which cover 73% of Metal2, 74% of Metal3, 69% of Metal4, 40% of Metal5 and 88% of TopMetal1.
The layout closed at commit b897ba6 (section 4). This record gives the causes found and the runs that gave them.

1 First Layout, Unconstrained
-----------------------------

Release 1.2's flow on the patched netlist (make r14-route on the working tree after commit 3ceadff, before the
keep-outs) routed clean, but its abstract differed from release 1.2's. The pins moved, since the pin placer follows
the netlist, and the own obstructions reached outside release 1.2's, as listed below.

=========  ============================================
Layer      Own obstructions outside release 1.2's (um2)
=========  ============================================
Metal2     46,585
Metal3     58,322
Metal4     85,384
Metal5     187,124
TopMetal1  4,127
=========  ============================================

2 Layout Inside the Kept Obstructions
-------------------------------------

The flow now places every pin where release 1.2's abstract has it and obstructs, on every routing layer, the area
that the abstract leaves free (scripts/abstract_keep.py). The finish stage takes the keep-outs off, and the views
stage writes the hand-off abstract as the layout's own with release 1.2's obstructions, once every own obstruction
is seen to lie inside them (scripts/abstract_compare.py --splice). Each fix in the table below answered what the run
before it showed. The runs were made on the working tree between commits 3ceadff and aebf7a6; only the last row is
that of a commit.

==========================================================  ================================  ======================
Change                                                      Global route overflow (tracks)    Finish stage
==========================================================  ================================  ======================
Pins and routing keep-outs                                  8,894, spread over every layer    not reached
Placement blockages where release 1.2 has no Metal2         1,451                             not reached
Routability-driven placement, reserves of 0.15 and 0.05     1,828                             not reached
Registers and clock gates seeded at release 1.2's places    75                                not reached
Row buffer registers mapped to their new names              85                                not reached
Congestion left to the detailed router                      106                               38 markers
Spare cells seeded and held at release 1.2's sites          61                                2 markers, 40 antenna
Histogram enables tied high again (commit aebf7a6)          60                                25 markers, 41 antenna
Keep-outs a spacing off, spare wires as in 1.2 (b897ba6)    26                                none (section 4)
==========================================================  ================================  ======================

In the run of make r14-route at commit aebf7a6, the detailed router stops after four rounds with 251
violations ("this layout does not close"), the finish stage counts 25 router markers, one wiring fault and 41
antenna violations, and extraction refuses the layout (13 faults, RCX-0577), so no parasitics, views or GDS exist.
The markers are shorts of spare tie nets against the supply straps and between neighbours in the north-west spare
clusters, shorts next to the SRAMs' top edges, and one between the adjacent scan inputs scan_in[2] and scan_in[3].

3 Tried and Dropped
-------------------

* Soft placement blockages, so that the held spare cells may sit under them: the placer then ignored them and the
  detailed router left 1,965 violations.
* A stage after the timing repair that routes the nets with markers or antenna violations again (100 nets), with
  diodes from a second antenna repair: 312 violations after three rounds and 78 markers at the finish.
* A longer time limit for the detailed router and wires off the tracks, on the same routed database: 251
  violations after four rounds in each case, as without them.

4 The Cause and the Closed Layout
---------------------------------

The markers of section 2 were read by place. Of the 308 violations in the router's report of that run, 185 lay at
eleven spare clusters, 34 at the SRAMs' pin rows, 16 at the clock input and the rest in the channel next to the
occlusion window (x about 800 um). Nearly all of them were shorts or spacing faults of a wire against a keep-out on
Metal2. Two causes were found:

* **The keep-outs asked for more than the top needs.** Release 1.2's obstructions are its own wires, unbloated: an
  obstruction's edge is a wire's edge. The keep-outs filled the free area up to that edge, so the router kept the
  spacing from them, and the spacing of a wide shape at that (0.24 um from 1 um of run and 0.60 um from 10 um on
  Metal2 to Metal5). A new wire therefore had to stay 0.24 to 0.60 um inside release 1.2's obstructions, where
  release 1.2's own wires ran at their edge, and a channel one wire wide could not be used at all. The top keeps its
  wires the spacing away from the obstructions, so the new layout's wires may reach their edge. The keep-outs now
  stand the layer's least spacing (0.18 um on Metal1, 0.21 um on Metal2 to Metal5, 1.64 um on TopMetal1) off the
  kept obstructions, and each counts for the spacing rules as a wire of the layer's least width
  (scripts/abstract_keep.py).
* **The spare clusters' ties had to be found again in the tightest places.** The 114 spare nets join the same pins
  at the same places as in release 1.2, whose wires made the obstructions there. The route stage now draws them as
  release 1.2 has them (scripts/wire_copy.py, which stops if a net's pins differ), before the global route.

The first change alone, tried on the timing repair's database of commit aebf7a6 with the second, left 2 violations
(a cell under a supply strap); the whole flow at commit b897ba6 (make r14-route) ends the detailed route with no
violation, and the finish stage counts no router marker, no wiring fault and no antenna violation. Extraction and
the views follow. Slack at the finish stage (the flow's own figures, slow corner): +1.014 ns in func, +0.673 ns in
shift, hold +0.085 ns at the fast corner; the cell area is 407,806 um2 against release 1.2's 401,340 um2.

The router measures the spacing as a distance at corners, so at an inner corner of the kept obstructions a wire may
pass the kept edge by a few nanometres and still keep the spacing from every place where the top may route. The
views stage found six such slivers (5 to 60 nm long, 5 nm wide, 25 to 300 nm2 each) on Metal2 and Metal3. The
splice in scripts/abstract_compare.py lists each and lets it stand only if it is the layer's spacing, measured the
same way, from every place that lies the spacing or more outside the kept obstructions and pins; any other piece
outside fails. make r14-splice-fault adds a 0.1 um wide obstruction in the free area and is seen to fail.

5 What Is Open
--------------

The layout is closed: sign-off of the partition (``signoff/dre_stripe_r14.toml`` with ``--record``) passes
placement, routing, antenna, DRC, LVS, timing and drop, and its only open item is the mutant draw of the pending
row. The finish stage's first DRC run at commit b897ba6 failed three rules (NW.b, pSD.b, pSD.k) at lone fill cells
between the placement blockages and at row ends beside the spare clusters; the finish stage now takes the kept
abstract's placement blockages off and fills their rows (commit 7321a58), and DRC passes. The abstract is release
1.2's (``make r14-abstract``), with the six slivers of section 4 listed by the splice. Power and timing are in Power
of Release 1.4.
