=====================
Enzara-TFM interface
=====================

1 Design
========

Enzara-TFM is seen through five interfaces of its top, ``tfm_top``. A-scans enter on a 256-bit AXI4-Stream
slave and image rows leave on a 64-bit AXI4-Stream master, both on ``core_clk``. An AHB-Lite slave on
``fabric_clk`` holds the control, status and setup registers and writes the twiddle and rotation tables. The
raw-capture pass-through carries 512-bit words and returning credits on ``pass_clk``. Clocks, resets and
scan complete the port list. The slice, ``tfm_slice``, is hardened on its own, and its ports are specified
here as well so that it can be verified alone. Apart from clocks, resets and scan, every input is sampled,
and every output driven, by a register on the rising edge of its clock.

2 Top ports
===========

The ports of ``tfm_top`` are listed below. Edge is the die edge on which the pin is placed.

===================  ===  ===================  ==============  =====  =====================================
Port                 Dir  Width                Clock           Edge   Function
===================  ===  ===================  ==============  =====  =====================================
``core_clk``         in   1                                    south  core clock
``fabric_clk``       in   1                                    north  AHB-Lite clock
``pass_clk``         in   1                                    west   pass-through clock
``core_rst_n``       in   1                    asynchronous    south  core domain reset, active low
``fabric_rst_n``     in   1                    asynchronous    north  fabric domain reset, active low
``pass_rst_n``       in   1                    asynchronous    south  pass-through reset, active low
``scan_en``          in   1                                    south  0 in ``func``, 1 in ``shift``
``scan_in``          in   ``SCAN_CHAINS_TOP``                  south  scan chain inputs, 106 by default
                                                                      (Specification, section 11)
``scan_out``         out  ``SCAN_CHAINS_TOP``                  south  scan chain outputs
``ascan_tdata``      in   256                  ``core_clk``    west   A-scan beat (section 4.2)
``ascan_tvalid``     in   1                    ``core_clk``    west   beat valid
``ascan_tlast``      in   1                    ``core_clk``    west   last beat of a packet
``ascan_tready``     out  1                    ``core_clk``    west   beat accepted
``image_tdata``      out  64                   ``core_clk``    east   one pixel (section 4.4)
``image_tvalid``     out  1                    ``core_clk``    east   pixel valid
``image_tlast``      out  1                    ``core_clk``    east   pixel 63 of a row
``image_tready``     in   1                    ``core_clk``    east   pixel accepted
``ahb_hsel``         in   1                    ``fabric_clk``  north  slave select
``ahb_haddr``        in   20                   ``fabric_clk``  north  byte address
``ahb_htrans``       in   2                    ``fabric_clk``  north  transfer type
``ahb_hwrite``       in   1                    ``fabric_clk``  north  1 for a write
``ahb_hsize``        in   3                    ``fabric_clk``  north  transfer size, only 3'b010 is legal
``ahb_hwdata``       in   32                   ``fabric_clk``  north  write data
``ahb_hready``       in   1                    ``fabric_clk``  north  previous transfer complete on the bus
``ahb_hrdata``       out  32                   ``fabric_clk``  north  read data
``ahb_hreadyout``    out  1                    ``fabric_clk``  north  transfer complete
``ahb_hresp``        out  1                    ``fabric_clk``  north  1 for ERROR
``pass_in_data``     in   512                  ``pass_clk``    west   raw-capture word from the front end
``pass_in_valid``    in   1                    ``pass_clk``    west   word valid
``pass_in_credit``   out  1                    ``pass_clk``    west   credit returned to the front end
``pass_out_data``    out  512                  ``pass_clk``    east   raw-capture word to the recording DMA
``pass_out_valid``   out  1                    ``pass_clk``    east   word valid
``pass_out_credit``  in   1                    ``pass_clk``    east   credit from the recording DMA
===================  ===  ===================  ==============  =====  =====================================

3 Slice ports
=============

3.1 Port list
-------------

The ports of ``tfm_slice`` are listed below. All of them are on ``core_clk``, and every one is registered
inside the slice at its boundary.

