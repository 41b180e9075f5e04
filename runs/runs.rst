===========
Run table
===========

Every run that decided something is listed below, with its stage reached and
main figures. Placement runs are timed at SS with ideal clocks; clock-tree
and routing runs have propagated clocks, setup at SS and hold at FF. Instances count placed cells without
taps and macros for the top, and with taps for the slice. Runs with a record
have a file of the same name in this folder. Overflow and DRC are not run
(n/r) until the levels are routed. The commit of each run is given in its
record.

=========================  =====  ============  =======  =======  =======  =========  =====  ==========  =========
Run                        Level  Stage         WNS ps   TNS ps   Hold ps  Overflow   DRC    Instances   Record
=========================  =====  ============  =======  =======  =======  =========  =====  ==========  =========
slice R0                   slice  placement     -65.9    -189.2   -8.2     not run    n/r    53,276      slice_place_repair
slice R2                   slice  placement     +42.2    0        -8.3     not run    n/r    54,105      slice_place_repair
slice R3                   slice  placement     +37.4    0        -8.4     not run    n/r    53,646      slice_place_repair
slice C4                   slice  clock tree    +6.9     0        +11.0    not run    n/r    55,031      slice_route
slice R1                   slice  global route  n/r      n/r      n/r      6,849      n/r    55,031      slice_route
slice R4 (trial)           slice  detail route  +17.6    0        +9.2     6,732      4,082  n/r         slice_route
slice R5 (trial)           slice  global route  +4.0     0        +11.0    1,521      n/r    n/r         slice_route
top R0                     top    placement     -29.7    -78.9    n/r      not run    n/r    33,131      top_place
top R1                     top    placement     -4.4     -8.2     -0.3     not run    n/r    n/r         top_place
top R2                     top    placement     -67.5    -87.9    -0.3     not run    n/r    n/r         top_place
top R3                     top    placement     +61.6    0        +6.1     not run    n/r    31,753      top_place
top R4                     top    placement     +53.3    0        +11.4    not run    n/r    32,774      top_place
slice R7 (trial)           slice  detail route  +9.4     0        +7.4     none       10     n/r         slice_route
slice C9                   slice  clock tree    +15.2    0        +11.0    not run    n/r    n/r         slice_route
slice E1                   slice  ECO           +1.6     0        +4.9     none       2      363,389     slice_route
slice E2                   slice  ECO           -3.6     -3.6     +3.0     none       2      129,586     slice_route
slice P1 (trial)           slice  global route  n/r      n/r      n/r      3,425      n/r    n/r         slice_route
top T1                     top    detail route  -14.9    -102.1   +10.1    90         9,332  2,389,063   top_route
top T3                     top    ECO           +12.4    0        +14.2    n/r        53     343,026     top_route
top E1                     top    ECO           -26.7    -698.9   +9.6     n/r        51     339,875     top_route
slice F1                   slice  ECO           +9.2     0        +10.4    none       0      131,258     closure
top F1                     top    ECO           +39.6    0        +10.0    none       0      343,303     closure
slice F2                   slice  ECO           +10.9    0        +11.0    none       0      128,022     closure
top F2                     top    ECO           +29.5    0        +10.1    none       0      342,970     closure
slice H1                   slice  ECO           +22.4    0        +7.3     none       0      127,051     hold_recovery
slice H2                   slice  ECO           +26.2    0        +6.1     none       0      126,452     hold_recovery
top H2                     top    ECO           +15.8    0        +8.5     none       0      338,584     hold_recovery
top H3                     top    ECO           +29.4    0        +11.1    none       0      340,674     hold_recovery
top H3b (trial)            top    ECO           +10.2    0        +9.5     none       0      338,606     hold_recovery
slice H4                   slice  ECO           +25.1    0        +4.9     none       0      125,703     hold_recovery
top H4                     top    ECO           +37.4    0        +10.7    none       0      343,940     hold_recovery
slice H5 (trial)           slice  ECO           +25.3    0        +7.6     none       0      124,956     hold_recovery
top H5 (trial)             top    ECO           +29.7    0        +11.0    none       0      341,333     hold_recovery
slice D20 (trial)          slice  clock tree    +10.3    n/r      +7.4     not run    n/r    54,786      hold_recovery
slice D28 (trial)          slice  clock tree    +16.6    n/r      +7.3     not run    n/r    55,076      hold_recovery
slice H6                   slice  ECO           +21.5    0        +5.3     none       0      124,636     hold_recovery
top H6                     top    ECO           +21.7    0        +3.5     none       0      336,329     hold_recovery
slice H7                   slice  ECO           +1.2     0        +4.4     none       0      127,976     hold_recovery
top H7                     top    ECO           +39.2    0        +7.3     none       0      337,095     hold_recovery
slice C16 (trial)          slice  clock tree    +0.1     n/r      +6.0     not run    n/r    55,156      hold_recovery
slice C24 (trial)          slice  clock tree    -3.3     n/r      -4.6     not run    n/r    54,814      hold_recovery
slice C32 (trial)          slice  clock tree    -0.7     n/r      +5.7     not run    n/r    54,628      hold_recovery
slice H8                   slice  ECO           +11.3    0        +6.5     none       0      125,155     hold_recovery
top H8                     top    ECO           +10.6    0        +7.6     none       0      unread      hold_recovery
top H9                     top    ECO           +19.3    0        +7.6     none       0      337,679     hold_recovery
slice F3                   slice  ECO           +11.3    0        +6.5     none       0      125,155     hold_recovery
top F3                     top    ECO           +19.3    0        +7.6     none       0      337,679     hold_recovery
top S1                     top    function ECO  +19.3    0        +7.6     none       0      337,698     status_eco
slice K1 (trial)           slice  ECO           +11.5    0        +7.4     none       0      n/r         spares
slice K2 (trial)           slice  global route  -24.0    n/r      -0.1     none       n/r    n/r         spares
slice K3 (trial)           slice  ECO           +9.4     0        +7.3     none       0      n/r         spares
slice K4                   slice  ECO           +11.3    0        +8.4     none       0      126,903     spares
top K1 (trial)             top    ECO           +31.0    0        +11.0    none       0      n/r         spares
top K4 (trial)             top    ECO           +27.4    0        +9.4     none       0      334,794     spares
top K5 (trial)             top    ECO           +31.2    0        +11.2    none       0      n/r         spares
top K6                     top    ECO           +25.4    0        +9.6     none       0      334,367     spares
top M1                     top    metal ECO     +23.7    0        +8.1     none       0      334,367     fabric_reset_seen
top N1                     top    ECO           +32.0    0        +10.6    none       0      337,621     port_faults
top N2                     top    ECO           +27.9    0        +9.7     none       0      337,734     port_faults
top N3 (trial)             top    ECO           +26.0    0        +5.5     none       0      n/r         port_faults
top N4 (trial)             top    placement     n/r      n/r      n/r      not run    n/r    n/r         port_faults
top N5                     top    ECO           +35.2    0        +3.7     none       0      336,484     port_faults
=========================  =====  ============  =======  =======  =======  =========  =====  ==========  =========

