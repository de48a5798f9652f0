# Disparity Retargeting Engine

The disparity retargeting engine (DRE) takes both eyes of 1080p120 stereo video with a signed disparity per pixel,
remaps the scene's disparity range into the viewer's comfort zone and re-renders both views. It is built in IHP
SG13G2 as four copies of one hardened partition (`dre_stripe`, five SRAMs each) under a top level (`dre_top`) that
holds the stripe distributor, the histogram merge and curve solver, the knot broadcast, memory BIST, the AHB-Lite
registers and the scan clock generator. Scan is full, on five staggered group clocks. It comes in two speed grades:
142.75 MHz for 1080p120 with reduced blanking, and 148.5 MHz for CEA-861 1080p120 as well.

<img src="doc/figures/dre_top_r16_routed.png" width="240" alt="Release 1.6 block GDS: four partitions and the spine">

The [Specification](doc/specification.rst), [Interface](doc/interface.rst) and [Integration Notes](doc/integration.rst)
describe the design, its ports and registers, its speed grades and its hand-off.

## Releases

| Release | Commit | What it holds | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | `ad76550` | both levels from `rtl/` | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.0](runs/release.rst) |
| 1.1 | `bc3794c` | scene-cut detection as an ECO on release 1.0's routed top | SIGNOFF PASS, `--release` PASS | [Release 1.1](runs/release_1.1.rst) |
| 1.2 | `35b654a` | both levels laid out anew with spare cells | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.2](runs/release_1.2.rst) |
| 1.3 | `ee29590` | the scene-cut interrupt in metal alone on release 1.2's spares | SIGNOFF PASS, `--release` PASS | [Scene-Cut Interrupt, Metal-Only](runs/eco_scene_cut_irq.rst) |
| 1.4 | `293bba9` (layout of `7321a58`) | the partition re-spun for lower power inside release 1.2's abstract, under release 1.3's top unchanged | not signed off: SIGNOFF OPEN at both levels, `--release` FAIL | [Power of Release 1.4](runs/power_1.4.rst), [Layout](runs/layout_1.4.rst), [Locksteps](runs/lockstep_1.4.rst) |
| 1.5 | `ff6f410` | the 148.5 MHz grade of release 1.3: its sources and layouts byte for byte, timed at 6.734 ns | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.5](runs/release_1.5.rst), [CEA-861 Run](runs/cea861_1.5.rst) |
| 1.6 | `68d3bb8` | release 1.5 with four framing faults mended, both levels laid out anew at 6.734 ns | SIGNOFF PASS at both levels, `--release` PASS | [Release 1.6](runs/release_1.6.rst) |

Release 1.6 replaces the earlier releases in both grades. The figures of releases 1.0 to 1.3 are kept in
[Figures of Releases 1.0 to 1.3](runs/releases_1.0_to_1.3.rst), release 1.4's in its power record, section 8, and
release 1.5's in its record, section 10.

Releases 1.1 and 1.3 are metal changes on routed tops (`flow/eco`, `flow/r13`, `eco/scene_cut_irq.patch` with
`scripts/spare_patch.py`), and releases 1.4 and 1.5 stand on release 1.3's top. Release 1.6's layout no longer needs
them, so they stay in the tree outside `make signoff` and CI. They run at commit `f54a0d9` with `make eco`, `make
r13` to `make r15` and `make signoff-1.1` to `signoff-1.5`. There they rebuilt equal to the hand-off tables of
releases 1.1, 1.3, 1.4 and 1.5 (137 views), and their last whole sign-off was the clean `make signoff` of commit
`ff6f410`.

## Release 1.6 against its targets

A run named "sign-off" is the whole sign-off of `signoff/dre_stripe_r16.toml` or `signoff/dre_top_r16.toml` with
`--record` at commit `68d3bb8` (rows `dre_stripe_r16` and `dre_top_r16` of [runs/signoff.csv](runs/signoff.csv)).
A `make` target is its run in the clean `make signoff` of commit `f54a0d9`, which gave the sign-off figures again,
all equal.