======================  ===  ===============  ==============================================================
Port                    Dir  Width            Function
======================  ===  ===============  ==============================================================
``core_clk``            in   1                clock
``core_rst_n``          in   1                synchronous reset, active low, already synchronised by the top
``scan_en``             in   1                scan enable
``scan_in``             in   ``SCAN_CHAINS``  scan chain inputs, default 12
``scan_out``            out  ``SCAN_CHAINS``  scan chain outputs, tied to 0 in the RTL
``ascan_valid``         in   1                A-scan link word valid
``ascan_data``          in   32               A-scan link word (section 3.2)
``ctl_start``           in   1                start pulse, with the first link word of a shot
``ctl_stall``           in   1                pause row reads and row output (section 3.4)
``ct_out_valid``        out  1                corner-turn word valid
``ct_out_data``         out  32               corner-turn word, one complex 16-bit value
``ct_in_valid``         in   1                received corner-turn word valid
``ct_in_data``          in   32               received corner-turn word
``row_valid``           out  1                partial-row pixel valid
``row_last``            out  1                pixel 63 of a row
``row_data``            out  64               partial pixel, Q[31:0] in bits 63:32 and I[31:0] in bits 31:0
``cfg_valid``           in   1                one configuration write
``cfg_sel``             in   2                kind of write (section 3.5)
``cfg_addr``            in   11               address of the write
``cfg_data``            in   64               data of the write
``cfg_slice_index``     in   3                the slice's own index s, tied to a constant at the top
``sts_busy``            out  1                shot work in the slice, from capture to the last row output
``sts_ready``           out  1                a whole new capture can start now, the A-scan RAM is free
======================  ===  ===============  ==============================================================

3.2 A-scan link and start
-------------------------

A shot's capture is 512 groups of four link words, one group for each sample n = 0 to 511 in order. The four
words of a group come in four consecutive cycles with ``ascan_valid`` = 1, and gaps are allowed between
groups. Word w (0 to 3) of a group for slice s carries sample n of element 8s + 2w in bits 15:0 and of
element 8s + 2w + 1 in bits 31:16. ``ctl_start`` is 1 with the first word of group 0 and at no other time.
All eight slices get identical ``ascan_valid`` and ``ctl_start`` timing. Once ``ctl_start`` has been sent,
the top delivers the whole shot, zero-filling a short one itself.

The top sends ``ctl_start`` only while ``sts_ready`` is 1 at every slice. ``sts_ready`` is 1 only when a
full capture can proceed, and falls within one cycle after the slice's input register has taken
``ctl_start``. The top trusts ``sts_ready`` only after it has been 1 at every slice for 16 cycles, which
covers the round trip of its start and status pipelines.

3.3 Corner-turn links
---------------------

A corner turn is 1,024 consecutive cycles of ``ct_out_valid`` = 1, identical in every slice. Word j (0 to
127) of phase p (0 to 7), sent in cycle 128p + j of the transfer, goes from slice s to slice t = (s + p)
mod 8. It carries X_e[``start_bin`` + 16t + j div 8] of element e = 8s + (j mod 8). The crossbar delivers every
word after the same latency L on all 64 routes, so slice t sees 1,024 consecutive ``ct_in_valid`` words,
word j of phase p coming from slice (t - p) mod 8.

3.4 Row output and stall
------------------------

A slice sends each row as 64 partial pixels, n = 0 to 63 in order, with ``row_last`` on pixel 63. The pixels
need not come in consecutive cycles, and every slice produces identical ``row_valid`` timing.

``ctl_stall`` pauses new row reads and row output reads. After the cycle in which ``ctl_stall`` = 1 appears
at the slice port, the slice sends at most 4 more ``row_valid`` pixels until ``ctl_stall`` returns to 0.
Words already read complete their rotation, and no pixel is lost or repeated.

3.5 Configuration bus
---------------------

Each cycle with ``cfg_valid`` = 1 is one write, coded as below. The top sends configuration writes only
while no shot runs in any slice, in the order in which the host made them.

===========  =============  =================================  =============================================
``cfg_sel``  Write          ``cfg_addr``                       ``cfg_data``
===========  =============  =================================  =============================================
0            setup          [1:0] register (0 ``start_bin``,   value in the low bits
             register       1 ``rows_m1``, 2 ``layer1_row``,
                            3 ``layer2_row``)
