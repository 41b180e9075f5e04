=============================================
Slice clock tree, routing and ECO (C1 to E3)
=============================================

1 Runs
======

Runs C1 to R5 start from the placed slice of run ``slice R3`` (181.44 um tall, 13.44 um routing gaps).
Runs from R6 on use the floorplan of 185.76 um with the A-scan macros facing column 4. Place and clock
tree stages use 4 threads, routing and ECO 8, and trials in scratch copies 4. Setup is timed at SS and
hold at FF, with 5% OCV. Figures of the route and ECO stages are on extracted wires.

=====  =============================================  =======  =======  ============  ======  ======  ========
Run    Stage and change                               WNS ps   Hold ps  Overflow      DRC     Spread  Hold buf
=====  =============================================  =======  =======  ============  ======  ======  ========
C4     clock tree, memory taps (kept until R6)        +6.9     +11.0    n/r           n/r     38.5    810
R1     global route on C2                             n/r      n/r      6,849         n/r     n/r     726
R5     A-scan macros face column 4 (trial)            +4.0     +11.0    1,521         n/r     n/r     n/r
R6     H 190.08 um, gap 22.08 um (trial)              +3.6     +4.7     none short    11      62.0    3,668
R7     H 185.76 um, gap 17.76 um (trial)              +9.4     +7.4     none short    10      32.7    1,834
C5     0.288 um pin clearance, memory taps            -31.4    +11.0    n/r           n/r     79.1    3,425
R8     route of C5                                    -9.4     +0.4     none short    5       116.9   6,164
C6     memories on the register tree (trial)          +13.3    +11.2    n/r           n/r     17.6    2,498
C7     C6 with leaf clusters under 14 um              +15.0    +11.0    n/r           n/r     17.1    2,491
R9     route of C7 (trial)                            -2.6     +6.3     none short    5       58.6    4,518
C8     C7 with scan chains stitched                   -18.6    +11.0    n/r           n/r     15.7    3,077
C9     chains end by their scan_out pin, scan ports   +15.2    +11.0    n/r           n/r     17.6    3,207
       bound by the period in func mode
E1     route and ECO of C9                            +1.6     +4.9     none short    2       51.2    6,960
E2     E1 with decap fill and ECO to 10 ps (kept)     -3.6     +3.0     none short    2       51.3    n/r
P1     port registers held by the pins (trial)        n/r      n/r      3,425         n/r     n/r     n/r
=====  =============================================  =======  =======  ============  ======  ======  ========

Spread is the register arrival spread at SS, and "none short" means that the global router ended with no
gcell edge short of tracks once its reserve was counted.

2 Cause and fix
===============

The 13.44 um gaps were too narrow. In the committed floorplan the A-scan macros faced the lanes, so their
pins crossed a gap twice, and 1,159 nets had to cross the edge of the central columns against 686 tracks.
Turning them towards column 4 (R5) left 430 nets against 323 tracks. Gaps of 22.08 um (R6) and 17.76 um (R7)
then routed, and the smaller was kept because it keeps the die's margins at 59.2 um. Abutted macros left
11 router markers at the pins of their shared edges, so stacked macros now stand 0.288 um apart, which
leaves a gap of 17.184 um.

The memory clock taps were hung on tree nets chosen by arrival. In C5 some landed on the root net behind
the FFT datapath's clock gate, so those memories would have been clocked only while the gate was open, and
the taps' load made the gated branch 85 ps late (spread 79 ps). Excluding gated nets left only upper tree
nets far from the memories, and the taps then ran 90 ps late. With the memories on the register tree (C6)
the tree met setup with 2,500 hold buffers and a memory lead of -9 to +5 ps at TT. The planned lead of 40 to
60 ps is not met, and the specification now says so. Leaf clusters wider than 14 um spanned a macro column
and their wires went round it with 70 ps of slew; C7 bounds them.

Stitching the scan chains (C8) put the last flop of chain 7 far from its pin, and the 500 ps port budget of
``scan_out`` in functional mode failed by 107 ps at global route. The chains now end at their flop nearer
the port, and the scan ports are bound by the whole period in functional mode, since nothing samples them
there (C9).

The ECO repairs on extracted wires. In E1 it reached +1.6 ps, and sign-off then read -6.6 ps on the
configuration and corner-turn inputs. Its target was raised to 10 ps, but with decap fill (E2) the repair
stopped at -3.6 ps on ``ct_in_data[11]``. That input's register was placed 160 um from the pins, and its
clock arrives 42 ps after the mean at FF, so its long input wire carries six hold buffers that cost setup.
Holding the port registers by the pins (P1) moved enough logic that global routing overflowed again, so
it was not kept. This miss and the port skew stand in ``signoff/pending``.

3 Not checked
=============

The register arrival spread grows from 17.6 ps after the tree to 51 ps on routed wires. Its cause was not
found. The row buffer's pin ``wdata_in[29]`` keeps 2 router markers in every run, because the memory
abstract's pin ends 0.024 um below a VSS bar that starts 0.048 um inside the macro edge. A mirrored row
buffer was tried once and overflowed global routing, so it was not judged.
