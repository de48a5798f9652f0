================================================
Release 1.4 Partition Layout Inside the Abstract
================================================

Release 1.4's partition must keep release 1.2's abstract (outline, pins, supply pins, obstructions), so that
release 1.3's routed top takes it unchanged. The top routes over the partitions wherever that abstract has no
obstruction: 26 to 168 of its nets cross each of Metal2 to TopMetal1 more than 20 um inside a partition's outline
(release 1.3's routed DEF, counted per layer). The new layout must therefore keep all its wiring inside release
1.2's obstructions, which cover 73% of Metal2, 74% of Metal3, 69% of Metal4, 40% of Metal5 and 88% of TopMetal1.
The layout is not closed. This record gives the causes found and the runs that gave them.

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
==========================================================  ================================  ======================

In the last run (make r14-route at commit aebf7a6), the detailed router stops after four rounds with 251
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

4 What Is Open
--------------

The partition does not route inside release 1.2's obstructions with the flow as it stands, so release 1.4 has no
layout, no sign-off run of either configuration and no measured power. The placement stage reaches a global route
with 60 tracks of overflow, and the remaining work is at the detailed router's markers listed in section 2: the
spare tie nets of the north-west clusters, the channels at the SRAMs' top edges and the scan input pins. If the
abstract cannot be kept equal, the issue's alternative is a new layout of the top from release 1.3's RTL, which
would give up the frozen top.