1            rotation       [10:9] layer, [8] half (0 low      odd-lane factor in bits 63:32, even-lane
             table word     macro, lanes 0 and 1, 1 high       factor in bits 31:0, each Q in the high and I
                            macro, lanes 2 and 3), [7:0] word  in the low 16 bits
2            twiddle entry  [7:0] entry k                      W(k) in bits 31:0
===========  =============  =================================  =============================================

A host table index i = 16q + fl maps to layer l, half fl[1] and word 4q + fl[3:2], as the word layout of the
Specification, section 5.4, gives. The corner-turn port picks its bins and places received elements by
``cfg_slice_index``, which the top ties to 0 to 7 at the eight instances.

3.6 Slice reset
---------------

While the registered ``core_rst_n`` is 0, the slice clears its shot state, and ``ct_out_valid``,
``row_valid``, ``sts_busy`` and ``sts_ready`` are 0. The setup registers have no reset and keep the values
last written. The top holds the slice reset for as many ``core_clk`` cycles as the raw core reset lasts, less
at most one for its synchroniser. A core reset of the minimum length of the Specification, section 3.2,
holds it for at least 37 cycles at the clocks of section 3.1 of that document, and for at least 6 cycles at
any supported clock ratio.

4 Streams
=========

4.1 Stream rules
----------------

Both streams follow AXI4-Stream with TDATA, TVALID, TREADY and TLAST only. A beat is transferred at a rising
edge of ``core_clk`` at which valid and ready are both 1. The image master keeps ``image_tvalid``,
``image_tdata`` and ``image_tlast`` stable from raising ``image_tvalid`` until the beat is transferred.
``image_tready`` may be low in any cycle, for any time. ``ascan_tvalid`` may be low between any two beats.

``ascan_tready`` is 1 except in the cases below.

- During core reset.
- During the zero fill of a short shot.
- At a packet boundary while the enable is set and the slices are not yet ready for a new shot.
- In the cycle after a beat with ``ascan_tlast`` = 1 is accepted.

4.2 A-scan beats
----------------

A shot is a packet of 2,048 beats, with ``ascan_tlast`` on beat 2,047. The beats are time-major, as below.
Samples are 16-bit two's complement.

==============  =======  =================================  ================================
Beat            Sample   Elements                           Bits of element 16 (b mod 4) + i
==============  =======  =================================  ================================
b = 0 to 2,047  b div 4  16 (b mod 4) to 16 (b mod 4) + 15  [16i + 15 : 16i], i = 0 to 15
==============  =======  =================================  ================================

Element e belongs to slice e div 8, so each slice takes one 128-bit half of every fourth beat. ``ascan_rx``
gathers the four beats of a sample and sends the group to all eight slice links in the same four cycles.

4.3 Shot framing
----------------

Shots are framed by ``ascan_tlast``. The receiver follows the rules below, in which the enable is the value
that ``ascan_rx`` has applied from the host queue (section 5.5).

1. From the end of core reset, packet boundaries are tracked on every accepted beat. The first beat after
   core reset starts a packet, and so does every beat after a beat with ``ascan_tlast`` = 1.
2. A packet whose first beat is accepted while the enable is 1 and the slices are ready is a shot. If the
   enable is 1 and the slices are not ready, ``ascan_tready`` is held 0 at that packet boundary until they
   are.
3. While the enable is 0, beats are accepted and discarded. A packet that began while the enable was 0 is
   discarded up to and including its ``ascan_tlast``, even if the enable rises during it. Only the rest of
   such a packet is discarded, never a shot already being captured, and the next packet is a shot if the
   enable is then 1.
4. Clearing the enable never cuts a shot. The shot in capture completes, and no later packet becomes a
   shot.
5. A shot closes at its ``ascan_tlast`` or at its beat 2,047, whichever comes first.
6. A short shot (``ascan_tlast`` on beat b below 2,047) is completed with zero samples for beats b + 1 to
   2,047. ``ascan_rx`` sends the zeros itself, one zero beat a cycle, and holds ``ascan_tready`` at 0 while
   it does. STATUS[2] is set.
