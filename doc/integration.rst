===============================
Enzara-TFM integration notes
===============================

1 Design
========

Enzara-TFM is delivered as one hard block, ``tfm_top``, with its eight ``tfm_slice`` partitions placed
inside it. The die is 799.200 x 399.600 um, fixed at RTL freeze (Specification, section 8.5). The block has
an A-scan stream on its west edge, an image stream on its east edge, an AHB-Lite slave on its north edge, a
raw-capture pass-through from west to east, and scan, ``core_clk`` and the core and pass-through resets on
its south edge. It runs on one supply and three asynchronous clocks. Its ports are specified in the
Interface document.

Measured figures in these notes come from the routed databases of the flow at commit 43a3765, runs
``slice F2`` and ``top F2`` of the run table, unless another source or run is named. The release build at
commit f39b7c8 rebuilt these layouts from RTL in an empty build folder with the same RTL and layout
scripts; every figure that its sign-off runs recorded equals that of 43a3765, and ``make handoff`` wrote
the delivered views from it (Sign-off report excerpts, sections 7 and 8). Sections 4.2 and 5 give the figures
of release 1.1, runs ``slice F3`` and ``top F3`` at commit e33ffd1, whose flow repairs hold with less margin
and regroups the scan chains by clock leaf (Hold and clock-latency recovery).

