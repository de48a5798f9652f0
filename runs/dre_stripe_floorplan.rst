Partition Floorplan and First Synthesis
=======================================

This run set the partition's die from its first synthesized netlist and
placed it for the first time. It also gives the cell counts of both levels at
their first synthesis. All figures are at the slow corner (1.08 V, 125 C),
with placement parasitics and ideal clocks, and are estimates until the clock
tree and routing stand.

1 Cell Counts
-------------

The counts at the first synthesis and after placement are listed below,
against the plan's figures. Placement adds the scan twins (no new cells), tie
cells for the SRAMs' bit-mask pins and repair buffers.

============ ============= ========= ============ ========== ============ ===========
Level        Synthesis     Registers Clock gates  Placed     Plan         Limit
============ ============= ========= ============ ========== ============ ===========
dre_stripe   11,419        4,259     97           14,726     17,000       34,000
dre_top      9,788         2,611     5            12,073     13,000       26,000
============ ============= ========= ============ ========== ============ ===========

The top's figures rest on an adapted copy of ``dre_top.sv`` in the build
folder. The RTL as it stood did not elaborate, since its instances of
``dre_hist_merge``, ``dre_solver`` and ``dre_knot_bcast`` name ports that
those modules lack, and the copy wires them to the ports that the modules
have. The top is to be synthesized again from its own RTL.

Both levels come in under the plan. The partition holds 64 window entries
(``WINDOW_DEPTH``), so the depth is not what keeps it small. Its registers
take 209,000 of its 280,000 um2 of cells before scan.

2 Die Derivation
----------------

The partition's area is the sum of its macros and its placed cells. The
figures below come from the synthesis report and the placed database.

=================================================== ============
Item                                                um2
=================================================== ============
Four RM_IHPSG13_1P_256x64 (784.48 x 118.78 um)      372,722
One RM_IHPSG13_2P_256x32 (702.83 x 136.97 um)       96,267
Cells after synthesis                               280,325
Scan twins (4,259 flops at 14.5 um2 more)           61,823
Tie cells and repair buffers                        24,673
Placed total                                        835,810
=================================================== ============

At 53% this asks for a core of 1,577,000 um2, which at a height of 1.5 times
the width is 1,025 by 1,538 um. The core was rounded up to whole sites
(2,137 of 0.48 um) and rows (410 of 3.78 um): 1,025.76 by 1,549.80 um. A
margin of 4.80 um at the sides and 3.78 um at the top and bottom gives a die
of 1,035.36 by 1,557.36 um (height over width 1.504). The placed partition
fills 52.6% of that core.

The macro column holds 4 x 118.78 + 136.97 um of macros, two channels of
120.96 um for facing pin edges and two back-to-back gaps of 7.56 um, 867.2 um
in all. It stands on the core's west and south edges.

3 First Placement
-----------------

The stub netlist (ports, the five macros and one register per port) took the
scripts through every stage first. The first RTL then placed at 53.3% as the
detailed placer counts it, with this worst path:

::

    Startpoint: u_hist.u_bins.u_macro
    Endpoint: u_hist.bin_word[1]$_DFF_P_
    0.93 slack (MET)

That is the histogram SRAM's read (5.25 to 5.57 ns clock to output) into the
register at its pins, which the plan expects to bind. No path misses, so the
RTL needs no change for setup at this stage. Hold misses by 0.47 ns at the
row buffers' data inputs (``A_DIN``) under ideal clocks, which the early SRAM
clock of the clock tree is to cover.

The picture (``doc/figures/dre_stripe_placed.png``) shows the logic north and
east of the column and some registers in both channels. The channels did not
flood, so no soft blockage was needed.

4 Not Checked
-------------

No clock tree, routing, DRC or hold repair has run. Scan chains are not
stitched: SCD holds a tie net until then.
