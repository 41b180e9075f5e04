=============================================
Hold and clock-latency recovery (release 1.1)
=============================================

Release 1.0 (commit f39b7c8, runs ``slice F2`` and ``top F2``) closed hold at FF with +10.8 ps (slice) and
+9.8 ps (top) to spare, on 3,814 hold buffers in each slice and 11,354 at the top: 41,866 over the die,
against 5,087 clock-tree cells. This record measures where those buffers went, removes their causes and
gives the layouts of release 1.1 (runs ``slice F3`` and ``top F3``, commit e33ffd1). The RTL, the outline,
the constraints' uncertainty, derates and port budgets and every limit are unchanged.

Trial runs are named ``H1`` to ``H9`` in the order made, each with the change of its section below. Figures
of a stage come from that stage's report (``cts.rpt``, ``route.rpt``, ``eco.rpt``), hold buffers by group
from ``make hold-budget``, the gaps from ``make hold-gap``, sizes from ``make size`` and insertion delays from
``make check-clocks``. Setup is at SS and hold at FF unless named.

1 Measurement on release 1.0
============================

1.1 Method
----------

``make hold-budget`` reads a level's final database and gives each hold buffer (an instance named ``hold``
by hold repair) to the endpoint it pads: through further hold buffers and any gates to the first register,
memory, slice pin or output port, and back to the first other driver, which tells a port from a register
or a slice. It then takes every hold buffer out again and times hold at FF, once on the tree stage's
placement estimates and once on the final placement with the global routes found again. Each endpoint
under the repair margin is split by its worst path into

    shortfall = hold time + uncertainty + clock OCV + skew + data OCV - nominal data delay