Release 1.3 lays both levels out again from synthesis, with the outline, pins, floorplan, power grid,
clocks, constraints and locked limits of release 1.1, and adds the spare cells of section 9. The measured
figures of these notes were not taken again on its layouts and belong to the runs named with them. The
figures of its release build are kept in its run records. Release 1.5 lays the top out again from
synthesis in the same way, with the slice of release 1.3 unchanged.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` writes the views below into ``build/handoff``, one folder a level, each file under the
level's name. The slice views serve the top's own run and are delivered so that the hierarchy can be timed
flat.

========  ==========  ============================  ==============================================================
View      Levels      Corners or modes              Content
========  ==========  ============================  ==============================================================
GDS       slice, top                                layout, the top with the eight slices merged in
LEF       slice, top                                abstract with signal and supply pins. Shapes within 0.5 um of
                                                    an edge are kept as drawn, and the rest of each used layer is
                                                    closed
Liberty   slice, top  SS, TT and FF, ``func``       timing view, each corner written in a session of its own from
                                                    constraints without a driving cell, holding the level's clock
                                                    insertion delay. The top's views read the slice's view of the
                                                    same corner
Netlist   slice, top                                routed Verilog netlist with scan stitched, taps and fill left
                                                    out
DEF       slice, top                                routed layout
SPEF      slice, top  all three corners in one      parasitics of the routed layout
SDC       slice, top  ``func`` and ``shift``        constraints of each mode, read on the routed level with its
                                                    clock trees, with the reference pins of the port delays
                                                    written out
Bank map  slice                                     every macro of every slice with its contents, address and
                                                    word layout, place and orientation (``bank_map.csv``)
Pins      top                                       every signal pin with its edge, layer and place
                                                    (``pins.csv``), and the table of section 3 (``pins.rst``)
Size      both                                      instances placed over the die by kind (``size.rpt``)
Spares    slice, top                                every spare cell with its cell, place, orientation and island
                                                    (``LEVEL.spares.csv``, section 9.1)
Revision  top                                       each bit of the revision byte with its tie and the opposite
                                                    spare beside it (``tfm_top.revision.csv``, section 9.4)
========  ==========  ============================  ==============================================================

The hand-off also holds its notes (``README.rst``), which name the commit it was written at, and the
checksum of every file (``SHA256SUMS``). The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The ASAP7 extraction rules have a single process model, so one SPEF of each level serves
every corner. No corner-specific parasitics exist for this platform.

The macro views of the platform are typical only, and the constraints derate them by 10%. Timing through
the macros, the slice's minimum period and the macros' power are therefore estimates, as the hand-off notes
list. The slice ports are registered, so no arc of the slice's timing view passes through a macro. No view
names the withdrawn ``fakeram_256x128`` macro, and ``make check-withdrawn`` fails if one does or if either
level lacks its netlist, LEF, DEF, GDS or Liberty view.

2.2 Rebuilding
--------------

From a clean checkout, ``make handoff`` runs both levels to GDS and then writes the views. Each stage runs
again only when the content of one of its inputs has changed. Where the final databases are already built,
the views are gathered without remaking the layouts by naming the layout targets as old:

::

    make -o gds-slice -o gds-top handoff
    make -o handoff check-withdrawn

The hand-off notes name the commit, the databases and the constraints that the views were written from.
``make handoff`` fails where a spare cell belongs to no island, an island lacks a cell, a spare cell is not
fixed, or a revision bit has no opposite tie beside it.

Release 1.2 changed the routed top of release 1.1 in place, with scripts and make targets that stay at its
own commit (1634582). Its hand-off is written from a checkout of that commit with that commit's targets.

The steps that write the views are listed below.

===============================  ========================================================================
Target or script                 Writes
===============================  ========================================================================
``views-slice``                  slice LEF and Liberty, ``flow/slice/views.tcl``, one session a corner
``views-top``                    top LEF and Liberty, ``flow/top/views.tcl``, one session a corner
``sdc-modes``                    each level's SDC of each mode, ``flow/mode_sdc.tcl``
``flow/bank_map.py``             bank map from the final DEF of both levels and the macro abstracts
``flow/pin_table.py``            pin list and table from the top's final DEF (also ``make pin-table``)
``flow/size_report.py``          size report from the final DEF of both levels (also ``make size``)
``flow/spare_table.py``          spare tables from the final DEF of both levels, and the revision table
                                 with the bit of each tie from the top's synthesised netlist (also
                                 ``make spare-tables``)
``flow/handoff_notes.rst.in``    template of the hand-off notes
===============================  ========================================================================

3 Pins
======

The signal pins of the top are listed below by die edge and layer. The table is written by
``flow/pin_table.py`` (``make pin-table``) from the top's final DEF of run ``top F2``, with 106 ``scan_in``
and 106 ``scan_out`` pins. Each pin is one small shape at the die edge (0.024 by 0.084 um on M4 and M5, about
0.032 by 0.070 um on M6 and M7), and ``pins.csv`` gives each pin's place.

=====  =====  ===========================================================  ====  ==============
Edge   Layer  Ports (bits)                                                 Pins  Span (um)
=====  =====  ===========================================================  ====  ==============
north  M5     ``ahb_haddr`` 11, ``ahb_hrdata`` 19, ``ahb_hready``,         57    394.4 to 403.0
              ``ahb_hsel``, ``ahb_hsize`` 2, ``ahb_htrans`` 2,
              ``ahb_hwdata`` 20, ``fabric_rst_n``
north  M7     ``ahb_haddr`` 9, ``ahb_hrdata`` 13, ``ahb_hreadyout``,       39    395.5 to 402.9
              ``ahb_hresp``, ``ahb_hsize``, ``ahb_hwdata`` 12,
              ``ahb_hwrite``, ``fabric_clk``
south  M5     ``core_clk``, ``core_rst_n``, ``pass_rst_n``,                215   0.7 to 798.3
              ``scan_in`` 106, ``scan_out`` 106
south  M7     ``scan_en``                                                  1     394.4 to 394.4
west   M4     ``ascan_tdata`` 256, ``ascan_tlast``, ``ascan_tready``,      260   184.8 to 215.6
              ``ascan_tvalid``, ``pass_clk``
west   M6     ``pass_in_credit``, ``pass_in_data`` 512, ``pass_in_valid``  514   0.3 to 398.9
east   M4     ``image_tdata`` 64, ``image_tlast``, ``image_tready``,       67    190.9 to 210.8
              ``image_tvalid``
east   M6     ``pass_out_credit``, ``pass_out_data`` 512,                  514   0.3 to 398.9
              ``pass_out_valid``
=====  =====  ===========================================================  ====  ==============

The span is measured along the edge from the die's south-west corner. The clock and reset pins are given
below with their places, each the centre of the pin along its edge.

================  =====  =====  ====================
Pin               Edge   Layer  Place (um)
================  =====  =====  ====================
``core_clk``      south  M5     (394.428, 0)
``core_rst_n``    south  M5     (401.532, 0)
``pass_rst_n``    south  M5     (397.020, 0)
``scan_en``       south  M7     (394.448, 0)
``fabric_clk``    north  M7     (398.928, 399.600)
``fabric_rst_n``  north  M5     (396.444, 399.600)
``pass_clk``      west   M4     (0, 199.740)
================  =====  =====  ====================

VDD and VSS are pins on 133 M9 straps each, 2.0 um wide across the whole die height. Each net's straps lie on
a 6.0 um step, so VDD and VSS alternate every 3.0 um. Under them run 74 M8 straps a net, 1.7 um wide across
the whole die width on a 5.4 um step. The abstract also shows the ends of the M8 straps and of the M1 and M2
rails at the west and east edges as supply pin shapes. The supply enters at the M9 straps (section 7).

4 Clocks
========

4.1 Clocks and trees
--------------------

The block has three clocks, asynchronous to each other, which need no phase relation at the boundary. Each
is buffered inside the block from its pin. ``core_clk`` has its tree built from the centre of the channel,
and each slice carries a tree of its own, whose insertion delay the slice's timing views hold. The top
clocks every slice's ``core_clk`` pin early by that delay, so that the slices' registers run on the top's
clock phase.

==============  ==================  ===========  ==========================================================
Clock           Period              Pin          Drives
==============  ==================  ===========  ==========================================================
``core_clk``    714 ps (1.4 GHz)    south, M5    slices, streams, crossbar, reduction, core side of the host
                                                 queue
``fabric_clk``  3.333 ns (300 MHz)  north, M7    AHB-Lite slave, fabric side of the host queue
``pass_clk``    2.5 ns (400 MHz)    west, M4     the four pass-through register stages
==============  ==================  ===========  ==========================================================

In ``shift`` every clock runs at 10 ns from one source and ``scan_en`` is 1 (section 8).

4.2 Insertion delays
--------------------

The insertion delays below are the mean clock arrival at the rising-edge registers, memories and clock gates
left out, from the clock pin of the level named. They were measured by ``make check-clocks`` on the routed
databases of runs ``slice F3`` and ``top F3``, the top timed flat with both netlists. The figures of release
1.0 (runs ``slice F2`` and ``top F2``) are given for comparison.

==============  ==========================================  ========  ========  ========  ===============
Clock           From and to                                 SS (ps)   TT (ps)   FF (ps)   SS, release 1.0
==============  ==========================================  ========  ========  ========  ===============
``core_clk``    slice pin to the slice's registers          306.2     225.6     179.3     311.2
``core_clk``    top pin to the top's registers              546.1     406.0     324.9     569.3
``core_clk``    top pin to the registers of all 8 slices    560.4     418.1     336.2     570.2
``fabric_clk``  top pin to its registers                    161.9     121.2     97.6      169.4
``pass_clk``    top pin to its registers                    563.5     430.1     352.8     617.6
==============  ==========================================  ========  ========  ========  ===============

The row of all 8 slices is the mean of the check's eight slice rows, which hold 8,692 registers each. The
``core_clk`` registers of both levels spread over 38.2 ps at SS, 36.3 ps at TT and 35.7 ps at FF. The top's
``core_clk`` tree waits for the slices' own insertion, and ``pass_clk`` balances registers at the west and
east edges from a pin on the west edge, so both follow from the structure (Hold and clock-latency recovery,
section 1.5).

The memories of each slice are clocked ahead of its registers, each from a clock branch of its own. Their
clock pins lead the mean of the slice's registers by 26.5 to 81.4 ps at SS, 16.4 to 59.4 ps at TT and 10.6
to 46.9 ps at FF.

The timing views hold the trees as minimum and maximum clock tree paths. For an input edge of 0 ps the
slice's SS view of run ``slice F3`` gives 199.8 to 301.7 ps. The minimum is a memory's early branch; the
clock-to-output arcs of the slice's ports start from its output registers, not from that minimum.

5 Port budgets
==============

The block was built to the external delays below, counted from the mean clock arrival at the port
registers. Every top port is registered next to its pins. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs load 5 fF. The chip must meet these delays outside the block, and the SDC of the hand-off states
them per mode. Because they count from the port registers' clock, the chip's partner registers must be
clocked in step with them, that is late on the clock pin by the insertion delay of section 4.2 (546.1 ps
for ``core_clk`` at SS), or the difference is taken from the budget. The timing views give each port's
setup, hold and clock-to-output against the clock pin itself.

======================  =============================  ==============  ======================
Interface               Ports                          Clock           Input and output delay
======================  =============================  ==============  ======================
A-scan stream           ``ascan_*``                    ``core_clk``    290 ps
Image stream            ``image_*``                    ``core_clk``    360 ps
Pass-through            ``pass_in_*``, ``pass_out_*``  ``pass_clk``    1.1 ns
AHB-Lite                ``ahb_*``                      ``fabric_clk``  1.8 ns
Scan in ``func``        ``scan_in``, ``scan_out``      their chain's   0, the whole period
                                                       clock
All ports in ``shift``                                 every clock     3.0 ns
======================  =============================  ==============  ======================

Each minimum delay is 0, so hold is checked against a partner that changes right after the clock edge. The raw
resets are asynchronous. Each is bounded to 714 ps from its pin to the first stage of its synchroniser and has
no hold check. As the flow times it after the ECO step, with the slices' views, run ``top F3`` meets setup at
every corner, by 19.3 ps at SS, and hold by 7.6 ps at FF. The slice's timing views of run ``slice F2`` give
``core_clk`` a minimum period of 695.1 ps at SS (509.4 ps at TT, 411.3 ps at FF). The top's views of run ``top F2``
give 672.0 ps at SS (480.0 ps at TT, 382.6 ps at FF).

Inside the block each slice keeps at most 214 ps of the period between a port and its register, and the
top at least 500 ps (Specification, section 10.1). That split matters only for flat timing of the
hierarchy. Every slice input drives a buffer at the port, a hold buffer or else a ``BUFx4_ASAP7_75t_L``, and
keeps a minimum input delay of 0 (Specification, section 10.6).

6 Resets
========

6.1 Resets and their lengths
----------------------------

Each reset is active low and is synchronised inside the block by a two-flop synchroniser in its own domain,
so its clock must run while it is asserted. The core and fabric resets also need each other's clock to run,
because the other side of the host queue must see them. The minimum low times and what each reset clears are
given in the Specification, section 3.2, and the ports' behaviour in the Interface document, section 7. The
figures that the chip's reset controller needs are listed below.

================  ===================================  ===========================  =============================================
Reset             Minimum low time                     Takes effect within          Ready after release
================  ===================================  ===========================  =============================================
``core_rst_n``    8 ``fabric_clk`` cycles (26.7 ns),   6 ``core_clk`` cycles        ``ascan_tready`` within 8 ``core_clk``
                  and at least 6 ``core_clk`` cycles                                cycles, AHB-Lite OKAY within 6 ``core_clk``
                  plus 4 ``fabric_clk`` cycles                                      cycles plus 7 ``fabric_clk`` cycles
``fabric_rst_n``  8 ``fabric_clk`` cycles (26.7 ns),   4 ``fabric_clk`` cycles,     AHB-Lite OKAY within 9 ``fabric_clk`` cycles,
                  and at least 4 ``core_clk`` cycles   and 4 ``fabric_clk`` cycles  or 27 ``core_clk`` cycles plus 3
                  plus 3 ``fabric_clk`` cycles         plus 6 ``core_clk`` cycles   ``fabric_clk`` cycles where that is longer
                                                       on the core's applied
                                                       enable
``pass_rst_n``    4 ``pass_clk`` cycles (10 ns)        4 ``pass_clk`` cycles        words and credits from the fourth
                                                                                    ``pass_clk`` rising edge
================  ===================================  ===========================  =============================================

The core reset must last until the fabric side of the host queue has closed the queue, and the fabric reset
until the core side has seen it close, so each minimum counts cycles of both clocks. At the
clocks of the Specification, section 3.1, both minimums are 8 ``fabric_clk`` cycles and each time to OKAY
is within 10 ``fabric_clk`` cycles. The Specification, section 3.2, derives the minimums, and the
Interface document, section 7, says when the longer time to OKAY after a fabric reset applies.

6.2 Sequence
------------

After power-up the block is brought up as follows.

1. Start all three clocks.
2. Assert ``core_rst_n``, ``fabric_rst_n`` and ``pass_rst_n`` together, each for at least its minimum low
   time with its clock running.
3. Release the resets, in any order.
4. Hold the front end's and the recording DMA's valid and credit at 0 until the fourth ``pass_clk`` rising
   edge after ``pass_rst_n`` rises.
5. Wait until AHB-Lite transfers answer OKAY, within 9 ``fabric_clk`` cycles, or 6 ``core_clk`` cycles
   plus 7 ``fabric_clk`` cycles where that is longer, after the later of ``core_rst_n`` and
   ``fabric_rst_n`` rises. At the clocks of the Specification, section 3.1, that is within 10
   ``fabric_clk`` cycles. Until then every transfer answers ERROR.
6. Load the twiddles, the rotation tables and the setup registers, and then write CTRL = 1, as the
   Interface document, section 5.5, gives.

6.3 Wiring
----------

Each reset may be asserted at any time, alone or with the others. The chip must wire the resets as below.

================  =====================================================================================
Reset             Must also reset
================  =====================================================================================
``core_rst_n``    the A-scan source and the image sink, because a row cut by the reset is not continued
``fabric_rst_n``  nothing else. It is normally the reset of the AHB-Lite bus
``pass_rst_n``    the credit state of the front end and of the recording DMA
================  =====================================================================================

After any reset the host writes the setup registers again, and after power-up also the twiddle and rotation
tables, which no reset clears.

The raw-capture path passes through exactly two ``pass_clk`` register stages each way, stage one at the west
margin and stage two at the east margin for the data, and the reverse for the credit. Words and credits
arrive two cycles after they are sent, with no flow control inside the block, so the front end's credit
count must cover four more cycles of round trip. Words and credits in flight when ``pass_rst_n`` is
asserted are discarded at both ends together (Interface, section 6).

7 Power
=======

7.1 Supply and bumps
--------------------

The block has one supply, VDD and VSS, at 0.70 V nominal. It is fed from above through its M9 straps
(section 3). The supply bump plan places the sources on a 50 um array, one for each rail. VDD bumps lie in
columns at x = 25 + 50i um and VSS bumps at x = 50 + 50i um, each column with a bump every 50 um from
y = 25 um, and each bump feeds the M9 strap of its net nearest to it. On the die this gives 128 VDD and 120
VSS points. ``make bump-sources`` writes their places from the final layout into the sign-off
configuration (``signoff/tfm_top.sources.toml``), from which the package's bump map can be taken. The
package and bumps must deliver the supply at those points, and their own drop lies outside the budget
below.

7.2 IR drop
-----------

The static drop limit is 3% of the supply on each rail, shared between the levels because their drops add.
The slice may drop 1.0% from its M5 supply pins to its cells and macros, and the top 2.0% from the bumps to
the slice pins and its own cells. The top's share is judged by ``make check-top-drop``, and
``make check-ir-split`` adds it to the slice's sign-off figure. The figures of runs ``slice F2`` and
``top F2`` are listed below.

====  =====  ======  ================  ======  =================================================
Rail  Level  Budget  Measured          Result  Source
====  =====  ======  ================  ======  =================================================
VDD   slice  1.0%    0.470% (3.29 mV)  pass    sign-off ``ir`` check alone, ``slice F2``
VSS   slice  1.0%    0.607% (4.25 mV)  pass    sign-off ``ir`` check alone, ``slice F2``
VDD   top    2.0%    1.703% (11.9 mV)  pass    ``make check-top-drop``, ``top F2``
VSS   top    2.0%    1.745% (12.2 mV)  pass    ``make check-top-drop``, ``top F2``
VDD   top    2.0%    9.77% (68.4 mV)   open    sign-off ``ir`` check alone, ``top F2``
VSS   top    2.0%    9.35% (65.5 mV)   open    sign-off ``ir`` check alone, ``top F2``
VDD   both   3.0%    2.173% (15.2 mV)  pass    ``make check-ir-split``, ``slice F2`` and ``top F2``
VSS   both   3.0%    2.352% (16.5 mV)  pass    ``make check-ir-split``, ``slice F2`` and ``top F2``
====  =====  ======  ================  ======  =================================================

The sign-off's own figure for the top stays open because its analysis feeds each slice's current at one node
joined to the middle of the slice's M5 pin shapes. The drop it reports follows the distance of the nearest via
stack from the slice's centre line, not the number of stacks, while each slice of ``top F2`` joins the M8
straps through 1,020 to 1,050 stacks on VDD and 1,054 to 1,085 on VSS. ``make check-top-drop`` spreads each
slice's 131.3 mW evenly along its M5 supply pins and the top's own 18.5 mW along its M5 straps, and stands in
for the sign-off's figure, which is listed in ``signoff/pending`` with that reason.

7.3 Power
---------

The power figures come from the whole sign-off runs at commit 43a3765, on the layouts of section 1. The
top's run gave 1,068.2 mW for the block in the workload run at TT, with each slice at 131.0 mW, of which
100.1 mW is in its memories. The top's drop figures of section 7.2 take 131.3 mW a slice, the figure of the
earlier slice run, which is 0.2% above this one. The memories' power comes
from their typical views at every corner, so these figures and the drop that follows from them are estimates.

8 Scan
======

Scan is mux-D, with ``scan_en`` shared by every chain and held at 1 during shift. Shift runs at 100 MHz,
with all three clocks from one source, and 3.0 ns of input and output delay. ``SCAN_CHAINS_TOP`` is 106
(Specification, section 11), and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The ports are shared
out as below.

============  ======  ==============  =============================  ==================================
Ports         Chains  Domain          Flops                          Inverting chains
============  ======  ==============  =============================  ==================================
0 to 95       96      ``core_clk``    724 or 725 a chain, chain j    the 725-flop chains, j = 1, 4, 7
                                      of slice s on port 12s + j     and 10 of each slice
96 to 102     7       ``core_clk``    909 a chain, 6,363 in all      every one
103           1       ``fabric_clk``  304                            none
104 and 105   2       ``pass_clk``    515 a chain, 1,030 in all      both
============  ======  ==============  =============================  ==================================

Every flop of a chain inverts the data, because the ASAP7 scan flop has only an inverting output, so a chain
of odd length returns each bit inverted, L shift cycles after it entered. The slice's chain lengths are
those of run ``slice F2``, and the top's those of release 1.5, run ``top N5``. The top's chains are
stitched by location after placement, so the split of its ``core_clk`` flops over ports 96 to 102 comes
with its layout. A chain holds at most 1,000 flops of one clock domain and never ends on the first stage of a synchroniser. The macros are not on the
chains, and the block has no memory BIST. Neither are the spare flops (section 9.1), whose SI and SE are
tied low. In ``func`` the top's scan outputs are gated by ``scan_en`` and read 0.

9 Metal-only changes
====================

9.1 Spare cells
---------------

Both levels hold islands of spare cells, placed, fixed and tied off, so that a change of the logic can be
made in the metal layers while the base layers stay as released. An island holds 22 cells named
``spare_<island>_<role>``: a ``tielo``, a ``tiehi``, two scan flops and 18 gates, about 24 two-input gate
equivalents in all. Every input is on the island's net ``spare_<island>_lo``, which its ``tielo`` drives,
and every output is open. The Specification, section 8.6, gives the roles, the counts and the rules that
the layout is held to.

The islands of each level are listed below. ``LEVEL.spares.csv`` of the hand-off gives every spare with its
cell, place and island. The slice's table gives one slice in its own coordinates, and each of the eight
slices of the top holds the same cells, moved and turned with its instance.

=====  ==============  ==========================================================================
Level  Islands         Place
=====  ==============  ==========================================================================
slice  ``c1``, ``c2``  at the control registers (``u_ctrl``)
slice  ``g00`` and on  on a 5 x 4 grid over the logic, with more added until every logic cell lies
                       within 28 um of an island
top    ``h1`` to       at the host registers (``u_host_if``)
       ``h4``
top    ``g00`` and on  on a 9 x 3 grid of boxes of 89 x 133 um over the channel, the gaps and the
                       margins, with more added until every logic cell lies within 120 um of an
                       island
=====  ==============  ==========================================================================

The revision spares of the top (section 9.4) belong to no island, and no change takes them for logic.

9.2 Making a change
-------------------

A change uses the islands in the steps below. The procedures of the ECO library carry out each step on the
routed database (Functional ECO procedures of a routed layout, sections 2 and 3).

1. Find the cells and nets that the change touches by the RTL's register and port names, and the spares by
   their names.
2. Take the cells of the island nearest to the logic that the change touches, and those of the next nearest
   island where one is not enough. For a change of the host registers the host islands come first.
3. Take each input that the change uses off ``spare_<island>_lo`` and connect it to its new net. A constant
   1 comes from the island's ``tiehi``, and the unused inputs stay tied low. A spare flop's CLK is
   connected to a clock net of its domain like any other input, and its SI and SE stay tied low, so that it
   stays off the scan chains.
4. Route the new branches alone, each from the nearest pin of the net that it joins, with every other wire
   held as it was, and splice their wiring into the changed layout (Functional ECO procedures of a routed
   layout, section 8). Routing the touched nets again as a whole serves only where the upper masks may
   change.
5. Compare every wire with the start layout, and record the touched nets, the nets routed again and every
   neighbour whose wire the router moved.
6. Time the changed paths at every corner, and sign the changed level off again.

A spare is free while every input is on its tie net and every output is open, so a taken spare is never
offered again. A change that needs a cell kind that no island holds, or more cells than the islands nearby
hold, adds cells in runs of fill and changes the base layers (Functional ECO procedures of a routed layout,
section 5).

9.3 Size of a change
--------------------

The change of release 1.2 serves as the worked example of size. It added STATUS[4] (reset seen) and the ID
0x54464D02 with one scan register and 15 gates. In release 1.3 it is part of the RTL, so it is a measure of
the islands and not a change to be made. It is compared below with one island and with the four host
islands.

==========================  ==================  ==========  =================
Item                        Release 1.2 change  One island  Four host islands
==========================  ==================  ==========  =================
Scan flops                  1                   2           8
Gates                       15                  18          72
Two-input gate equivalents  about 34            about 24    about 96
==========================  ==================  ==========  =================

The change takes more than one island and fits the host islands: on the release layout it takes 26 spares
from three of them and no grid island. The release record of release 1.3 (Release 1.3: spare cells and
re-closure, section 6) maps it onto them cell by cell.

9.4 Revision byte
-----------------

The revision byte of ID (Interface, section 5.2) is drawn from eight tie cells in the fabric side of the
host interface, one a bit, named ``u_host_if/u_fabric.u_revision/_NN_``. Beside each stands the opposite
tie, ``spare_rev<b>_tiehi`` or ``spare_rev<b>_tielo``, 0.16 to 0.8 um away, with its output open. Both
cells of a pair are fixed, and they and the bit's net carry dont_touch. ``tfm_top.revision.csv`` of the
hand-off names each pair with the bit, the value that the layout gives it, the cell that drives it, both
cells with their places, and their distance (Enzara-TFM hand-off views, section 4).

A new revision byte is set as follows.

1. Find each bit whose value changes in the revision table.
2. Move the net of each such bit from its tie to the spare beside it, on M1 and M2. The tie stays in place
   with its output open.
3. Set ``ID_REVISION`` in ``host_fabric``, which gives the wrapper its ``VALUE``, and the ID that the
   testbench requires to the new byte, so that the equivalence check and the testbench agree with the
   layout.

On release 1.3's layout, revision 0x03 changed bit 0 alone, whose net moved from its TIELOx1 to
``spare_rev0_tiehi``, and the revision table of the changed layout showed ``spare`` as the driver of bit 0.
Release 1.5 synthesises 0x03, so its table shows ``tie`` for every bit.

9.5 Change of release 1.4
-------------------------

Release 1.4 added STATUS[5] (fabric reset seen) and moved ID to 0x54464D03 on release 1.3's routed top, in
M1 to M4 and V1 to V3 alone. It took seven spares of island ``h3`` (a scan flop, AND4, AND2, NOR2, OR2,
INV and AO21) and moved bit 0 of the revision byte to ``spare_rev0_tiehi``. The procedure runs as ``make
r03-gds`` at commit 6ebe880, in the steps below. Release 1.5 holds the change in its RTL, so its top no
longer takes these spares. The times are those of run ``top M1``, the release build, with 8
threads.

====  ==================================================================  ==========================
Step  Work                                                                Time
====  ==================================================================  ==========================
1     start DEF, netlist, parasitics and GDS compared with release 1.3's  under 1 minute
      hand-off
2     spares joined to their nets, branches routed on M2 to M4 with       4 rounds, 1.4 minutes in
      every other wire held, markers read, wiring spliced                 all
3     route check, extraction and timing of the whole changed top         under 1 minute
4     GDS merge and pictures                                              under 1 minute
5     mask list against release 1.3's GDS (``make handoff-r03``)          about 9 minutes
====  ==================================================================  ==========================

A branch that ends beside a held wire can break an end-of-line rule that the router cannot mend without
moving that wire, and a pin can offer no access point between held wires. Such a branch takes the next
nearest pin of its net in the next round. Four of the ten branches to base nets moved so, three of them
twice, and the fourth round routed clean. The spare flop's CLK joins the
leaf ``clknet_leaf_1_fabric_clk`` by a branch on M1 to M4 from the pin access of the nearest sink, 0.47 um
away. This is an exception to the top's clock layers (M4 to M7), because V4 and above stay as released.
The masks that differ from release 1.3 are M1, V1, M2, V2, M3, V3 and M4, and every other layer of the
GDS is unchanged. The record of the change gives each spare, net, slack and check (Release 1.4: STATUS[5]
by a metal-only change).

10 Known limits
===============

The limits below are part of the design and are not faults.

===  =======================================================  ==============================================
No.  Limit                                                    Effect
===  =======================================================  ==============================================
1    Rows take 256 cycles only with ``LANES`` = 4             each four-bin word takes ceil(4 / ``LANES``)
                                                              cycles, so a row takes 512 cycles with 2 or
                                                              3 lanes
2    Macro timing views are typical only                      timing through the macros, the slice's
                                                              minimum period and the macro power are
                                                              estimates
3    Pass-through partners must wait four ``pass_clk`` edges  a word or credit sent earlier can be lost
     after ``pass_rst_n`` rises
4    During a reset every transfer answers ERROR, and in      the host sees ERROR on every transfer until
     release 1.3 STATUS[4] does not tell which reset set it   the queue reopens (section 6.2, step 5), which
                                                              at the clocks of the Specification, section
                                                              3.1, is within 10 ``fabric_clk`` cycles after
                                                              the later of the core and fabric resets rises,
                                                              and then STATUS[4] = 1 until it writes 1 to
                                                              clear it. From release 1.4 STATUS[5] tells a
                                                              fabric reset from a core reset alone
                                                              (Interface, section 5.3). After the host has
                                                              cleared both bits, STATUS[4] = 1 with
                                                              STATUS[5] = 0 shows a core reset alone, and
                                                              STATUS[5] = 1 a fabric reset
5    Either reset clears the fabric copies of the setup       setup reads 0 and STATUS[4] reads 1 until the
     registers but not the slices' own                        host writes them, while the slices keep and
                                                              use their values. Release 1.1 has no STATUS[4]
                                                              and reads it as 0
6    SRAMs are not cleared by any reset                       twiddles and tables must be loaded after
                                                              power-up, 24,576 writes for every table of
                                                              every slice or 3,072 through TABLE_ALL
7    A packet without ``ascan_tlast``                         discarded until a core reset
8    Long image back-pressure                                 the engine stalls and then holds the A-scan
                                                              stream at a packet boundary
9    A write answered OKAY shortly before a core or fabric    may be discarded with the host queue
     reset
10   One SPEF a level serves every corner                     the platform's extraction rules have one
                                                              process model, so parasitics do not follow
                                                              the corner
11   Each radix-2 stage halves its result, 1/256 over time    with echoes of about 12 bits the initial state
     and 1/64 over element                                    is only a few tens of LSB, so rounding noise is
                                                              a large share of a weak image
12   The timing views cover ``func`` only                     shift timing is taken from the netlists, the
                                                              SPEF and the ``shift`` SDC
13   The top's spare islands reach only as far as its grid    a top cell can stand up to 88 um from the
     boxes                                                    nearest island, against 26.1 um in the slice,
                                                              so a change at the top can need long wires or
                                                              cells from more than one island. Reaching
                                                              every top cell within 30 um would take about
                                                              100 islands, 5% of the top's logic
===  =======================================================  ==============================================
