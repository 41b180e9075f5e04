=========================
Enzara-TFM specification
=========================

1 Design
========

Enzara-TFM is the wavenumber-domain total focusing method (TFM) imaging engine of a portable immersion
phased-array flaw detector. Per shot it takes 64 elements by 512 real 16-bit samples and produces up to 512
depth rows of 64 complex pixels, through up to three layers (water, wedge and part). The block is built on
ASAP7 with a 1.4 GHz core clock, as eight identical hardened slices (``tfm_slice``) under one top
(``tfm_top``).

A-scans arrive on a 256-bit AXI4-Stream. The top gathers one sample of all 64 elements at a time and deals
it to the eight slices, each of which owns eight elements in time. A slice transforms its elements over
time, trades bins with the other slices through the top's 8x8 corner-turn crossbar so that it owns 16 of the
128 processed frequencies, and transforms those over element. It then steps every bin down in depth, one row
at a time, multiplying it by the rotation factor of the row's layer. The products are summed over frequency
and inverse-transformed over wavenumber into a partial row. The top adds the eight partial rows in lockstep
and sends complex image rows on a 64-bit AXI4-Stream. An AHB-Lite slave on the fabric clock writes the
setup, the twiddle table and the rotation tables. The instrument's 512-bit raw-capture path crosses the die
on its own clock through two register stages each way.

This release is rebanked for a memory release that withdraws the 256x128 single-port macro. Every 128-bit
word of four lanes is now held in two 256x64 macros, a low macro for lanes 0 and 1 and a high macro for
lanes 2 and 3, each with its own address and control registers at its pins.

Both levels carry islands of spare cells, so that a later change of the logic can be made in the metal
layers alone. The revision byte of the ID register is drawn from tie cells that such a change can swap
(sections 8.6 and 8.7).

The sizing parameter ``LANES`` is the number of rotation lanes of a slice. Each lane rotates one bin a
cycle, and each four-bin word takes ceil(4 / ``LANES``) cycles, so a depth row takes 256 cycles with 4 lanes
and 512 with 2 or 3. The design uses 4 lanes, which gives 131,072 cycles for a 512-row shot. The RTL accepts
2 to 4 lanes, and only 4 meets the throughput target.

2 Levels and sizes
==================

The two levels are listed below. Planned instance counts include scan, clock tree, hold and repair cells
as placed, and leave out spare cells, taps, fill, decap and macros. The last column gives that count as
routed, from the routed databases of release 1.1 (runs ``slice F3`` and ``top F3``, commit e33ffd1).

=====  =============  ======  ==================  ===============  ===============
Level  Module         Copies  Planned instances   Macros           Logic as routed
=====  =============  ======  ==================  ===============  ===============
Slice  ``tfm_slice``  8       36,000 (estimate)   18               50,057
Top    ``tfm_top``    1       25,000 (estimate)   none of its own  43,272
Chip   both levels    1       313,000 (estimate)  144              443,728
=====  =============  ======  ==================  ===============  ===============

The instances placed over the die are counted by kind below, by ``make size`` from the final DEF of each
level. Logic is every instance but spare cells, taps, fill, decap and macros. The layouts of release 1.1
counted here hold no spare cells.

==============  ======  =======  =========  ============  ==========  ===========  ======  ==============  ======  =========
Part            Copies  Logic    Registers  Hold buffers  Clock tree  Other logic  Taps    Fill and decap  Macros  Placed
==============  ======  =======  =========  ============  ==========  ===========  ======  ==============  ======  =========
Slice, one      1       50,057   8,692      813           536         40,016       5,021   70,059          18      125,155
Slices, all     8       400,456  69,536     6,504         4,288       320,128      40,168  560,472         144     1,001,240
Top, own cells  1       43,272   7,693      3,625         474         31,480       11,390  283,009         0       337,671
Die             1       443,728  77,229     10,129        4,762       351,608      51,558  843,481         144     1,338,911
==============  ======  =======  =========  ============  ==========  ===========  ======  ==============  ======  =========

The logic is 1.42 times the plan over the die, 1.39 times in a slice and 1.73 times in the top. Nothing was
padded or cut to come near the estimates, and ``LANES`` stays at 4, the only value that meets 256 cycles a
row. The slice is larger than planned mainly through its sixteen real 16x16 multipliers, split over pipeline
stages for the 714 ps clock, and the row transform's complex multiplier (about 36,000 cells in the depth
unit at the first synthesis). The top is larger mainly through repair buffers on the wires that cross the
die between the margins, the channel and the slice pins, and through its 3,625 hold buffers, chiefly at the
pass-through inputs, the row reduction and the A-scan receiver, whose port paths take the derate of deep
clock trees. Release 1.0 held 3,814 hold buffers in each slice and 11,354 at the top (52,973 and 50,710
logic instances); the record Hold and clock-latency recovery gives the causes and fixes. Fill and decap
cells are 63% of the placed instances, because the flow fills every free site of the rows.

Spare cells (section 8.6) are counted apart from logic, because they are neither planned instances nor
logic added to reach a size, and ``make size`` gives them a column of their own. From release 1.3 on, a
slice holds 594 and the top 514, of which 8 are the revision spares.

Each slice holds the macros below. Sizes are those of the platform's abstracts.

======================  ==================  =====  =============  ==========
Macro                   Wrapper             Count  Size (um)      Area (um2)
======================  ==================  =====  =============  ==========
``fakeram_256x64``      ``sram_256x64``     16     16.72 x 42.00  11,235.8
``fakeregfile_128x64``  ``regfile_128x64``  1      8.36 x 33.60   280.9
``fakeram7_256x32``     ``sram_256x32``     1      8.36 x 42.00   351.1
Slice total                                 18                    11,867.9
======================  ==================  =====  =============  ==========

SLVT cells are at most 35% of all instances, counted over both levels.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The three clocks below are asynchronous to each other. Their names are the port names and the SDC clock
names at both levels.

==============  ==================  =================  ================  ==================================
Clock           Period              Setup uncertainty  Hold uncertainty  Drives
==============  ==================  =================  ================  ==================================
``core_clk``    714 ps (1.4 GHz)    21 ps              8 ps              slices, A-scan and image streams,
                                                                         crossbar, reduction, core side of
                                                                         the host queue
``fabric_clk``  3.333 ns (300 MHz)  100 ps             8 ps              AHB-Lite slave, fabric side of the
                                                                         host queue
``pass_clk``    2.5 ns (400 MHz)    75 ps              8 ps              the four pass-through register
                                                                         stages
==============  ==================  =================  ================  ==================================

The crossings of section 10.5 need 15 ``core_clk`` cycles to last longer than two ``fabric_clk`` cycles.
Clock ratios that do not meet this are not supported. Every slower ``core_clk`` is supported, and figures
whose paths count cycles of both clocks are given in both or name the clocks at which they hold.

``core_clk`` enters on the south edge below the middle gap, and its tree is built from the centre of the
channel. Each slice carries its own tree, and its timing views carry that tree's insertion delay. The top
clocks every slice's ``core_clk`` pin early by that delay, so the slice's registers run on the top's clock
phase. Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``.

3.2 Resets
----------

Each domain has its own active-low reset port. The raw reset passes a two-flop synchroniser (``reset_sync``)
in its own domain and is then used synchronously, because the ASAP7 scan flops have no asynchronous reset.
The synchronised core reset reaches all eight slices through pipelines of equal depth, as the slice port
``core_rst_n``. The core and fabric resets are also synchronised into the other domain of the host queue. A
reset may be asserted at any time, alone or with the others, and the resets may be released in any order.

The table below gives what each reset does when it is asserted alone, and its minimum low time. SRAM
contents (state, tables, twiddles) and the setup registers in the slices are cleared by no reset. The fabric
copies of the setup registers read 0 after either reset, so the host writes the setup again after any reset.
Either reset also sets STATUS[4] (reset seen), which tells the host so (Interface, section 5.3). From release
1.4 the fabric reset also sets STATUS[5] (fabric reset seen), which the core reset leaves unchanged, so the
host can tell a core reset alone from a fabric reset.

