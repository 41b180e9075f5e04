===========================================
Top clock trees, routing and ECO (T1 to E1)
===========================================

1 Runs
======

All runs place the slices of the routed slice (run ``slice E2``) by their abstract and one Liberty view a
corner, written from the routed slice with its clock tree. Place and clock tree stages use 4 threads,
routing and ECO 8. Setup is timed at SS and hold at FF, with 5% OCV, on extracted wires from the route on.

=====  ==============================================  =======  =======  =======  ==========  ===========
Run    Stage and change                                WNS ps   Hold ps  Markers  Slice pins  Instances
=====  ==============================================  =======  =======  =======  ==========  ===========
T1     first route, slice abstract closed on M5        -14.9    +10.1    9,332    183-212     2,389,063
T2     abstract with drawn shapes 0.5 um into the      +2.6     +14.1    72       n/r         341,711
       slice, decap fill, ECO
T3     scan pins below the margins, all scan ports     +12.4    +14.2    53       203-212     343,026
       gated by scan_en, ECO
E1     only the scan outputs gated, ports keep their   -26.7    +9.6     51       203-212     339,875
       nets; ECO round undone (kept)
=====  ==============================================  =======  =======  =======  ==========  ===========

Markers are the router's. Slice pins give the arrival of ``core_clk`` at the eight slice clock pins at
TT, against 391 to 418 ps at the top's own registers; the slices' own insertion delay is 182 ps at TT, so
each slice's registers are clocked within about 25 ps of the top's. Instances include fill.

2 Cause and fix
===============

The first route (T1) left 9,332 markers at the slice pins. The slice abstract closed all of M5 over the
slice, pins included, so the top's wires to the pins shorted with it, and the vias that it then dropped
from M6 onto the closely spaced pins broke the M6 and V6 spacing rules. An abstract that keeps the drawn
shapes within 0.5 um of the slice edge (T2) left 72 markers. The 214 south pins in the middle gap, one
track apart, caused about 20 of them, and the scan pins now leave the south edge below the margins (T3).
The top also held 2.3 million fillers, which decap cells before fillers cut to 0.3 million.

Placement times the scan paths, because the stitch script lifts the case analysis on ``scan_en`` to buffer
its tree. The scan outputs of the far slices then missed by 184 ps in functional mode. Each scan output
now passes an AND gate with ``scan_en``, which makes it constant in functional mode from the clock tree on.
Gating the scan inputs as well (T3) changed the slices' pins against the RTL, and the equivalence check
failed on them, so the inputs stay ungated. Their setup paths are false in functional mode, which the
equivalence checks with ``scan_en`` at 0 prove, and their hold is checked. In T3 the gated outputs' inner
nets kept the ports' names, and the flat timing found no parasitics for 22 of them, so in E1 the driver
moves to a new net instead.

In E1 the ECO's first round reached +9.0 ps setup and +14.2 ps hold, but its reroute added 2 router
markers, so the round was undone and the top ends at -26.7 ps on paths from the slices' row outputs into
``row_reduce``. This stands in ``signoff/pending`` with the 51 markers.

3 Not checked
=============

The remaining markers (M5 spacing where top wires meet slice pins, and host and scan pins placed beside
M5 straps of the grid) were not worked on. The pins are placed before the grid, which the slice avoids by
building its grid first.
