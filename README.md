# Disparity Retargeting Engine

The disparity retargeting engine (DRE) takes both eyes of 1080p120 stereo video with a signed disparity per pixel,
remaps the scene's disparity range into the viewer's comfort zone and re-renders both views. It is built in IHP
SG13G2 for a 142.75 MHz pixel clock as four copies of one hardened partition (`dre_stripe`, five SRAMs each) under a
top level (`dre_top`) that holds the stripe distributor, the histogram merge and curve solver, the knot broadcast,
memory BIST, the AHB-Lite registers and the scan clock generator. Scan is full, on five staggered group clocks.

<img src="doc/figures/dre_top_r14_routed.png" width="240" alt="Release 1.4 block GDS: four partitions and the spine">

The [Specification](doc/specification.rst), [Interface](doc/interface.rst) and [Integration Notes](doc/integration.rst)
describe the design, its ports and registers, and its hand-off.

## Releases

| Release | Commit | What it holds | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | `ad76550` | both levels from `rtl/` | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.0](runs/release.rst) |
| 1.1 | `bc3794c` | scene-cut detection as an ECO on release 1.0's routed top | SIGNOFF PASS, `--release` PASS | [Release 1.1](runs/release_1.1.rst) |
| 1.2 | `35b654a` | both levels laid out anew with spare cells | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.2](runs/release_1.2.rst) |
| 1.3 | `ee29590` | the scene-cut interrupt in metal alone on release 1.2's spares | SIGNOFF PASS, `--release` PASS | [Scene-Cut Interrupt, Metal-Only](runs/eco_scene_cut_irq.rst) |
| 1.4 | `293bba9` (layout of `7321a58`) | the partition re-spun for lower power inside release 1.2's abstract, under release 1.3's top unchanged | not signed off: SIGNOFF OPEN at both levels, `--release` FAIL | [Power of Release 1.4](runs/power_1.4.rst), [Layout](runs/layout_1.4.rst), [Locksteps](runs/lockstep_1.4.rst) |

Releases 1.0 to 1.3 still build equal to their hand-off tables, and their figures are kept in
[Figures of Releases 1.0 to 1.3](runs/releases_1.0_to_1.3.rst).

## Release 1.4 against its targets

A run named "sign-off" is the whole sign-off of `signoff/dre_stripe_r14.toml` or `signoff/dre_top_r14.toml` with
`--record` at commit `293bba9` (rows `dre_stripe_r14` and `dre_top_r14` of [runs/signoff.csv](runs/signoff.csv)).
A `make` target is its run in the clean `make signoff` of commit `0495c26`, except the locksteps, which are CI's
run of the same commit. The clean run gave the sign-off figures again, all equal.