================  ==========================  ====================================  ==================================
Reset             Minimum low time            Clears                                Keeps
================  ==========================  ====================================  ==================================
``core_rst_n``    8 ``fabric_clk`` cycles     the shot state of every slice,        the setup registers and slice
                  (26.7 ns), and at least 6   ``ascan_rx`` framing and its applied  index in the slices, memory
                  ``core_clk`` cycles plus 4  enable, ``shot_ctrl``, the crossbar,  contents, and STATUS[5]
                  ``fabric_clk`` cycles       ``row_reduce``, the image FIFO, both
                                              sides of the host queue, the held
                                              table half, STATUS[2] and STATUS[3],
                                              and the fabric copies of CTRL and
                                              the setup registers. Sets STATUS[4]
``fabric_rst_n``  8 ``fabric_clk`` cycles     the AHB-Lite slave, the fabric        the setup registers in the slices,
                  (26.7 ns), and at least 4   copies of CTRL and the setup          STATUS[2] and STATUS[3], and
                  ``core_clk`` cycles plus 3  registers, the held table half, both  memory contents. A shot in flight
                  ``fabric_clk`` cycles       sides of the host queue, and the      completes and its rows are sent
                                              enable applied by ``ascan_rx``. Sets
                                              STATUS[4] and STATUS[5]
``pass_rst_n``    4 ``pass_clk`` cycles       the four pass-through stages, so      everything else
                  (10 ns)                     valid and credit are 0
================  ==========================  ====================================  ==================================

The core reset must last until the fabric side of the host queue has seen it and closed the queue. Otherwise a
transfer just after the release meets the state from before the reset, and a write answered OKAY then is
discarded when the queue closes. The reset reaches the host interface through its synchroniser and pipeline
within 6 ``core_clk`` cycles, and the fabric side closes the queue within 4 ``fabric_clk`` cycles after that,
through its own synchroniser. Both counts include a metastable first stage. At the clocks of section 3.1 that
takes 17.6 ns, within the 8 ``fabric_clk`` cycles, and the sum governs for a ``core_clk`` period above 2.22 ns
(43.3 ns at 5 ns).

The fabric reset clears the core's applied enable as well. Otherwise the core could go on starting shots while
the fabric copy of CTRL reads 0, and setup writes would be accepted between those shots. The fabric reset must
therefore last until the core side has seen the queue close, cleared its applied enable and lowered its alive
flag. The fabric side closes the queue within 4 ``fabric_clk`` cycles after the fall, and the core side needs
up to 4 ``core_clk`` cycles more. The fabric side samples the flag again no sooner than 2 ``fabric_clk``
cycles after the release, and one ``fabric_clk`` cycle more keeps that sample clear of the flag's change.
After a shorter reset the queue can reopen, answer OKAY and close again, and a write answered OKAY in that
time is discarded. The sum governs for a ``core_clk`` period above 4.17 ns (30.0 ns at 5 ns).

Writes still in the host queue when the core or fabric reset is asserted are discarded. The core reset is also
the reset of both stream partners, so a row cut by it is not continued. The ports' behaviour during and after
each reset, and with several resets together, is given in the Interface document, section 7.

3.3 Modes
---------

The design has the two modes below.

=========  ==============================  ===========  =================  ==========
Mode       Clocks                          ``scan_en``  Port delays        Use
=========  ==============================  ===========  =================  ==========
``func``   as in section 3.1               0            section 10.2       operation
``shift``  every clock at 10 ns (100 MHz)  1            3.0 ns in and out  scan shift
=========  ==============================  ===========  =================  ==========

4 Data flow of a shot
=====================

A shot passes through the phases below in every slice at once. The slices run in lockstep from one start
pulse, so bins and rows meet at the top in the same cycle.

=================  ===============================================  ========================  ==============
Phase              Work in each slice                               Memories                  Cycles
=================  ===============================================  ========================  ==============
Capture            512 samples of 8 elements, one group of four     A-scan RAM (write)        2,048 at full
                   link words a sample                                                        stream rate
Time transform     8 real 512-point FFTs, each a 256-point complex  A-scan RAM, twiddle RAM   at most 9,500
                   radix-2 FFT and a split step, in place, one
                   butterfly a cycle. 128 processed bins kept from
                   ``start_bin``
Corner turn        8 elements x 16 bins sent to each slice, 64      A-scan RAM (read), load   1,024 plus the
                   elements x 16 frequencies received               buffer (write)            link latency
Element transform  16 radix-2 64-point FFTs over element, in place  load buffer, twiddle RAM  about 3,500
Depth stepping     every bin multiplied by its layer's rotation     ping and pong state       256 a row
                   factor each row and written back                 buffers, layer tables
Row output         sum over frequency, 64-point inverse FFT over    row buffer                one row each
                   wavenumber, partial row to the top                                         256 cycles
=================  ===============================================  ========================  ==============

Each phase waits until its target memory is free. The corner turn waits for a free load buffer, and the
A-scan stream is held at a packet boundary (``ascan_tready`` low) until the A-scan RAM is free again. Depth
stepping of one shot overlaps the preparation of the next two. The table below shows the steady state for
back-to-back 64-row shots, counted from the cycle T in which shot n starts depth stepping. L is the
corner-turn link latency.

=============================  ==========================================  =================================
Work                           Starts                                      Ends
=============================  ==========================================  =================================
Depth stepping of shot n       T                                           T + 16,384
Corner turn of shot n+1        T, when the load buffer is freed            T + 1,024 + L
Element transform of shot n+1  T + 1,024 + L                               about T + 4,600
Capture of shot n+2            T + 1,054, when the A-scan RAM is free      T + 3,102 at full stream rate
Time transform of shot n+2     after its capture                           T + 12,602 at most
Corner turn of shot n+2        T + 16,384                                  T + 17,408 + L
Depth stepping of shot n+1     T + 16,387                                  T + 32,771
=============================  ==========================================  =================================

The A-scan RAM is thus busy for at most 12,602 cycles of each 16,384, and the chain of time transform,
corner turn and element transform takes at most 14,000 cycles. Back-to-back 64-row shots therefore never
wait for it, and shorter shots wait only as long as the chain needs.

The fill of a shot runs from the first accepted A-scan beat to the first image beat. It is derived below for
a shot that finds every slice idle, with the stream at full rate and ``image_tready`` at 1. Each row counts
the cycles of one stage of the RTL pipeline, and the last column gives the clock edges since the edge that
accepts the first beat. The count does not depend on ``start_bin``, the rows or the layers, because the
split step always takes 1,024 steps and the first row leaves the row buffer a fixed 128 cycles after its
last sum. The fill is therefore 15,845 cycles, and the testbench requires exactly this figure.

=====================  ===============================================================  ======  ======
Stage                  Cycles counted                                                   Cycles  Edge
=====================  ===============================================================  ======  ======
A-scan receiver        four beats gathered, link words registered with the fourth       4       4
A-scan links           ``LINK_STAGES`` registers                                        3       7
Slice input register                                                                    1       8
Capture                2,048 link words, one a cycle                                    2,048   2,056
Shot sequencer         state change, then the time transform start                      2       2,058
Time transform         start taken 1, write sequence 10 behind the read sequence,       9,245   11,303
                       8,192 butterflies, 16 gap cycles and 1,024 split steps, done
                       and finish 2
Shot sequencer         corner-turn start                                                2       11,305
Corner turn            start taken 1, RAM read and send registers 5, link latency L of  1,035   12,340
                       5 registers, 1,024 words received
Shot sequencer         element transform start                                          2       12,342
Element transform      start taken 1, write sequence 14 behind, 3,072 butterfly         3,089   15,431
                       cycles, done and finish 2
Shot sequencer         depth stepping start                                             2       15,433
Rotation of row 0      start taken 1, 256 words issued, loop to the product register 5  262     15,695
Frequency sum          lane sum, slot sum, stages 0 and 1, four row-buffer writes       8       15,703
Row output             row summed 1, delay 128, output start, read address, read data   133     15,836
                       and row register 4
Slice output register                                                                   1       15,837
Row reduction          link register and three adder levels                             4       15,841
East margin stage                                                                       1       15,842
Image FIFO             entry written, output register loaded, beat accepted             3       15,845
=====================  ===============================================================  ======  ======

With 2 or 3 lanes the rotation of row 0 takes 256 cycles more, and the fill is 16,101 cycles. With gaps in
the stream the later stages keep their counts, so the first image beat comes 13,798 cycles after the shot's
last beat (14,054 with 2 or 3 lanes).

