Scene-Cut Interrupt, Metal-Only (Release 1.3)
=============================================

Release 1.3 adds IRQ_STATUS[4] and IRQ_ENABLE[4] (Disparity Retargeting Engine Interface, sections 4.2 and 4.4) to
release 1.2's routed top by changing metal alone, with the spare cells that release 1.2 placed for such a fix
(Disparity Retargeting Engine Specification, section 12). The stage (``flow/r13/``, ``make r13``) starts from
``build/r12/dre_top/11_finish.odb`` as make builds it, and the partition, its views and its sign-off are release
1.2's. The figures below come from the runs named in section 6, on the layout that the committed stage builds.

1 Change as Gates
-----------------

``scripts/spare_patch.py`` gives each signal that the change reads by its meaning, as a function of register outputs
and ports, and finds the routed net that carries it by simulating release 1.2's routed netlist on 65,536 random
leaf values. Each of the seven signals below was found, and the tapped net is the root of its buffer tree or the
nearest net of that tree with room.

=====================  ==============================================================  =====================
Signal                 Meaning                                                         Routed net
=====================  ==============================================================  =====================
solve done             event_fire of the solve-done toggle                             ``_00581_``
cut level              synchronized STATUS[8]                                          ``u_regs.u_cut_sync.q``
status write           AHB write strobe to IRQ_STATUS                                  ``net1324``
enable write           AHB write strobe to IRQ_ENABLE                                  ``_01310_``
write data 4           ``ahb_hwdata[4]``                                               its buffer tree
read status            raw address selects IRQ_STATUS                                  ``_01335_``
read enable            raw address selects IRQ_ENABLE                                  ``_01453_``
=====================  ==============================================================  =====================

The gates, registers and their clusters are listed in the Specification, section 12.4, and the generated table
``doc/spares/r13/dre_top_used.txt`` gives every spare's nets. Fifteen spares of clusters 05 and 20 are used: two
registers, eleven gates and two buffers. The generator compares the patched netlist with the synthesized netlist of
release 1.3's RTL on the same values at every endpoint. A register of the new netlist behind a clock gate is
compared as its gated next state, out of reset and with the test enable off. The comparison fails on a swapped
input (planted fault ``spare_mapping``: ``spare_patch: FAIL  u_regs.irq_enable[4]$_DFF_PN0_/D``). The proof of the
mapping is sign-off's ``equiv`` (the routed netlist against the new synthesis) and ``rtl`` (against the RTL), both
PASS.

2 Stage
-------

The edit stage lifts dont_touch from each used spare and from the nets it rewires, moves the spare's inputs from the
tie nets to the logic, moves the two endpoints (the D pins of ``u_regs.irq`` and ``u_regs.ahb_hrdata[4]``) to the
new gates, and puts each spare register between two neighbouring flops of a chain of the top's group. Every object is
found by name or by query. The stage fails if any cell is added, removed, moved, resized or turned, if a used spare
keeps an input on a tie net or leaves an output unloaded, or if a tree has no net with room. The nets whose pins
changed lose their wires, and the route keeps every other wire and cures antennas by layer bridges alone.

==========================================  ==========
Stage figure                                Value
==========================================  ==========
Spares used                                 15
Endpoints moved                             2
Nets whose pins changed                     39
Of them, new nets                           15
Cells added, removed, moved or resized      0
Router violations, antenna violations       0, 0
Wiring faults (``check_wiring``)            0
==========================================  ==========

Both registers load their full next state in every cycle, the hold term included, so they take a free leaf of the
AHB branch's tree, ``clknet_leaf_11__00442_``, 59 and 75 um away. The first mapping had put them on the gated leaves
of IRQ_STATUS[0] and IRQ_ENABLE[0], 258 and 277 um away, which grew those leaves from 65 to 315 um and from 51 to
344 um and raised the IRQ_ENABLE bank's clock slew from 68.6 to 144.7 ps at the typical corner (the limit is 150).
The two next values leave cluster 05 through its ``buf_4`` and ``buf_1``, and the ``irq`` term crosses to cluster 20
as one NAND output, so three legs of about 440 um run between the clusters where the first mapping had four
unbuffered ones.

The registers joined chain 18 after ``u_cfg_sync.config_q[16]`` (16.7 um away) and chain 19 after
``u_regs.snapshot[54]`` (68.3 um away), so the four chains of the top's group hold 713 flops each (713, 713, 712 and
712 in release 1.2). The layout picture
``doc/figures/dre_top_r13_spares.png`` shows the used spares and the rerouted nets.

