===============================
Enzara-TFM integration notes
===============================

1 Design
========

Enzara-TFM is delivered as one hard block, ``tfm_top``, with its eight ``tfm_slice`` partitions placed
inside it. The die is a 2:1 rectangle, estimated at 781.8 x 390.9 um until the first synthesis fixes the
outline (Specification, section 8.5). The block has an A-scan stream on its west edge, an image stream on
its east edge, an AHB-Lite slave on its north edge and a raw-capture pass-through from west to east. Its
ports are specified in the Interface document.

2 Hand-off views
================

The Makefile builds the views below from a clean checkout, for the slice and for the top. The slice views
serve the top's own run and are delivered so that the hierarchy can be timed flat.

========  ==========  ======================================  ==============================================
View      Levels      Corners or modes                        Content
========  ==========  ======================================  ==============================================
GDS       slice, top                                          layout, the top with the slices merged in
LEF       slice, top                                          abstract with pins, supply pins and blockages
Liberty   slice, top  slow (SS, 0.63 V, 100 C) and fast (FF)  timing views, including each level's clock
                                                              insertion delay
Netlist   slice, top                                          routed Verilog netlist with scan stitched
SPEF      slice, top  slow and fast                           parasitics of the routed netlist
SDC       slice, top  ``func`` and ``shift``                  constraints of each mode
Bank map  slice                                               every logical buffer with its macro instances,
                                                              hierarchical names, placement and orientation
========  ==========  ======================================  ==============================================

The macro views of the platform are typical only. Timing that depends on them carries a 10% derate and
remains an estimate. No view names the withdrawn ``fakeram_256x128`` macro, and the project's check fails
the build if one does (Specification, section 13).

3 Clocks and resets
===================

The block has three clocks, asynchronous to each other, which need no phase relation at the boundary. They
are listed below with their pins.

==============  ==================  ===========================  ====================================
Clock           Period              Pin edge                     Notes
==============  ==================  ===========================  ====================================
``core_clk``    714 ps (1.4 GHz)    south, below the middle gap  tree built inside the block from the
                                                                 channel centre
``fabric_clk``  3.333 ns (300 MHz)  north                        AHB-Lite bus clock
``pass_clk``    2.5 ns (400 MHz)    west                         clocks both ends of the pass-through
==============  ==================  ===========================  ====================================

In ``shift`` every clock runs at 10 ns and ``scan_en`` is 1. The port delays that the block was built to are
given in the Specification, section 10.2.

Each reset is active low, may be asserted and released at any time and is synchronised inside the block. The
minimum low times are 26.7 ns for ``core_rst_n`` and ``fabric_rst_n`` and 10 ns for ``pass_rst_n``. The chip
must wire the resets as below.

================  =====================================================================================
Reset             Must also reset
================  =====================================================================================
``core_rst_n``    the A-scan source and the image sink, because a row cut by the reset is not continued
``fabric_rst_n``  nothing else. It is normally the reset of the AHB-Lite bus
``pass_rst_n``    the credit state of the front end and of the recording DMA
================  =====================================================================================

After any reset the host reloads the setup registers and, after power-up, the twiddle and rotation tables,
which no reset clears (Interface, section 5.5).

4 Pass-through
==============

The raw-capture path passes through exactly two ``pass_clk`` register stages each way, stage one at the west
margin and stage two at the east margin for the data, and the reverse for the credit. Words and credits
arrive two cycles after they are sent, with no flow control inside the block, so the front end's credit
count must cover four more cycles of round trip. The front end and the recording DMA must hold valid and
credit at 0 until the fourth ``pass_clk`` edge after ``pass_rst_n`` rises. Words and credits in flight when
``pass_rst_n`` is asserted are discarded at both ends together (Interface, section 6).

5 Power
=======

The block has one supply, VDD and VSS, with its pins on the M9 straps of the top grid. Its supply bump plan
is an array of points on the M9 straps at a 50 um pitch, one for VDD and one for VSS, which on the estimated
die gives 128 VDD and 120 VSS points (Specification, section 9). The static IR drop of 3% a rail is analysed
with ideal sources at those points, so the package and bumps must deliver the supply there, and their own
drop lies outside that budget. The macros take 208 mW in all (1.5 mW for each 256x64 macro and 1.0 mW for
each other one), and the cell power follows from the workload run's activity.

6 Scan
======

Scan is mux-D, with ``scan_en`` shared by every chain. Each chain holds at most 1,000 flops of one clock
domain, and ``SCAN_CHAINS_TOP`` chains run from ``scan_in`` to ``scan_out``, each bit its own chain. The
count is 105. Ports 0 to 95 carry the 12 chains of each slice (slice s on ports 12s to 12s + 11), and ports
96 to 104 carry the top's own chains, 6 of ``core_clk``, 1 of ``fabric_clk`` and 2 of ``pass_clk``. Every
chain inverts the data once per flop, so a chain of odd length returns it inverted.
Shift runs at 100 MHz with 3.0 ns of input and output delay. The macros are not on the chains, and the block
has no memory BIST.

7 Known limits
==============

The limits below are part of the design and are not faults.

===  =======================================================  ==============================================
No.  Limit                                                    Effect
===  =======================================================  ==============================================
1    Rows take 256 cycles only with ``LANES`` = 4             smaller builds run proportionally slower
2    Macro timing views are typical only                      timing through the macros is an estimate
3    Pass-through partners must wait four ``pass_clk`` edges  a word or credit sent earlier can be lost
     after ``pass_rst_n`` rises
4    STATUS[4] cannot be read as 1                            every transfer answers ERROR while the core is
                                                              in reset, and the ERROR itself tells the host
5    Either reset clears the fabric copies of the setup       setup reads 0 until the host writes it again,
     registers but not the slices' own                        while the slices keep and use their values
6    SRAMs are not cleared by any reset                       twiddles and tables must be loaded after
                                                              power-up, 24,576 writes for every table of
                                                              every slice or 3,072 through TABLE_ALL
7    A packet without ``ascan_tlast``                         discarded until a core reset
8    Long image back-pressure                                 the engine stalls and then holds the A-scan
                                                              stream at a packet boundary
9    A write answered OKAY shortly before a core or fabric    may be discarded with the host queue
     reset
10   Outline, instance counts and scan chain count            estimates or planned values until the first
                                                              synthesis, fixed at RTL freeze
11   Each radix-2 stage halves its result, 1/512 over time    with echoes of about 12 bits the initial state
     and 1/64 over element                                    is only a few tens of LSB, so rounding noise is
                                                              a large share of a weak image
===  =======================================================  ==============================================