The A-scan beat order is time-major. Beat b carries sample b / 4 (rounded down) of elements 16 (b mod 4) to
16 (b mod 4) + 15. Slice s owns elements 8s to 8s + 7 and processed frequencies 16s to 16s + 15.
``ascan_rx`` gathers each group of four beats and deals it to all eight 32-bit links in the same four
cycles, so every slice completes its capture in the same cycle whatever the gaps in the stream.

5 Slice
=======

5.1 Units
---------

The slice is one clock domain, and every port is registered at its boundary, input and output. It is built
from the units below, one module a file.

====================  =================  ===================================================================
Module                Instance           Function
====================  =================  ===================================================================
``slice_ctrl``        ``u_ctrl``         shot sequencer, buffer roles, start and ready handshake, status
``ascan_capture``     ``u_capture``      assembles sample pairs into complex words and writes the A-scan RAM
``fft_engine``        ``u_fft``          memory-based radix-2 butterfly unit for the time and element
                                         transforms, with split step and band select
``corner_turn_port``  ``u_corner_turn``  sends bins in the crossbar schedule and assembles received words
                                         into whole load-buffer words
``cfg_port``          ``u_cfg``          setup registers, table and twiddle writes from the configuration
                                         bus
``depth_unit``        ``u_depth``        depth stepping and row output, with the state, table and row-buffer
                                         macros
====================  =================  ===================================================================

Inside ``depth_unit`` the work is split as follows.

===================  =========  ============================================================================
Module               Copies     Function
===================  =========  ============================================================================
``rotation_lane``    ``LANES``  one bin a cycle, complex multiply by the rotation factor, round, saturate,
                                write back
``freq_sum``         1          adds the lanes, accumulates four words into one wavenumber value, applies
                                the first two row-transform stages
``row_transform``    1          two radix-4 passes of the 64-point inverse FFT in the row buffer and the
                                output reads
``row_end_regs``     2          the row-end register set (section 5.5), one half beside each lane pair
``state_banks``      1          the six state macros with their address, select and write-data registers
``table_banks``      1          the six table macros with their address and write-data registers
``depth_sequencer``  1          row and address counters, layer from row number, stall
===================  =========  ============================================================================

The three state buffers A, B and C rotate their roles by one each shot. The load buffer, built by the corner
turn and the element transform, becomes the ping buffer of its shot. The ping buffer of the previous shot
becomes the pong buffer, and its pong buffer becomes the next load buffer. Because the last row of a shot
writes nothing back, both buffers of a finished shot are free as soon as its last row has been read.

5.2 Memories
------------

The memories of one slice are listed below. The wrappers hold no registers. The address, control and
write-data registers of each macro are placed at its pins, and read data is registered in the cycle after
the read, because the macro's clock-to-output is 218 ps.

==================  ======================  =====  =========================================================
Wrapper             Macro                   Count  Use
==================  ======================  =====  =========================================================
``sram_256x64``     ``fakeram_256x64``      6      state buffers A, B and C, low and high halves
``sram_256x64``     ``fakeram_256x64``      6      rotation tables of layers 0, 1 and 2, low and high halves
``sram_256x64``     ``fakeram_256x64``      4      A-scan RAM, two elements a macro, in place through the
                                                   time transform
``regfile_128x64``  ``fakeregfile_128x64``  1      row buffer, one read and one write port, two halves of 64
                                                   partial sums
``sram_256x32``     ``fakeram7_256x32``     1      twiddle table for the time and element transforms
==================  ======================  =====  =========================================================

The macros read synchronously. Read data is valid after the clock edge at which ``ce_in`` is 1 and ``we_in``
is 0 and is held until the next read. A write replaces the whole word, because the 256x64 macros have no
write mask, so every producer (capture, corner-turn receive, host table writes) assembles complete words
first. No read-during-write forwarding is relied upon.

5.3 Bank map
------------

The bank map below gives every logical buffer with its macro instances. Paths are relative to one slice
instance (``u_slice_0`` to ``u_slice_7`` in the top) and follow the RTL hierarchy. Each wrapper instance
holds its macro as ``u_macro``. The routed netlist and the layout are flat inside the slice and join the
same names with dots (``u_depth.u_state_banks.u_state_a_lo.u_macro``). The bank map of the hand-off
(``bank_map.csv``, written by ``flow/bank_map.py`` from the final layouts) lists every macro of every slice
with its contents, address and word layout, place and orientation.

====================  ======================  ================================================  ======================
Buffer                Holds                   Instance                                          Macro
====================  ======================  ================================================  ======================
State A, low          lanes 0 and 1           ``u_depth/u_state_banks/u_state_a_lo/u_macro``    ``fakeram_256x64``
State A, high         lanes 2 and 3           ``u_depth/u_state_banks/u_state_a_hi/u_macro``    ``fakeram_256x64``
State B, low          lanes 0 and 1           ``u_depth/u_state_banks/u_state_b_lo/u_macro``    ``fakeram_256x64``
State B, high         lanes 2 and 3           ``u_depth/u_state_banks/u_state_b_hi/u_macro``    ``fakeram_256x64``
State C, low          lanes 0 and 1           ``u_depth/u_state_banks/u_state_c_lo/u_macro``    ``fakeram_256x64``
State C, high         lanes 2 and 3           ``u_depth/u_state_banks/u_state_c_hi/u_macro``    ``fakeram_256x64``
Table, layer 0, low   lanes 0 and 1           ``u_depth/u_table_banks/u_table0_lo/u_macro``     ``fakeram_256x64``
Table, layer 0, high  lanes 2 and 3           ``u_depth/u_table_banks/u_table0_hi/u_macro``     ``fakeram_256x64``
Table, layer 1, low   lanes 0 and 1           ``u_depth/u_table_banks/u_table1_lo/u_macro``     ``fakeram_256x64``
Table, layer 1, high  lanes 2 and 3           ``u_depth/u_table_banks/u_table1_hi/u_macro``     ``fakeram_256x64``
Table, layer 2, low   lanes 0 and 1           ``u_depth/u_table_banks/u_table2_lo/u_macro``     ``fakeram_256x64``
Table, layer 2, high  lanes 2 and 3           ``u_depth/u_table_banks/u_table2_hi/u_macro``     ``fakeram_256x64``
A-scan RAM 0          elements 8s and 8s+1    ``u_ascan0/u_macro``                              ``fakeram_256x64``
A-scan RAM 1          elements 8s+2 and 8s+3  ``u_ascan1/u_macro``                              ``fakeram_256x64``
A-scan RAM 2          elements 8s+4 and 8s+5  ``u_ascan2/u_macro``                              ``fakeram_256x64``
A-scan RAM 3          elements 8s+6 and 8s+7  ``u_ascan3/u_macro``                              ``fakeram_256x64``
Row buffer            2 x 64 partial sums     ``u_depth/u_row_transform/u_row_buffer/u_macro``  ``fakeregfile_128x64``
Twiddle table         W(0) to W(255)          ``u_twiddle/u_macro``                             ``fakeram7_256x32``
====================  ======================  ================================================  ======================

5.4 Word layouts
----------------

A complex 16-bit value is stored as Q in bits 31:16 and I in bits 15:0, two's complement. The words of each
buffer are laid out as below. In the state and table buffers q is the wavenumber slot (0 to 63), g the word
of the slot (0 to 3) and fl the local frequency (0 to 15), with fl = 4g + lane.

=====================  ===============================  ====================  =============================
Buffer                 Address                          Bits 63:32            Bits 31:0
=====================  ===============================  ====================  =============================
State, low macro       4q + g                           lane 1 (fl = 4g + 1)  lane 0 (fl = 4g)
State, high macro      4q + g                           lane 3 (fl = 4g + 3)  lane 2 (fl = 4g + 2)
Table, low and high    4q + g, host index i = 16q + fl  lane 1 or 3           lane 0 or 2
A-scan RAM w           point index of the 256-point     element 8s + 2w + 1   element 8s + 2w
                       transform
Row buffer             64h + n, h = row parity, n =     Q, 32 bits            I, 32 bits
                       slot or pixel
Twiddle, 32-bit words  entry k                          none                  W(k), sine part in bits 31:16
                                                                              and cosine part in bits 15:0
=====================  ===============================  ====================  =============================

At capture, A-scan address m holds the packed point z[m], with sample 2m as I and sample 2m + 1 as Q. The
time transform leaves its result in bit-reversed order and the split step keeps the 128 processed bins of
each element in the same macro for the corner turn. The element transform leaves the slots in bit-reversed
wavenumber order (slot q holds wavenumber bitrev6(q)), which is the input order of the decimation-in-time
row transform.