7. A long shot (no ``ascan_tlast`` on beat 2,047) closes at beat 2,047. Later beats are accepted and
   discarded up to and including ``ascan_tlast``, and STATUS[2] is set. A packet without any
   ``ascan_tlast`` is discarded until a core reset.

The outcome of each framing case is given below.

=====================================  ====================================================  ===========
Case                                   Image                                                 STATUS[2]
=====================================  ====================================================  ===========
``ascan_tlast`` on beat 2,047          rows of the shot                                      unchanged
``ascan_tlast`` on beat b below 2,047  rows of the shot with zero samples from beat b + 1    set
``ascan_tlast`` on beat b above 2,047  rows of beats 0 to 2,047, beats 2,048 to b discarded  set
Packet begins while the enable is 0    none, discarded to its ``ascan_tlast``                unchanged
Enable rises inside a packet           none for that packet, the next packet is a shot       unchanged
Enable cleared during a shot           rows of that shot, later packets discarded            as the shot
Core reset during a shot               rows cut, the first beat after reset starts a packet  cleared
Fabric reset during a shot             rows of that shot, later packets discarded            unchanged
=====================================  ====================================================  ===========

4.4 Image stream
----------------

Each beat of the image stream carries one pixel, Q[31:0] in ``image_tdata[63:32]`` and I[31:0] in
``image_tdata[31:0]``, two's complement. A pixel is the sum of the eight slices' partial pixels, wrapping at
32 bits (Reference model, section 8). A shot gives ROWS + 1 rows, with ROWS as set when the shot started,
and each row is pixels 0 to 63 in order with ``image_tlast`` on pixel 63. Rows leave in depth order and
shots in the order of capture. A discarded packet gives no pixels.

5 Host interface
================

5.1 Transfers
-------------

The AHB-Lite slave takes a transfer in an address phase with ``ahb_hsel`` = 1, ``ahb_hready`` = 1 and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY and have no effect. Every beat of
a burst is decoded on its own. Only word transfers are legal (``ahb_hsize`` = 3'b010 and
``ahb_haddr[1:0]`` = 0). Write data is taken in the data phase.

Reads complete without wait states. Every write passes through the host queue, which holds 4 writes, and a
write waits with ``ahb_hreadyout`` = 0 while the queue is full. The core side applies one write a
``core_clk`` cycle, except that it stops after a CTRL write until it has acknowledged it. At the clocks of
the Specification, section 3.1, an entry is free again about five ``fabric_clk`` cycles after its write, so
back-to-back writes wait one cycle about every fifth write. That time includes ``core_clk`` cycles, so
writes wait longer and more often with a slower ``core_clk``. Writes behind a CTRL write wait until it is
acknowledged. A START_BIN write takes one wait state for its range check.
ERROR is the two-cycle response, ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then ``ahb_hreadyout`` = 1
with ``ahb_hresp`` = 1. A transfer answered ERROR has no effect on any register, memory, queue entry or held
table half.

5.2 Register map
----------------

The register map is given below. Bits outside the fields read 0 and are ignored on writes. The reset values
are those that reads return after either reset. The setup registers in the slices are not reset and keep the
values last written, so the host writes the setup again after any reset (section 7). STATUS[4] is the
exception: it is set by either reset, as section 5.3 gives. Release 1.4 adds STATUS[5], which the fabric
reset sets, so STATUS and ID have a reset value for each release.

==================  ==========  ======  ===================  ===================================================
Address             Name        Access  Reset                Fields
==================  ==========  ======  ===================  ===================================================
0x00000             CTRL        RW      0                    [0] enable
0x00004             STATUS      R, W1C  0x10, and 0x30 from  section 5.3
                                        release 1.4
0x00008             START_BIN   RW      0                    [7:0] first processed bin, 0 to 128, a larger value
                                                             answers ERROR
0x0000C             ROWS        RW      0                    [8:0] rows per shot minus one (1 to 512 rows)
0x00010             LAYER1_ROW  RW      0                    [9:0] first row of layer 1
0x00014             LAYER2_ROW  RW      0                    [9:0] first row of layer 2
0x0001C             ID          R       0x54464D02, and      [31:8] block code 0x54464D, [7:0] revision byte
                                        0x54464D03 from
                                        release 1.4
