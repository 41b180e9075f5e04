==========================
Sign-off report excerpts
==========================

1 Slice, whole run
==================

The slice's whole run, ``signoff run signoff/tfm_slice.toml -j 6 --record``, read the routed slice of run
``slice E2``, which the committed flow rebuilds unchanged at commit 9ad4119. It wrote its figures to
``runs/signoff.csv``, which later recorded runs have written over. The lines below are copied from its output; notes are left out but for a few.

::

    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  crossings    2 of 2 items passed, 551 s
    PASS  bench        7 of 7 items passed, 577 s
    PASS  coverage     3 of 3 items passed, 751 s
    PASS  electrical   13 of 13 items passed, 778 s
    PASS  parasitics   3 of 3 items passed, 780 s
    PASS  corners      11 of 11 items passed, 784 s
    OPEN  slack        35 of 36 items passed, 784 s
            fail setup/func/SS: -0.00966 ns (at least 0), ct_in_data[11] to turn_in_data[11]$_DFF_P_/D;
                 1 of 18691 endpoints miss, by 0.00966 ns in all
    PASS  macros       15 of 15 items passed, 881 s
    OPEN  routing      5 of 6 items passed, 1532 s
            fail rules/Metal_Spacing/M4: 2 ...: VSS and _012319_ at 98.989 123.972 um, _012319_ and
                 inst:u_depth.u_row_transform.u_row_buffer.u_macro at 99.014 123.948 um
    PASS  rtl          7 of 7 items passed, 1689 s
    PASS  exceptions   3 of 3 items passed, 1778 s
    OPEN  clocks       7 of 10 items passed, 1778 s
            fail port_skew/func/SS/core_clk: 0.042822 ns (at most 0.0357),
                 u_corner_turn.load_wdata[19]$_DFFE_PP_/CLK at 0.2906, mean 0.2478; 4 of 274 port registers over
    PASS  constrained  19 of 19 items passed, 1778 s
    FAIL  sdc          20 of 22 items passed, 1779 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: [0, 0] ns against the
                 mean clock arrival at SS (max above 0)
    PASS  gatesim      8 of 8 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 2179 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
    PASS  power        3 of 3 items passed, 2262 s
    PASS  ir           2 of 2 items passed, 2379 s
    PASS  mutants      2 of 2 items passed, 2387 s
    SIGNOFF FAIL tfm_slice (not signed off): 23 passed; failed: sdc; open: routing, slack, clocks

Main figures of the run: setup slack -9.66 ps and hold slack +5.7 ps (func, SS and FF), power 131.3 mW
(100.1 mW of it in the memories), static drop 0.754% (5.28 mV), clock latency 247.8 ps at SS, clock skew
54.2 ps, clock slew 22.8 ps, 453,494 um of signal wire.

The sdc failure was added to ``signoff/pending`` after the run, so a new run reports it as open. Its fix,
a functional budget above 0 ps for the scan ports, changes the constraints that the layout reads and so
needs a new slice layout.

2 Top, whole run
================

The top's whole run, ``signoff run signoff/tfm_top.toml -j 6 --record``, read the routed top of run
``top E1`` with the slice of section 1, as the committed flow rebuilds them at commit 9ad4119 and later.
The structure, crossings and sdc failures below led to the listed constant bits, the crossing entries
and the shift-mode bounds of commits 636f752, 2278f8f, 9ad4119 and e00fb03, each seen to pass in a run of
that check alone; the other misses stand in ``signoff/pending``.