5.5 Rotation loop
-----------------

The rotation loop is the critical structure of the slice. Each cycle, one 128-bit word (four bins) is read
from the row's read buffer and from the table of the row's layer, rotated by the four lanes and written to
the other buffer. The loop takes at most 8 cycles from read address to write-back, planned as below.

=======  =================================================================================================
Cycle    Stage
=======  =================================================================================================
0        address register at the state and table macros, low and high
1        macro read, then at most four gates of bank and layer select into the rotator input register. The
         bank select has four inputs, the three state buffers and the row-end register set
2 and 3  complex multiply, partial products and reduction
4        final add, round and saturate into the product register, which also feeds ``freq_sum``
5        write-data register at the macros of the write buffer
6        macro write
=======  =================================================================================================

Row r reads addresses 0 to 255 in order and writes each word back six cycles after its read. Row r + 1
starts 256 cycles after row r and reads the buffer that row r writes, so the write-backs of addresses 250 to
255 would fall on cycles in which that buffer's single port is reading. Those six words are therefore held
in the row-end register set, six 128-bit registers, and row r + 1 reads them there at its addresses 250 to
255 through the fourth bank-select input. The register set holds as many words as the loop latency, and the
loop never exceeds 8 cycles. Each row uses the buffers as below.

====================  ====================  ====================  ==================  ====================
Row                   Reads addresses 0 to  Reads addresses 250   Writes addresses 0  Writes addresses 250
                      249                   to 255                to 249              to 255
====================  ====================  ====================  ==================  ====================
0                     ping buffer           ping buffer           pong buffer         row-end register set
odd rows              pong buffer           row-end register set  ping buffer         row-end register set
even rows from 2 on   ping buffer           row-end register set  pong buffer         row-end register set
last row of the shot  as above              as above              nothing             nothing
====================  ====================  ====================  ==================  ====================

A row-end register is read at cycle 1 of address 250 + k and rewritten by the same row's write-back of that
address six cycles later, so the read always sees the previous row's word. Every row reads all 256 words of
its layer's table. The layer of row r is 0 below ``layer1_row``, 1 below ``layer2_row`` and 2 otherwise.

5.6 Row buffer schedule
-----------------------

The 64-point inverse transform of each row runs in the 1R1W row buffer. Its first two radix-2 stages have
factors of 1 and j only, and ``freq_sum`` applies them to each group of four adjacent slots before the
write. The remaining four stages run in place as two radix-4 passes, and a final read gives the pixels in
natural order. Row r accumulates into half r mod 2 while row r - 1 is transformed and read out of the other
half. The port use in one 256-cycle row period is given below.

====================================  =====  =====  ======  ====================================
Access                                Row    Reads  Writes  Slots
====================================  =====  =====  ======  ====================================
Accumulating write from ``freq_sum``  r      0      64      every fourth cycle of the write port
Radix-4 pass 1 (stages 2 and 3)       r - 1  64     64      the other write cycles
Radix-4 pass 2 (stages 4 and 5)       r - 1  64     64      after the last write of pass 1
Output read, pixels 0 to 63           r - 1  64     0       after the last write of pass 2
Total                                        192    192     of 256 on each port
====================================  =====  =====  ======  ====================================

Each radix-4 pass reads four values, forms four results and writes them back to the same addresses. Every
output read of an address must come before the next accumulating write to it, two rows later. With a pass
latency of about five cycles the output reads of row r - 1 end about 15 cycles into the next row period,
well ahead of that row's first write to the same half (estimate). The row transform takes its 64-point
factors from a constant table in logic, because the twiddle RAM serves the next shot's transforms at the
same time.

5.7 Stall
---------

``ctl_stall`` pauses new row reads and row output reads in every slice in the same cycle. Words already read
complete their rotation, write-back and frequency sum, and the passes of the row transform keep running. The
macro read data stays valid until the next read, so nothing is read again when the stall ends. After the
cycle in which ``ctl_stall`` = 1 appears at the slice port, the slice emits at most 4 more ``row_valid``
pixels until ``ctl_stall`` returns to 0.

6 Top
=====

6.1 Units
---------

The top holds the units below, placed along the east-west centre channel between two rows of four slices and
in the west and east margins.

====================  ======================  =========  ==================================================
Module                Instance                Place      Function
====================  ======================  =========  ==================================================
``ascan_rx``          ``u_ascan_rx``          west       AXI4-Stream slave, shot framing, four-beat gather,
                                              margin     eight 32-bit A-scan links with the start pulse
``host_if``           ``u_host_if``           channel    AHB-Lite slave on ``fabric_clk``, in-order queue
                                              centre     to ``core_clk``, configuration bus to the slices,
                                                         status
``shot_ctrl``         ``u_shot_ctrl``         channel    core reset synchroniser, reset and stall pipelines
                                              centre     of equal depth to every slice, ready and busy
                                                         collection
``corner_turn_xbar``  ``u_corner_turn_xbar``  channel    8x8 crossbar of 32-bit links, in phase p slice s
                                              centre     sends to slice (s + p) mod 8
``row_reduce``        ``u_row_reduce``        along the  registers the eight partial rows, then sums them,
                                              channel    facing pairs first, in a pipelined tree of equal
                                                         depth
``image_tx``          ``u_image_tx``          east       row FIFO and AXI4-Stream master, raises the stall
                                              margin
``pass_through``      ``u_pass_through``      west and   two register stages each way on ``pass_clk``
                                              east
                                              margins
``tfm_slice``         ``u_slice_0`` to        two rows   section 5
                      ``u_slice_7``
====================  ======================  =========  ==================================================

``host_if`` takes the revision byte of ID from an instance of the ``revision`` wrapper in its fabric side,
``u_fabric.u_revision`` (section 8.7).

Slices 0 to 3 form the north row and slices 4 to 7 the south row (planned), each from west to east, so
slices s and s+4 face each other across the channel. The north row is placed R0 and the south row MX, so
every slice has its pins on the edge that faces the channel.

6.2 Pipelining
--------------

Every core-clock path of the top has a register at most about 200 um from the next. Paths that must reach
all slices in the same cycle are padded to the depth of the longest path of their group. These groups are
the A-scan links (which also carry ``ctl_start``), ``ctl_stall``, the slice reset, the configuration bus,
the sixteen corner-turn links and the eight row links. The depths follow from the placement. The values
below are those of the RTL parameters and are confirmed by the first top placement.

=============  ==========  =================  ==============================================================
Path           Registers   Parameter          Route and longest length (estimate)
=============  ==========  =================  ==============================================================
A-scan links   3           ``LINK_STAGES``    ``ascan_rx`` to the slice pins, 630 um
Slice control  1           ``SLICE_STAGES``   channel centre to the slice pins (reset, stall, configuration)
                                              and status back, 280 um
Margins        1           ``MARGIN_STAGES``  channel centre to the west and east margins, 390 um
Corner turn    1 each way  ``CT_STAGES``      slice to crossbar and crossbar to slice, 280 um each way
Row links      6 cycles    derived            slice pins through the link register, three adder levels and
                                              the margin stage to the image FIFO, 630 um
Stall          3 cycles    derived            ``image_tx`` through the margin stage and ``shot_ctrl`` to the
                                              slice pins, 630 um
=============  ==========  =================  ==============================================================

The corner-turn latency L is the same for all 64 routes. The top trusts ``sts_ready`` only after every slice
has shown it for 16 cycles, which is longer than a start takes to reach a slice and its ready to return.

6.3 Image stall
---------------

``image_tx`` holds a FIFO of 16 pixels in front of the image port. When a pixel leaves a slice, 6 cycles
pass before it counts in the FIFO, and a stall decided on the count takes 3 cycles to reach the slice ports,
after which a slice may still send 4 pixels. ``image_tx`` therefore raises ``ctl_stall`` while the FIFO
holds 16 - (6 + 3 + 4) = 3 pixels or more. No pixel is dropped and the pixel order is kept, whatever the
back-pressure on ``image_tready``.

7 Fixed-point arithmetic
========================

The arithmetic is bit-exact with the Reference model, which defines every step, and its section 9 gives the
width of every intermediate value. The formats and rounding of each step are summarised below. Rounding is
round half up, by adding half an LSB and shifting right arithmetically. Saturation clamps to the 16-bit
range.