0x20000 to 0x203FC  TWIDDLE     W       none                 entry k = addr[9:2], written to every slice
0x40000 to 0x5FFFC  TABLE       W       none                 slice addr[16:14], layer addr[13:12], index i =
                                                             addr[11:2]
0x60000 to 0x63FFC  TABLE_ALL   W       none                 layer addr[13:12], index i = addr[11:2], written to
                                                             every slice
==================  ==========  ======  ===================  ===================================================

The layer of row r is 0 for r below LAYER1_ROW, 1 for r below LAYER2_ROW and 2 otherwise, so a layer is
skipped when its first row is not below the next one's. A TWIDDLE word holds W(k), the sine part in bits
31:16 and the cosine part in bits 15:0, both Q1.15. A TABLE word holds the rotation factor of slot q = i div
16 and local frequency fl = i mod 16 for that layer, Q in bits 31:16 and I in bits 15:0, Q1.15. The memories
are not cleared by any reset and must be loaded after power-up.

ID is a constant. Its revision byte reads 0x02 in release 1.3 and is drawn from one tie cell a bit, which
a change in the metal layers alone can swap for the opposite tie beside it (Specification, section 8.7). A
later layout of the same base layers can therefore read another revision byte, while bits 31:8 stay
0x54464D. Release 1.4 is such a layout, and its revision byte reads 0x03. Release 1.5 is laid out again
from synthesis with the registers of release 1.4, and its revision byte also reads 0x03, so ID does not
tell it from release 1.4.

5.3 STATUS
----------

The fields of STATUS are given below. The sticky bits 2 and 3 are held in the core domain, so a write of 1
clears them once it has passed the host queue, and a read right after that write may still return 1. Bit 4,
and bit 5 from release 1.4, are held on the fabric side and clear at the data phase of the write itself, so
the next read returns 0. One write can clear any set of the sticky bits. Other bits ignore writes.

===  =============  ========================================================================================
Bit  Name           Meaning
===  =============  ========================================================================================
0    enable         the value of the last CTRL write, once the core has acknowledged it and every earlier
     acknowledged   CTRL write (section 5.5). With no other write queued, STATUS[0] shows a CTRL write's
                    value in every read whose address phase comes 12 ``fabric_clk`` cycles or more after the
                    write's data phase
1    busy           1 while any shot is in capture, in a slice or in the image FIFO, seen through a
                    synchroniser
2    framing error  sticky, set by a short or long shot (section 4.3), cleared by W1C and by a core reset. A
                    new framing error in the cycle of the clear leaves it set
3    table half     sticky, set when a held table half is dropped (section 5.6), cleared by W1C and by a
     dropped        core reset
4    reset seen     sticky, set by a core reset and by a fabric reset, cleared by W1C. 1 after power-up. A
                    reset that takes effect in the cycle of the clear leaves it set
5    fabric reset   from release 1.4. Sticky, set by a fabric reset, cleared by W1C. 1 after power-up. A core
     seen           reset alone leaves it unchanged, and a fabric reset that takes effect in the cycle of the
                    clear leaves it set
===  =============  ========================================================================================

STATUS[1] and STATUS[2] follow their stream events, and STATUS[3] the data phase of the write that drops a
half, within 6 ``fabric_clk`` cycles. These latencies, and that of STATUS[0] above, hold at the clocks of the
Specification, section 3.1. Each includes ``core_clk`` cycles, so it is longer with a slower ``core_clk``.
Bits 31 to 6 are reserved and read 0, and so does bit 5 in release 1.3. STATUS[4] tells the host that a
reset has cleared the fabric copies of CTRL and the setup registers since the host last cleared the bit, so
the setup must be written again (section 5.5). It is set in every cycle in which the fabric reset or the
core reset is in effect on the fabric side. The core reset arrives there through the synchroniser of the
core's alive flag, the same path that closes the host queue (Specification, section 10.5). Every transfer
answers ERROR while either reset is in effect and until the queue has opened again (section 5.4, case 1), so
the first transfer answered OKAY after a reset reads the bit as 1. ``pass_rst_n`` does not touch it.

