# Disparity Retargeting Engine

The disparity retargeting engine (DRE) takes both eyes of 1080p120 stereo video with a signed disparity per pixel,
remaps the scene's disparity range into the viewer's comfort zone and re-renders both views. It is built in IHP
SG13G2 for a 142.75 MHz pixel clock as four copies of one hardened partition (`dre_stripe`, five SRAMs each) under a
top level (`dre_top`) that holds the stripe distributor, the histogram merge and curve solver, the knot broadcast,
memory BIST, the AHB-Lite registers and the scan clock generator. Scan is full, on five staggered group clocks.

<img src="doc/figures/dre_top_routed.png" width="240" alt="Routed top level with four partitions and the spine">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table in [doc/design_review.rst](doc/design_review.rst) and
the hand-off notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are routed to GDS. The partition's last whole sign-off run gave
SIGNOFF FAIL with only two checks open: mutants (23 of 30 caught, against 26) and the sign-off record, which is
written by the first run that records. The top has not had a whole run on its current layout: its DRC did not finish
within 75 minutes, and its `levels` and LVS checks wait for a passing partition. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

The figures below come from the sign-off runs named in the last column. Partition figures are from the whole run on
the layout of commit `d92784d`, the top's from runs on the layout of commit `4077572` (timing, crossings, gate-level
simulation) and `d92784d` (power, IR, LVS, routing). SRAM timing rests on the kit's Liberty views.

| Target | Required | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 210 ps | slack >= 0 in every mode | +1.087 ns | +0.559 ns | sign-off `slack` |
| Hold, slow and fast corners, 50 ps | slack >= 0 in every mode | +0.102 ns | +0.016 ns | sign-off `slack` |
| Video in / stripe out / AHB budgets | 2.8 / 3.2 / 5.0 ns | in the SDC | in the SDC | sign-off `sdc` passes |
| Partition outline | about 1.5:1 at 53% | 1,035 x 1,557 um, 54.3% | | sign-off `placement` |
| Partition ports | one long edge, facing the top | all on the east edge | | `make check-dre_stripe` |
| Video pins | south edge, byte-interleaved order | | 242 pins in order | `make check-dre_top` |
| Channels between partitions | at most 40 um | | at most 40 um | `make check-dre_top` |
| Routing layers | Metal1 to TopMetal1; TopMetal2 power only | passes | passes | sign-off `routing` |
| Hold buffers | under 10% of cell area | 0.69% | 0.77% | runs/dre_stripe_route.rst, runs/dre_top_route.rst |
| Static IR drop at workload power | 0.3% partition, 1.3% top | 0.136% (1.63 mV) | 0.772% (9.27 mV) | sign-off `ir` |
| Shift and capture IR per group | same shares, 1.25 times | not run | not run | open |
| Row output span | at most 1,040 cycles | 959 | 959 | `FIGURE row_cycles`, bench workload |
| Latency, beat 0 to first pixel out | at most 1,120 cycles | 549 | 549 | `FIGURE latency_cycles`, bench workload |
| Scan chains | at most 1,100 flops, balanced in group | 4 x 1,064 to 1,065 | 3 x 818 and 1 x 327 (hclk branch) | doc/chains/ |
| Cells | about 17,000 and 13,000 | 17,019 routed | 14,455 routed | runs/cell_counts.rst |
| DRC and LVS | clean, no waiver | clean | LVS clean with the partition as a box; DRC not finished | sign-off `drc`, `lvs` |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30, 19 of 20 | 29 of 30, 15 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.5% and 96.2% | not run | sign-off `coverage` |

What is closed: the RTL of every unit, the testbench (12 runs, all passing in Verilator and in the simulator), the
reference model, constraints for all four modes at both levels, the flow from RTL to GDS at both levels, scan
stitching with generated chain lists, the equivalence of the placed partition with its RTL, and at the partition
every sign-off check but mutants and the record.

What is open: the partition's mutant score (its seven surviving mutants change nothing that the ports show, as far as
the bench work found; see runs/signoff_first.rst), the top's DRC run, whole sign-off at both levels, the scan shift
simulation, the BIST simulation on the final netlists, the four-state reset check, flat timing across the hierarchy,
shift IR per group and the hand-off views as a release. The RTL is not frozen yet.

## Required tools

`signoff` (this machine's sign-off command) is required: only its SIGNOFF PASS is sign-off. Synthesis, place and
route, simulation and equivalence tools are named, with versions, in [tools/README.rst](tools/README.rst). The open
tools used are Verilator, Yosys, OpenROAD, KLayout and Python 3 with the standard library.

## Tests

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants) at both levels, the reference model's tests, the
unit benches, the top bench in the simulator, both levels through placement with the placed-design, floorplan and
early sign-off checks, and the equivalence of the placed partition with its RTL. It takes about 15 minutes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top bench, unit benches (tests/unit/), generated cases (tests/cases/, from tests/gen_cases.py) |
| model/ | reference model and its tests |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, macro, pin, scan, grid, placement, clock tree, routing and GDS scripts |
| scripts/ | own checks, chain lists, CI |
| tools/ | tool command lines and the synthesis script |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes, chain lists, figures |

`make gds` builds both levels to GDS, `make views` the partition's LEF and Liberty, `make chains` the chain lists.
