Clock Gating of Both Levels
===========================

The requirements ask for scan with clock gating throughout. Before these runs only the partition's window entries
and knot banks were behind gates (97 ``sg13g2_slgcp_1`` from the RTL), and at the top only the five gates of the
scan clock ring, which gate no functional register. These runs put every register bank that loads under a shared
enable behind a gate of the kit, with the test enable on the gated ``scan_en``.

1 Method
--------

At the partition, synthesis now gates every enable of two bits or more with ``sg13g2_slgcp_1``. It gates only
registers whose clock comes from a clock port with no cell between, so it finds nothing at the top, where every
clock passes the kit's clock multiplexers of ``dre_testclk``. A scratch synthesis with those multiplexers read as
wires listed the top's enable-loaded banks, and the top's RTL gained 65 ``dre_icg`` instances for them (commit
``9d69893``). A gate's enable is the OR of every condition that loads its bank, synchronous clears included, and it
also opens while the reset is low, as the partition's curve gates do. Synthesis ties the test enable of its own
gates low, and the scan stage joins each such pin to the scan enable net; it stops on a gate whose test enable is
on any other net.

Three of the top's banks stay on hold multiplexers, because the workload run loads them in every cycle:
``u_hist_merge.addr_q`` (32 bits), the knot broadcast's address and data (15) and the AHB write register (11, with
``ahb_hready`` as its enable). Single-bit enables stay ungated at both levels (6 bits at the partition, 15 at the
top). The other banks load in at most 7% of the workload's cycles, but for the distributor's line and beat counts
(22 bits an eye, 49% in the bench's short frames).

2 Counts
--------

The table gives the flops behind a clock gate, counted by ``scripts/gated_flops.py`` on the routed netlists
through the clock tree's buffers and inverters, and the flops that synthesis maps with an enable (a hold
multiplexer) from its register record. The earlier figures come from a rebuild of commit ``e177475``.

===============================  ===============  ===============  ===============  ===============
Figure                           Partition before Partition after  Top before       Top after
===============================  ===============  ===============  ===============  ===============
Flops                            4,259            4,259            2,786            2,786
Clock gates                      97               147              5 (scan ring)    70
Flops behind a gate              2,688 (63.1%)    2,911 (68.3%)    0                1,431 (51.4%)
Flops on a hold multiplexer      229              6                1,470            75
Synthesized cells                11,474           11,194           10,236           8,534
===============================  ===============  ===============  ===============  ===============

3 Power, Timing and IR
----------------------

The figures below come from whole sign-off runs: the partition at commit ``1ab7820`` against its run at
``355c667``, and the top at commit ``3e6e926`` against its run at ``9bc9e5f``. Power is sign-off's ``power`` at the
workload's activity, the top's figure covering all five levels.

======================================  ==========  ==========  ==========  ==========
Figure                                  Partition   Partition   Top         Top
                                        before      after       before      after
======================================  ==========  ==========  ==========  ==========
Power, workload (mW)                    26.12       25.60       129.67      118.65
Cell area (um2)                         394,576     394,182     283,810     274,520
Setup slack, worst mode (ns)            +1.087      +1.154      +0.664      +0.668
Hold slack, worst mode (ns)             +0.102      +0.099      +0.027      +0.026
======================================  ==========  ==========  ==========  ==========

Power fell by 2% at the partition, where most banks were already gated, and by 8.5% over the whole engine. The
partition's power is dominated by the window and the SRAMs, whose gates were already in place. At the top, the
clock tree grew by the 65 gates' branches, and its worst setup skew between a gated and a free branch rose to about
1 ns in the tree builder's report, all of it inside paths with slack to spare.

The own group IR check (``make shift-ir``) reads more in the scan slots, since every gate opens while ``scan_en`` is
1 and the new gates' branches switch with it. The partition's worst case went from 2.05 to 2.84 mV in shift and from
1.91 to 3.15 mV in capture (share 3.6 mV), and the top's from 14.33 to 14.50 mV in capture, group 2 (share 15.6
mV).

4 Checks
--------

* The placed partition netlist is proved equal to its RTL with the synthesized gates in it (``make
  equiv-dre_stripe``), and sign-off's ``equiv`` and ``rtl`` checks pass at both levels.
* The top's new netlist is proved equal to the RTL before the change (functional mode, from a reset, with the
  equivalence checker's hold race rule, since every gate opens in the last reset cycle). A gate that drops one term
  of its enable is found by the proof or by the top bench.
* The top bench passes all 12 runs on the new RTL and on its synthesized netlist, the unit benches pass, and the
  top's main draw of mutants catches 28 of 30 (two new survivors, in ``u_mbist.state_hold`` and
  ``u_cfg_sync.copy_now``, both within the bar).

The distributor's load rate was taken from the bench's short frames, not from a full 1080p frame, where it is
about 87%.