3 Frozen
--------

Sign-off's ``frozen`` compares the final layout with release 1.2's routed DEF and keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``placement``. ``clock_tree`` is left out, since the two registers are new
sinks of the AHB tree. The bound on rerouted nets is twice the 39 nets whose pins the change alters, as the edit stage
counts them before routing, since release 1.1's ECO rerouted 1,304 nets for the 712 it touched (1.83 times).

===================  =======  =====
Figure               Value    Goal
===================  =======  =====
cells_added          0        0
cells_removed        0        0
cells_moved          0        0
cells_resized        0        0
nets_rerouted        39       78
===================  =======  =====

Every rerouted net is one whose pins changed. The first mapping's route had also moved ten neighbours near the
IRQ_ENABLE bank by a track or two (47 nets rerouted).

4 Timing
--------

The table compares sign-off's worst slack of each mode over all corners in release 1.2 and release 1.3
(``scripts/slack_compare.py`` on both ``report.json``).

=========  =======  ========  ========  ==========================================================
Mode       Check    1.2 (ns)  1.3 (ns)  1.3's worst path
=========  =======  ========  ========  ==========================================================
func       setup    +0.387    +0.387    ``scan_in[6]`` to ``u_stripe1/scan_in[2]``, slow
func       hold     +0.137    +0.137    ``u_mbist.result[16]`` to ``u_hist_merge.lower_msw[7]/SCD``, fast
shift      setup    +1.201    +1.201    ``scan_en`` to ``u_stripe1/scan_en``, slow
shift      hold     +0.122    +0.122    ``scan_in[10]`` to ``u_stripe2/scan_in[2]``, fast
capture    setup    +1.496    +1.496    ``pix_rst_n`` to ``u_stripe1/rst_n``, slow
capture    hold     +0.122    +0.122    ``scan_in[10]`` to ``u_stripe2/scan_in[2]``, fast
mbist      setup    +0.387    +0.387    as func
mbist      hold     +0.137    +0.137    as func
=========  =======  ========  ========  ==========================================================

No mode's worst figure moved. Endpoint by endpoint, timed with the routed SPEF at the slow and fast corners in
``func`` and ``shift``, 158 endpoint and corner pairs lost more than 50 ps, all of them setup in ``u_regs``,
``u_cfg_sync`` and ``u_solver`` except three hold checks. The largest losses are listed below. The taps on the raw
address selects (``_01335_``, a ``nor2_1``, and ``_01453_``) and on ``ahb_hwdata[4]``'s tree add about 200 um of wire
to nets that the read data of bits 0 to 4 share, and ``irq``'s D net now passes through cluster 20.

============================================  =========  ========  ========
Endpoint (corner)                             Check      1.2 (ns)  1.3 (ns)
============================================  =========  ========  ========
``u_regs.ahb_hrdata[0]/D`` (slow)             setup      +1.897    +1.398
``u_regs.ahb_hrdata[4]/D`` (slow)             setup      +1.869    +1.389
``u_regs.irq/D`` (slow)                       setup      +8.225    +7.840
``u_regs.ahb_hrdata[2]/D`` (slow)             setup      +1.830    +1.451
``u_regs.irq_status[0]/D`` (slow)             setup      +3.191    +2.913
``u_cfg_sync.config_q[4]/SCD`` (slow, shift)  hold       +0.715    +0.589
``u_cfg_sync.config_q[4]/SCD`` (fast, shift)  hold       +0.255    +0.192
============================================  =========  ========  ========

