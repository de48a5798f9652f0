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

The block has five releases, listed below. Release 1.1 adds scene-cut detection to the curve solver (the
specification, section 4.4.1) as a functional ECO on release 1.0's routed top ([eco/README.rst](eco/README.rst)).
Release 1.2 is the next full mask set: release 1.1's function laid out anew at both levels, with clusters of spare
cells for later fixes in metal alone (the specification, section 12). Release 1.3 adds the scene-cut interrupt
(IRQ_STATUS[4] and IRQ_ENABLE[4]) to release 1.2's top with fifteen of those spares, by changing metal alone, over
release 1.2's partition (the specification, section 12.4). Release 1.4 re-spins the partition for 18% less
workload power under release 1.3's unchanged top; it meets its power goals but is not signed off, for the open
rows below. Releases 1.0 to 1.3 still build exactly as they were released.

| Release | Commit | What it holds | Sign-off |
|---|---|---|---|
| 1.0 | `ad76550` (records up to `d969da4`) | both levels built from `rtl/`, hand-off views in `build/handoff/` | clean `make signoff`: SIGNOFF PASS at both levels, own checks PASS; `--release` PASS at both levels ([runs/release.rst](runs/release.rst)); whole sign-off again with `make signoff-1.0` |
| 1.1 | `bc3794c` (records after it) | release 1.0's partition and the ECO'd top (`make eco`), hand-off views in `build/handoff_1.1/` | clean `make signoff`: SIGNOFF PASS on the partition, release 1.0's top and the ECO'd top, own checks PASS; `--release` PASS on the ECO'd top ([runs/release_1.1.rst](runs/release_1.1.rst)); again with `make signoff-1.1` |
| 1.2 | `35b654a` (records after it) | both levels laid out anew from the patched sources with spares (`make r12`), hand-off views in `build/handoff_1.2/` | clean `make signoff`: SIGNOFF PASS at both levels, own checks PASS, releases 1.0 and 1.1 equal to their hand-off tables; `--release` PASS at both levels ([runs/release_1.2.rst](runs/release_1.2.rst)); again with `make signoff-1.2` |
| 1.3 | `ee29590` (records after it) | release 1.2's partition and its top changed in metal alone on spare cells (`make r13`), hand-off views in `build/handoff_1.3/` | clean `make signoff`: SIGNOFF PASS on release 1.2's partition and the ECO'd top, own checks PASS, releases 1.0 to 1.2 equal to their hand-off tables; `--release` PASS on the ECO'd top ([runs/eco_scene_cut_irq.rst](runs/eco_scene_cut_irq.rst)) |
| 1.4 (not signed off) | `93e4973` (layout of `7321a58`, records after it) | a new partition from the third patch inside release 1.2's abstract, under release 1.3's top unchanged (`make r14`), hand-off views in `build/handoff_1.4/` ([doc/handoff_1.4.rst](doc/handoff_1.4.rst)) | whole sign-off: partition SIGNOFF OPEN (mutants 25 of 30, pending row), block SIGNOFF OPEN (`frozen` and its five goals, `tool:` rows); `--release`: partition FAIL on mutants alone, block FAIL on `frozen`, its goals and `levels`; power goals met ([runs/power_1.4.rst](runs/power_1.4.rst)) |

