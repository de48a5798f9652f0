==============================================
Release 1.1 ECO: Scene-Cut Reset of the Filter
==============================================

Release 1.1 adds scene-cut detection to the curve solver (the Specification, section 4.4.1) as a functional ECO
on release 1.0's routed top. Release 1.0's RTL, benches and layout scripts are unchanged, so ``make`` still builds
release 1.0 exactly. The partitions are not touched, and their layouts, views and sign-off are release 1.0's.

1 Change
========

The RTL, model and bench changes are one patch, ``eco/scene_cut.patch``, which make applies to a copy of
``rtl/``, ``tb/``, ``tests/`` and ``model/`` under ``build/eco/source/``. Four RTL files change: the solver, the
register file, the pixel side of the register crossing and ``dre_top``, which carries CUT_THR and STATUS[8]
between them and widens the snapshot from 85 to 93 bits. CUT_THR takes the snapshot's bits [92:85], so no existing
bit moves. No port of ``dre_top`` changes. The registers added are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 12 38

   * - Unit
     - Register
     - Bits
     - Clock
     - Gate
   * - ``dre_regs``
     - CUT_THR, COMFORT[23:16]
     - 8
     - ``hclk``
     - existing COMFORT write gate
   * - ``dre_regs``
     - snapshot bits for CUT_THR
     - 8
     - ``hclk``
     - existing snapshot gate
   * - ``dre_regs``
     - STATUS[8] synchronizer
     - 2
     - ``hclk``
     - none (a synchronizer, like STATUS[5:4])
   * - ``dre_cfg_sync``
     - staging and applied CUT_THR
     - 16
     - ``pix_clk``
     - existing staging and configuration gates
   * - ``dre_solver``
     - the solve's d_lo and d_hi
     - 16
     - ``pix_clk``
     - existing skip-test gate
   * - ``dre_solver``
     - the cut flag
     - 1
     - ``pix_clk``
     - existing gate of the range register, one cycle after the skip test
   * - ``dre_solver``
     - previous range, its valid flag, and STATUS[8]
     - 18
     - ``pix_clk``
     - a new gate, open in the cycle that the solver writes knot 31, on a BIST clear and in reset

CUT_THR crosses to the pixel domain inside the configuration snapshot, by the existing request and acknowledge
handshake, so it needs no crossing of its own. STATUS[8] is a level in the pixel domain that changes at most once a
frame, and crosses through a two-flop synchronizer like STATUS[5:4]. The new gate opens while ``scan_en`` is 1 and
while its reset is asserted, like every gate of the top.

The cut flag is computed from the registered d_lo and d_hi in the cycle after the skip test, since the percentile
search fills the skip test's own cycle. ``|a - b| > t`` is tested as ``a > b + t`` or ``b > a + t``, side by side.
The flag is ready several cycles before the first filter update. The filter's shift amount is forced to 0 by it,
which adds one gate ahead of the existing shifter on the filter's update path.

2 ECO Stage
===========

The stage runs on release 1.0's routed top database, as make builds it from the frozen sources, and writes its own
databases under ``build/eco/dre_top/``: ``1_edit.odb`` after the edits and the incremental global route,
``2_route.odb`` after detailed routing and repair, ``3_finish.odb`` with the hand-off files. Each step finds its
objects by query, by register, instance and pin name, never by a list typed in. No step re-places or re-routes the
whole design.

1. Synthesize the patched RTL with release 1.0's synthesis script and constraints.
2. Find the changed endpoints (``scripts/eco_cones.py``). Both the routed netlist and the new one are simulated on
   the same random values at their leaves (register and clock-gate outputs, partition outputs, input ports, matched
   by name). Every register, clock-gate, partition and output pin whose value differs, and every pin of a new
   register or gate, is an endpoint to patch. Each endpoint's new cone is copied back to leaves or to routed nets
   that carry the same value, so only missing logic is added. The enable cone of the new clock gate is one of these.
3. Remove the fill, start an incremental global route, and add the new cells: registers and the gate under their
   RTL names, cone gates under ``eco_`` names. Registers are added as their scan twins.
4. Connect the cells. A pin that reads a routed value joins the nearest net of that value's buffer tree that has
   fewer than 8 loads. A clock pin joins a leaf of its clock's tree, the same tree as the routed registers that
   share its clock in the new netlist. The new gate joins the net of a gate of its own unit. Where no leaf near a
   register has room, the tree's stages from the nearest leaf up to the first net with room are repeated, so the
   new leaf has as many stages as its neighbours. New nets with more than 8 loads are split among buffers.
5. Move the changed endpoints to their new cones, and sweep the gates whose outputs no longer reach anything, with
   the antenna diodes on their nets, until none is left.
6. Place the new cells near the cells they connect to, and legalize them with every cell of release 1.0 locked.
   The stage fails if a cell of release 1.0 moves.
7. Trace the chains of scan group 4 from their ports, put each new flop after the nearest chain flop of its own
   clock branch, cut the joined order into four chains within one flop of each other, and rewire only the scan
   links that changed. The new flops' scan enables join the scan-enable tree like any other pin.
8. Remove the wires of every net whose pins changed, end the incremental global route, and repair antennas.
9. Put the fill back, route in detail (existing wires stay), and repair slew, load, setup and hold on the extracted
   wires. The new cells' paths keep 0.5 ns of setup in hand, since they sit in the sites that were left.
10. Check, extract the three corners and write the GDS, netlists, SPEF, LEF, Liberty, chain list and SDC.

3 Sign-Off
==========

The ECO'd top has its own sign-off configuration with the top's locked limits. Its ``[frozen]`` table starts from
release 1.0's routed top and keeps ports, pins, pin order, outline, placement and clock tree. The swept cells, the
added registers, the new gate and the ECO's buffers are excepted, with the reason. The ECO's own goals bound the
cells added and removed, the cells moved (0) and the nets rerouted. ``equiv`` compares the ECO netlist with the
patched RTL's synthesis, and ``rtl`` compares it with the patched RTL.

4 Release 1.3 Patch
===================

Release 1.3's scene-cut interrupt is a second patch, ``eco/scene_cut_irq.patch``, which make applies after
``eco/scene_cut.patch`` to a copy under ``build/r13/source/``. It changes the register file (IRQ_STATUS[4], set by
a solve-done event while the synchronized STATUS[8] reads 1, IRQ_ENABLE[4] and ``irq`` over bits 4:0), the top
bench (the run ``scene_cut_irq`` and the bit-4 checks of every run) and the lockstep bench, which compares release
1.3 with IRQ_ENABLE[4] at 0 against release 1.2 (``make r13-lockstep``). The model has no registers and is
unchanged. The layout change is metal-only on release 1.2's spares (``flow/r13/``), recorded in the run record
Scene-Cut Interrupt, Metal-Only (Release 1.3).
