Cell Counts and Window Depth
============================

The plan sets ``WINDOW_DEPTH`` after the first synthesis, within 48 to 64, so
that a placed partition comes nearest 17,000 cells. The counts below are kit
cells in each level's netlist, without fill and decap cells. Macros (five
SRAMs in a partition, four partitions at the top) are not counted. They come
from the build of commit ``d92784d`` (``make gds``).

============================ =========== =========== ============
Level                        Synthesis   Placed      Routed
============================ =========== =========== ============
dre_stripe                   11,474      15,250      17,019
dre_top (own cells)          10,236      12,852      14,455
All levels (four partitions) 56,132      73,852      82,531
============================ =========== =========== ============

The placed partition stays below 17,000 cells with the depth already at its
largest value of 64, so the parameter cannot bring it closer and stays at 64.
The window, whose 64 entries take about 5,400 cells in a trial mapping of the
unit alone, is the largest unit, and a depth of 48 would only remove cells. The
routed partition, with its clock tree, port buffers, tie cells and hold
cells, holds 17,019 cells. The corrected planned size is therefore 15,300
placed cells for a partition, with 17,000 reached only after routing. No
function was added or removed to move the count.

The top's own logic comes out near its planned 13,000 cells once placed
(12,852), and the routed block with 82,531 cells sits within 2% of the
requirement's 81,000.
