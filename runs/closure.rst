=====================================
Closure of the first pass's misses
=====================================

The first pass to GDS ended with the slice failing sign-off on ``sdc`` and open on ``routing``, ``slack``
and ``clocks``, and with the top open on ``drc``, ``lvs``, ``routing``, ``slack``, ``electrical``, ``ir`` and
``levels``. Each class is taken below with the report lines that showed it, the cause, the fix and the run
that showed it gone. Runs named ``slice F1`` and ``top F1`` are the flows of commits ad82bca and later;
``before`` figures are those of the whole sign-off runs of the first pass (``runs/signoff_excerpts.rst``).

1 Slice
=======

1.1 Scan port budget (sdc)
--------------------------

::

    FAIL  sdc          20 of 22 items passed
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: [0, 0] ns against the
                 mean clock arrival at SS (max above 0)

The scan ports had no outside delay in functional mode, which the sign-off refuses. They now keep 50 ps on
each side, in the SDC and in the configuration alike. The paths behind them are a scan input held off by
``scan_en`` and one buffer after the last flop of a chain, so the budget costs nothing.

1.2 Register clock spread and port skew (clocks)
------------------------------------------------

::

    FAIL  clocks       port_skew/func/SS/core_clk: 0.043 ns (at most 0.0357),
                       u_corner_turn.load_wdata[19]$_DFFE_PP_/CLK at 0.2906, mean 0.2478; 4 of 274 port registers over

The spread of the register clock arrivals grew from 17.6 ps after the tree to 51 ps routed. Each tree net was
compared after the tree, at global route and extracted. Repair was not the cause: no tree buffer was
resized, nine moved by 0.76 um or less, no hold buffer sat on a clock net, and the ECO changed the tree by
under 0.1 ps. Leaf nets added a uniform 1 ps. The growth came from three trunk nets whose drivers and loads
lay on opposite sides of a memory column:

============================  ========  ===========  ===========================================
Net                           Straight  Routed       Wire delay after the tree, extracted, at
                              um        um           global route (ps)
============================  ========  ===========  ===========================================
``clknet_4_2_0_core_clk``     89        192          6.9, 32.0, 61.7
``clknet_5_14__f_core_clk``   44        165          6.7, 31.3, 67.2
``clknet_6_0__f_core_clk``    37        217          17.6, 37.8, 87.7
============================  ========  ===========  ===========================================

The tree builder and the estimates priced these wires straight through the 0.288 um clearance between two
stacked memories, where no track can be used, and the router took them round through the routing gap. The
358 registers behind them came 30 to 37 ps late, among them the four port registers over the limit. M2 and
M4 are now closed over each clearance in the floorplan, so the tree is built for the route that the wires
will take. The corner-turn input registers, which also sat far from their pins, are placed above their own
pins after global placement, one register a pin over four rows, with no region; a region for all port
registers had overflowed global routing (trial P1).

1.3 Setup (slack)
-----------------

The 9.7 ps setup miss on ``ct_in_data[11]`` came from the hold padding of the long input wire to a late
register. With the registers by their pins and on time, the hold padding went and the slack with it.

1.4 Router markers at the row buffer (routing)
----------------------------------------------

The router dropped a via from M5 onto ``wdata_in[29]`` of the row buffer, and the via's M4 end reached the
supply bar 0.024 um above the pin. The column of the row buffer and the twiddle table now stands half an M5
pitch off the column grid, so no M5 track crosses its pins and they are reached along their M4 tracks. No
blockage was added.

Global routing then overflowed once (3 gcell edges short of tracks): about 940 nets enter the centre columns
through the two routing gaps on M2 and M4 only, against 882 tracks at the former adjustments of 0.45 (M2) and
0.25 (M4). A region adjustment over the gaps cut capacity instead of adding it (664 tracks). M2 and M4 now
keep 0.30 and 0.15 of their tracks in reserve, and the routed slice has no marker.

1.5 Before and after
--------------------