| Target | Required | Partition | Block | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 in every mode | +0.751 ns func, +1.422 ns shift | +0.364 ns func, +1.069 ns shift and capture | sign-off `slack` |
| Hold, every corner | slack >= 0 in every mode | +0.097 ns | +0.119 ns | sign-off `slack` |
| Flat timing across both levels | slack >= 0 | | setup +0.386 ns (func), +1.178 ns (shift); hold +0.108 ns | `make r16-flat-timing` |
| Row and latency | at most 1,040 and 1,120 cycles | 959 and 545 | 959 and 549 | sign-off `goals` |
| Framing faults of release 1.5 | each mended, with a test that fails on release 1.5 | | 4 of 4, and the review's DR-113 | [Release 1.6](runs/release_1.6.rst), section 2 |
| CEA-861 1080p120 | every output beat | | 12,441,600 beats of three 1,080-line frames equal to the model | `make r16-cea861` |
| Power on the workload | no goal | 28.699 mW | 131.708 mW | sign-off `power` |
| Die area | at most 1,652,000 and 7,952,000 um2 | 1,612,428 um2 | 7,780,640 um2 | sign-off `goals` |
| Scan chains | at most 1,100 flops, balanced in group | 4 x 1,066 to 1,067 | group 4: 4 x 716 to 717 | `make r16-final-dre_stripe`, `-dre_top` |
| Scan shift, BIST, four-state reset, final netlists | pass | | 20 chains; 2 good and 20 fault runs; 10 outputs known | `make r16-own` |
| Static IR, workload | 0.3% and 1.3% | 0.117% (1.40 mV) | 0.429% (5.14 mV) | sign-off `ir` |
| Static IR, scan and BIST | 3.6 and 15.6 mV | shift 2.70 mV, BIST 1.29 mV | capture 15.30 mV, BIST 14.23 mV | `make r16-shift-ir` |
| Slew | Liberty limits, 1.0 ns at most | 0.822 ns | 0.701 ns | sign-off `electrical` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 99.4% | 99.3% and 97.9% | sign-off `coverage` |
| Planted faults | each caught | 3 of 3 | 5 of 5, and the release hashes in `--release` | sign-off `faults` |

## What is closed

Release 1.6 is signed off. Both configurations gave SIGNOFF PASS with `--record` at commit `68d3bb8` and with
`--release` at commit `820f339`. The clean `make signoff` of commit `f54a0d9` (4,337 s from an empty `build/`)
gave both PASS again, passed `make r16-own` and found releases 1.0, 1.2 and 1.6 equal to their hand-off tables (100
views). Its `lock` was not applicable, as the clone stood outside the project's folder. Every own check of `make r16-own` passes, and the CEA-861 1080p120 run equals the
model in every beat. The four framing faults of release 1.5 are mended in `eco/framing_repair.patch`, each with a test
that fails on release 1.5's RTL and passes on the repair, and the review of the repair (Design Review, section 8)
found one more fault, which is mended and tested as well. The Specification and Interface describe the repaired
design.

## What is open

The partition's mutant score, 26 of 30, is one mutant above the bar. The block's scan capture drop is 15.30 mV of
15.6 mV, and the block's west-edge pins are in another order than in release 1.5, so a chip must take release
1.6's LEF. Release 1.4 stays not signed off on its partition's mutant score. The review of release 1.5 left two low
items open that release 1.6 keeps: the partition's 3.0 ns budget on scan inputs in func (DR-103) and one AHB reset of
the locked bench that is 5 ns short of the minimum (DR-104). CI takes well over its 20-minute aim, and the top's bench
runs about 50 s where the sign-off command advises 40 s for all runs together.

## Required tools

`signoff`, this machine's sign-off command, is required, and only its SIGNOFF PASS is sign-off. The synthesis,
place and route, simulation and equivalence tools are named with their versions in [tools/README.rst](tools/README.rst).
The open tools used are Verilator, Yosys, OpenROAD, OpenSTA, KLayout and Python 3 with its standard library.

## Tests

The test command is

    make ci

CI runs what a landing can change: the lock, the models' tests, the unit and top benches, release 1.4's locksteps
and function checks, release 1.6's function checks with coverage and mutants at both levels, and the flow through
placement of release 1.2's and release 1.4's partitions and of both release 1.6 levels, with their checks. Release
1.6's layout checks, own checks and CEA-861 run run in `make signoff`, and earlier releases' in `make signoff-1.0` to
`signoff-1.5`. On a clean clone of commit `50c01f1`, alone on the machine, CI passed 43 of 43 steps in 2,488 s, the
slowest being `function-top-r16` (420 s) and `function-top-r14` (417 s).

## Build targets

| Target | What it does |
|---|---|
| `make` | release 1.0's levels to GDS, views in `build/handoff/` |
| `make r16` | release 1.6, views in `build/handoff_1.6/` |
| `make eco`, `make r12` to `make r15` | releases 1.1 to 1.5, views in `build/handoff_1.1/` to `build/handoff_1.5/` |
| `make signoff` | releases 1.0, 1.2 and 1.6 from a clean checkout, whole sign-off of release 1.6 at both levels, `make r16-own`, and the three releases' views against their hand-off tables |
| `make signoff-1.0` to `make signoff-1.5` | an earlier release's whole sign-off, own checks and locksteps |
| `make r16-own` | release 1.6's own checks, with the CEA-861 run and its fault |
| `make r16-figures` | the block's picture |