STATUS[5] is set in every ``fabric_clk`` cycle in which the synchronised fabric reset is low,
and the core reset does not touch it. A host that has cleared both bits, for example by one write of 0x30,
therefore tells a core reset alone by STATUS[4] = 1 with STATUS[5] = 0. STATUS[5] = 1 shows a fabric reset,
with or without a core reset. The table below gives both bits at the first transfer answered OKAY after
each reset. For every reset but power-up the host is taken to have cleared both bits before it.

========================  ==============================================================  =============
Reset                     STATUS[4]                                                       STATUS[5]
                                                                                          (release 1.4 on)
========================  ==============================================================  =============
Power-up                  1, since power-up passes through the fabric reset               1
``core_rst_n`` alone      1, set from within 4 ``fabric_clk`` cycles after the core       0
                          reset takes effect until the fabric side sees it released
``fabric_rst_n`` alone    1, set while the synchronised fabric reset is low               1
Both, in either order     1, set from the first to take effect until the later is         1
                          released
``pass_rst_n`` alone      unchanged                                                       unchanged
========================  ==============================================================  =============

A STATUS write that answers OKAY in the same cycle as a reset takes effect on the fabric side leaves the
bit set, because the reset wins over the clear. For STATUS[5] only the fabric reset counts, and a clear
during a core reset takes effect whenever the write answers OKAY. Release 1.1 has no STATUS[4]. Its bit 4
is reserved and reads 0, and its ID reads 0x54464D01. Release 1.3 has no STATUS[5], its bit 5 reads 0, and
its ID reads 0x54464D02. A host can thus tell from the revision byte which of the bits exist.

5.4 Responses
-------------

A transfer answers ERROR in the cases below, and OKAY otherwise.

====  =======================================  ==========================================================
Case  Transfer                                 ERROR when
====  =======================================  ==========================================================
1     Any                                      the fabric or the core domain is in reset, or the host
                                               queue is not yet open after a reset
2     Any                                      ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0
3     Any                                      the address is not in the register map, or it is in TABLE
                                               or TABLE_ALL with layer 3
4     Write to ID                              always
5     Write to START_BIN, ROWS, LAYER1_ROW,    CTRL[0] = 1, or STATUS[1] = 1, or a CTRL write is not yet
      LAYER2_ROW, TWIDDLE, TABLE or TABLE_ALL  acknowledged
6     Write to START_BIN                       bits 7:0 of the data above 128
7     Write to CTRL or STATUS                  never otherwise
8     Read                                     never otherwise
====  =======================================  ==========================================================

5.5 Enable and acknowledge
--------------------------

A CTRL write is accepted at any time outside reset, also during a shot. The fabric copy of CTRL changes at
the write's data phase. The write passes through the host queue behind every earlier write, and ``ascan_rx``
applies the new enable value. The core acknowledges the write only when ``ascan_rx`` has applied the value
and busy covers any shot that it started. When the acknowledge of the last accepted CTRL write reaches the
fabric side, STATUS[0] takes that write's value. A second CTRL write before the first is acknowledged is
accepted and applied in order.

When the applied enable becomes 1, the next packet to begin is a shot, and a packet already in progress is
discarded to its end. When it becomes 0, no further packet becomes a shot, the shot in capture completes,
and busy falls when its last pixel has left the image FIFO.

Setup, twiddle and table writes answer ERROR from the data phase of a CTRL write until the core acknowledges
it, and while the fabric copy of the enable or busy is 1. A shot can therefore never start, or be running,
while such a write is in the queue. The host loads the block as follows.

1. Write CTRL = 0.
2. Read STATUS until bits 0 and 1 are both 0.
3. Write the setup registers, twiddles and tables, in any order. A write that answers ERROR because the
   acknowledge has not yet arrived can be repeated.
4. Write CTRL = 1.

5.6 Table words
---------------

A slice's table word holds the factors of two indices, i even and i + 1. The host writes each factor as one
32-bit write, and the core side of the host interface pairs the two halves by address. It holds the first
half it receives and writes the word to the memory when the other half of the same word arrives, that is, a
write to the same region, slice and layer at the address that differs only in bit 2. The halves may come in
either order. A table write of another word replaces the held half, which is dropped, and sets STATUS[3]. A
repeat of the held half replaces its data and sets nothing. Twiddle, setup, CTRL and STATUS writes, reads
and refused transfers leave the held half as it is. Either reset clears it. A half is never written to the
memory on its own.