===========================  ===================  ==============
Figure                       First pass (E2)      ``slice F1``
===========================  ===================  ==============
Setup slack, func SS         -9.66 ps             +5.14 ps
Hold slack, func FF          +5.7 ps              +11.6 ps
Clock skew                   54.2 ps              24.6 ps
Port register skew           43 ps (limit 35.7)   13.8 ps
Router markers               2                    0
Hold buffers                 6,942                5,327
Static drop                  0.754%               0.757%
Power                        131.3 mW             131.2 mW
===========================  ===================  ==============

The whole sign-off run on ``slice F1`` passed every check whose row had been removed, and failed four only
because their pending rows no longer matched a miss, and ``gatesim`` on a race of the testbench itself: its
first STATUS read after a core reset was issued four ``fabric_clk`` edges after ``core_rst_n`` fell, before the
fabric side can know of the reset (six ``core_clk`` cycles and a synchroniser). The Interface document now
states that latency, and the testbench waits for it.

1.6 Memory clock branch (trial kept)
------------------------------------

About 5,300 hold buffers stood in for the planned early memory clock. The trial kept the register tree as
built, with the memories on it, and then gave each memory whose clock reaches ``core_clk`` through no clock
gate a branch of its own: a feed buffer beside the driver of an ungated tree net, chosen by timing for a lead
of 50 ps at TT over the registers that feed that memory, and a driver by its clock pin. The clock of every
memory is traced through the tree first. All 18 are ungated here; a memory moved onto the gated subtree on
purpose was found and left in place. Taking the memories off before the tree was built made the tree one
level deeper (setup +0.6 ps), the tree builder's own latency setting gave leads of 33 to 40 ps with a
register spread of 46 ps, and a single branch buffer gave up to 76 ps of clock slew at the memories.

==========================  ==============  ==============
After the ECO               Baseline        Branches
==========================  ==============  ==============
Hold buffers                5,327           3,820
Of them ending at a memory  894             136
Setup, SS                   +11.0 ps        +9.2 ps
Hold, FF                    +11.0 ps        +10.4 ps
Register spread, SS         20.2 ps         24.3 ps
Insertion, SS               304.8 ps        312.1 ps
Memory lead, TT             -10.2 to 6.2    14.6 to 57.2
Clock slew, TT              28.1 ps         36.1 ps
Router markers              0               0
==========================  ==============  ==============

The branches met both conditions (fewer buffers, setup held), so they are kept. Most hold buffers did not
end at a memory, against what the first pass had assumed; the remaining ones pad the slice's input ports
and short register paths.

1.7 Drop at the memory clock drivers (ir)
-----------------------------------------

::

    drop/VDD  fail  1.0164 % (at most 1), 7.11 mV at memory_clock_driver5632 (56.7, 84.51)
    drop/VSS  pass  0.87214 % (at most 1), 6.11 mV at memory_clock_driver5654 (18.36, 42.12)

The whole sign-off run at commit 85370f1 (``slice F1``) read the worst VDD node at the BUFx12 driver of a
memory clock branch of section 1.6. Its row of standard cells begins at the edge of the macro on its left
(x = 56.21 um), and no strap pair stands between that edge and x = 59.89 um, so the rails of that row
segment take their supply only from the via stack there. The current file of the run
shows 76 uA through that one via stack, carried along 3.7 um of M1 and M2 rail from the driver and two tree
buffers beside it. The other memory drivers, each at its macro's edge too, read 0.17 to 0.78%.