The instance count of ``top H8`` was not read before its database was rebuilt as ``top H9``.
``top S1`` is ``top F3`` with the functional ECO of release 1.2 (STATUS reset seen), made on its routed
database; its figures are the ECO stage's own, on its extraction. The ``K`` runs are the layouts of release 1.3 with spare
cells, laid out again from synthesis: ``K1`` left the spare flops' clock pins open, ``K2`` stopped at the
route stage's gate, ``K3`` kept added islands 4 um inside the logic, and ``slice K4`` is the release. ``top K4`` let the
pin placer move 423 top pins, ``top K5`` put them back where release 1.1 had them and gave the top 23 grid
islands (1.76% of its logic), and ``top K6`` is the release. ``top M1`` is ``top K6`` with the metal-only change
of release 1.4, made on its routed DEF; its figures are those of the change's final stage, which reads
the start from its DEF and gives ``top K6`` +23.7 ps and +8.1 ps in the same way. The development sign-off of section 13 read the working tree
as committed in d6053ac and 1c4c40d, with the layouts ``slice K4`` and ``top K4``; the build at 3dad8ab was
not released, since its hand-off showed the top's pins moved. The ``N`` runs lay out the top of release 1.5
from synthesis with the slice ``slice K4``: ``N1`` on the RTL with the first mend of each fault, ``N2`` on
the release RTL with the spare grid of release 1.3, which left cells 176.9 um from an island, ``N3`` and
``N4`` with islands added for a reach of 90 and 110 um, over 1.6% of the logic, and ``top N5``, with a
reach of 120 um, is the release.