Release 1.3's figures are listed below, from the whole sign-off of `signoff/dre_top_r13.toml` with `--record` at
commit `ab8a276` and from `make r13-own` and `make r13-lockstep` on the same layout, recorded in
[runs/eco_scene_cut_irq.rst](runs/eco_scene_cut_irq.rst) and [runs/signoff.csv](runs/signoff.csv). The partition is
release 1.2's, with release 1.2's figures below. A clean `make signoff` of commit `ee29590` from an empty `build/` ended with exit 0 after 3,971 s and gave the same
figures (only the bench's run time differs) and release 1.3's views byte for byte. The used spares and the rerouted nets are drawn in
[doc/figures/dre_top_r13_spares.png](doc/figures/dre_top_r13_spares.png).

| Target | Required | Release 1.3 top | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 in every mode | +0.387 ns (func), +1.201 ns (shift), +1.496 ns (capture); every mode's worst is release 1.2's | sign-off `slack` |
| Hold, every corner | slack >= 0 in every mode | +0.122 ns (shift and capture), +0.137 ns (func and mbist), release 1.2's | sign-off `slack` |
| Flat timing, every mode | slack >= 0 | setup +0.453 ns (func), +1.289 ns (shift); hold +0.087 ns, release 1.2's | `make r13-flat-timing` |
| Metal-only change | every base layer kept; no cell added, removed, moved or resized | base layers, ports, pins, pin order, outline, placement unchanged; 0, 0, 0, 0 cells; 39 nets rerouted (at most 78) | sign-off `frozen`, `goals` |
| Spares used | the change on spares within reach | 15 of 624 in clusters 05 and 20 (2 registers, 11 gates, 2 buffers), 609 left; every used input on the design, every unused one tied | `make r13-spares`, [doc/spares/r13/](doc/spares/r13/) |
| Scan chains | full scan, balanced in group | group 4: 4 x 713, both used registers in a chain | `make r13-final-dre_top` |
| Release 1.2 with IRQ_ENABLE[4] = 0 | every output, every cycle, with cuts | 159,138 and 221,992 comparisons, no difference; bit 4 of 148 reads checked against the bench's model | `make r13-lockstep` |
| Scan shift, BIST, four-state reset on the final netlists | pass | 20 chains of their lengths; 2 good runs and a fault in each of the 20 SRAMs; 10 control outputs and both new registers known | `make r13-own` |
| Hold buffers | under 10% of cell area | 2.72% | `make r13-final-dre_top` |
| Static IR, workload | 1.3% | 0.443% (5.32 mV) | sign-off `ir` |
| Static IR, scan and BIST | same shares | worst capture (group 2) 14.51 mV, BIST 13.72 mV | `make r13-shift-ir` |
| Slew | at most 1.0 ns | 0.939 ns (`spare_20_aoi21_0/A1`, the IRQ_STATUS select tap; release 1.2's worst 0.683 ns) | sign-off `electrical` |
| Power, workload | | 127.9 mW (all levels) | sign-off `power` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.46% and 98.20% | sign-off `coverage` |
| Planted faults | each caught | 8 of 8 (release 1.2's five, a used register out of its chain, a used input on its tie net, a swapped input in the mapping), and the release hashes in `--release` | sign-off `faults` |

Release 1.2's figures are listed below, from the whole sign-off of `signoff/dre_stripe_r12.toml` and
`signoff/dre_top_r12.toml` with `--record` at commit `7281245` (layouts of commit `ee95ce5`) and from `make r12-own`
on the same layouts, recorded in [runs/release_1.2.rst](runs/release_1.2.rst), [runs/spares.rst](runs/spares.rst),
[runs/worst_paths_1.2.rst](runs/worst_paths_1.2.rst) and [runs/signoff.csv](runs/signoff.csv). Clean `make signoff` runs of commits `7281245` and `316418d` gave the
same figures and views byte for byte ([runs/release_1.2.rst](runs/release_1.2.rst), its first table); the second
ended with exit 0 after 2,698 s. Commit `35b654a` only leaves the partition's views out of the top's hand-off
folder, as in release 1.1, and the commits after it change records only. The spare clusters are drawn in
[doc/figures/dre_stripe_r12_spares.png](doc/figures/dre_stripe_r12_spares.png) and
[doc/figures/dre_top_r12_spares.png](doc/figures/dre_top_r12_spares.png).

| Target | Required | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 210 ps | slack >= 0 in every mode | +1.222 ns (func, SRAM read into `u_hist.bin_word`), +1.580 ns (shift) | +0.387 ns (func, scan input into `u_stripe1`; +0.534 ns on paths that toggle), +1.201 ns (shift) | sign-off `slack` |
| Hold, slow, typical and fast corners, 50 ps | slack >= 0 in every mode | +0.094 ns | +0.122 ns | sign-off `slack` |
| Flat timing across both levels, every mode, slow and fast | slack >= 0 | setup +0.453 ns (func), +1.289 ns (shift, `scan_en` to an SRAM enable, +0.098 ns in release 1.1); hold +0.087 ns | | `make r12-flat-timing` |
| Die area | at most 1,652,000 and 7,952,000 um2 | 1,612,400 um2 (release 1.0's outline) | 7,780,600 um2 (release 1.0's outline) | sign-off `goals` |
| Spare clusters | every cell within 300 um of one; 1% to 4% of cell area | 19 clusters, 494 cells, 7,067 um2 (1.79%), worst cell 267.0 um | 24 clusters, 624 cells, 8,927 um2 (3.15%), worst cell 268.0 um | `make r12-spares` |
| Utilization, macros counted | about 53% (partition) | 54.7% (54.3% without spares) | | `make r12-spares` |
| Pins, channels, layers, chains | as release 1.0 | east edge; 4 x 1,064 to 1,065; spares in no chain | 242 video pins in order; 40 um channels; 4 x 712 to 713 | `make r12-final-dre_stripe`, `r12-final-dre_top` |
| Hold buffers | under 10% of cell area | 1.04% (spares left out) | 2.72% | `make r12-final-dre_stripe`, `r12-final-dre_top` |
| Static IR drop, workload power | 0.3% partition, 1.3% top | 0.102% (1.22 mV) | 0.443% (5.31 mV) | sign-off `ir` |
| Static IR, scan groups and BIST | same shares | capture 2.02 mV, BIST 1.26 mV | worst capture (group 2) 14.51 mV, BIST 13.72 mV | `make r12-shift-ir` |
| Scan shift, BIST, four-state reset on the final netlists | pass | | 20 chains of their lengths; 2 good runs and a fault in each of the 20 SRAMs; 10 control outputs known | `make r12-own` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| Power, workload | | 27.85 mW | 127.90 mW (all levels) | sign-off `power` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 99.4% | 99.5% and 98.2% | sign-off `coverage` |
| Planted faults | each caught | 3 of 3 (hold cells, shift IR, spare distance) | 5 of 5, and the release hashes in `--release` | sign-off `faults` |

Release 1.0's figures from its release run are listed below, with release 1.1's top where it differs.
Release 1.1's figures come from the whole sign-off of `signoff/dre_top_eco.toml` with `--record` and the clean
`make signoff` (own checks included), both at commit `bc3794c`, recorded in [runs/eco_scene_cut.rst](runs/eco_scene_cut.rst) and
[runs/signoff.csv](runs/signoff.csv), with the worst paths of every mode and corner in
[runs/worst_paths.rst](runs/worst_paths.rst) (release 1.0) and [runs/worst_paths_1.1.rst](runs/worst_paths_1.1.rst)
(release 1.1). SRAM timing rests on the kit's Liberty views.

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

Release 1.1's top differs from release 1.0's in the figures below; every other row above holds for it as well
(same die, pins, channels, layers and partitions).

| Target | Required | Release 1.1 top | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 in every mode | +0.463 ns (func, FILTER_SHIFT to the filter's update), +1.293 ns (shift) | sign-off `slack` |
| Hold, every corner | slack >= 0 in every mode | +0.122 ns | sign-off `slack` |
| Flat timing, every mode | slack >= 0 | setup +0.098 ns (shift, `scan_en` to an SRAM enable), +0.338 ns (func); hold +0.105 ns | `make eco-flat-timing` |
| ECO goals | as derived in the ECO record | 537 cells added (at most 700), 167 removed (410), 0 moved, 0 resized, 1,304 nets rerouted (1,500) | sign-off `goals`, `frozen` |
| Hold buffers | under 10% of cell area | 2.43% | `make eco-final-dre_top` |
| Static IR, workload | 1.3% | 0.427% (5.12 mV) | sign-off `ir` |
| Static IR, scan and BIST | same shares | worst capture 14.50 mV, BIST 13.51 mV, as release 1.0 | `make eco-shift-ir` |
| Scan chains | at most 1,100 flops, balanced in group | group 4: 713, 713, 712, 712 | `make eco-final-dre_top` |
| Scan shift, BIST, four-state reset on the final netlists | pass | 20 chains; 2 good and 20 fault runs; 10 outputs and 61 new registers known | `make eco-own` |
| CUT_THR = 0 equals release 1.0 | every output, every cycle | 180,086 comparisons, no difference | `make eco-lockstep` |
| Power, workload | | 127.1 mW | sign-off `power` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% and 98.2% | sign-off `coverage` |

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

What is closed: both levels' sign-off in every mode at the customer's targets for release 1.0, with the release
bars, the own checks, both benches, clock gating and the hand-off views, which a clean build reproduces byte for
byte ([doc/handoff.rst](doc/handoff.rst)). For release 1.1: the ECO'd top's whole sign-off under its own
configuration (`signoff/dre_top_eco.toml`, SIGNOFF PASS, `frozen` and the ECO's goals included), the own checks on
it, the lockstep comparison with release 1.0 at CUT_THR = 0, and its hand-off views
([doc/handoff_1.1.rst](doc/handoff_1.1.rst)). For release 1.2: both levels' whole sign-off under their own
configurations with release 1.0's planted faults and the spare check's, the release bars, the own checks, the spare
clusters' distance, contents and share, the fix of the thin flat `scan_en` path at its cause (the partition's
budget, [runs/release_1.2.rst](runs/release_1.2.rst), section 1), its hand-off views
([doc/handoff_1.2.rst](doc/handoff_1.2.rst)), and releases 1.0 and 1.1 rebuilt equal to their hand-off tables
(`make release-hashes`). For release 1.3: the ECO'd top's whole sign-off under `signoff/dre_top_r13.toml` (SIGNOFF
PASS with `frozen` keeping the base layers and all four cell goals at 0), the release bars (`--release`, SIGNOFF PASS, 33 checks), the own checks that tell used
spares from unused ones, the lockstep with release 1.2, its hand-off views ([doc/handoff_1.3.rst](doc/handoff_1.3.rst)),
and releases 1.0 to 1.2 rebuilt equal to their hand-off tables.

What is open: for releases 1.0 to 1.3, nothing in signoff/pending (its rows are release 1.4's, below). Release 1.3's thinnest margin is the slew of its IRQ_STATUS select tap,
0.939 of 1.0 ns, since no cluster lies within 200 um of the select's `nor2_1` and no other routed net carries it. A
BIST start within four pixel cycles after a cut solve's knot 31 can leave IRQ_STATUS[4] clear (the Interface,
section 7), and no bench case sweeps that window. `frozen` leaves `clock_tree` out, as the release asks where the new
registers' clock pins fail it. The two used registers keep their spare names, and only the spare use table maps them
to IRQ_STATUS[4] and IRQ_ENABLE[4]. The thinnest margins of release 1.2 are flat hold of +0.087 ns (a scan
input into the distributor, fast corner), the partition's hold of +0.094 ns, and the partition's main draw of
mutants at exactly the bar (26 of 30). The top's mutant survivors of release 1.1 and 1.2 are main 7 and control
92, 103 and 104, each argued in [runs/mutants.rst](runs/mutants.rst), section 6, without a test that catches it;
release 1.0's top survivors got no new test, since its bench is locked. No pattern generator's patterns were
simulated, and in capture with random chain data the histogram SRAM can read and write one address at once, which
the top bench does not check there (the cause is traced in [runs/release.rst](runs/release.rst)). Metal density was
not checked, since the block holds no fill. `faults` is not applicable to release 1.1's top, since no planted fault
is listed for it, and the bench does not read STATUS[8] inside the two `hclk` cycles after an AHB reset alone,
where it reads 0 (the design review table, [doc/design_review.rst](doc/design_review.rst)). The records in
[runs/](runs/) list what each check leaves out.

### Release 1.4

Release 1.4 is a re-spun partition with release 1.3's function and lower workload power, under release 1.3's
routed top, unchanged (goals: at most 25.0 mW for the partition and 116.5 mW for the block). Its RTL change is the
third patch `eco/stripe_power.patch` (clock gates on the SRAM output registers and on the pixel and write data
registers, and four write data groups in the occlusion window). The partition is laid out anew inside release
1.2's abstract, which it keeps, and release 1.3's top takes it unchanged. Its configurations are
`signoff/dre_stripe_r14.toml` and `signoff/dre_top_r14.toml`. The figures below come from their whole sign-off
runs with `--record` on the layout of commit `7321a58` (patch of commit `5b74f07`), from `make r14-own` and from
the locksteps; each run is named in the records. The patch of commit `7970938` changes only the held-copy
assertions' qualifier ([runs/lockstep_1.4.rst](runs/lockstep_1.4.rst), section 5.1) and gives the same netlist
byte for byte. A clean `make signoff` of commit `7970938` from an empty `build/` ran for 3,254 s: both release 1.4
configurations ended SIGNOFF OPEN with the open items above and the same figures as the `--record` runs, every own
check of `make r14-own` passed, releases 1.0 to 1.3 rebuilt equal to their four hand-off tables (133 views and 8
manifests), and release 1.4's views equal [doc/handoff_1.4.rst](doc/handoff_1.4.rst).

| Item | Result | Record |
|---|---|---|
| Partition power on the workload | 22.883 mW (release 1.3: 27.855), goal at most 25.0: met | `signoff/dre_stripe_r14.toml`, [runs/power_1.4.rst](runs/power_1.4.rst) |
| Block power on the workload | 108.036 mW (release 1.3: 127.907), goal at most 116.5: met | `signoff/dre_top_r14.toml`, [runs/power_1.4.rst](runs/power_1.4.rst) |
| Partition sign-off | SIGNOFF OPEN: 29 checks passed, mutants open (25 of 30, 83.3%, bar 85%; pending row) | [runs/signoff.csv](runs/signoff.csv) |
| Block sign-off | see the release table and [runs/power_1.4.rst](runs/power_1.4.rst), section 5 | `signoff/dre_top_r14.toml` |
| Abstract equal to release 1.2's | PASS (`make r14-abstract`), the splice's fault fails as it must (`make r14-splice-fault`) | [runs/layout_1.4.rst](runs/layout_1.4.rst) |
| Top frozen | sign-off's `frozen` refuses a start equal to the final top (tool row in signoff/pending, with the five goals); `make r14-frozen-top` stands in: the top's DEF, netlists, SPEF and spare lists equal release 1.3's hand-off table | [signoff/pending](signoff/pending) |
| Locksteps with release 1.3 | partition 12 of 12 runs and top 12 of 12 runs equal, 27 of 27 mutants caught | [runs/lockstep_1.4.rst](runs/lockstep_1.4.rst) |
| Partition setup and hold | setup +1.163 ns func, +0.576 ns shift; hold +0.091 ns (release 1.3: +1.222, +1.580, +0.094) | [runs/power_1.4.rst](runs/power_1.4.rst), section 4 |
| Top setup and hold | func setup +0.016 ns (scan input into partition 3, whose new view asks 0.40 ns more setup at `scan_in[1]`); hold +0.110 ns | [runs/power_1.4.rst](runs/power_1.4.rst), section 4 |
| Scan | partition chains 4 x 1,092 (limit 1,100), shift simulation of all 20 chains passes | `make r14-shift-sim` |
| Design review | DR-80 to DR-97 | [doc/design_review.rst](doc/design_review.rst), section 6 |

## RTL Freeze

The RTL was frozen as of commit `d92784d`. One change followed, for a review finding: commit `9d69893` puts the
top's register banks behind clock gates (runs/clock_gating.rst), and the new netlist is proved equal to the frozen
RTL. Coverage is 100% of lines and 99.4% of branches at the partition and 99.4% and 98.2% at the top, with no
exclusion, and it runs in CI. Since release 1.0, `rtl/` and `tb/` are locked. Release 1.1's changes are the
patch `eco/scene_cut.patch`, and release 1.3's the patch `eco/scene_cut_irq.patch`, which make applies after it, each
to a copy.

## Required tools

`signoff` (this machine's sign-off command) is required: only its SIGNOFF PASS is sign-off. Synthesis, place and
route, simulation and equivalence tools are named, with versions, in [tools/README.rst](tools/README.rst). The open
tools used are Verilator, Yosys, OpenROAD, OpenSTA, KLayout and Python 3 with the standard library.

## Tests

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants) at both levels and on the patched
sources of releases 1.1 and 1.3, the reference model's tests and the patched model's, the lockstep comparisons of
release 1.1 with release 1.0, of release 1.3 with release 1.2 and of release 1.4's partition with release 1.3's at
both levels, with their mutants, sign-off's function checks of release 1.4's configurations, the unit benches, the top bench in the simulator,
the design checks of release 1.2's configurations, and release 1.2's levels through placement with the
placed-design, floorplan, spare and early sign-off checks and the equivalence of the placed partition with its RTL.
On a clean clone of commit `7970938` it passed 36 of 36 steps in 1,860 s, beside a clean `make signoff` on the
same machine; `function-r14` ends SIGNOFF PARTIAL with exit 0, its mutants item open by the pending row.

`make` builds release 1.0's levels to GDS and writes their hand-off views (GDS, DEF, LEF, Liberty at three corners,
netlists, SPEF, the four modes' SDC and the chain list) to `build/handoff/`. `make eco` applies release 1.1's
patch, runs the ECO stage on release 1.0's routed top and writes release 1.1's views to `build/handoff_1.1/`.
`make r12` builds release 1.2's levels from the patched sources into `build/r12/` and writes their views, spare
lists included, to `build/handoff_1.2/`. `make r13` applies release 1.3's patch after release 1.1's, maps the change
onto release 1.2's spares, changes the routed top in metal and writes release 1.3's views, the spare use table
included, to `build/handoff_1.3/`. `make r14` applies release 1.4's patch after release 1.3's, lays the partition
out anew inside release 1.2's abstract, merges it into release 1.3's top and writes release 1.4's views to
`build/handoff_1.4/`. `make signoff` does all five from a clean checkout, runs whole sign-off on release 1.4's
partition and block, the own checks on release 1.4 (`make r14-own`), and compares the rebuilt views and manifests
of releases 1.0 to 1.3 with their hand-off tables. `make signoff-1.0` to `make signoff-1.3` run the earlier
releases' sign-off.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | release 1.1's patch and its ECO method, which release 1.2 builds from too, and the patches of releases 1.3 and 1.4 |
| tb/, tests/ | top bench, netlist benches (tb/gate/), unit benches (tests/unit/), generated cases (tests/cases/), planted faults (tests/faults/) |
| model/ | reference model and its tests |
| constraints/ | SDC by level and mode; release 1.2's partition in constraints/r12/ |
| flow/ | floorplan, macro, pin, scan, grid, placement, clock tree, routing, view and GDS scripts; release 1.3's metal-only stages in flow/r13/, release 1.4's kept-abstract stages in flow/r14/ |
| scripts/ | own checks, chain lists, hand-off SDC, CI |
| tools/ | tool command lines and the synthesis script |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes, hand-off tables, chain and spare lists, figures |