Fix (commit 43a3765, runs ``slice F2`` and ``top F2``): ``flow/slice/cts.tcl`` places each memory clock
driver centred under the nearest M5 strap pair on the logic side of its pin, at least 0.5 um clear of it,
and stops if none lies within 8 um. The drivers moved by 0.9 to 5.0 um (from the two runs' DEF), and the branch
leads at TT came out at 11.9 to 59.1 ps.

=============================  =========================  =========================
Figure                         ``slice F1``               ``slice F2``
=============================  =========================  =========================
Worst drop, VDD                1.016% (memory driver)     0.470% (tree buffer)
Worst drop, VSS                0.872% (memory driver)     0.607% (lane register)
Setup at SS after the ECO      +9.2 ps                    +10.9 ps
Hold at FF after the ECO       +10.4 ps                   +11.0 ps
Hold buffers                   3,820                      3,814
Memory lead, TT                14.6 to 57.2 ps            11.9 to 59.1 ps
Router markers                 0                          0
=============================  =========================  =========================

The ``slice F2`` figures of the drop come from a sign-off run of the ir check alone on that layout; the whole
sign-off run of the release (``runs/signoff_excerpts.rst``) repeats it.

2 Top
=====

2.1 Via stacks of the grid (drc)
--------------------------------

::

    FAIL  drc          1,106 M6.W.2 (M6 wider than 0.64 um), 286 V7.M7.EN.1

Each stack from the M5 straps and slice pins to the M8 straps filled the whole 0.12 x 1.6 um crossing. Its
V5 array had 20 rows, so the M6 pad was 1.536 um across M6's direction, at every one of the 5,412 stacks
of the die; and the V7 array had one row more than V6, so its outer cuts lay 39 nm past the only M7 pad. The
deck flags the V7 cuts only where other M7 touches them, which is why 286 of 10,824 showed in the routed
windows. The stacks now have four cuts on each of V5, V6 and V7 (``-max_rows 4``), which keeps the pads at
0.288 um and gives every V7 cut 11 nm of M7 on both sides. The grid alone, written to GDS and run through the
kit's deck on the whole die from M4 up, has no marker of either rule and no new V6, V7, M8 or M9 marker; the
rules that stock blocks break too kept their counts or fell. The M6 tracks closed by stack pads went from
14.9% to 14.3% over a slice and from 18.2% to 14.2% in the channel.

2.2 Drop at the slice centres (ir)
----------------------------------

::

    FAIL  ir           drop/VDD: 27 % (at most 2), 189 mV at u_slice_1 (312.727, 306.767)
                       drop/VSS: 14.13 % (at most 2), 98.9 mV at u_slice_5 (313.217, 92.834)

Every slice had all the via stacks that the grid promises (240 on VDD, 279 on VSS), so no connection was
missing. The analysis reports each slice as one node on M1 at its centre, and ``VDD.current.csv`` shows the
slice's whole current (187.57 mA, its 131.3 mW at 0.7 V) flowing along its 0.12 um M5 pins to the slice's
centre line from the nearest stacks. Three variants were run through the sign-off's ir check alone:

=========================================================  ===============  ===========  ==========  ==============
Variant of the layout                                      Stacks a slice   Sign-off     Sign-off    Own check
                                                           (VDD / VSS)      VDD          VSS         VDD / VSS
=========================================================  ===============  ===========  ==========  ==============
First pass                                                 240 / 279        27.00%       14.13%      7.25 / 5.24%
Stacks of the outer four M8 straps removed                 120 / 124        27.09%       14.40%      40.4 / 50.6%
The same M8 straps moved 9.72 um                           270 / 248        17.41%       25.80%      10.5 / 7.4%
New grid (below)                                           1,050 / 1,054    9.76%        9.35%       1.70 / 1.75%
=========================================================  ===============  ===========  ==========  ==============

Halving the stacks left the sign-off's drop where it was, and moving the same straps changed it two to three
times over: it follows the distance of the nearest stack from the slice's centre line, not the connections.
Its row in ``signoff/pending`` therefore gives a ``tool:`` reason, and the project's own check
(``make check-top-drop``) stands in. It spreads each slice's 131.3 mW evenly along its M5 supply pins and the
top's own 18.5 mW along its M5 straps, feeds the grid at the bump points, and fails above 2.0% a rail; its
self-test fails on four bad inputs. With that model the first-pass grid itself was too weak (7.25% and
5.24%), so the grid was redesigned: M8 1.7 um on a 5.4 um step and M9 2.0 um on a 6.0 um step, both near
their density limit, since each bump feeds one strap of the thin M9. The own check then reads 1.70% (VDD)
and 1.75% (VSS), and the IR split adds the slice's own 0.76% to give 2.46% and 2.49% against 3%.

2.3 Pins on the straps (lvs) and router markers (routing)
---------------------------------------------------------

::

    FAIL  lvs          3 shorts: VSS to ahb_hwdata[5] and scan_in[8] on M5, scan_in[8] to scan_in[91] on M4
    OPEN  routing      fail rules/Short/M5: 12 ...: _1099_ and inst:u_slice_0 at 142.476 213.928 um

The top's pins were placed in the floorplan, before its grid, and two landed on M5 straps. They are now
placed at the start of placement, once the grid is in, with every edge interval that a supply shape on a pin
layer touches kept clear; the scan pins are spread evenly under the margins, about 0.55 um apart, in place
of two tracks apart.

The markers at the slice pins came from the slice's abstract. The writer grew the drawn shapes by its default
of ten spacings to merge them, so the wires between the pins became one block that covered the pins from
0.037 um inward, and a top via landing on a pin touched it. The abstract now keeps the shapes near the edge
at their drawn size, and the slice pins reach 0.5 um into the slice, so that the slice's own wire joins each
pin at its inner end. A trial on the earlier slice with the new abstract and pins placed after the grid
routed with no marker, and so did ``top F1``.

2.4 Row outputs into the pair adders (slack)
--------------------------------------------

The 45 failing endpoints were the pair sums of ``row_reduce``, fed straight from the slice pins. At the fast
corner the slices' registers are clocked up to 63 ps before the top's, so the short paths needed hold
padding: four buffers at each pair-sum input, 49 ps at FF and 115 ps at SS, on top of 450 ps of adder logic
at SS. Fencing the adders nearer the pins would not have removed the padding, so the row link gets the
register stage that the other links from a slice have (design review, section 4). On the slice of
section 1.6 the top (``top F1``) met setup by +39.6 ps after routing with hold at +10.0 ps, so the ECO had no
round to run and none was undone. With the earlier slice it had read +32.6 ps and +10.2 ps.

2.5 Slew at the slices' scan outputs (electrical)
-------------------------------------------------

The slice drove ``scan_out[0]`` from a buffer beside the chain's last flop, 38 um from the pin, whose wire went
round the A-scan macros through the routing gap; the top saw 0.36 ns of slew at the pin. The buffer of every
scan output now stands at its pin, at both levels, and the top's electrical check passes.

2.6 Placement timing of the top (``flow_top_wns_ps``, trial not adopted)
------------------------------------------------------------------------

The project's flow check reads the top's placement report, which times core_clk with ideal clocks. There
the worst path runs from ``u_slice_0/core_clk`` to ``scan_out[11]`` at -135.5 ps (it needs 849.5 ps): the
slice's Liberty view counts its own clock insertion, 305.2 ps at SS (the clock pin's
``max_clock_tree_path``), into each clock-to-output arc, while the slice pin is clocked at 0 ps. After the
tree clocks each slice pin early by that insertion, the routed top meets +29.5 ps.