The whole sign-off runs are listed below. Their lines are in ``signoff_excerpts.rst`` and the figures of
the latest recorded one in ``signoff.csv``. The run of
section 7 rebuilt the layouts from RTL in an empty build folder; every figure that it recorded equals that
of section 5.

==========================  =======  =========  ===================================  ====================
Run                         Commit   Layouts    Verdicts                             Excerpts section
==========================  =======  =========  ===================================  ====================
slice, first pass           9ad4119  slice E2   slice FAIL (sdc)                     1
top, first pass             9ad4119  top E1     top FAIL, 18 passed                  2
make signoff                85370f1  F1         slice FAIL (ir), top FAIL (levels)   4
make signoff                43a3765  F2         slice PASS, top OPEN (ir, tool:)     5
slice --release             d1fded4  F2         slice PASS, record compared          6
make signoff, empty build   f39b7c8  F2 again   slice PASS, top OPEN (ir, tool:)     7
--release, both levels      f39b7c8  F2 again   slice PASS, top FAIL (ir, tool:)     8
make signoff, stopped       e7a67b1  H6         slice FAIL (sdc, electrical, slack)  9
make signoff, empty build   e33ffd1  F3         slice PASS, top OPEN (ir, tool:)     9
--release, both levels      26da00f  F3         slice PASS, top FAIL (ir, tool:)     10
make signoff, empty build   1634582  F3 again   slice PASS, top OPEN (ir, tool:)     11
make signoff-eco --record   1634582  top S1     top_eco OPEN (ir, tool:)             11
--release, tfm_top_eco      3b2e459  top S1     top_eco FAIL (ir, tool:)             12
make signoff, development   d6053ac  K4         slice PASS, top FAIL (record)        13
make signoff, empty build   3dad8ab  K4         slice PASS, top OPEN (ir, tool:)     13
make signoff, empty build   5c48486  K4, K6     slice PASS, top OPEN (ir, tool:)     13
--release, both levels      e2d589f  K4, K6     slice PASS, top FAIL (ir, tool:)     14
make signoff, empty build   1c9aba1  K4, K6     slice PASS, top OPEN (ir, tool:)     15
make signoff-r03 --record   9394e94  top M1     top_r03 OPEN (ir, goals, tool:)      15
make signoff, empty build   03b1c7c  K4, K6     slice PASS, top OPEN (ir, tool:)     15
make signoff-r03 --record   03b1c7c  top M1     top_r03 OPEN (ir, goals, tool:)      15
--release, tfm_top_r03      03b1c7c  top M1     top_r03 FAIL (ir, goals, tool:)      16
make signoff, stopped       c90ab87  K4, N1     slice PASS, top FAIL (design)        17
make signoff, empty build   573ecd2  K4, N5     slice PASS, top OPEN (ir, tool:)     17
--release, both levels      406cf61  K4, N5     slice PASS, top FAIL (ir, tool:)     18
==========================  =======  =========  ===================================  ====================
