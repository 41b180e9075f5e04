=============================================
Release 1.4: STATUS[5] by a metal-only change
=============================================

Release 1.4 adds STATUS[5] (fabric reset seen) and moves ID to 0x54464D03 (Interface, section 5.3) on the
routed top of release 1.3, in M1 to M4 and V1 to V3 alone. Every cell of release 1.3 keeps its master,
place and orientation, fill included, and the slice is not touched. The RTL and bench changes are the
patches in ``eco/fabric_reset_seen``, which make applies to copies under ``build/fabric_reset_seen/src``,
and the layout change is ``make r03-gds`` (Functional ECO procedures of a routed layout, section 8;
Integration notes, section 9.5). Unless a section says otherwise, the figures come from run ``top M1``:
``make signoff`` from a clean checkout of commit 03b1c7c and an empty build folder, and then ``make
signoff-r03 SIGNOFF_FLAGS=--record`` on the same build (Sign-off report excerpts, section 15). A first
build of the same kind at commits 1c9aba1 and 9394e94, and a development build, gave the same start
checksums (the GDS's dates aside), rounds, changed DEF and slacks.

1 Start
=======

The start is the top's final DEF of release 1.3 after its timing ECO, as ``make signoff`` rebuilds it.
``make r03-start`` compares it, with the netlist, the parasitics and the GDS, against the hand-off of
release 1.3 (Hand-off views of releases, section 4) before any edit, and stops on a difference.

=====================  ====================  ====================  ==========================
View                   Release 1.3 (sha256)  Start (sha256)        Result
=====================  ====================  ====================  ==========================
``tfm_top.def``        3921e5dc4af1adfc      3921e5dc4af1adfc      equal
``tfm_top.v``          45ebbf66efcacb99      45ebbf66efcacb99      equal
``tfm_top.spef``       f7bb9a3e47aa635a      f7bb9a3e47aa635a      equal
``tfm_top.gds``        fd5d993b7cbb5064      e4937d6764fa70d3      differs in the dates only
GDS without dates      2eeea814664f42cf      2eeea814664f42cf      equal
=====================  ====================  ====================  ==========================

The GDS carries the time of its writing in its library and cell headers, so its digest is also taken with
those dates set to zero (``eco/fabric_reset_seen/start.py``). The full digests are in
``eco/fabric_reset_seen/release_1_3.sha256`` and ``build/fabric_reset_seen/start.rpt``.

2 Spares taken
==============

The RTL patch adds one register without reset or scan (``fabric_seen``), set in every cycle of the
synchronised fabric reset and cleared by a STATUS write with bit 5 set, and one more input to the read
multiplexer. The kit's scan flop has QN only, so the spare flop holds the complement and a spare inverter
gives the true value. The change record ``eco/fabric_reset_seen/change.csv`` lists the spares below, and
``make r03-route`` joins them to the nets that the synthesised netlist of release 1.3 names for each RTL
signal. The distance is that of the longest branch from the spare to the pin of the base net that it
joins. Spares fed only by other spares of the change have no such branch.

======================  ========  ======  ==================================================  ========
Spare                   Cell      Island  RTL name                                            Distance
======================  ========  ======  ==================================================  ========
``spare_h3_sdf0``       SDFHx1    h3      ``u_fabric.fabric_seen`` (held as its complement)   0.47 um
``spare_h3_and4``       AND4x1    h3      ``clear_fabric_seen``, push and STATUS address      7.58 um
``spare_h3_and2``       AND2x2    h3      ``clear_fabric_seen``, with ``ahb_hwdata[5]``       5.87 um
``spare_h3_nor2a``      NOR2x1    h3      ``fabric_seen`` held unless cleared                 none
``spare_h3_or2``        OR2x2     h3      ``fabric_seen`` next state, set by the reset        8.48 um
``spare_h3_inv0``       INVx2     h3      ``fabric_seen``, true polarity                      none
``spare_h3_ao21``       AO21x1    h3      ``ahb_hrdata[5]``, STATUS select and old term       9.60 um
``spare_rev0_tiehi``    TIEHIx1   rev0    ``u_revision.rev[0]``                               0.27 um
======================  ========  ======  ==================================================  ========

The RTL names are under ``u_host_if``. Every spare keeps its instance name, and SI and SE of
``spare_h3_sdf0`` stay on ``spare_h3_lo``, so the register is on no scan chain and is not scan-tested. The
AO21 drives the C input of the read multiplexer's AO221 (``u_host_if/_1921_``) in place of the term that
fed it, which becomes the AO21's B input. The revision move takes bit 0's net ``u_host_if/_0530_`` off the
TIELO ``u_host_if/u_fabric.u_revision/_01_``, which stays in place with its output open, to
``spare_rev0_tiehi`` 0.16 um beside it, so ID reads 0x54464D03. ``make handoff-r03`` writes the spare table
with a ``taken`` column and the RTL name of each taken spare, and the revision table, which shows
``spare`` as the driver of bit 0.

3 Nets
======

The change touches 18 nets: the ten base nets that a branch joins (the ``fabric_clk`` leaf, the push
strobe ``net9630``, the copy of ``ahb_hwdata[5]`` ``net23611``, the STATUS address terms ``_0997_``,
``_0285_`` and ``_0286_``, the synchronised fabric reset ``_0506_``, the STATUS select ``_0542_``, the old
read term ``_0576_`` and bit 0's net ``_0530_``), the island's tie net ``spare_h3_lo``, which loses 16
inputs, and seven new nets (``fabric_seen_clear_decode``, ``fabric_seen_clear``, ``fabric_seen_n``,
``fabric_seen_hold``, ``fabric_seen_next``, ``fabric_seen`` and ``status_read_5``, under ``u_host_if/``).
Two base nets also lose a pin (``_0576_`` the AO221's C input, ``_0530_`` the TIELO), and their wiring to
it was pruned, as was that of ``spare_h3_lo`` to the 16 inputs (34 wire and via elements on M1 to M3).

Every other wire was held as special wiring in the routing session, so no neighbour could move. The bound
on ``nets_rerouted`` in ``signoff/tfm_top_r03.toml`` was therefore set before the run at 18, the touched
nets alone, and the sign-off counted 18. The branches used the layers below (``splice.rpt``).

=====================================  ============================================
Nets                                   Layers of the new wiring
=====================================  ============================================
``_0530_``, ``fabric_seen_n``,         M1, V1, M2, V2, M3
``fabric_seen_clear_decode``
the other 14, the clock leaf included  M1, V1, M2, V2, M3, V3, M4
=====================================  ============================================

The route check of the whole changed top found 0 markers and the wiring check 0 faults. The picture
(``region.png`` of run ``top M1``, copied to ``doc/figures/r03_region.png``) shows the region of island
``h3`` and the revision pair, x 391.0 to 420.7 um and y 192.1 to 223.4 um, with only the touched nets
drawn (their old wiring included). The taken spares are yellow, the revision pair magenta, and the
slice ``u_slice_1`` lies along the top edge.

.. image:: ../doc/figures/r03_region.png
   :alt: touched nets around island h3

4 Clock branch
==============

The CLK pin of ``spare_h3_sdf0`` joins ``clknet_leaf_1_fabric_clk``, a leaf of the host registers, by a
branch from the pin access of its nearest sink, ``u_fabric.layer1_copy[3]`` 0.47 um away, routed on M1 to
M4. This is an exception to the top's clock layers (M4 to M7): a branch on M5 or above would redraw V4 or
a higher mask, which the change holds. The branch is short enough that its resistance does not matter,
and its added load is that of one CLK pin. The leaf's slack before and after, from the final stage's own
extraction (``before.rpt`` and ``final.rpt``), is given below for paths captured and launched by its
sinks.

======  =====  =========================  =========================  =========================  =========================
Corner  Sinks  Capture setup ps           Capture hold ps            Launch setup ps            Launch hold ps
======  =====  =========================  =========================  =========================  =========================
SS      21/22  662.8 -> 663.4             66.3 -> 66.2               1036.4 -> 1034.6           41.2 -> 41.2
TT      21/22  651.7 -> 652.0             42.5 -> 42.5               1153.7 -> 1152.6           24.5 -> 24.6
FF      21/22  644.1 -> 644.4             27.2 -> 27.2               1221.4 -> 1220.5           15.3 -> 15.2
======  =====  =========================  =========================  =========================  =========================

At FF, the leaf's worst hold moved by at most 0.1 ps. The sign-off's ``clocks`` check passed on the
changed top with the new sink.

5 Changed paths
===============

The worst slack through each touched net, before the change on the start DEF and after it on the changed
DEF, both extracted and timed in the same way in mode ``func`` (``make r03-final``), is given below. Nets
marked new did not exist before. ``_0530_`` is driven by a tie and has no timed path.

======================================  ======================  ======================  ======================
Net                                     SS setup / hold ps      TT setup / hold ps      FF setup / hold ps
======================================  ======================  ======================  ======================
``net23611``                            992.6/178.3 ->          1124.9/121.6 ->         1198.3/89.7 ->
                                        986.1/183.0             1120.2/125.1            1194.5/92.3
``net9630``                             2579.3/195.7 ->         2778.2/133.8 ->         2886.1/99.3 ->
                                        2573.1/199.3            2773.8/136.5            2882.9/101.3
``_0285_``                              2893.1/53.4 ->          2998.5/34.4 ->          3055.1/22.0 ->
                                        2876.5/63.7             2987.2/42.6             3046.6/27.5
``_0286_``                              2880.8/51.1 ->          2989.4/33.8 ->          3048.0/21.6 ->
                                        2862.6/62.9             2977.3/42.7             3039.0/27.6
``_0506_``                              2891.5/71.3 ->          2994.1/48.7 ->          3051.1/31.5 ->
                                        2866.7/86.2             2977.2/60.2             3037.9/40.8
``_0542_``                              978.0/298.4 ->          1112.0/210.7 ->         1189.5/159.4 ->
                                        960.8/314.1             1099.9/222.4            1180.6/168.2
``_0576_``                              928.2/286.5 ->          1075.4/198.9 ->         1160.4/146.3 ->
                                        887.5/318.2             1046.8/220.2            1138.9/161.9
``_0997_``                              2875.6/112.4 ->         2985.9/74.1 ->          3045.1/52.4 ->
                                        2858.9/124.5            2975.4/82.7             3037.9/58.7
``fabric_seen`` (new)                   1051.5/298.7            1164.4/204.3            1229.7/150.4
``fabric_seen_clear`` (new)             1086.3/161.7            1187.7/108.0            1245.7/77.6
``fabric_seen_clear_decode`` (new)      2652.6/161.7            2831.0/108.0            2932.4/77.6
``fabric_seen_hold`` (new)              1086.3/100.8            1187.7/65.8             1245.7/46.1
``fabric_seen_n`` (new)                 1051.5/100.8            1164.4/65.8             1229.7/46.1
``fabric_seen_next`` (new)              1086.3/100.8            1187.7/65.8             1245.7/46.1
``status_read_5`` (new)                 887.5/298.7             1046.8/204.3            1138.9/150.4
======================================  ======================  ======================  ======================

The read path through the AO21 lost 40.7 ps of setup at SS and keeps 887.5 ps. No path of the change is
near the top's worst (33.5 ps of setup at SS, 9.6 ps of hold at FF), so no spare buffer or inverter was
needed for setup or hold, and none was taken.

6 Masks
=======

``make handoff-r03`` compares the changed top's GDS with release 1.3's layer by layer and datatype by
datatype, on the flattened shapes (``flow/mask_list.py``): a layer differs when the XOR of its polygons
leaves any area, or its count of shapes or its labels differ. The layers that differ are listed below;
the other 44 of the 51 layers, V4 to V9, M5 to M9, their pins and labels and every base layer among them,
are unchanged.

=====  ==========  ===============  ===============  =============
Layer  GDS         Shapes, 1.3      Shapes, 1.4      XOR area um2
=====  ==========  ===============  ===============  =============
M1     19/0        9,826,524        9,826,538        0.0000
V1     21/0        24,693,022       24,693,036       0.0110
M2     20/0        6,338,755        6,338,846        0.1757
V2     25/0        2,408,678        2,408,723        0.0191
M3     30/0        4,764,694        4,764,866        0.9710
V3     35/0        1,009,086        1,009,154        0.0294
M4     40/0        2,198,934        2,199,037        1.1216
=====  ==========  ===============  ===============  =============

M1 gains 14 shapes and no area: the branches' pin-access shapes lie on the cells' own M1 pins. The check
refuses a copy of the changed GDS with one more square on M5 (``make test-mask-list``).

7 Sign-off
==========

``make signoff-r03 SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/tfm_top_r03.toml -j 12 --record`` on
the changed top: SIGNOFF OPEN with 28 checks passed and ``ir`` and ``goals`` open on their ``tool:`` rows
(Sign-off report excerpts, section 15). Among the checks that passed are ``frozen`` (16 of 16 items),
``equiv`` and ``rtl`` (every register and output of the patched RTL, resynthesised with the release
settings, and of the patched RTL itself), ``bench`` (17 of 17, the patched bench on the patched RTL),
``gatesim`` (24 of 24, on the routed netlist), ``mutants`` (96.7% caught, 85.0% of control mutants),
``coverage`` (99.59% of lines, 99.14% of branches), ``slack`` (36 of 36 items, every mode and corner),
``clocks``, ``electrical``, ``routing``, ``drc`` (0 judged markers), ``lvs`` and ``levels`` (the slice's
own run of the same build passed). ``frozen`` compared the changed DEF with the start:

========================  =====  ====  ===========================================================
Item or figure            Value  Goal  Note
========================  =====  ====  ===========================================================
ports, pins, pin order    0      0     kept
outline, base layers      0      0     kept: the same cells in the same places, fill included
V4, M5 to M9, V5 to V9    0      0     kept, layer by layer
``cells_added``           1      0     open (``tool:``): ``spare_rev0_tiehi`` gained its first pin
``cells_removed``         1      0     open (``tool:``): the TIELO of bit 0 lost its only pin
``cells_resized``         0      0
``cells_moved``           0      0
``nets_rerouted``         18     18    the touched nets of section 3, no neighbour
========================  =====  ====  ===========================================================

The sign-off's mutants were drawn over the whole top and none fell in the new logic, so the bench notes of
release 1.4 (section 7.2) list 26 hand-made changes of it, each run through the twelve runs of the bench
in the simulator with two seeds: 25 fail at least one run, and the one that survives is the clear that
wins over a fabric reset in the same cycle (section 10).

The project's own checks of the changed top ran in the same build (``build/signoff/own_checks_r03.txt``).
In that run the flat timing, the clock report and the top's drop read release 1.3's top, because a
variable of the hand-off's make file took the name of the one that points them at the changed top, and
each of the three then stopped with an error. The name was changed (commit 7338bb7) and the three were run
again on the changed top in the same build. The results of the final runs are below.

==========================  ======  ==================================================================
Check                       Result  Figures
==========================  ======  ==================================================================
``r03-sim-xcheck``          PASS    four-state reset on the patched RTL: no control output unknown
                                    after the minimum resets
``r03-scan-top``            PASS    shift through the 106 chains of release 1.3 on the changed netlist
``r03-check-flat-timing``   PASS    across both levels: func +11.3 ps setup at SS and +8.4 ps hold
                                    at FF, shift +463.4 and +8.4 ps
``r03-check-clocks``        PASS    ``fabric_clk``: 304 registers at the top (303 before), spread
                                    2.7 ps at SS and 2.8 ps at FF
``r03-check-top-drop``      PASS    1.70% (VDD) and 1.75% (VSS) against 2.0%, on the changed DEF
``test-cells-r03``          PASS    0 cells added, removed, resized or moved; refuses one spare moved
``test-spares-r03``         PASS    7 taken spares and the revision move as recorded; refuses a
                                    record without ``spare_h3_or2``
``test-mask-list``          PASS    7 of 51 layers differ, M1 to M4 and V1 to V3; refuses a copy with
                                    one more shape on M5
==========================  ======  ==================================================================

The release run, ``signoff run signoff/tfm_top_r03.toml --release`` on the same build at commit 03b1c7c,
gave SIGNOFF FAIL with 29 checks passed: the release bars fail every open row, here ``ir`` and ``goals``,
and ``record`` found the run's 18 figures equal to ``runs/signoff.csv`` (Sign-off report excerpts,
section 16). CI runs the change's step (``make ci-r03``: the patched bench on the patched RTL, the change
made again from the start and the spare check on the change record) inside ``make ci``; through
``.ci/run`` on a clean clone of commit 6f18365 with an empty home folder and nothing else running, the
whole of it took 24 minutes.

8 Against release 1.3
=====================

``make r03-compare`` (``eco/fabric_reset_seen/compare.py``) sets the sign-off's figures of the changed top
against those of release 1.3's top from ``make signoff`` in the same build, with the project's flat timing
of each. Slack is the worst in each mode and corner, power is at TT on the sign-off's workload with the
slices' own runs, and wire is the sign-off's count of signal wire.

=================================  ==============  ==============  ==========
Figure                                Release 1.3     Release 1.4      Change
=================================  ==============  ==============  ==========
setup slack, func, SS (ps)                 33.454          33.454      +0.000
hold slack, func, SS (ps)                  31.555          31.555      +0.000
setup slack, func, TT (ps)                118.003         118.003      +0.000
hold slack, func, TT (ps)                  17.088          17.088      +0.000
setup slack, func, FF (ps)                160.487         160.487      +0.000
hold slack, func, FF (ps)                   9.580           9.580      +0.000
setup slack, shift, SS (ps)               460.542         461.075      +0.533
hold slack, shift, SS (ps)                 31.555          31.555      +0.000
setup slack, shift, TT (ps)               447.887         448.232      +0.345
hold slack, shift, TT (ps)                 17.088          17.088      +0.000
setup slack, shift, FF (ps)               439.707         439.980      +0.273
hold slack, shift, FF (ps)                  9.580           9.580      +0.000
flat timing setup, func, SS (ps)           11.300          11.300      +0.000
flat timing hold, func, FF (ps)             8.400           8.400      +0.000
flat timing setup, shift, SS (ps)         461.200         463.400      +2.200
flat timing hold, shift, FF (ps)            8.400           8.400      +0.000
power with the slices (mW)              1,069.589       1,069.590      +0.001
leakage (mW)                                0.091           0.091      +0.000
clock skew (ps)                            36.433          36.434      +0.001
signal wire (um)                    1,081,975.310   1,082,074.107     +98.797
vias                                  443,942.000     444,069.000    +127.000
sign-off drop (%)                           9.761           9.761      +0.000
wire on M1 (um)                             0.000           0.000      +0.000
wire on M2 (um)                       199,566.433     199,568.834      +2.401
wire on M3 (um)                        92,223.153      92,274.189     +51.036
wire on M4 (um)                       234,637.152     234,682.512     +45.360
wire on M5 (um)                        69,041.940      69,041.940      +0.000
wire on M6 (um)                       432,282.824     432,282.824      +0.000
wire on M7 (um)                        54,223.808      54,223.808      +0.000
=================================  ==============  ==============  ==========

Setup and hold in mode ``func`` did not move at any corner. The worst setup slack in mode ``shift`` rose by
0.27 to 0.53 ps. Its path was not traced; one branch of the change starts at a scan input (the SI pin of
``u_fabric.layer2_copy[5]`` on ``_0285_``), which is a candidate. The flat timing in mode ``shift``
gained 2.2 ps at SS. The flat timing and the clock report read each top's parasitics as its own final
stage wrote them, the changed top's extracted from its DEF, and the clock report's mean arrival of
``fabric_clk`` at the top rose from 158.9 to 161.3 ps at SS there, where the sign-off's own extraction
gives 162.42 and 162.46 ps; the difference between the two extractions was not traced. The change adds
98.8 um of signal wire (M2 to M4) and 127 vias.

9 Failures met
==============

The routing of the branches took four rounds. In the first, four branches ended in end-of-line markers on
M2 against held wires of other nets (``_0568_``, ``u_host_if/_1802_``, ``u_host_if/_1815_``) or of the
held part of their own net (``_0997_``). The router cannot mend such a marker without moving the held
wire, so each of these branches took the next nearest pin of its net. In the second round the next pins
of ``net9630`` and ``net23611`` (on ``u_host_if/_3245_``) gave no access point between the held wires, and
in the third the next pin of ``_0542_`` (``u_host_if/_1906_/B1``) met ``_0560_`` in the same way. The
fourth round was clean. Its 17 remaining markers lie between each branch and the held part of its own net,
which are one net in the changed DEF, and the route check of the whole changed top found none.

The first timing of the start, read from the final database, gave the top's worst setup at SS as 25.4 ps
against 23.7 ps after the change. The changed top is read from its DEF, so the start was then read from
its DEF as well, and both gave 23.7 ps: the difference came from the two inputs, not from the change. The
path itself was not traced.

The sign-off's goals ``cells_added`` and ``cells_removed`` read 1 each, against a goal of 0. The sign-off
counts only instances with a connected pin, so the spare TIEHI of bit 0, whose output was open in release
1.3, reads as added, and the TIELO that it replaces, now open, as removed. No cell was added, removed or
moved: ``frozen`` found 0 changes of cells, masters and places (``base_layers``), and the project's own
comparison (``make test-cells-r03``) found 0 added, removed, resized or moved against release 1.3's top,
fill included, after refusing a copy with one spare moved by one site. The two figures stay open in
``signoff/pending`` under ``tfm_top_r03:goals`` with a ``tool:`` reason, since the design follows the plan
and the count is the command's. The sign-off's own list of exceptions to ``[frozen]`` was tried on the
changed DEF with the two cells named (``signoff run ... --only frozen,goals``): it applies to the kept
items alone, so the run failed ``frozen`` on two names that match no change and the figures still read 1
and 1. It is not used.

10 What went unchecked
======================

* The new register is on no scan chain (SI and SE tied low), so it is not scan-tested, and a stuck-at
  fault in it or in its six gates is not covered by scan. The scan shift simulation of the changed
  netlist covers the chains of release 1.3 alone.
* ``ir`` reads as for release 1.3 and stays open on its ``tool:`` row (section 7), and ``goals`` reads one
  cell added and one removed for the revision move (section 9). Both are listed in ``signoff/pending``.
* A clear of STATUS[5] that wins over a fabric reset in the same cycle is not told apart at the ports,
  since a reset of its minimum length sets the bit again before any transfer answers OKAY. The bench
  notes list it with the other changes of the new logic that were tried (bench notes of release 1.4,
  section 7.2).
* The path behind the 1.7 ps difference of section 9 was not traced, and antenna rules are not
  applicable on ASAP7, as for release 1.3.
* The timing views and LEF of the changed top were written by ``make handoff-r03`` but not compared
  with release 1.3's, apart from their checksums.