One trial was made after the release runs, in a scratch copy of the build, to see what placement timing
would read with that lead modelled: ``flow/top/place.tcl`` with ``set_clock_latency -clock core_clk
-305.2`` on each slice's ``core_clk`` pin ahead of repair. Only the top's placement stage was rebuilt.

==========================  ===================================  =========================================
Figure at placement (SS)    As built (run top F2)                Trial, slice pins led by 305.2 ps
==========================  ===================================  =========================================
Worst setup slack           -135.5 ps, ``u_slice_0`` to          -78.9 ps, ``u_ascan_rx`` chain end to
                            ``scan_out[11]``                     ``scan_out[96]``
Worst hold slack            +11.5 ps                             -164.9 ps (not repaired at placement)
==========================  ===================================  =========================================

The slices' scan outputs no longer bind in the trial. The worst path becomes the top's own chain that ends
in the A-scan receiver in the west margin: its last register stands at x = 18.8 um and its port
``scan_out[96]`` at x = 793.4 um on the south edge, so 12 buffers and the scan gate carry it across the
die, with four segments of 105 to 118 ps each. The tree stage's repair closes it
today. The trial's hold figure is pessimistic: hold uses the view's ``min_clock_tree_path`` (203.3 ps),
so a lead of the maximum makes each slice output about 100 ps early. A lead that is right for both checks
needs one latency for setup and one for hold. The trial changes the top's layout, so it was not taken into
release 1.0, whose runs had been made; the row stays in ``signoff/pending`` with this diagnosis. A fix
would take the lead from each corner's view for setup and hold apart and end the top's chains near their
ports.