=================  =====================  =======================  =======================  ===============
Step               Data in                Data out                 Rounding and overflow    Reference model
=================  =====================  =======================  =======================  ===============
Packing            512 real 16-bit        256 complex 16-bit       none                     section 3
                   samples                points
Time FFT           complex 16-bit,        complex 16-bit, scaled   each of 8 stages rounds  section 3
                   twiddle W(2k) Q1.15    by 1/256, bit-reversed   off 1 bit of the sum
                                                                   and 16 bits of the
                                                                   product, saturated
Split step         complex 16-bit,        128 bins from            16 bits rounded off,     section 4
                   twiddle W(k)           ``start_bin``, complex   saturated
                                          16-bit
Corner turn        complex 16-bit         complex 16-bit           none                     section 5
Element FFT        complex 16-bit,        complex 16-bit, scaled   as the time FFT, 6       section 5
                   twiddle W(8k)          by 1/64, slot order      stages
Depth step         complex 16-bit state,  complex 16-bit           15 bits rounded off,     section 6
                   factor Q1.15                                    saturated
Frequency sum      16 complex 16-bit      complex, 20 bits held    exact                    section 7
                   products               in 32
Row stages 0, 1    complex 32-bit         complex 32-bit           exact (factors 1 and j)  section 7
Row stages 2 to 5  complex 32-bit,        complex 32-bit, natural  15 bits rounded off,     section 7
                   constants 16-bit       order                    wraps at 32 bits
Reduction          8 complex 32-bit       complex 32-bit pixel     wraps at 32 bits         section 8
                   partial pixels
=================  =====================  =======================  =======================  ===============

8 Floorplan
===========

8.1 Slice outline
-----------------

The slice height is set by its macro columns. Four 42-um macros, two pin clearances of 0.288 um between
stacked macros and an east-west routing gap of 17.184 um stand in each macro column, so the core is 688 rows
of 0.27 um, H = 185.76 um. About 430 nets cross each inner column between the lanes and column 4. A gap of
13.44 um gave 323 routing tracks for them and global routing overflowed, while gaps of 17.76 and 22.08 um
routed. Abutted macros left the pins at their shared edge no room for a legal M4 wire, hence the clearance.

The core area follows from the first synthesis. With A_cell the standard-cell area and A_macro the macro
area of section 2, the slice starts at 62% utilisation.

    A_core = (A_cell + A_macro) / 0.62, and W = A_core / H, rounded up to a 1.728 um step

The step suits the sites (0.054 um) and the M5 and M7 tracks. The macro columns take 75.24 um of the width,
and the rest is shared by the lanes (a quarter each) and column 4.

8.2 Slice columns
-----------------

A slice of the north row is laid out as below, from west to east. Each macro column holds two macros below
the routing gap and two above it. The orientations turn every macro's pin edge towards its lanes or towards
column 4: the A-scan macros serve only column 4 and face it, and the state and table halves face their
lanes. The slice pins lie on its south edge below column 4, on M5, facing the channel.

======  =======================================================  =============  ============================
Column  Contents, south to north                                 Orientation    Width
======  =======================================================  =============  ============================
1       ``u_table0_lo``, ``u_table1_lo``, gap, ``u_table2_lo``,  MY, pins east  16.72 um
        ``u_state_c_lo``
2       lanes 0 and 1 with their select and address registers                   a quarter of the logic width
3       ``u_ascan0``, ``u_ascan1`` (MY, pins east), gap,         see contents   16.72 um
        ``u_state_a_lo``, ``u_state_b_lo`` (R0, pins west)
4       FFT engine, corner-turn port, frequency sum, row                        the rest
        transform, control, configuration
5       ``u_row_buffer`` under ``u_twiddle``, at the north edge  R0, pins west  8.36 um
6       ``u_ascan2``, ``u_ascan3`` (R0, pins west), gap,         see contents   16.72 um
        ``u_state_a_hi``, ``u_state_b_hi`` (MY, pins east)
7       lanes 2 and 3 with their select and address registers                   a quarter of the logic width
8       ``u_table0_hi``, ``u_table1_hi``, gap, ``u_table2_hi``,  R0, pins west  16.72 um
        ``u_state_c_hi``
======  =======================================================  =============  ============================

Rows stop 1.08 um beside a macro and 0.54 um above and below it. Global placement keeps the gaps of columns
3 and 6 free for wires.

The macros block M1 to M4, and the slice has only M5 above them, running north-south. The lanes therefore
reach column 4 only through the routing gaps in columns 3 and 6. The slice routes on M1 to M5.

8.3 Top outline
---------------

The die is a 2:1 rectangle, fixed at RTL freeze. Two rows of four slices (width W, height H) sit beside an
east-west channel of width c, with gaps g between the slices of a row and margins m at the west and east
ends. The die is 4W + 3g + 2m wide and 2H + c high, and the 2:1 ratio gives the margin.

    m = c + 2H - 2W - 1.5g

The channel is set by what the top needs there and the margins take the rest. Every um of slice width takes
2 um from each margin, so the outline is computed from the first synthesis. If the margins would fall below
what ``ascan_rx``, ``image_tx`` and the pass-through stages need (planned 40 um), the channel is widened
instead. The gaps hold repeaters for wires that cross the slices and are at most 12 um wide.

Rows in the gaps and in narrow margins are under 14 um beside macros, where the stock tap step places no
taps, so the flow inserts their taps itself.

8.4 Routing layers and pins
---------------------------

The top routes on M1 to M7 in the channel, gaps and margins, and crosses the slices on M6 (east-west) and M7
(north-south) only. The pass-through crosses the slices on M6 with repeaters in the gaps. Corner-turn and
row links run on M7 from the slice pins into the channel. M8 and M9 carry power only. The A-scan and
pass-through input pins are on the west edge, the image and pass-through output pins on the east edge, and
the AHB-Lite pins on the north edge above a gap. The Interface document, section 2, gives each port's edge.

8.5 Outline figures
-------------------

The outline below comes from the synthesis of the slice with its scan ports (45,571 cells) and the top's
floorplan script, which reads the slice abstract. Rows are 0.27 um, and slice columns sit on a 0.432 um step.
It is the outline fixed at RTL freeze.

=========================  =============================  ====================================  ===============
Figure                     Rule                           Value                                 Status
=========================  =============================  ====================================  ===============
A_cell, slice cell area    from synthesis                 6,735.5 um2                           measured
A_macro, slice macro area  section 2                      11,867.9 um2                          from abstracts
H, slice height            688 rows, section 8.1          185.760 um                            fixed
W, slice width             (A_cell + A_macro) / 0.62 / H  162.432 um (start 61.65%)             measured
                           on a 1.728 um step
g, gap between slices      at most 12 um                  10.368 um                             fixed
c, channel                 top's needs, about 570 wires   28.080 um                             fixed
m, margin                  c + 2H - 2W - 1.5g             59.184 um                             derived
Die width                  4W + 3g + 2m                   799.200 um                            derived
Die height                 2H + c                         399.600 um                            derived
Die area                   width x height                 319,360 um2                           derived
Slice origins, x           m + k (W + g), k = 0 to 3      59.184, 231.984, 404.784, 577.584 um  derived
Slice origins, y           south row 0, north row H + c   0 and 213.840 um                      derived
=========================  =============================  ====================================  ===============

The channel is the least height from 28 um that keeps the die height on the 0.27 um rows and the margins on
the 0.432 um column step. With W = 162.432 um and H = 185.76 um, 2H + c = 399.6 um and the width is twice
that, 799.2 um.

8.6 Spare cells
---------------

Spare cells are placed at both levels, so that a change of the logic after release can be made in the metal
layers while the base layers stay as released. They stand in islands of 22 LVT cells, in two rows about 5
um wide. Besides its two ties an island holds 20 cells, about 24 two-input gate equivalents. Every spare is
named ``spare_<island>_<role>``, and the cells of an island are listed below by role. Each master carries
the suffix ``_ASAP7_75t_L``.

================  =========================================================================  =====
Kind              Roles and masters                                                          Cells
================  =========================================================================  =====
Ties              ``tielo`` (TIELOx1), ``tiehi`` (TIEHIx1)                                   2
Scan flops        ``sdf0``, ``sdf1`` (SDFHx1)                                                2
Inverters         ``inv0``, ``inv1`` (INVx2)                                                 2
Buffers           ``buf0``, ``buf1`` (BUFx2)                                                 2
Two-input gates   ``nand2a``, ``nand2b`` (NAND2x1), ``nor2a``, ``nor2b`` (NOR2x1), ``xor2``  7
                  (XOR2x1), ``and2`` (AND2x2), ``or2`` (OR2x2)