::

    PASS  size         2 of 2 items passed, 53 s
    FAIL  structure    4 of 6 items passed, 69 s
            fail constant_output: 13 constant outputs not listed under [[allow]] what = "constant_output":
                 ahb_hrdata[12], ahb_hrdata[13], ahb_hrdata[15], ahb_hrdata[16], ahb_hrdata[19] and 8 more
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    PASS  placement    4 of 4 items passed, 104 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 647 s
    FAIL  electrical   7 of 13 items passed, 650 s
            fail slew/func/SS: 16 pins over; worst u_slice_3/scan_out[0] 0.3596 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 653 s
            fail setup/func/SS: -0.025089 ns (at least 0), u_slice_5/row_data[4] to
                 u_row_reduce/pair_sum[1][23]$_DFF_P_/D; 45 of 15525 endpoints miss, by 0.6264 ns in all
    PASS  corners      11 of 11 items passed, 658 s
    FAIL  crossings    2 of 3 items passed, 658 s
            fail unlisted/func: 306 crossings with no [[crossing]] entry: ...
    PASS  rtl          6 of 6 items passed, 728 s
    PASS  macros       7 of 7 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 778 s
    PASS  bench        16 of 16 items passed, 836 s
    OPEN  lvs          6 of 7 items passed, 1214 s
            fail shorts: 1 shorts: VSS to ahb_hwdata[5] to scan_in[8] to scan_in[91]
    PASS  power        5 of 5 items passed, 1255 s
            note: each tfm_slice counts with the 131.3 mW of its own run
    PASS  gatesim      22 of 22 items passed, 1499 s
    PASS  constrained  19 of 19 items passed, 1705 s
    FAIL  clocks       22 of 23 items passed, 1705 s
            fail pending/*: nothing fails under the pending row tfm_top:clocks: remove the row
    PASS  exceptions   3 of 3 items passed, 1705 s
    FAIL  sdc          23 of 24 items passed, 1707 s
            fail limits/shift: set_max_delay: 10 (at most 0.714)
    FAIL  ir           0 of 2 items passed, 2064 s
            fail drop/VDD: 27 % (at most 2), 189 mV at u_slice_1 (312.727, 306.767)
            fail drop/VSS: 14.13 % (at most 2), 98.9 mV at u_slice_5 (313.217, 92.834)
    OPEN  routing      4 of 9 items passed, 2100 s
            fail rules/Short/M5: 12 ...: _1099_ and inst:u_slice_0 at 142.476 213.928 um, ...
    PASS  mutants      2 of 2 items passed, 3779 s

    OPEN  drc          3 of 5 items passed, 7856 s
            fail rule/M6.W.2: 1106 of 'Max. vertical width of M6 : 640nm' at (410.70, 199.80) in tfm_top,
                 (416.10, 199.80) in tfm_top, (432.30, 199.80) in tfm_top and 1103 more
            fail rule/V7.M7.EN.1: 286 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
            note: the deck ran on 640 of the die's 3200 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail tfm_slice: build/signoff/tfm_slice/report.json says FAIL
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL tfm_top (not signed off): 18 passed; failed: structure, crossings, ir, slack, clocks,
    electrical, sdc; open: routing, drc, lvs, levels

Main figures of the run: setup slack -25.1 ps and hold slack +9.3 ps (func), power 1,068.9 mW with the
eight slices at 131.3 mW each, 1,088,100 um of signal wire. The DRC markers lie at the top grid's via
stacks from M5 to M8 in the channel, whose M6 and M7 pads take the width of the M8 straps. The project's IR
split, run on both reports, gives 27.75% on VDD and 14.88% on VSS over both levels.

The drop analysis reports each slice's VDD node on M1 at the slice's centre, so the slice's current is fed
there rather than over its M5 supply pins. The top's own grid and bumps were not examined further.

3 Early sign-off on the placed levels
=====================================

Top, ``--early build/tfm_top/placed.def`` at commit 9ad4119::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 32 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  sdc          24 of 24 items passed, 182 s
    SIGNOFF PARTIAL tfm_top (not signed off): 5 passed

4 make signoff at commit 85370f1
================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on the layouts of runs ``slice F1`` and ``top F1``:

::

    FAIL  ir           1 of 2 items passed, 2251 s
    SIGNOFF FAIL tfm_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1840 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL tfm_top (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           1 of 2 items passed, 2251 s
            fail drop/VDD: 1.0164 % (at most 1), 7.11 mV at memory_clock_driver5632 (56.7, 84.51)
            note: static, with ideal supplies: VDD over its 30 pin shapes on M5; VSS over its 31 pin shapes on M5
    --
    OPEN  ir           0 of 2 items passed, 1840 s
            fail drop/VDD: 9.7659 % (at most 2), 68.4 mV at u_slice_5 (312.727, 92.832) [open: tool: the drop analysis feeds each slice at one node joined to the middle of its M5 pin shapes, so the slice's 187.6 mA runs along its pins to its centre line; the drop follows the nearest stack's distance from that line, not the number of stacks (half the stacks: 27.09% against 27.00%; the same straps moved: 11.3% to 25.8%). It reads 9.8% (VDD) and 9.4% (VSS) on the redesigned grid. make check-top-drop stands in: 1.70% (VDD) and 1.75% (VSS) with each slice's current spread over its M5 pins]
            fail drop/VSS: 9.3516 % (at most 2), 65.5 mV at u_slice_1 (313.217, 306.765) [open: tool: the drop analysis feeds each slice at one node joined to the middle of its M5 pin shapes, so the slice's 187.6 mA runs along its pins to its centre line; the drop follows the nearest stack's distance from that line, not the number of stacks (half the stacks: 27.09% against 27.00%; the same straps moved: 11.3% to 25.8%). It reads 9.8% (VDD) and 9.4% (VSS) on the redesigned grid. make check-top-drop stands in: 1.70% (VDD) and 1.75% (VSS) with each slice's current spread over its M5 pins]

Every other check passed at both levels (slice 27, top 27, DRC included), and every project check
passed (own_checks.txt: floorplans, withdrawn macro, four-state reset, scan shift at both levels, flat timing,
SLVT share, clock report, top drop 1.70%/1.75%, IR split). The slice fails only its drop budget by 0.016%
at a memory clock driver, so the top's levels check fails with it; the top's ir row is a tool limitation.

5 make signoff at commit 43a3765
================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean checkout of commit 43a3765, on the
layouts of runs ``slice F2`` and ``top F2``. A first attempt in that checkout, with ``--release`` and
``--record`` together, built both levels from an empty build folder in 9 minutes and then stopped at the
sign-off, which takes the two flags only in separate runs (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). The run below repeated it with ``--record`` alone on
that build, whose stages were all up to date. The slice took 33 minutes and the top 82. Its figures are in
``runs/signoff.csv``. Notes are left out, and the reasons of the pending row are cut short.

Slice::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  macros       15 of 15 items passed, 170 s
    PASS  bench        8 of 8 items passed, 192 s
    PASS  crossings    2 of 2 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 678 s
    PASS  clocks       10 of 10 items passed, 678 s
    PASS  sdc          22 of 22 items passed, 678 s
    PASS  routing      6 of 6 items passed, 837 s
    PASS  rtl          7 of 7 items passed, 854 s
    PASS  gatesim      10 of 10 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  power        3 of 3 items passed, 1601 s
    PASS  ir           2 of 2 items passed, 1697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    signoff 1.6d: tfm_top (block, asap7); logs in build/signoff/tfm_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  bench        17 of 17 items passed, 137 s
    PASS  crossings    6 of 6 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  corners      11 of 11 items passed, 204 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  grid         7 of 7 items passed, 590 s
    PASS  power        5 of 5 items passed, 704 s
    PASS  macros       7 of 7 items passed, 729 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  exceptions   3 of 3 items passed, 1250 s
    PASS  clocks       22 of 22 items passed, 1250 s
    PASS  constrained  19 of 19 items passed, 1250 s
    PASS  sdc          24 of 24 items passed, 1259 s
    PASS  lvs          7 of 7 items passed, 1381 s
    OPEN  ir           0 of 2 items passed, 1502 s
            fail drop/VDD: 9.7446 % (at most 2), 68.2 mV at u_slice_5 (312.727, 92.832) [open: tool: the drop analysis feeds each slice at one node joined to the middle of its M5 pin shapes, so the slice' ...
            fail drop/VSS: 9.3311 % (at most 2), 65.3 mV at u_slice_1 (313.217, 306.765) [open: tool: the drop analysis feeds each slice at one node joined to the middle of its M5 pin shapes, so the slice ...
    PASS  routing      6 of 6 items passed, 2422 s
    PASS  drc          3 of 3 items passed, 4657 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tfm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Project checks, ``build/signoff/own_checks.txt``::

    PASS  check-floorplan
    PASS  check-top-floorplan
    PASS  check-withdrawn
    PASS  sim-xcheck
    PASS  scan-slice
    PASS  scan-top
    PASS  check-flat-timing
    PASS  check-slvt-share
    PASS  check-clocks
    PASS  check-top-drop
    PASS  check-ir-split

The slice is signed off. The top's only open check is ``ir``, whose ``tool:`` reason is in
``signoff/pending``. Main figures: slice setup +2.0 ps at SS and hold +10.8 ps at FF, clock skew 26.1 ps,
power 131.0 mW, drop 0.47% (VDD) and 0.61% (VSS); top setup +36.0 ps and hold +9.8 ps, clock skew 22.3 ps,
power 1,068.2 mW, DRC 0 judged markers on 640 of 3,200 windows. The project's own top drop check read 1.70%
(VDD) and 1.75% (VSS), the IR split 2.17% and 2.35%, and flat timing +18.9 ps setup at SS and +10.1 ps hold
at FF.

6 Release run of the slice
==========================

``signoff run signoff/tfm_slice.toml --release -j 11`` in the checkout of section 5, brought to commit
d1fded4, which changes only documents and the record. It read the build of section 5. The release bars leave nothing open and compare the run's figures with the record of section 5. The run took
31 minutes. Notes are left out.

::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  bench        8 of 8 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 307 s
    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  corners      11 of 11 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 433 s
    PASS  macros       15 of 15 items passed, 533 s
    PASS  exceptions   3 of 3 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 839 s
    PASS  clocks       10 of 10 items passed, 839 s
    PASS  sdc          22 of 22 items passed, 839 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  gatesim      10 of 10 items passed, 1402 s
    PASS  rtl          7 of 7 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1613 s
    PASS  power        3 of 3 items passed, 1702 s
    PASS  ir           2 of 2 items passed, 1827 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice passes under the release bars. The top's release run has not been made: it takes about 82
minutes, and the release bars fail any open item, so it would fail on its ``ir`` row.

7 make signoff at commit f39b7c8 from an empty build folder
===========================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean checkout of commit f39b7c8 with an empty
build folder, on a newly installed machine (Debian 13, the same sign-off and flow tool versions as
section 5). The RTL, constraints and layout scripts are those of commit 43a3765, since the commits between
change only documents and records. Both levels were rebuilt from RTL to GDS with their ECOs in 4 minutes,
the slice sign-off then took 14 minutes and the top's 32, beside the top DRC run on seed 3
(``drc_seeds.rst``). The whole target took 52 minutes. The record it wrote equals ``runs/signoff.csv`` of
section 5 in every figure, so the layouts were rebuilt exactly. The ``ir`` row was tried again in this run and
reads as in section 5. Notes are left out, and the reasons of the pending row are cut short.

Slice::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  crossings    2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  corners      11 of 11 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  macros       15 of 15 items passed, 110 s
    PASS  bench        8 of 8 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  routing      6 of 6 items passed, 303 s
    PASS  exceptions   3 of 3 items passed, 340 s
    PASS  clocks       10 of 10 items passed, 341 s
    PASS  constrained  19 of 19 items passed, 341 s
    PASS  sdc          22 of 22 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 470 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  gatesim      10 of 10 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  power        3 of 3 items passed, 793 s
    PASS  ir           2 of 2 items passed, 843 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    signoff 1.6d: tfm_top (block, asap7); logs in build/signoff/tfm_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 92 s
    PASS  bench        17 of 17 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  corners      11 of 11 items passed, 97 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  macros       7 of 7 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 270 s
    PASS  power        5 of 5 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  exceptions   3 of 3 items passed, 625 s
    PASS  clocks       22 of 22 items passed, 626 s
    PASS  constrained  19 of 19 items passed, 627 s
    PASS  sdc          24 of 24 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 729 s
    OPEN  ir           0 of 2 items passed, 1162 s
            fail drop/VDD: 9.7446 % (at most 2), 68.2 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3311 % (at most 2), 65.3 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  routing      6 of 6 items passed, 1353 s
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tfm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  sim-xcheck
    PASS  scan-slice
    PASS  scan-top

Project checks, ``build/signoff/own_checks.txt``: all 11 PASS (check-floorplan, check-top-floorplan,
check-withdrawn, sim-xcheck, scan-slice, scan-top, check-flat-timing, check-slvt-share, check-clocks,
check-top-drop, check-ir-split). The top drop check read 1.70% (VDD) and 1.75% (VSS), the IR split 2.17%
and 2.35%, flat timing +18.9 ps setup at SS and +10.1 ps hold at FF, and the SLVT share 11.38%.

Flat timing loads SS and FF in one session. As a cross-check of that, a scratch copy of
``flow/flat_timing.tcl`` was run on the same build with one corner a session, in mode ``func``: SS setup
+18.9 ps and hold +29.7 ps, FF setup +148.9 ps and hold +10.1 ps, against +18.9, +29.7, +149.0 and +10.1 ps
with both corners loaded. The fast corner's hold is the same either way.

8 Release 1.0 runs
==================

``signoff run signoff/NAME.toml --release -j 12 --out build/signoff/NAME.release`` at each level, one after
the other, in the checkout and on the build of section 7 (commit f39b7c8), after its ``make signoff``. The
release bars leave nothing open and compare the run's figures with ``runs/signoff.csv``. The slice took
13 minutes and the top 28, beside the top DRC run on seed 3. Notes are left out.

Slice::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  crossings    2 of 2 items passed, 71 s
    PASS  bench        8 of 8 items passed, 81 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  macros       15 of 15 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  corners      11 of 11 items passed, 109 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  routing      6 of 6 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  constrained  19 of 19 items passed, 278 s
    PASS  clocks       10 of 10 items passed, 278 s
    PASS  sdc          22 of 22 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 337 s
    PASS  drc          3 of 3 items passed, 565 s
    PASS  gatesim      10 of 10 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  power        3 of 3 items passed, 735 s
    PASS  ir           2 of 2 items passed, 793 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    signoff 1.6d: tfm_top (block, asap7); logs in build/signoff/tfm_top.release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  crossings    6 of 6 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        17 of 17 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  macros       7 of 7 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 248 s
    PASS  power        5 of 5 items passed, 289 s
    PASS  clocks       22 of 22 items passed, 397 s
    PASS  constrained  19 of 19 items passed, 397 s
    PASS  exceptions   3 of 3 items passed, 397 s
    PASS  sdc          24 of 24 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 498 s
    FAIL  ir           0 of 2 items passed, 610 s
            fail drop/VDD: 9.7446 % (at most 2), 68.2 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3311 % (at most 2), 65.3 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  routing      6 of 6 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tfm_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice is signed off under the release bars. The top fails them on ``ir`` alone: the release bars fail
an item that the pending list holds open, and the row's ``tool:`` reason (``signoff/pending``) stands,
with the project's own drop check in its place (1.70% VDD and 1.75% VSS against 2.0%, section 7). Its
other 29 checks pass, the record among them. The release goes ahead from this routed database, and the top
is not signed off. ``make handoff`` wrote the hand-off views from this build.

9 make signoff of release 1.1 at commit e33ffd1
===============================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean checkout of commit e33ffd1 with an empty
build folder, on the machine of section 7 with the same tool versions. Both levels were rebuilt from RTL to
GDS with their ECOs in 4 minutes, the slice sign-off then took 13 minutes and the top's 25, and the whole
target 44 minutes. Its figures are the record in ``runs/signoff.csv`` (commit 26da00f). The ``ir`` row was
tried again and reads 9.73% (VDD) and 9.32% (VSS), against 9.74% and 9.33% in section 7. Notes are left out,
the reasons of the pending row are cut short, and the build folder's path is shortened to ``build``.

Slice::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  crossings    2 of 2 items passed, 61 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  bench        8 of 8 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  electrical   13 of 13 items passed, 105 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  corners      11 of 11 items passed, 108 s
    PASS  macros       15 of 15 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  routing      6 of 6 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 239 s
    PASS  clocks       10 of 10 items passed, 239 s
    PASS  sdc          22 of 22 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 360 s
    PASS  drc          3 of 3 items passed, 486 s
    PASS  gatesim      10 of 10 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 533 s
    PASS  power        3 of 3 items passed, 724 s
    PASS  ir           2 of 2 items passed, 781 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    signoff 1.6d: tfm_top (block, asap7); logs in build/signoff/tfm_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  bench        17 of 17 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  corners      11 of 11 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  power        5 of 5 items passed, 252 s
    PASS  macros       7 of 7 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 397 s
    PASS  clocks       22 of 22 items passed, 397 s
    PASS  constrained  19 of 19 items passed, 397 s
    PASS  sdc          24 of 24 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 455 s
    OPEN  ir           0 of 2 items passed, 617 s
            fail drop/VDD: 9.7341 % (at most 2), 68.1 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3213 % (at most 2), 65.2 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1504 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tfm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Project checks: all 11 PASS (check-floorplan, check-top-floorplan, check-withdrawn, sim-xcheck, scan-slice,
scan-top, check-flat-timing, check-slvt-share, check-clocks, check-top-drop, check-ir-split). The top drop
check read 1.70% (VDD) and 1.75% (VSS), the IR split 2.24% and 2.28%, flat timing +1.6 ps setup at SS and
+6.5 ps hold at FF, and the SLVT share 13.58%.

An earlier attempt at commit e7a67b1, in a clean checkout, was stopped during the top's sign-off, after the
slice's had failed ``sdc`` (minimum input delays above 0 on the slice's inputs), ``electrical`` (38 inputs
driving registers without a buffer) and ``slack`` (hold in shift at ``scan_in[0]``, -35.9 ps at SS). Hold and
clock-latency recovery, section 2.5, gives the change that followed.

10 Release 1.1 runs
===================

``signoff run signoff/NAME.toml --release -j 12 --out build/signoff/NAME.release`` at each level, one after
the other, in the checkout and on the build of section 9, brought to commit 26da00f, which adds only the
record of section 9. The release bars leave nothing open and compare the run's figures with
``runs/signoff.csv``. The slice took 12 minutes and the top 25. Notes are left out, the reasons of the pending
row are cut short, and the build folder's path is shortened to ``build``.

Slice::

    signoff 1.6d: tfm_slice (block, asap7); logs in build/signoff/tfm_slice.release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  crossings    2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  bench        8 of 8 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  macros       15 of 15 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 124 s
    PASS  routing      6 of 6 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  clocks       10 of 10 items passed, 247 s
    PASS  sdc          22 of 22 items passed, 247 s
    PASS  rtl          7 of 7 items passed, 389 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  gatesim      10 of 10 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  power        3 of 3 items passed, 655 s
    PASS  ir           2 of 2 items passed, 703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tfm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    signoff 1.6d: tfm_top (block, asap7); logs in build/signoff/tfm_top.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 53 s
    PASS  bench        17 of 17 items passed, 76 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  electrical   13 of 13 items passed, 87 s
    PASS  slack        36 of 36 items passed, 88 s
    PASS  corners      11 of 11 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 93 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  macros       7 of 7 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 236 s
    PASS  power        5 of 5 items passed, 275 s
    PASS  clocks       22 of 22 items passed, 423 s
    PASS  constrained  19 of 19 items passed, 423 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  sdc          24 of 24 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 474 s
    FAIL  ir           0 of 2 items passed, 622 s
            fail drop/VDD: 9.7341 % (at most 2), 68.1 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3213 % (at most 2), 65.2 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1512 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tfm_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice is signed off under the release bars, its record compared in all 17 figures. The top fails them
on ``ir`` alone, as in release 1.0 (section 8); its other 29 checks pass, the record among them, and the
project's own drop check stands in for the ``tool:`` row (1.70% VDD and 1.75% VSS, section 9). The release
goes ahead from this routed database, and the top is not signed off. ``make handoff`` wrote the hand-off
views from this build (``runs/handoff_release.rst``, section 2).

11 Release 1.2 build
====================

From a clean checkout of commit 1634582 and an empty build folder, ``make signoff SIGNOFF_JOBS=12`` rebuilt
release 1.1 in about an hour, with a CI run sharing the machine: tfm_slice SIGNOFF PASS with 29 checks (the record compared), tfm_top SIGNOFF OPEN
with 29 checks passed and ``ir`` open, and all 11 project checks PASS, as in section 9. The slice's and the
top's DEF, netlists, SPEF and the slice's views have the checksums of release 1.1 (Hand-off views of
releases, section 3). ``make signoff-eco SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` then made the ECO, signed
off the changed top and ran its own checks, in 35 minutes. Notes are left out, the reasons of the pending
row are cut short, and the build folder's path is shortened to ``build``.

::

    signoff 1.6d: tfm_top_eco (block, asap7); logs in build/signoff/tfm_top_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  crossings    6 of 6 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  bench        17 of 17 items passed, 112 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  corners      11 of 11 items passed, 126 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  frozen       5 of 5 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 165 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  macros       7 of 7 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  power        5 of 5 items passed, 404 s
    PASS  clocks       22 of 22 items passed, 574 s
    PASS  exceptions   3 of 3 items passed, 574 s
    PASS  constrained  19 of 19 items passed, 575 s
    PASS  sdc          24 of 24 items passed, 578 s
    PASS  lvs          7 of 7 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 734 s
    OPEN  ir           0 of 2 items passed, 906 s
            fail drop/VDD: 9.7341 % (at most 2), 68.1 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3213 % (at most 2), 65.2 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  routing      6 of 6 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tfm_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The project's checks on the changed top (``build/signoff/tfm_top_eco.own_checks.txt``)::

    PASS  rs-xcheck
    PASS  rs-scan
    PASS  rs-flat-timing
    PASS  rs-slvt-share
    PASS  rs-clocks
    PASS  rs-top-drop
    PASS  rs-ir-split

12 Release 1.2 run
==================

``signoff run signoff/tfm_top_eco.toml --release -j 12 --out build/signoff/tfm_top_eco.release`` in the
checkout and on the build of section 11, brought to commit 3b2e459, which adds only the record of section 11.
It took 29 minutes. The slice's release run of section 10 stands for release 1.2, whose slice is unchanged.

::

    signoff 1.6d: tfm_top_eco (block, asap7); logs in build/signoff/tfm_top_eco.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  bench        17 of 17 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  crossings    6 of 6 items passed, 126 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  corners      11 of 11 items passed, 132 s
    PASS  frozen       5 of 5 items passed, 156 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 213 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  macros       7 of 7 items passed, 324 s
    PASS  power        5 of 5 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 380 s
    PASS  clocks       22 of 22 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 492 s
    PASS  constrained  19 of 19 items passed, 492 s
    PASS  sdc          24 of 24 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 603 s
    FAIL  ir           0 of 2 items passed, 760 s
            fail drop/VDD: 9.7341 % (at most 2), 68.1 mV at u_slice_5 (312.727, 92.832) [open: tool: ...
            fail drop/VSS: 9.3213 % (at most 2), 65.2 mV at u_slice_1 (313.217, 306.765) [open: tool: ...
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  routing      6 of 6 items passed, 928 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tfm_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
