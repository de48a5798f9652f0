# Disparity Retargeting Engine

The disparity retargeting engine (DRE) takes both eyes of 1080p120 stereo video with a signed disparity per pixel,
remaps the scene's disparity range into the viewer's comfort zone and re-renders both views. It is built in IHP
SG13G2 as four copies of one hardened partition (`dre_stripe`, five SRAMs each) under a top level (`dre_top`) that
holds the stripe distributor, the histogram merge and curve solver, the knot broadcast, memory BIST, the AHB-Lite
registers and the scan clock generator. Scan is full, on five staggered group clocks. It comes in two speed grades:
142.75 MHz for 1080p120 with reduced blanking, and 148.5 MHz for CEA-861 1080p120 as well.

<img src="doc/figures/dre_top_r15_routed.png" width="240" alt="Release 1.5 block GDS: four partitions and the spine">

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

Releases 1.0 to 1.4 still build equal to their hand-off tables. The figures of releases 1.0 to 1.3 are kept in
[Figures of Releases 1.0 to 1.3](runs/releases_1.0_to_1.3.rst), and release 1.4's in its power record, section 8.
Release 1.5 does not carry release 1.4's power change, whose partition stays open on its mutant score.

## Release 1.5 against its targets

A run named "sign-off" is the whole sign-off of `signoff/dre_stripe_r15.toml` (at commit `47d71c2`) or
`signoff/dre_top_r15.toml` (at commit `01ca3be`) with `--record` (rows `dre_stripe_r15` and `dre_top_r15` of
[runs/signoff.csv](runs/signoff.csv)). A `make` target is its run in the clean `make signoff` of commit `ff6f410`, which gave the sign-off figures again,
all equal.

| Target | Required | Partition | Block | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 in every mode | +0.951 ns func, +1.580 ns shift | +0.116 ns func (+0.263 ns on a path that can toggle), +1.201 ns shift, +1.496 ns capture | sign-off `slack` |
| Hold, every corner | slack >= 0 in every mode | +0.094 ns | +0.122 ns | sign-off `slack` |
| Flat timing across both levels | slack >= 0 | | setup +0.182 ns (func), +1.289 ns (shift); hold +0.087 ns | `make r15-flat-timing` |
| Layouts | release 1.2's and 1.3's | equal to Hand-off Views, Release 1.2 | equal to Hand-off Views, Release 1.3 | `make r15-frozen`, `r15-frozen-fault` |
| Row and latency | at most 1,040 and 1,120 cycles | 959 and 545 | 959 and 549 | sign-off `goals` |
| CEA-861 1080p120 | every output beat | | 12,441,600 beats of three 1,080-line frames equal to the model | `make r15-cea861` |
| Power on the workload | no goal | 28.980 mW (release 1.3: 27.855) | 133.041 mW (release 1.3: 127.907) | sign-off `power` |
| Die area | at most 1,652,000 and 7,952,000 um2 | 1,612,428 um2 | 7,780,640 um2 | sign-off `goals` |
| Scan chains | at most 1,100 flops, balanced in group | 4 x 1,064 to 1,065 | group 4: 4 x 713 | `make r15-final-dre_stripe`, `-dre_top` |
| Scan shift, BIST, four-state reset, final netlists | pass | | 20 chains; 2 good and 20 fault runs; 10 outputs known | `make r15-own` |
| Static IR, workload | 0.3% and 1.3% | 0.106% (1.27 mV) | 0.461% (5.53 mV) | sign-off `ir` |
| Static IR, scan and BIST | 3.6 and 15.6 mV | capture 2.02 mV, BIST 1.31 mV | capture 14.51 mV, BIST 14.30 mV | `make r15-shift-ir` |
| Slew | Liberty limits, 1.0 ns at most | 0.408 ns at an SRAM input (limit 0.595 ns) | 0.939 ns (release 1.3's spare tap) | sign-off `electrical` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 99.4% | 99.5% and 98.2% | sign-off `coverage` |
| Planted faults | each caught | 3 of 3 | 8 of 8, and the release hashes in `--release` | sign-off `faults` |

## What is closed

Release 1.5 is signed off. Both configurations gave SIGNOFF PASS with `--record` and with `--release` (commit
`e7b362a`), and the clean `make signoff` of commit `ff6f410` (6,015 s from an empty `build/`) gave both PASS again
and found releases 1.0 to 1.5 equal to their hand-off tables (203 views). Its `lock` was not applicable, as the
clone stood outside the project's folder. Release 1.2's routed partition and release 1.3's routed top met timing at
6.734 ns in every mode and corner as they were, so no ECO was run and both layouts are used byte for byte. Their
views, written again from the grade's constraints, came out equal to the earlier ones, and only the SDC files of the
hand-off are new. Every own check of `make r15-own` passes, including the CEA-861 1080p120 run at 148.5 MHz and its
fault.

## What is open

Release 1.4 stays not signed off on its partition's mutant score (section 8 of its power record). In release 1.5,
the top's func margin is +0.116 ns on held scan inputs and +0.263 ns on the histogram merge's carry chain, and flat
timing gives +0.182 ns on the merge. A next layout would shorten the scan inputs' repeater chain into the partitions
([Release 1.5](runs/release_1.5.rst), section 4). The CEA-861 run uses synthetic lines repeated four to seven times
a frame, with no eye skew and no gaps, and does not change FRAME_LINES from its reset value. The partition's shift
setup of +1.580 ns and every other margin are release 1.3's. The grade's review (Design Review, section 7) leaves
two low items open: the partition's 3.0 ns budget on scan inputs in func, where the top spends about 5.5 ns
(DR-103), and one AHB reset of the locked bench that is 5 ns short of the minimum (DR-104).

## Required tools

`signoff`, this machine's sign-off command, is required, and only its SIGNOFF PASS is sign-off. The synthesis,
place and route, simulation and equivalence tools are named with their versions in [tools/README.rst](tools/README.rst).
The open tools used are Verilator, Yosys, OpenROAD, OpenSTA, KLayout and Python 3 with its standard library.

## Tests

The test command is

    make ci

CI runs what a landing can change: the lock, the models' tests, the unit and top benches, release 1.4's locksteps
and function checks, the flow through placement of release 1.2's levels and release 1.4's partition with their
checks, and release 1.5's benches at 6.734 ns and constraint checks on the placed levels. Release 1.5's coverage,
mutants, layout checks and CEA-861 run, and the function checks of releases 1.0 to 1.3, run in `make signoff` and
`make signoff-1.0` to `signoff-1.3`. On a clean clone of commit `d974a36`, alone on the machine, CI passed 38 of
38 steps in 1,117 s, the slowest being `function-top-r14` (273 s).

## Build targets

| Target | What it does |
|---|---|
| `make` | release 1.0's levels to GDS, views in `build/handoff/` |
| `make eco`, `make r12` to `make r15` | releases 1.1 to 1.5, views in `build/handoff_1.1/` to `build/handoff_1.5/` |
| `make signoff` | all six releases from a clean checkout, whole sign-off of releases 1.5 and 1.4 at both levels, `make r15-own` and `r14-own`, and every release's views against its hand-off table |
| `make signoff-1.0` to `make signoff-1.3` | an earlier release's whole sign-off, own checks and locksteps |
| `make r15-own`, `make r14-own` | a release's own checks |
| `make r15-cea861` | release 1.5 on CEA-861 1080p120 timing, with `r15-cea861-fault` |
| `make r15-figures`, `make r14-figures` | the pictures |