Larger gates      ``nand3`` (NAND3x1), ``nor3`` (NOR3x1), ``and4`` (AND4x1), ``aoi22``       7
                  (AOI22x1), ``oai22`` (OAI22x1), ``ao21`` (AO21x1), ``oa21`` (OA21x2)
Island                                                                                       22
================  =========================================================================  =====

Every input of an island is on the island's net ``spare_<island>_lo``, which its ``tielo`` drives. This
includes the CLK, D, SI and SE pins of the flops. Every output is open, and the ``tiehi`` drives nothing
until a change needs a constant 1. The gates and ties carry dont_touch. The flops do not, because the clock
tree builder stops at a dont_touch flop. Repair never uses or resizes a spare, and no spare is on a scan
chain or in a clock tree. The scan stitch, the chain reorder, the scan shift builder and the floorplan
checks pass over ``spare_`` instances by name and count them as spares.

The islands are made by ``flow/spares.tcl`` after the first global placement and the scan stitch. They are
legalised with the first detailed placement and then fixed. Their area is taken out of the fill: 72.4 um2
in a slice, 0.9% of its standard-cell area and 0.24% of its core, and 62.1 um2 at the top, 1.0% of its own
cell area. The slice's starting utilisation counts the synthesised netlist and stays at 62%
(section 8.1), and the outline, pins, floorplan, power grid, clocks and constraints are those of release
1.1.

Islands are named by where they stand. The ``g<NN>`` islands lie on a grid over the logic, ``c<N>`` at the
slice's control registers (``u_ctrl``) and ``h<N>`` at the top's host registers (``u_host_if``). Each grid
box that holds at least 50 logic cells (200 at the top) gets one island, at the logic cell nearest to the
box's centroid. Islands are then added until every logic cell lies within 28 um of one in the slice, and
within 120 um at the top. Each added island stands half that distance from the farthest cell toward the
centre of the logic, which keeps it out of the rows of the port registers next to the pins. The top's grid
covers the channel, the margins and the gaps between the slices, where its own logic stands. The islands of
the slice of release 1.3 and of the top of release 1.5 are given below, with the largest distance from a
logic cell to an island on the routed layout.

=====  ===========================  ==================================  ===================  ========  ========
Level  Grid                         Islands                             Cells                Share of  Largest
                                                                                             logic     distance
=====  ===========================  ==================================  ===================  ========  ========
Slice  5 x 4, and added for 28 um   27: 25 grid, 2 at the control       594                  1.2%      26.1 um
                                    registers
Top    9 x 3, boxes of 89 x 133 um  23: 19 grid (15 by count, 4 for    506, and 8 revision  1.5%      88.4 um
                                    reach), 4 at the host registers     spares
=====  ===========================  ==================================  ===================  ========  ========

The top's logic stands in bands up to 800 um long, in the 28 um centre channel, the 10 um gaps and the
margins. Keeping every top cell within 30 um of an island, as in the slice, would take about 100 islands,
5% of the top's logic, against about 20 (1%) in the plan. The top keeps near the plan's count, so its reach
is that of its grid boxes. This is a known limit, and a change at the top can need up to 88 um of wire
between an island and the logic that it changes.

The change of release 1.2, one scan register and 15 gates or about 34 two-input gate equivalents, fits the
host islands, taking 26 spares from three of the four (Integration notes, section 9.3).

``flow/check_spares.py`` holds each placed level to the rules below. It runs inside ``make check-floorplan``
and ``make check-top-floorplan``. ``make test-spares`` requires it to refuse two copies of the placed DEF,
one with a grid island removed and one with an input of an island taken off its tie, before it passes the
layout itself.

=============================================================  ===================  ====================
Rule                                                           Slice                Top
=============================================================  ===================  ====================
Grid islands                                                   20 to 32             15 to 26
Islands at the registers                                       2 (``c1``, ``c2``)   4 (``h1`` to ``h4``)
Cells of every island, by role and master                      as listed above      as listed above
Every input on the island's tie net, every output open         required             required
Spares fixed, on no scan chain and on no clock net             required             required
Spares as a share of the level's logic                         0.6% to 1.6%         0.6% to 1.6%
Largest distance from a logic cell to an island                30 um                120 um
Revision ties with the opposite tie beside them (section 8.7)  none                 8, within 3 um
=============================================================  ===================  ====================

A later change of the logic is made with the ECO procedures of the repository (Functional ECO procedures of
a routed layout, section 2). The Integration notes, section 9, give how such a change uses the islands.

8.7 Revision byte
-----------------

ID reads the code 0x54464D in bits 31:8 and the revision byte in bits 7:0 (Interface, section 5.2). The
revision byte comes from the wrapper ``revision``, whose parameter ``VALUE`` gives its output ``rev[7:0]``.
It is instanced as ``u_revision`` in the fabric side of ``host_if``, with the value 0x02 in release 1.3 and
0x03 from release 1.4. The wrapper is behavioural, so the testbench needs no cell model for it. It is an RTL
change after the freeze, made so that a metal-only change can set the revision (Design review, finding R22).

Synthesis holds the wrapper whole with the ports of its text and gives each constant output a tie cell of
its own (``TOP_WHOLE`` in ``flow/top/top.mk``). Each bit thus has its own TIEHIx1 or TIELOx1, named
``u_host_if/u_fabric.u_revision/_NN_`` after synthesis. The layout places the opposite tie beside each,
0.16 to 0.8 um away, as ``spare_rev<b>_tiehi`` or ``spare_rev<b>_tielo``. The pairs stand next to the host
registers. The ties, their spares and their nets carry dont_touch and are fixed. The pairs of revision 0x03,
as release 1.5 places them, are given below.

==========  =====  =======  ========================
Bit         Value  Tie      Spare beside it
==========  =====  =======  ========================
0           1      TIEHIx1  ``spare_rev0_tielo``
1           1      TIEHIx1  ``spare_rev1_tielo``
2 to 7      0      TIELOx1  ``spare_rev2_tiehi`` to
                            ``spare_rev7_tiehi``
==========  =====  =======  ========================

A metal-only change of the revision moves the net of each changed bit from its tie to the spare beside it,
on M1 and M2, and leaves the tie in place with its output open. The revision spares belong to no island, and
no other change takes them. Release 1.4 set revision 0x03 on the layout of release 1.3, where it changed
bit 0 alone, by moving its net from the TIELOx1 to ``spare_rev0_tiehi``. Release 1.5 synthesises 0x03, so
each bit is driven by the tie of its value.

9 Power grid and IR drop
========================

The static IR drop limit of 3% of the supply on each rail is shared between the levels, because their drops
add. A slice may drop 1.0% from its M5 supply pins to its cells and macros, and the top 2.0% from the supply
bumps to the slice pins and its own cells. The power of each macro is taken as below, and the cell power
comes from the activity of the workload run (section 12).

======================  ==========  =========  ======
Macro                   Power each  Per slice  Die
======================  ==========  =========  ======
``fakeram_256x64``      1.5 mW      24 mW      192 mW
``fakeregfile_128x64``  1.0 mW      1 mW       8 mW
``fakeram7_256x32``     1.0 mW      1 mW       8 mW
Total                               26 mW      208 mW
======================  ==========  =========  ======

The slice grid has M1 and M2 rails along the rows, M4 straps at a 10.8 um pitch between the macros and M5
straps at a 5.4 um pitch over the whole slice, macros included. The macros carry their supply on M4 bars,
which join every M5 strap that crosses them. The M5 straps take 7% of the M5 tracks, the only routing layer
over the macros, and are the slice's supply pins. The top grid has M8 straps (east-west, 1.7 um on a 5.4 um
step) and M9 straps (north-south, 2.0 um on a 6.0 um step) over the whole die. Both are near their density
limit, because each bump feeds a single strap of the thin M9; with M8 on a 10.8 um step the slice pins drop
2.7% to 3.3%. The grid reaches every slice's M5 supply pins through a via stack wherever an M8 strap of the
pin's net crosses the pin, about 1,050 stacks a rail on each slice. Each stack has four cuts on each of V5,
V6 and V7, so that its M6 and M7 pads stay 0.29 um tall, within the 0.64 um that M6 allows across its
direction, and the stacks close about 14% of the M6 tracks over the slices. The top's own rows in the
channel, gaps and margins have M1 and M2 rails and M5 straps, which join the M8 straps in the same way.