| Target | Required | Partition | Block | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 in every mode | +1.163 ns func, +0.576 ns shift, +0.999 ns reset recovery | +0.016 ns func, +0.279 ns shift, +1.078 ns capture | sign-off `slack` |
| Hold, every corner | slack >= 0 in every mode | +0.091 ns | +0.110 ns | sign-off `slack` |
| Flat timing across both levels | slack >= 0 | | setup +0.181 ns (func), +0.367 ns (shift); hold +0.089 ns | `make r14-flat-timing` |
| Power on the workload | at most 25.0 and 116.5 mW | 22.883 mW (release 1.3: 27.855) | 108.036 mW (release 1.3: 127.907) | sign-off `power`, `goals` |
| Die area | at most 1,652,000 and 7,952,000 um2 | 1,612,400 um2 | 7,780,640 um2 | sign-off `goals` |
| Abstract and top | as releases 1.2 and 1.3 | abstract equal | top's files equal | `make r14-abstract`, `r14-frozen-top` |
| Scan chains | at most 1,100 flops, balanced in group | 4 x 1,092 | group 4: 4 x 713 | `make r14-final-dre_stripe`, `r14-final-dre_top` |
| Scan shift, BIST, four-state reset, final netlists | pass | | 20 chains; 2 good and 20 fault runs; 10 outputs known | `make r14-own` |
| Static IR, workload | 0.3% and 1.3% | 0.066% (0.79 mV) | 0.430% (5.16 mV) | sign-off `ir` |
| Static IR, scan and BIST | 3.6 and 15.6 mV | capture 2.72 mV, BIST 0.75 mV | capture 14.60 mV, BIST 12.80 mV | `make r14-shift-ir` |
| Slew | Liberty limits, 1.0 ns at most | 0.526 ns at an SRAM input (limit 0.595 ns) | 0.939 ns (release 1.3's spare tap) | sign-off `electrical` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| Release 1.3 in lockstep | every output in every cycle | 12 of 12 runs equal | 12 of 12 runs equal; 27 of 27 mutants caught | `make r14-lockstep-stripe`, `-top`, `-faults` |
| Mutants | 85% of all, 70% of control | 25 of 30 (83.3%, open), 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 99.4% | 99.5% and 98.2% | sign-off `coverage` |
| Planted faults | each caught | 4 of 4 | 7 of 7, and the release hashes in `--release` | sign-off `faults` |

## What is closed

Release 1.4's partition layout is closed inside release 1.2's abstract with no router or DRC violation, and both
power goals are met. Every sign-off check of both configurations passes except the partition's mutants and, at the
block, `levels`. Every own check of `make r14-own` passes. Release 1.3's top is used byte for byte, so the block's
configuration has no `[frozen]` table and `make r14-frozen-top` shows the top unchanged. The clean `make signoff`
of commit `0495c26` (3,298 s from an empty `build/`) gave both configurations SIGNOFF OPEN with the figures above and
rebuilt releases 1.0 to 1.3 equal to their hand-off tables (133 views and 8 manifests); the same hash script on its
build found release 1.4's views equal to their table. Its `lock` check was not applicable, since the clone stood outside the project's folder.

## What is open

Release 1.4 is not signed off, because the partition's mutant score on the locked bench is 25 of 30 against the bar
of 85%. The survivor in the new lines makes a copy load more often than needed, which takes the same data and is
equal at every port, and four survivors lie in release 1.3's lines. The block's `levels` check is open for the
same reason, and `--release` fails on the same two items. The block's func setup of +0.016 ns is the
worst slew arc of the partition view at `scan_in[1]`, and flat timing gives +0.181 ns on that pair. A next partition
layout would move the SRAM enables' scan hold-off gate from y = 1,005 um, some 1,100 um of wire from the lowest
macro's pins, which limits shift setup to +0.576 ns (*Power of Release 1.4*, section 4.1). The window banks saved
2.34 mW against the 2.8 mW planned. A change to a script that only releases 1.0 to 1.3 read is seen outside CI.

## Required tools

`signoff`, this machine's sign-off command, is required, and only its SIGNOFF PASS is sign-off. The synthesis,
place and route, simulation and equivalence tools are named with their versions in [tools/README.rst](tools/README.rst).
The open tools used are Verilator, Yosys, OpenROAD, OpenSTA, KLayout and Python 3 with its standard library.

## Tests

The test command is

    make ci

CI runs what a landing can change: the lock, the model's tests (also the patched model's), the unit benches, the
top bench in the simulator, release 1.4's locksteps with their mutants, sign-off's function checks of both release
1.4 configurations, and the flow through placement of release 1.2's levels and release 1.4's partition with the
placed-design, floorplan, spare, early and equivalence checks. Releases 1.0 to 1.3 are held by `signoff lock` and
the hash comparison in `make signoff`, and their function checks and locksteps run in `make signoff-1.0` to
`make signoff-1.3`. On a clean clone of commit `0495c26`, alone on the machine, CI passed 33 of 33 steps in
1,114 s:

| Step | Time | Step | Time | Step | Time |
|---|---|---|---|---|---|
| `lock` | 1 s | `function-r14` | 110 s | `place-top` | 74 s |
| `model` | 2 s | `function-top-r14` | 303 s | `placed-top` | 73 s |
| `stripe-cases` | 2 s | `place-stripe` | 13 s | `floorplan-top` | 3 s |
| `units` | 114 s | `placed-stripe` | 61 s | `spares-top` | 2 s |
| `simulator` | 30 s | `placed-cases` | 28 s | `early-top` | 20 s |
| `eco-source` | 6 s | `placed-cases-r12` | 31 s | `r14-place` | 14 s |
| `eco-model` | 3 s | `equiv-stripe` | 7 s | `r14-placed` | 63 s |
| `r14-source` | 1 s | `floorplan-stripe` | 3 s | `r14-equiv` | 8 s |
| `r14-lockstep` | 8 s | `floorplan-cases` | 1 s | `r14-floorplan` | 3 s |
| `r14-lockstep-top` | 43 s | `spares-stripe` | 2 s | `r14-spares` | 2 s |
| `r14-faults` | 50 s | `early-stripe` | 15 s | `r14-early` | 16 s |

`function-r14` ends SIGNOFF PARTIAL with exit 0, its mutants item open by the pending row. The `make signoff-1.N`
targets were not run for this landing, and `make r13-lockstep` passed on its own.

## Build targets

| Target | What it does |
|---|---|
| `make` | release 1.0's levels to GDS, views in `build/handoff/` |
| `make eco`, `make r12`, `make r13`, `make r14` | releases 1.1 to 1.4, views in `build/handoff_1.1/` to `build/handoff_1.4/` |
| `make signoff` | all five releases from a clean checkout, whole sign-off of release 1.4 at both levels, `make r14-own`, and releases 1.0 to 1.3 against their hand-off tables |
| `make signoff-1.0` to `make signoff-1.3` | an earlier release's whole sign-off, own checks and locksteps |
| `make r14-own` | release 1.4's own checks |
| `make r14-figures` | release 1.4's pictures |