``config_q[4]`` follows ``spare_05_dff_0`` in chain 18, so its scan input now comes from an AHB-branch register.
The new registers' own paths hold by +0.145 ns (``spare_05_dff_0/SCD``, shift, fast) and more. The worst slew of the
top is now ``spare_20_aoi21_0/A1`` on the ``nor2_1`` select, 0.939 ns of the 1.0 ns limit at the slow corner (release
1.2's worst was 0.683 ns). No cluster lies within 200 um of that driver and no other routed net carries the select,
so the tap stays. The clock slew is release 1.2's 68.6 ps.

5 Own Checks
------------

The own checks of release 1.3 (``make r13-own``) read the spare use table where they must tell used spares from
unused ones. All passed on the second mapping's layout.

==========================================  ==============================================================
Check                                       Result
==========================================  ==============================================================
``make r13-final-dre_top``                  PASS, 4 chains of 713 flops, 2 used spare registers each in a
                                            chain, 46 spare flops in none; hold cells 2.72% with the 15
                                            used spares counted as design cells
``make r13-spares``                         PASS, 15 of 624 spares used, every used input driven by the
                                            design and every unused one on its tie net, worst cell 268.0 um
``make r13-shift-sim``                      PASS, 20 chains at their lengths, 1,665 shifts each
``make r13-bist-sim``                       PASS, 2 good runs and a fault in each of the 20 SRAMs
``make r13-reset-xcheck``                   PASS, 10 control outputs known, 9 runs, 63 resets; both used
                                            registers watched, 49 releases each, never unknown
``make r13-shift-ir``                       PASS, partition capture 2.02 mV, top capture (group 2) 14.51 mV,
                                            BIST 13.72 mV, as release 1.2
``make r13-flat-timing``                    PASS, setup +0.453 ns (func) and +1.289 ns (shift), hold
                                            +0.087 ns, every figure release 1.2's
``make r13-lockstep``                       PASS, release 1.3 with IRQ_ENABLE[4] at 0 equal to release 1.2 on
                                            every output in every cycle, on two workloads with cuts (159,138
                                            and 221,992 comparisons); bit 4 of 74 reads of IRQ_STATUS and
                                            74 of IRQ_ENABLE left out and checked against the bench's model
==========================================  ==============================================================

Each new rule was seen to fail on a damaged copy: a used input put back on its tie net, an unused spare made to
drive a net, a used register taken out of its chain, a spare flop's clock left open or put on a logic net, and the
spare use table read against release 1.2's netlist. The lockstep failed on two mutated copies of the register file
(bit 4 set on every broadcast, and ``irq`` with bit 4 unmasked).

6 Runs
------

The whole sign-off of ``signoff/dre_top_r13.toml`` with ``--record`` ran on the second mapping's layout and ended
with SIGNOFF PASS, 32 checks passed, ``faults`` 8 of 8 and ``frozen`` 6 of 6, and wrote 15 figures to
``runs/signoff.csv``. Its figures are listed below.

================================  ==============================================================
Figure                            Release 1.3 top
================================  ==============================================================
Setup, worst                      +0.387 ns (func, slow)
Hold, worst                       +0.122 ns (shift and capture, fast)
Power, workload                   127.9 mW (all levels)
Static IR drop                    0.443% on VDD (5.32 mV), 0.334% on VSS
Mutants                           29 of 30 and 17 of 20
Coverage                          99.46% of lines, 98.20% of branches
Bench                             12 runs PASS, row span 959 cycles, latency 549 cycles
================================  ==============================================================

The planted faults are release 1.2's (shift simulation, BIST simulation, four-state reset, flat timing and spare
distance, each on release 1.3's top) and three new ones: ``spare_chain`` (a used register out of its chain),
``spare_tied`` (a used input back on its tie net) and ``spare_mapping`` (the multiplexer's inputs swapped in the
mapping). The release hash fault runs with ``--release``. The incremental global route stored no new congestion
marker, and release 1.2's three stay.

``signoff run signoff/dre_top_r13.toml --release`` on the same layout at commit ``bbe542b`` ended with SIGNOFF PASS,
33 checks passed in 1,426 s, with ``faults`` 9 of 9 (the release hash fault included) and ``record`` 17 of 17 within
its bounds.

A clean ``make signoff`` of commit ``ee29590`` from an empty ``build/`` ended with exit 0 after 3,971 s. The results
are listed below. ``lock`` is not applicable in a clone, which has no copy of the lock beside it.

==========================================  ==============================================================
Step                                        Result
==========================================  ==============================================================
``signoff/dre_stripe_r12.toml``             SIGNOFF PASS, 30 passed
``signoff/dre_top_r13.toml``                SIGNOFF PASS, 32 passed
``make r13-own``                            every check PASS, with the results of section 5
``scripts/release_hashes.py``               PASS, 98 views and 6 manifests of releases 1.0, 1.1 and 1.2
==========================================  ==============================================================

Both levels' sign-off figures equal those of the runs in the repository's build, apart from the bench's run time,
and the clean build's release 1.3 manifests, spare use table and flat timing summary are byte for byte the same. CI
on a clean clone of ``ee29590`` passed 30 of 30 steps in 1,667 s, beside the clean run.