The supply bump plan places the top's power sources as an array of points at a 50 um pitch, one array for
VDD and one for VSS. VDD bumps lie in columns at x = 25 + 50i um and VSS bumps at x = 50 + 50i um, each
column with a bump every 50 um from y = 25 um, and each bump feeds the M9 strap of its net nearest to it. On
the die of section 8.5 this gives 128 VDD points and 120 VSS points. The points are written from the final
layout by the project's bump script into the sign-off configuration. The slice analysis feeds the slice at
its M5 supply pins.

The sign-off's drop analysis at the top feeds each slice at one node joined to the middle of each of its pin
shapes, so the slice's whole current runs along its M5 pins to its centre line, and the drop follows the
distance of the nearest stack from that line rather than the number of stacks. It reads 9.8% (VDD) and 9.4%
(VSS) on this grid. The top's drop is therefore judged by the project's own check, which spreads each slice's
131.3 mW evenly along its M5 supply pins and the top's own 18.5 mW along its M5 straps, and holds the bump
points at the supply. It must find at most 2.0% on each rail, and the split adds its figure to the slice's
own drop from the slice's sign-off run.

10 Timing budgets
=================

10.1 Slice ports
----------------

Every slice port is registered at the slice boundary, so no top path ends inside a slice's logic. Of the 714
ps period, the slice keeps at most 30% (214 ps) between a port and its register, and the top has at least
70% (500 ps) between its register and the slice port. The slice's SDC sets input and output delays of 500 ps
on every port except the clock and the scan ports, which carry data in shift mode only and get 50 ps in
``func``. Because the top clocks each slice's clock pin early by the slice's insertion
delay (section 3.1), the split holds at the slow and the fast corner.

10.2 Top ports
--------------

The external delays at the top's ports are given below. They are counted from the mean clock arrival at the
port registers, and every top port is registered next to its pins.

======================  =============================  ==============  ======================
Interface               Ports                          Clock           Input and output delay
======================  =============================  ==============  ======================
A-scan stream           ``ascan_*``                    ``core_clk``    290 ps
Image stream            ``image_*``                    ``core_clk``    360 ps
Pass-through            ``pass_in_*``, ``pass_out_*``  ``pass_clk``    1.1 ns
AHB-Lite                ``ahb_*``                      ``fabric_clk``  1.8 ns
All ports in ``shift``                                 every clock     3.0 ns
======================  =============================  ==============  ======================

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

10.3 Macro read path
--------------------

State and table words must reach the rotator input register in the read cycle through at most four gates of
bank and layer select. The budget at the slow corner (SS, 0.63 V, 100 C) is given below. The macro views are
typical only, so their figures carry a 10% derate and the budget is an estimate.

===============================================================  ===========
Item                                                             Time
===============================================================  ===========
Period less setup uncertainty                                    693 ps
Macro clock to output, 218 ps plus 10%                           240 ps
Left for four gates, about 60 um of wire and the register setup  453 ps
Credit from an early macro clock (section 10.4)                  none, see 10.4
===============================================================  ===========

10.4 Hold at the macros
-----------------------

The macros require 50 ps of setup and 50 ps of hold on their inputs at every corner. Their clock leads the
registers that feed them by about 50 ps at TT, so that hold at the macro inputs is met by the clock and the
read path gains the same time. The register tree is built first with the memories on it. Each memory whose
clock reaches ``core_clk`` without a clock gate (all 18 in this slice) then leaves its leaf and gets a branch
of its own: a feed buffer beside the driver of an ungated tree net, chosen by timing for a lead of 50 ps
over the mean arrival of the registers that feed that memory, and a driver beside the memory's clock pin. A
memory behind a clock gate would stay on its gate's subtree. The first layouts hung the memories on taps
chosen by arrival alone, and some landed behind the FFT's clock gate (design review, finding L1).

After the clock tree of run ``slice F2``, 16 of the 18 memories lead the registers that feed them by 30 to
53 ps at TT, and 9 of them by 40 to 60 ps. The two memories in the north-west corner, ``u_state_b_lo`` and
``u_state_c_lo``, lead by 12 to 13 ps only, because no early tree net runs near them. On the routed slice
the memory clock pins lead the mean of all its registers by 11.9 to 59.1 ps at TT. The branches cut the
slice's hold buffers from 5,327 to 3,814. Each branch driver stands under an M5 strap pair, because at the
macro's edge its clock current set the slice's worst static drop.

10.5 Crossings
--------------

Every crossing between clock domains goes through a two-flop synchroniser (``sync_2ff`` or ``reset_sync``)
or the host queue. Each is constrained with ``set_max_delay`` of at most 714 ps and ``set_false_path
-hold``, because the receiving side samples it asynchronously and only the skew between the bits of one
value matters. The crossings are listed below.

=======================================  ==============  ==============  ================================
Signal                                   From            To              Method
=======================================  ==============  ==============  ================================
Host queue write pointer                 ``fabric_clk``  ``core_clk``    Gray code, two-flop synchroniser
Host queue read pointer                  ``core_clk``    ``fabric_clk``  Gray code, two-flop synchroniser
Host queue entries                       ``fabric_clk``  ``core_clk``    read only after the synchronised
                                                                         write pointer has passed them
Queue open                               ``fabric_clk``  ``core_clk``    level, two-flop synchroniser
Core alive                               ``core_clk``    ``fabric_clk``  level, two-flop synchroniser
                                                                         (``u_alive_sync``), which also
                                                                         carries the core reset to
                                                                         STATUS[4]
CTRL acknowledge                         ``core_clk``    ``fabric_clk``  3-bit Gray count, two-flop
                                                                         synchroniser
Busy, framing error, table half dropped  ``core_clk``    ``fabric_clk``  levels, two-flop synchronisers
Raw resets                               reset ports     own domain      two-flop synchroniser
=======================================  ==============  ==============  ================================

Either reset closes the host queue. The fabric side lowers its open signal and clears its pointers and
copies on the third ``fabric_clk`` edge after that. The core side sees the open signal fall through a
synchroniser as deep as the one that carries the write pointer, so it stops reading before it can see the
pointer move, at any clock ratio. The queue opens again only when both sides are out of reset. The core
moves its acknowledge count 16 core cycles after ``ascan_rx`` echoes the new enable value, and 15 core
cycles after its busy register has taken in any shot that the old value started. Section 3.1 makes those 15
cycles longer than two fabric cycles, so the fabric side never sees the acknowledge ahead of busy.

The core holds its alive flag at 0 throughout its reset, so the synchronised flag is the core reset as the
fabric side sees it. STATUS[4] is set in every ``fabric_clk`` cycle in which that flag or the synchronised
fabric reset is low, and the set wins over a W1C clear in the same cycle. Its reset register is therefore a
fabric-domain register whose next state reads only fabric-domain signals, and adds no crossing. STATUS[5] is set
by the synchronised fabric reset alone, with the same priority over its clear, and adds
no crossing either.

10.6 Hold margin and minimum input delays
-----------------------------------------

Hold is repaired 3 ps past the uncertainty at the tree stage and on extracted wires at the ECO stage, at
both levels, and not on global routes. The margin covers the two gaps measured on the routed databases of
release 1.0 (runs ``slice F2`` and ``top F2``) by ``make hold-gap`` and the sign-off record, given below.

==================================================================  ===========  ==================
Gap at FF                                                           Largest      Counted in margin
==================================================================  ===========  ==================
Slice endpoints, slice alone less flat timing (9,620 compared)      0.01 ps      no, below 0.1 ps
Top endpoints fed by ports, top with slice views less flat timing   1.94 ps      yes
Flow's extraction less sign-off, worst hold slack (slice, top)      0.16, 0.29   yes, the larger
Sum, rounded up to a whole ps                                                    3 ps
==================================================================  ===========  ==================

The top's port paths differ because flat timing counts the port delays from a reference register chosen
over the registers of both levels. One output (``pass_in_credit``, 12.0 ps) had 27.7 ps of slack and is
left out. Global routes read the worst hold 3.4 ps (top) and 3.7 ps (slice) below extraction, so hold
repair there padded ends that met once routed (Hold and clock-latency recovery, section 2.3).

