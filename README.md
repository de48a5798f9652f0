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

Release 1.0 is tagged `v1.0`. Its layouts and hand-off views are built by commit `ad76550`. From a clean clone of
that commit with an empty `build/`, `make signoff` ended with exit 0 in 34 minutes: the partition's whole sign-off
ends SIGNOFF PASS (31 checks passed), the top's ends SIGNOFF PASS (32 passed, `levels` included), and every own
check (`make own`) passes. `signoff run --release` passes at both levels on the same build, and
[signoff/pending](signoff/pending) is empty. Every figure below comes from that release run, recorded in
[runs/release.rst](runs/release.rst) and [runs/signoff.csv](runs/signoff.csv), with the worst paths of every mode and
corner in [runs/worst_paths.rst](runs/worst_paths.rst). The commits after `ad76550` up to the tag change only
records and documents, which no build step reads. SRAM timing rests on the kit's Liberty views.

| Target | Required | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 210 ps | slack >= 0 in every mode | +1.154 ns | +0.842 ns (func, scan input into `u_stripe1`), +1.293 ns (shift, reset recovery) | sign-off `slack` |
| Hold, slow, typical and fast corners, 50 ps | slack >= 0 in every mode | +0.099 ns | +0.086 ns (shift, fast, scan input into `u_stripe2`) | sign-off `slack` |
| Flat timing across both levels, every mode, slow and fast | slack >= 0 | setup +0.138 ns (shift, `scan_en` to an SRAM enable), +0.787 ns (func); hold +0.105 ns | | `make flat-timing` |
| Die area | at most 1,652,000 and 7,952,000 um2 | 1,612,400 um2 (1,035 x 1,557 um, 54%) | 7,780,600 um2 (2,340 x 3,325 um) | sign-off `goals` |
| Partition ports | one long edge, facing the top | all on the east edge | | `make final-dre_stripe` |
| Video pins | south edge, byte-interleaved order | | 242 pins in order | `make final-dre_top` |
| Channels between partitions | at most 40 um | | at most 40 um | `make final-dre_top` |
| Routing layers | Metal1 to TopMetal1; TopMetal2 power only | passes | passes | sign-off `routing` |
| Hold buffers | under 10% of cell area | 1.12% | 2.28% | `make final-dre_stripe`, `make final-dre_top` |
| Static IR drop, workload power | 0.3% partition, 1.3% top | 0.092% (1.1 mV) | 0.426% (5.11 mV) | sign-off `ir` |
| Static IR, each scan group in its slot | same shares | shift 2.84 mV, capture 3.15 mV | worst capture, group 2, 14.50 mV | `make shift-ir` |
| Static IR, BIST | same shares | 0.90 mV | worst 13.51 mV | `make shift-ir` |
| Row output span | at most 1,040 cycles | 959 | 959 | `FIGURE row_cycles`, bench workload |
| Latency, beat 0 to first pixel out | at most 1,120 cycles | 545 | 549 | `FIGURE latency_cycles`, bench workload |
| Scan chains | at most 1,100 flops, balanced in group | 4 x 1,064 to 1,065 | 4 x 695 to 696 | doc/chains/, `make check-dre_top` |
| Clock gating | throughout | 2,911 of 4,259 flops behind a gate | 1,431 of 2,786 | [runs/clock_gating.rst](runs/clock_gating.rst) |
| Scan shift on the final netlists | every chain at its length | | all 20 chains, 1,665 shifts each | `make shift-sim` |
| BIST on the final netlists | pass, and fail on a fault | | 2 good runs (register, pin), a fault in each of the 20 SRAMs found at its place | `make bist-sim` |
| Four-state reset | no control output unknown | | 10 control outputs known, 9 seeds, 63 resets at the minimum length | `make reset-xcheck` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` (extra rules in `make signoff`, left out by `--release`) |
| Power, workload | | 27.6 mW (own bench) | 127.1 mW (all levels) | sign-off `power` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | 28 of 30, 16 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 99.4% | 99.4% and 98.2% | sign-off `coverage` |

The static IR of every case, per rail, with the partition's and the top's drop and their sum at 1.25 times,
from sign-off's `ir` (functional) and `make shift-ir` in the release run ([runs/ir.rst](runs/ir.rst)):

| Case | VDD partition (mV) | VDD top (mV) | VDD 1.25 x sum (mV) | VSS partition (mV) | VSS top (mV) | VSS 1.25 x sum (mV) | Limit (mV) | Result |
|---|---|---|---|---|---|---|---|---|
| Functional, workload power | 0.61 | 5.11 | 7.15 | 1.10 | 4.06 | 6.45 | 24 | PASS |
| Shift, group 0 | 2.69 | 9.04 | 14.66 | 2.84 | 12.70 | 19.42 | 24 | PASS |
| Shift, group 1 | 2.69 | 4.78 | 9.33 | 2.84 | 7.21 | 12.56 | 24 | PASS |
| Shift, group 2 | 2.69 | 9.07 | 14.69 | 2.84 | 12.90 | 19.68 | 24 | PASS |
| Shift, group 3 | 2.69 | 4.81 | 9.37 | 2.84 | 7.29 | 12.66 | 24 | PASS |
| Shift, group 4 | 0.00 | 10.11 | 12.63 | 0.00 | 7.27 | 9.09 | 24 | PASS |
| Capture, group 0 | 2.89 | 13.90 | 20.99 | 3.15 | 14.44 | 21.98 | 24 | PASS |
| Capture, group 1 | 2.89 | 8.46 | 14.19 | 3.15 | 8.51 | 14.58 | 24 | PASS |
| Capture, group 2 | 2.89 | 14.10 | 21.24 | 3.15 | 14.50 | 22.06 | 24 | PASS |
| Capture, group 3 | 2.89 | 8.57 | 14.33 | 3.15 | 8.53 | 14.60 | 24 | PASS |
| Capture, group 4 | 0.00 | 9.49 | 11.86 | 0.00 | 6.83 | 8.54 | 24 | PASS |
| BIST, u_stripe0 marched | 0.52 | 12.50 | 16.27 | 0.90 | 13.50 | 18.00 | 24 | PASS |
| BIST, u_stripe1 marched | 0.52 | 8.92 | 11.80 | 0.90 | 8.84 | 12.18 | 24 | PASS |
| BIST, u_stripe2 marched | 0.52 | 12.71 | 16.53 | 0.90 | 13.51 | 18.02 | 24 | PASS |
| BIST, u_stripe3 marched | 0.52 | 8.97 | 11.86 | 0.90 | 8.85 | 12.20 | 24 | PASS |

What is closed: both levels' sign-off in every mode at the customer's targets, the release bars at both levels,
the own checks, the partition's own bench (12 runs) and the top bench (12 runs), clock gating at both levels,
balanced chains in every group, and the hand-off views (`make`), with SPEF and Liberty at three corners, which a
clean build reproduces byte for byte and [doc/handoff.rst](doc/handoff.rst) lists with their hashes.

What is open: nothing in signoff/pending. The thinnest margins are flat setup in shift, +0.138 ns from `scan_en` to
a partition SRAM's enable, the top's hold of +0.086 ns on a scan input, and the partition's main draw of mutants at
exactly the bar (26 of 30). No pattern generator's patterns were simulated, and in capture with random chain data
the histogram SRAM can read and write one address at once, which the top bench no longer checks there. Metal
density was not checked, since the block holds no fill. The records in [runs/](runs/) list what each check leaves
out.

## RTL Freeze

The RTL was frozen as of commit `d92784d`, declared by the commit tagged `rtl-freeze`. One change followed, for a
review finding: commit `9d69893` puts the top's register banks behind clock gates (runs/clock_gating.rst), and the
new netlist is proved equal to the frozen RTL. Coverage is 100% of lines and 99.4% of branches at the partition and 99.4% and 98.2% at the top, with no exclusion, and it runs in CI. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Required tools

`signoff` (this machine's sign-off command) is required: only its SIGNOFF PASS is sign-off. Synthesis, place and
route, simulation and equivalence tools are named, with versions, in [tools/README.rst](tools/README.rst). The open
tools used are Verilator, Yosys, OpenROAD, OpenSTA, KLayout and Python 3 with the standard library.

## Tests

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the reference model's
tests, the unit benches, the top bench in the simulator, both levels through placement with the placed-design,
floorplan and early sign-off checks, and the equivalence of the placed partition with its RTL. It takes about 15
minutes.

`make` builds both levels to GDS and writes the hand-off views of each (GDS, DEF, LEF, Liberty at three corners,
netlists, SPEF, the four modes' SDC and the chain list) to `build/handoff/`. `make signoff` does that from a clean
checkout, runs whole sign-off on the partition and then the top, and then the own checks (`make own`).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top bench, netlist benches (tb/gate/), unit benches (tests/unit/), generated cases (tests/cases/), planted faults (tests/faults/) |
| model/ | reference model and its tests |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, macro, pin, scan, grid, placement, clock tree, routing, view and GDS scripts |
| scripts/ | own checks, chain lists, hand-off SDC, CI |
| tools/ | tool command lines and the synthesis script |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes, chain lists, figures |