5.7 Reads
---------

Reads return the values below.

============================  ============================================================================
Address                       Read data
============================  ============================================================================
CTRL and the setup registers  the fabric copy, which changes at the data phase of a write, before the core
                              applies it
STATUS                        the fields of section 5.3
ID                            0x54464D02 in release 1.3 and 0x54464D03 from release 1.4, the revision byte in
                              bits 7:0 (section 5.2)
TWIDDLE, TABLE, TABLE_ALL     0, with OKAY
============================  ============================================================================

6 Pass-through
==============

The raw-capture path crosses the die through exactly two register stages each way, on ``pass_clk``, with no
flow control of its own. The paths are given below.

=======  ===================  ==================  ===========  ===========  ========
Path     From                 To                  Stage 1      Stage 2      Latency
=======  ===================  ==================  ===========  ===========  ========
Forward  ``pass_in_data``,    ``pass_out_data``,  west margin  east margin  2 cycles
         ``pass_in_valid``    ``pass_out_valid``
Credit   ``pass_out_credit``  ``pass_in_credit``  east margin  west margin  2 cycles
=======  ===================  ==================  ===========  ===========  ========

Every word with ``pass_in_valid`` = 1 appears at the output two cycles later with ``pass_out_valid`` = 1,
and every cycle with ``pass_out_credit`` = 1 appears as one cycle of ``pass_in_credit`` = 1 two cycles
later, so credits are conserved. ``pass_out_data`` is defined only while ``pass_out_valid`` is 1. The credit
count belongs to the front end and the recording DMA, and their loop gains the four cycles of this path.

``pass_rst_n`` is the reset of the whole raw-capture link and is asserted together with the front end's and
the recording DMA's credit state. The stages leave reset through a two-flop synchroniser, so the partners
must hold valid and credit at 0 until the fourth ``pass_clk`` rising edge after ``pass_rst_n`` rises. A word
or credit sent earlier can be lost. After ``pass_rst_n`` falls, the stages may still pass words and credits
for up to three cycles, which the partners, being in reset, discard. Words and credits in flight are thus
discarded at both ends together.

7 Resets at the ports
=====================

Each reset acts on its own domain as the Specification, section 3.2, gives, with the minimum lengths given
there. A reset takes effect within four cycles of its own clock after its port falls, when the synchroniser
passes it on, and the core reset within six ``core_clk`` cycles, because it also passes the pipelines to the
slices and units. The fabric side learns of a core reset through a synchroniser, and AHB-Lite transfers answer
ERROR from four ``fabric_clk`` cycles after the core reset has taken effect. Transfers completed in those
cycles belong to the state that the reset clears. What the
ports show during and after each reset is given below.

======================  =================================  =================================================
Reset                   While in reset                     After release
======================  =================================  =================================================
``core_rst_n`` alone    ``ascan_tready`` and               ``ascan_tready`` is 1 within 8 ``core_clk``
                        ``image_tvalid`` are 0, and a row  cycles after ``core_rst_n`` rises, and the first
                        in progress is cut without         accepted beat starts a packet. CTRL, STATUS[3:0]
                        ``image_tlast`` and not            and the setup registers read 0 and STATUS[4]
                        continued. Every AHB-Lite          reads 1, while the slices keep their setup values
                        transfer answers ERROR. Writes in  until they are written again. STATUS[5] keeps its
                        the host queue are discarded       value. AHB-Lite transfers answer OKAY again
                                                           within 6 ``core_clk`` cycles plus 7
                                                           ``fabric_clk`` cycles after ``core_rst_n`` rises
``fabric_rst_n`` alone  Every AHB-Lite transfer answers    CTRL, STATUS[0] and the setup registers read 0
                        ERROR. The core's applied enable   and STATUS[4] reads 1, and so does STATUS[5],
                        is cleared within 4                while the slices keep their setup values until
                        ``fabric_clk`` cycles plus 6       they are written again. STATUS[2] and STATUS[3]
                        ``core_clk`` cycles after          keep their values. Transfers answer OKAY within 9
                        ``fabric_rst_n`` falls, so no      ``fabric_clk`` cycles after ``fabric_rst_n``
                        packet that begins later is a      rises. If CTRL[0] was 1 or a CTRL write was not
                        shot. A shot in flight completes   yet acknowledged, the core first clears and
                        and its rows are sent. Packets     acknowledges its enable, and the time is 27
                        are accepted and discarded         ``core_clk`` cycles plus 3 ``fabric_clk`` cycles
                                                           where that is longer