Every slice input is launched by a register of the top, whose clock the top's tree balances with the
slice's registers. On the layouts of release 1.0 the top's earliest launch reached the slice inputs 41.3 ps
(A-scan link) to 81.9 ps (scan inputs) after the slice's reference register at FF. The slice's
constraints still give every input a minimum delay of 0, because sign-off's port check admits no positive
minimum input delay under the slice's limits, and the shift mode times the same inputs with 0. Each input
instead drives a buffer of its own (``BUFx4_ASAP7_75t_L``), which sign-off asks for at every switching
input and which adds its delay to the input's hold path.

The top's own ports keep a minimum delay of 0 as well, since no partner states more.

11 Scan and test
================

Scan is mux-D. The flow's own script replaces every flop with a scan flop after synthesis and stitches the
chains by location after the first global placement. The chains follow the rules below.

- A chain holds at most 1,000 flops.
- A chain holds flops of one clock domain only.
- A chain never ends on the first stage of a synchroniser. In capture that stage can go metastable, and at
  the end of a chain it would drive ``scan_out`` with no stage to settle.
- Shift runs at 100 MHz with ``scan_en`` = 1, which also opens every clock gate.
- ``scan_en`` gets its own buffer tree.
- A chain holds no spare flop (section 8.6).

The RTL ties the ``scan_out`` of each level's own chains to 0 and the flow connects the chains. The number
of chains of a domain is its flop count divided by 1,000, rounded up, and is set from the first synthesis.
The flop counts below are those of release 1.1 (section 2). A slice has ``SCAN_CHAINS`` chains (12). Its
8,692 flops would need only 9, and the flow spreads them over all 12, at 724 or 725 flops a chain. Every
slice chain is brought out to its own top-level scan input and output, because the length limit leaves no
room to join it to another chain. The top's own 7,693 flops give 7 chains of ``core_clk`` (6,361 flops), 1
of ``fabric_clk`` (302) and 2 of ``pass_clk`` (1,030), so ``SCAN_CHAINS_TOP`` is 8 x 12 + 10 = 106. The
macros are not on the scan chains, and the design has no memory BIST.

The top's scan ports are shared out as listed below. Port k carries one chain from ``scan_in[k]`` to
``scan_out[k]``.

============  ==========================================================
Ports         Chain
============  ==========================================================
0 to 95       chain j of slice s on port 12s + j
96 to 102     the top's ``core_clk`` flops
103           the top's ``fabric_clk`` flops
104 and 105   the top's ``pass_clk`` flops
============  ==========================================================

A chain of L flops returns each bit L shift cycles after it entered, inverted when L is odd, because the
ASAP7 scan flop has only an inverting output.

12 Verification plan
====================

The reference model is a Python program, bit-exact in every fixed-point step, described in the Reference
model. Its generator writes the test cases and their expected images, and the testbench drives ``tfm_top``
through its ports only. It checks every image pixel against the expected image, checks the stream, AHB-Lite
and pass-through rules of the Interface document, and prints the FIGURE lines below. Every STATUS read that
completes with OKAY must return 0 in bits 31 to 6, and bits 4 and 5 as the bench's own record of resets
and W1C writes gives them. Every ID read must return 0x54464D03, and the reset runs require STATUS[5] to read
0 after a core reset alone. The testbench in ``tb/`` is locked as it was for release 1.3, and the release
testbench is that one with ``patches/tb.patch`` applied to a copy, which also adds the enable edge and reset
error sweeps below. The sign-off configurations of both levels run it on the RTL and on the gate-level
netlist, where the revision byte comes from the tie cells of section 8.7. The A-scan checker fails any run
in which ``ascan_tready`` is 0 in a cycle after a beat without ``ascan_tlast`` has been accepted, outside
core reset. A crossbar assertion fails any run in which
one receiver gets words from two senders in the same cycle. Each run loads only the tables it uses, because
a full table load takes 24,576 host writes, about 140,000 core cycles at the clocks of section 3.1. All runs
together must finish in 40 seconds in Verilator.

The testbench runs are listed below.

================  ============  ========================================  ==================================
Run               Case          Stimulus                                  Covers
================  ============  ========================================  ==================================
``workload``      workload      3 back-to-back 64-row shots, all three    throughput and fill, required as
                                layers, ``start_bin`` 40, tables by       below, row-end registers, row
                                TABLE_ALL, no back-pressure               buffer schedule, shot overlap,
                                                                          activity for power
``backpressure``  edges         random ``image_tready``, ``start_bin``    stall, no pixel lost, pixel order,
                                128, all three layers, full-scale         every saturation and the highest
                                samples and factors                       bins
``gaps``          short         random ``ascan_tvalid`` gaps within and   lockstep capture
                                between groups
``framing``       framing       short shot (tlast on beat 999), long      zero fill, discard, STATUS[2],
                                shot (tlast on beat 2,099), normal shot,  first packet after an enable,
                                enable raised inside a packet, then 16    enable applied in the cycle of a
                                trials with the enable applied one core   first beat, no stall inside a
                                cycle later against a packet's first      packet
                                beat each time
``host``          short         every ERROR case, setup and table writes  host responses, bus never held,
                                while enabled, busy or unacknowledged,    enable stops shots at a boundary,
                                quick enable and disable, chains of CTRL  no queued write lost at the
                                writes at the signed-off clock ratio,     signed-off clock ratio
                                table halves in both orders and
                                replaced, fabric reset between halves,
                                W1C
``reset_core``    short         ``core_rst_n`` alone in mid-traffic at    core reset, stream partners reset
                                its minimum length, from a random start   with the core, ERROR to STATUS
                                state, in each cycle of a queue           reads in core reset
                                transfer, STATUS reads while it is held,
                                access in the first cycle after
``reset_fabric``  short         ``fabric_rst_n`` alone, as for            fabric reset, shot in flight
                                ``reset_core``                            completes
``reset_pass``    pass traffic  ``pass_rst_n`` alone in mid-traffic with  pass-through reset, credits
                                the partners' credit state                conserved
``reset_all``     short         all three resets together at minimum      resets together, a fabric reset
                                length, released in random order, then    between the two cycles of an
                                36 trials with the fabric reset 1.5 to    ERROR
                                2.5 fabric cycles after the core reset
                                through back-to-back transfers
``pass``          pass traffic  random words and credits                  two-cycle latency each way, every
                                                                          word and credit delivered
``tables``        tables        layer 0 tables per slice by TABLE         per-slice table addressing
``clamps``        clamps        20 rows on rotation factors of gain       both rotation clamps of I and Q in
                                sqrt(2), noise samples                    every lane of every slice, seen in
                                                                          the image
================  ============  ========================================  ==================================

The workload run prints the figures below, from which the throughput target is judged. It also prints the
spacing between the last row of each shot and the first row of the next. The run fails unless its shots
have 64 rows with every pixel equal to the reference model and each figure meets the requirement given.

========================  ==================================================  =============================
Line                      Meaning                                             Required
========================  ==================================================  =============================
``FIGURE row_cycles N``   mean spacing of the first image beats of rows 1 to  256, and 256 between every two
                          63 of a 64-row shot, in core cycles                 rows of each shot
``FIGURE fill_cycles N``  core cycles from the first accepted A-scan beat to  the fill derived in section 4
                          the first image beat
``FIGURE cycles N``       core cycles from the first accepted A-scan beat to  none
                          the last image beat, both included
========================  ==================================================  =============================

The project's own scripts add a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, flat timing across the hierarchy at the slow and fast corners, a
check of the placed design against the floorplan and scan rules of sections 8 and 11, and the count of SLVT
cells. The short case is also to be run with ``LANES`` at 2 and 3, outside the sign-off set (planned).

13 Technology set-up
====================

A script of the project makes a run-time copy of the ASAP7 platform outside the repository, without the LEF,
Liberty and Verilog views of the withdrawn ``fakeram_256x128`` macro, and changes nothing else. It fails if
the installed platform lacks those views or if the copy differs from it in any other file. Every step of the
flow reads this copy. The project's own check reads every netlist, DEF and GDS that the flow writes at
either level, and every file of the hand-off, and fails if any of them names ``fakeram_256x128``. It also
fails if either level of the hand-off lacks its netlist, LEF, DEF, GDS or Liberty view.
