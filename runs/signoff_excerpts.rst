==========================
Sign-off report excerpts
==========================

1 Slice, whole run
==================

The slice's whole run, ``signoff run signoff/tfm_slice.toml -j 6 --record``, read the routed slice of run
``slice E2``, which the committed flow rebuilds unchanged at commit 9ad4119. Its figures are in
``runs/signoff.csv``. The lines below are copied from its output; notes are left out but for a few.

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

See section 3 once the run is read; until then the top's open items are those of ``signoff/pending``.

3 Early sign-off on the placed levels
=====================================

Top, ``--early build/tfm_top/placed.def`` at commit 9ad4119::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 32 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  sdc          24 of 24 items passed, 182 s
    SIGNOFF PARTIAL tfm_top (not signed off): 5 passed