where clock OCV is the derate on the launch and capture clock paths less the reconvergence credit (the
part that the two paths do not share), skew the nominal capture less the nominal launch arrival, and the
data delay runs from the launch clock (a port's reference register, with the minimum input delay of 0) to
the endpoint. At the top, a slice's clock-to-output arc holds the slice's own insertion delay, so its
derate falls in data OCV. The script stops when an endpoint's parts do not add up to its slack within
0.05 ps. ``flow/hold_gap.py`` and ``flow/power_split.py`` stop on a line that they cannot parse, and each was
seen to do so on a file with a bad line.

1.2 Hold buffers by group
-------------------------

The buffers of release 1.0 fall into the groups below.

==========================  ========  =========  ==========================================
Slice group                 Buffers   Endpoints  Fed from
==========================  ========  =========  ==========================================
Scan shift (Q to SI)        2,417     1,807      registers of the same chain
Input ports                 559       150        ports
Register to register        428       308        registers
Memory inputs               271       226        registers
Output ports                139       98         registers
Total                       3,814
==========================  ========  =========  ==========================================

==========================  ========  =========  ==========================================
Top group                   Buffers   Endpoints  Fed from
==========================  ========  =========  ==========================================
Pass-through stages         3,400     514        3,385 from the ``pass_in`` ports
Row reduction               3,258     522        3,245 from slice outputs
Output ports                2,725     579        registers
A-scan receiver             1,055     262        964 from registers, 91 from ports
Corner-turn switch          454       109        registers, 43 from slices
Scan shift (Q to SI)        375       328        registers
Others                      87        54
Total                       11,354
==========================  ========  =========  ==========================================

Of the slice's buffers 1,653 came from the tree stage, 918 from global routing and 1,243 from the ECO on
extracted wires. Of the top's, 5,185 came from the tree stage and 6,169 from global routing.

1.3 Shortfall before repair
---------------------------

With every hold buffer taken out of the final layouts and the global routes found again, the endpoints
under the margin of 11 ps split as below (means over a group's endpoints, ps).

===========================  =====  ====  =====  ====  ======  ======  ======  =====
Group                        Ends   < 0   Short  Hold  Uncert  OCVclk  Skew    Data
===========================  =====  ====  =====  ====  ======  ======  ======  =====
Slice scan shift             751    173   -4.3   6.3   8.0     7.5     7.0     35.0
Slice input ports            87     20    -2.6   6.0   8.0     21.4    -36.2   1.8
Slice register to register   60     8     -4.9   6.1   8.0     13.0    17.3    51.9
Top pass-through stages      514    514   53.2   6.5   8.0     45.1    5.1     11.4
Top output ports             545    384   0.5    0.0   8.0     26.7    18.7    55.7
Top row reduction            488    264   1.1    5.0   8.0     12.8    191.2   227.3
Top A-scan receiver          259    259   24.3   5.9   8.0     38.4    2.8     30.7
===========================  =====  ====  =====  ====  ======  ======  ======  =====

Data is the nominal data delay; the data OCV (0 to 11.4 ps) is left out of the table.

Three causes stand out. Most slice endpoints met hold before repair and were padded only to reach the 11 ps
margin (mean shortfall -4.3 ps at the scan shift, whose neighbours in a chain hang on different clock
leaves). Every port path of the top takes 5% of the whole capture clock and 5% of the reference clock as
OCV with no reconvergence credit, 45.1 ps at the pass-through inputs, whose tree was 617.6 ps deep at SS
(383.0 ps at FF). And global routing padded ends that met once extracted: the row reduction and the output
ports took most of the top's 6,169 buffers of that stage.

1.4 Gap between the views and flat timing
-----------------------------------------

``make hold-gap`` times hold at FF in three sessions with one corner loaded each: the slice alone, the top
with the slice's FF view, and both netlists flat. It compares each endpoint under 30 ps. On release 1.0,
9,620 slice endpoints (ports left out) lost at most 0.01 ps in flat timing. Of 9,142 top endpoints, 99% lost
at most 1.94 ps, all on port paths, whose reference register flat timing picks among both levels' registers;
the largest loss was 12.04 ps on the output ``pass_in_credit``, which had 27.7 ps of slack. The flow's
extraction read the worst hold 0.16 ps (slice, 11.0 against 10.845) and 0.29 ps (top, 10.1 against 9.815)
above sign-off. The margin of the specification (section 10.6) is 1.94 + 0.29 ps, rounded up to 3 ps. On
the layouts of release 1.1 the same measurement finds at most 0.00 ps lost at 10,220 slice endpoints and
0.48 ps at 9,362 top endpoints (99% under 0.04 ps), and the top's earliest launch reaches every slice input
group at least 34.4 ps after the slice's reference register at FF.

1.5 Insertion delays
--------------------

The trees were deep for the reasons below (tree builder's report of the tree stage).

* ``core_clk`` in the slice: 8,711 sinks under 423 leaves of about 20 registers each, nine levels, 323.8 to
  333.3 ps at the tree stage and 311.2 ps at SS routed. The leaves aim at a 32.6 ps slew and stay under 14 um
  across. The FFT's clock gate is reached 177.7 ps before its last register, and its branch is balanced with
  the rest.
* ``core_clk`` at the top: depth 6 to 15, because the top's registers are balanced with the slices'
  registers, which the slice pins reach after the slice's own insertion. Nine of the 15 levels are that
  balance, so the top's tree follows the slice's.
* ``pass_clk``: 1,030 registers at the west and east edges, 780 um apart, from a pin on the west edge. The
  west registers wait for the east branch, at depth 15 to 16 and 617.6 ps at SS.
* ``fabric_clk``: 302 registers in the host interface, three levels, 169.4 ps. Nothing to gain.

1.6 Slice view clock tree paths
-------------------------------

The slice's SS view of release 1.0 gives its clock tree as 203.3 ps (``min_clock_tree_path``) to 305.2 ps
(``max_clock_tree_path``). The minimum is a memory clock pin on an early branch: ``make check-clocks`` on
run ``slice F2`` finds the least latency at SS at ``u_ascan0.u_macro/clk`` (215.5 ps, timed with the
driver of the constraints), while the registers spread by 26 ps. The
row reduction's hold at the top does not rest on the minimum: its paths start at the clock-to-output arc of
the slice's output registers, 177.9 ps at FF for ``row_data[36]`` of ``u_slice_0``, which is the output
register's own clock arrival and clock-to-output with the early derate.

2 Fixes
=======

2.1 Hold margin (H1)
--------------------

Hold is repaired to 3 ps past the uncertainty instead of 11 at the tree stage and at the ECO stage, at both
levels (specification, section 10.6). The old comment derived 11 ps from a trial route and a 4 to 6 ps gap
to flat timing that the measurement of section 1.4 does not show.

2.2 Library hold buffers (H1)
-----------------------------

The dont_use pattern for fractional drive strengths also barred ``HB1xp67`` to ``HB4xp67``. They are freed
for hold repair: at the tree stage just before it, so that the stage's repair_design and setup repair do
not use them, and for the ECO's rounds. In the layouts of release 1.1 and its trials an ``HB4xp67`` gave 51
to 66 ps at SS, where a ``BUFx2`` gives about 21 ps. The old comment gave pin crowding as the reason to bar
the fractional sizes. The router left markers in two runs of this record (1 in ``slice H2``, on a repair
buffer's net beside a macro blockage, and 3 nets in ``slice H4``, not traced to their cells), and the ECO
stage routed those nets again clean (section 2.8). Both levels of release 1.1, with 813 and 3,625 hold
cells, routed with no marker. No count of markers at ``HB`` pins was made beyond that.

2.3 No hold repair on global routes (H4)
----------------------------------------

After the tree stage, global routes read the worst hold 3.7 ps (slice) and 3.4 ps (top) below extraction
(run ``H6``: +1.6 against +5.3 ps, +0.1 against +3.5 ps), and hold repair there padded 630 slice ends
(``slice H2``) that needed nothing once extracted (``slice H4``: +4.9 ps with no buffer from that stage).
The route stage now repairs setup only, and the ECO stage repairs hold on extracted wires.

2.4 Scan chains regrouped by clock leaf (H2)
--------------------------------------------

Chains are stitched by location before the tree exists. After the tree, each chain keeps its flops, its
first and last flop and the order in which it reaches its leaves, but the flops of one leaf follow each
other, so that neighbours share their clock path up to the leaf. ``flow/scan_reorder.tcl`` restitched 7,092
scan inputs in the slice and 7,137 at the top. The scan shift simulation passes through all 12 slice chains
and all 106 top chains, and equivalence with ``scan_en`` at 0 holds at both levels. Slice scan-shift
buffers fell from 2,417 to 281.

2.5 Slice input minimum delays (H1, withdrawn in H7)
----------------------------------------------------

The slice's inputs were given minimum input delays of three quarters of the top's earliest launch at FF
(30 to 60 ps). Input-port buffers fell from 559 to 103, and flat timing at FF showed the top giving at least
7.85 ps more than each group's delay. Sign-off refused it (a whole run at commit e7a67b1, stopped after the slice): ``sdc`` admits no positive
minimum input delay under the slice's limits, the shift mode timed ``scan_in`` with 0 and missed hold by
35.9 ps at SS, and 38 inputs then drove registers with no buffer between (``electrical``). The minimum delays
are 0 again, and every input drives a buffer: a hold buffer at the port, or else a ``BUFx4`` placed after
hold repair (10 inputs). A buffer on every input before the tree (``slice H7``) cost each input path 33 ps
and read -1.5 ps of setup on ``ct_in_data[21]`` at sign-off.

2.6 ``pass_clk`` (H2, withdrawn in H6)
--------------------------------------

Since data crosses the die between the pass-through stages, the west and east stages were given trees of
their own, the east one at the end of a repeated trunk. Insertion fell from 617.6 to 450.7 ps at SS in
``top H2``, but the two groups lay 209.7 to 529 ps apart, against sign-off's window of 5% of the period
(125 ps) about the mean for port registers, and the reference register for the port budgets then fell on
either side by a few ps. Flat timing counted the ``pass_clk`` budgets from a west register
(``u_pass_through/u_reset_sync.stage1``), while the top's own repair had padded ``pass_in_credit`` with 17
hold cells (1.3 ns), as against a later reference, and read -337.4 ps of hold at SS and -92.6 ps of setup
(``top H4``). The tree is balanced again. It came out
at depth 9 to 11 and 471.1 ps at SS in ``top H6``, against 15 to 16 and 617.6 ps in release 1.0, since the
placement of section 2.7 moved the pass-through cells. A shorter balanced tree needs its pin nearer the
middle of the die, which changes the top's pin plan and is not done.

2.7 Top placement against the slice clocks (H2, H3)
---------------------------------------------------

Placement now sets each slice's ``core_clk`` pin early by the slice view's clock tree path at SS:
``set_clock_latency -max`` by the maximum path for setup (272.7 ps in ``top H2``) and ``-min`` by the
minimum path for hold (167.1 ps). Placement is timed at SS only. In ``top H2`` the worst path then read
-217.0 ps, again from the top's own chain end in the A-scan receiver to ``scan_out[97]``. Those paths pass the
scan output gates, which are constant in the functional mode. They were timed only because the scan stitch
lifts case analysis on ``scan_en`` for repair_design to see its buffer tree. Setup repair and the reports of
placement now hold ``scan_en`` at 0, as the functional constraints do: placement reads +49.0 ps (``top H3``)
and +40.6 ps (``top F3``), so ``flow_top_wns_ps`` leaves the pending list.

Ending each top chain next to its port was tried as well (``top H3b``): chains as bands along y, each
running west to east so that it ends in the east margin, under which all scan outputs leave. The bands did
end there, but their rows crossed the die between the margins, and those hops are timed in the functional
mode at the scan inputs: -71.5 ps at the tree stage on ``u_ascan_rx/deal[1][27]`` to
``u_image_tx/entries[6][41]/SI``. The chains keep their compact partitions, whose last hop to the gated
scan output is constant in the functional mode and has 10 ns in shift.

2.8 Router markers at the ECO stage (H2)
----------------------------------------

A marker that the router's own repair leaves is routed again from scratch: the ECO stage checks the routes,
takes the wires off each net that a marker names and routes those nets again (``flow/reroute.tcl``). In
``slice H2`` one M4 spacing marker at a macro blockage went, and 3 nets in ``slice H4``.

2.9 Tree trials not kept
------------------------

* SLVT tree buffers (``H5``): slice insertion 255.1 against 275.2 ps at SS, but 549 hold buffers against
  378, more SLVT cells and more leakage. Not kept.
* Leaf diameter 20 and 28 um against 14 (``D20``, ``D28``): 357.8 and 301.1 ps at the tree stage against
  287.4, the tree deeper. Not kept.
* Leaf cluster size 16, 24 and 32 (``C16`` to ``C32``): 315.5, 294.9 and 350.5 ps against 323.8 ps. Size 24
  gave the shortest tree, but its skew of 21 ps brought 915 hold buffers against 520. Not kept.

The tree builder chose eight levels for the slice in runs ``H1`` to ``H6`` (464 leaves, 286.2 to 299.2 ps at
the tree stage) and nine in ``H7`` to ``F3`` (423 leaves, 323.8 to 333.4 ps), with the same settings, as the
cells placed before it changed. Release 1.1 has nine.

2.10 Top ECO setup floor (H9)
-----------------------------

With the slack of release 1.0 gone, flat timing read -8.1 ps of setup at SS on the image stream's input
paths (``image_tready`` to ``u_image_tx/stall``, ``top H8``), which the top's own session read at +10.6 ps.
Flat timing counts the port budgets from a reference register chosen among the slices' registers too. The
top's ECO rounds now keep 25 ps of setup in hand instead of 10: +19.3 ps in the top's session and +1.6 ps
flat (``top H9``).

3 Results
=========

3.1 Before and after
--------------------

The layouts of release 1.1 (``F3``, commit e33ffd1) against those of release 1.0 (``F2``) are given below.
Power is sign-off's, at TT with the bench's activity; leakage at SS is from ``make power-split``.

===================================  ===========================  ===========================
Figure                               Release 1.0 (F2)             Release 1.1 (F3)
===================================  ===========================  ===========================
Hold buffers, one slice              3,814                        813
Hold buffers, top                    11,354                       3,625
Hold buffers, die                    41,866                       10,129
Logic instances, one slice           52,973                       50,057
Logic instances, top                 50,710                       43,272
Logic instances, die                 474,494                      443,728
Setup, slice (sign-off, SS)          +2.0 ps                      +3.9 ps
Hold, slice (sign-off, FF)           +10.8 ps                     +6.3 ps
Setup, top (sign-off, SS)            +36.0 ps                     +15.3 ps
Hold, top (sign-off, FF)             +9.8 ps                      +5.4 ps
Flat timing, setup SS and hold FF    +18.9 and +10.1 ps           +1.6 and +6.5 ps
Top placement, setup SS              -135.5 ps, ideal clocks      +40.6 ps, slice pins led
Slice ``core_clk``, SS/TT/FF         311.2/229.1/181.9 ps         306.2/225.6/179.3 ps
Top ``core_clk``, SS/TT/FF           569.3/422.3/336.9 ps         546.1/406.0/324.9 ps
``fabric_clk``, SS/TT/FF             169.4/127.2/102.8 ps         161.9/121.2/97.6 ps
``pass_clk``, SS/TT/FF               617.6/469.3/383.0 ps         563.5/430.1/352.8 ps
Slice power, total (TT)              131.03 mW                    130.89 mW
Slice clock tree power (TT)          7.325 mW                     7.307 mW
Slice leakage, TT and SS             2.454 and 3.192 mW           2.460 and 3.211 mW
Top power, total with slices (TT)    1,068.2 mW                   1,066.7 mW
Top clock tree power (TT)            6.458 mW                     6.234 mW
Top leakage, own cells, TT and SS    0.104 and 0.720 mW           0.086 and 0.589 mW
SLVT share, both levels              11.38%                       13.58%
Static drop, slice (sign-off)        0.47% VDD, 0.61% VSS         0.54% VDD, 0.54% VSS
Static drop, top (own check)         1.70% VDD, 1.75% VSS         1.70% VDD, 1.75% VSS
Drop, both levels (own check)        2.17% VDD, 2.35% VSS         2.24% VDD, 2.28% VSS
===================================  ===========================  ===========================

Every target of this recovery is met: 3,625 hold buffers at the top (at most 5,000), 813 in a slice (at most
2,000), fewer logic instances at both levels, and total power lower at both levels. The slice's leakage is
0.6% higher at SS (+18.8 uW), because its repairs now use more SLVT cells: 8,189 of 55,096 instances
(14.86%) against 7,256 of 58,012 (12.51%). Over the die, leakage at SS is 26.28 mW against 26.26 mW.
Setup and hold slack stay positive in every mode at every corner at both levels, and flat timing meets both,
with less to spare than release 1.0.

3.2 Hold buffers by group after
-------------------------------

The hold buffers of run ``F3`` fall into the groups below (``make hold-budget``).

==========================  ========  =========  ==========================  ========
Slice group                 Buffers   Endpoints  Top group                   Buffers
==========================  ========  =========  ==========================  ========
Scan shift (Q to SI)        281       234        Pass-through stages         1,121
Input ports                 269       140        Row reduction               1,076
Register to register        115       93         A-scan receiver             543
Memory inputs               84        84         Output ports                505
Output ports                64        64         Image transmitter           114
                                                 Corner-turn switch          93
                                                 Scan shift (Q to SI)        41
                                                 Others                      132
Total                       813                  Total                       3,625
==========================  ========  =========  ==========================  ========

The largest groups left at the top are the pass-through inputs, whose shortfall before repair is still
47.6 ps on average, 38.5 ps of it clock OCV of the 563.5 ps ``pass_clk`` tree, and the row reduction, where
the slices' outputs arrive with 184 ps of skew on placement estimates and the derate of both trees.

4 Open
======

* ``tfm_top:ir`` stays open on its ``tool:`` row: tried again in the release 1.1 run, it reads 9.73% (VDD)
  and 9.32% (VSS), and ``make check-top-drop`` stands in with 1.70% and 1.75%.
* The slice's leakage at SS is 0.6% above release 1.0 (section 3.1).
* The top's own scan chains still end at their flop nearest the port, which for the A-scan receiver's
  chains is 775 um from the south-east corner. The hop is gated in the functional mode and has 10 ns in
  shift. A chain order that ends beside the ports crossed the die inside the chains (section 2.7).
* ``pass_clk`` keeps a balanced tree, 563.5 ps at SS, because its pin is on the west edge and its registers
  on both edges. A shorter tree needs its pin moved, which changes the top's pin plan.
* Flat timing meets setup at SS by 1.6 ps, on the image stream's input paths, whose budget flat timing
  counts from a reference among both levels' registers (section 2.10).
* The tree builder gave the slice eight or nine levels with the same settings (section 2.9).
