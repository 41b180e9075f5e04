=======================================
STATUS reset seen ECO on the routed top
=======================================

Release 1.2 adds STATUS[4] (reset seen) and the ID 0x54464D02 to the top's host registers as a functional ECO
on the routed top of release 1.1 (``top F3``, commit e33ffd1). The patches, the layout script and its
estimate are described in ``eco/status_reset_seen/README.rst``, and the bit in Interface section 5.3. The
figures below come from the release build of release 1.2 (run ``top S1``: ``make signoff`` and then ``make
signoff-eco`` from a clean checkout of commit 1634582 and an empty build folder, Sign-off report excerpts,
section 11). An earlier development build on release 1.1's build folder gave the same final DEF and the same
ECO report.

1 Patch
=======

The RTL patch adds one register to ``host_fabric`` and changes three bits of its read multiplexer. The patched
top synthesised with the frozen settings gives 21,313 cells against 21,287, and its register is named
``u_fabric.reset_seen$_SDFFE_PP1P_``. Synthesis does not keep the structure of unchanged logic from one run to
the next (the host queue's full flag came out as AO221 gates against AO331 before), so no cone of the new
netlist was copied. The layout script builds the change from 15 gates by hand, on nets found by register and
port name, and the sign-off proves it against the new netlist (``equiv``) and against the patched RTL
(``rtl``).

2 Cells
=======

The cells below were added. No logic cell was removed or resized, and none of release 1.1 moved.

=====================================  ============  ===================  ===================
Cell                                   Type          Placed at (um)       Target (um)
=====================================  ============  ===================  ===================
``u_fabric.reset_seen$_SDFFE_PP1P_``   SDFHx1        380.484, 209.790     381.7, 209.5
``rs_addr_a``                          AND4x1        376.110, 208.980     376.5, 209.0
``rs_addr_b``                          AND4x1        374.220, 211.950     374.6, 212.1
``rs_addr_c``                          AND4x1        370.332, 211.950     370.8, 211.6
``rs_addr_d``                          AND4x1        370.116, 211.680     370.6, 211.9
``rs_first``                           NOR2x1        377.352, 210.060     377.8, 210.0
``rs_status``                          AND5x1        375.138, 211.140     374.9, 211.2
``rs_write``                           AND4x1        382.158, 212.760     382.4, 217.2
``rs_clear``                           AND2x2        379.026, 212.760     379.3, 212.9
``rs_live``                            NOR2x1        378.702, 208.980     379.0, 208.8
``rs_next``                            OAI21x1       380.214, 210.060     380.4, 210.2
``rs_seen_sel``                        NOR2x1        383.454, 208.170     383.6, 208.3
``rs_rdata4``                          AO31x2        386.964, 208.980     386.9, 209.0
``rs_id_sel``                          NOR3x1        382.536, 207.630     382.7, 207.8
``rs_rdata1``                          OR2x2         384.642, 208.440     384.5, 208.3
``rs_rdata0``                          OA31x2        381.294, 208.440     382.0, 208.4
=====================================  ============  ===================  ===================

The gates other than the register carry the prefix ``u_host_if/``. Each took a run of fill in its row: 19 fill
cells were removed (five DECAPx10, five DECAPx6, five DECAPx4, two DECAPx2 and two FILLER), and 22 fill cells
fill the rest of those runs again under the prefix ``RS_FILL_``. ``patch.rpt`` names each of them. The
legaliser moved no new cell. ``rs_write`` stands 4.4 um below its target because its target row is full
there.

.. image:: ../doc/figures/eco_region.png
   :alt: placement around the new cells

The picture (``region.png`` of run ``top S1``, copied to ``doc/figures``) shows x 366.1 to 391.8 um and y
203.6 to 217.0 um, in the centre channel just below ``u_slice_1`` (the white band at the top): the new cells
in red, fill in light grey, taps in dark grey, and the cells of release 1.1 in blue.

The register joins the fabric scan chain ahead of ``u_fabric.read_sel[2]``, on that flop's clock leaf
(``clknet_leaf_5_fabric_clk``) and scan enable (``net61``). The chain grows from 302 to 303 flops, and the
scan shift simulation of the changed netlist passes on all 106 chains.

3 Nets
======

The patch touched 49 nets: the 16 new cells' outputs, the 17 ``data_addr``, three ``phase`` and three
``read_sel`` outputs, both reset synchroniser outputs, the logic nets behind ``ahb_hreadyout`` and the three
read-data bits, the copy of ``ahb_hwdata[4]`` (``net19294``), the clock leaf, the scan enable and the chain net
into the new register. Their wires were removed, and incremental global and detailed routing routed them
again: the detailed router ended with 0 violations and the check of the routes found 0 faults. The router also moved 13 neighbouring nets, which the patch stage finds by comparing each net's wire
length, entry count and box with the start. The sign-off counts 64 nets rerouted against the 62 of that
comparison; the two more are taken to be nets whose wires changed without a change of length or box, and
were not looked up.

4 Frozen check
==============

``frozen`` compared the final DEF with release 1.1's:

===================  =======  =======
Figure               Value    Goal
===================  =======  =======
``cells_added``      16       16
``cells_removed``    0        0
``cells_resized``    0        none
``cells_moved``      0        0
``nets_rerouted``    64       70
===================  =======  =======

Ports, pins, pin order, outline and placement are unchanged. The clock tree (one more sink), the netlist
and the logic are not kept, as the configuration says.

5 Timing before and after
=========================

The sign-off's worst slack in each mode and corner is given below, release 1.1 (``make signoff`` at e33ffd1)
against the changed top. The paths through the new cells have 886.6 ps of setup at SS and 21.3 ps of hold
at FF in the patch stage's own extraction, so none of them is near the worst, and no timing repair ran.

=====  ======  =====================  =====================
Mode   Corner  Setup ps, 1.1 -> 1.2   Hold ps, 1.1 -> 1.2
=====  ======  =====================  =====================
func   SS      +15.3 -> +15.5         +28.9 -> +28.9
func   TT      +103.5 -> +103.5       +16.3 -> +16.3
func   FF      +148.4 -> +148.4       +5.4 -> +5.4
shift  SS      +458.5 -> +458.5       +28.9 -> +28.9
shift  TT      +450.7 -> +450.7       +16.3 -> +16.3
shift  FF      +444.7 -> +444.7       +5.4 -> +5.4
=====  ======  =====================  =====================

The worst setup path at SS is the same in both (``image_tready`` to ``u_image_tx/busy``, in the east margin)
and gained 0.15 ps; the cause of that change was not traced. Flat timing over both levels reads +1.6 ps
setup at SS and +6.5 ps hold at FF, as for release 1.1.

6 Other checks
==============

In the sign-off run of the changed top, ``equiv`` proved all 7,694 registers and 615 outputs equal to the
patched RTL resynthesised, ``rtl`` the same against the patched RTL, and ``structure``, ``crossings``,
``clocks``, ``electrical``, ``sdc``, ``drc`` and ``lvs`` passed. The patched bench passed its 12 runs on the
RTL and on the routed netlist (``gatesim``), with mutants 96.7% caught and coverage 99.59% of lines and
99.14% of branches. Power at TT is 1,066.7 mW, as before. The project's own checks on the changed top all
passed: the four-state reset simulation, the scan shift, flat timing, the SLVT share (13.58%), the clock
report, the top's drop (1.70% VDD and 1.75% VSS) and the split over both levels (2.24% and 2.28%). The
sign-off verdict of the changed top is SIGNOFF OPEN with 29 checks passing and ``ir`` open, and under the
release bars SIGNOFF FAIL with 30 checks passing, the record among them, and ``ir`` failed (Sign-off report
excerpts, section 12).

7 What failed or went unchecked
===============================

``ir`` reads 9.73% (VDD) and 9.32% (VSS) on the changed layout, as on release 1.1, and stays open with the same
``tool:`` reason under its own key, ``tfm_top_eco:ir``. ``antenna`` is not applicable at the top, as for release
1.1. The bench does not compare STATUS[4] while a core or fabric reset pin is low, and two RTL variants
cannot be told apart at the ports (a clear that wins over a reset in effect, and a set from the core's alive
flag alone), since a reset still in effect in the next cycle sets the bit again before any OKAY transfer.
Both are listed with the bench's mutant survivors. The two nets of section 3 that only the sign-off counts
were not identified.