``pass_rst_n`` alone    ``pass_out_valid`` and             the stages take words and credits from the fourth
                        ``pass_in_credit`` are 0           ``pass_clk`` edge after ``pass_rst_n`` rises
Several together        each does as above                 the host queue opens within 9 ``fabric_clk``
                                                           cycles, or 6 ``core_clk`` cycles plus 7
                                                           ``fabric_clk`` cycles where that is longer, after
                                                           the later of ``core_rst_n`` and ``fabric_rst_n``
                                                           rises, in either release order
======================  =================================  =================================================

At the clocks of the Specification, section 3.1, each time to OKAY in the table is within 10 ``fabric_clk``
cycles. Each count includes a metastable first stage in every synchroniser on the path.

A write answered OKAY shortly before a core or fabric reset can still be in the queue when the reset
arrives, and is then discarded. STATUS[4] reads 1 after any such reset, so the host can tell that it must
reload what it needs, following section 5.5.

8 Where requests meet
=====================

The outcome wherever two requests meet on one address or resource is given below.

====  =================================================  ===================================================
Case  Requests                                           Outcome
====  =================================================  ===================================================
1     Setup, twiddle or table write while CTRL[0] = 1    ERROR, no effect
2     Setup, twiddle or table write while a shot is in   ERROR, no effect
      flight (STATUS[1] = 1)
3     Setup, twiddle or table write between a CTRL       ERROR, no effect. This covers a quick enable and
      write and its acknowledge                          disable, because busy covers any shot that the
                                                         short enable started before the acknowledge is sent
4     CTRL write during a shot                           OKAY. A clear lets the shot complete and stops
                                                         later shots
5     CTRL write before an earlier CTRL write is         OKAY, applied in order. STATUS[0] takes the value
      acknowledged                                       of the last write once it is acknowledged
6     Enable applied while a packet is in progress       the rest of the packet is discarded, and the next
                                                         packet is a shot
7     Enable applied and a packet's first beat in the    the enable in force in the cycle in which the first
      same cycle                                         beat is accepted decides
8     Two writes to one register or one table or         applied in order, the last one stays
      twiddle entry, through TABLE or TABLE_ALL
9     Table write of another word while a half is held   replaces the held half, STATUS[3] set
10    Repeat of the held half                            replaces its data, STATUS[3] unchanged
11    Read after a write to CTRL or a setup register     returns the new value at once
12    W1C of STATUS[2] in the cycle of a new framing     the bit stays 1
      error
13    Read of STATUS right after a W1C                   may still return 1 until the write has passed the
                                                         queue
14    Writes behind an unacknowledged CTRL write         wait in the queue, and the bus waits once it is
                                                         full
15    Image back-pressure and row output                 the slices stall (section 3.4), no pixel is lost or
                                                         reordered. Capture and preparation of later shots
                                                         continue until they need a memory held by the
                                                         stalled shot, and ``ascan_tready`` is then held 0
                                                         at a packet boundary
16    New packet while the slices are not ready          ``ascan_tready`` is 0 at the packet boundary until
                                                         they are
17    New packet during a zero fill                      ``ascan_tready`` is 0 until the fill ends
18    Core or fabric reset and writes in the host queue  the writes are discarded
19    Fabric reset between two table halves              the held half is cleared, and the next half starts
                                                         a new pair
20    Pass-through reset and words or credits in flight  discarded at both ends together
====  =================================================  ===================================================

The order is free in the cases below.

- Setup, twiddle and table writes, while they are allowed.
- The two halves of one table word.
- The release of the three resets.
- Gaps in ``ascan_tvalid`` and the pattern of ``image_tready``.
- Words and credits on the pass-through, which are independent of each other and of the core.
- Whether a packet that begins near a CTRL write is a shot. The host sees the outcome in STATUS[1] and in
  the image.
