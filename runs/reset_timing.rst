====================================================
Reset lengths at slower core clocks
====================================================

The Specification, section 3.1, supports every core clock slower than rated, but gave the minimum low time
of ``core_rst_n`` and the times to the first OKAY after a reset in ``fabric_clk`` cycles alone. Their paths
also count ``core_clk`` cycles. The fabric side learns of a core reset only through the core's alive flag,
which falls after the core reset has passed ``reset_sync`` and the reset pipeline, and then crosses
``u_alive_sync``. That takes up to 6 ``core_clk`` and 4 ``fabric_clk`` cycles, 43.3 ns at a 5 ns core clock,
against the stated 26.7 ns. A core reset of the stated length then ended before the fabric side had closed
the queue. A transfer just after the release met the state from before the reset, and a write answered
OKAY then was discarded when the queue closed. The fabric reset has the same kind of path the other way.
The core side must see the queue close and lower its alive flag before the fabric side samples that flag
again after the release. At a 20 MHz core clock a fabric reset of 8 cycles let the queue reopen and
close again up to eight times.

The documents now give both minimum low times, the times to OKAY and the time until the fabric reset
clears the core's applied enable in both clocks (commit 88b67ca). The RTL's logic, the release bench and
the layouts are unchanged, so release 1.5's sign-off stands. Two comments in the host interface were
corrected, and the top synthesized from that RTL gives a netlist byte-identical to release 1.5's
(commit 558eb72).

1 Measurement
=============

The reset bench (``tests/latency/reset_timing_tb.sv``) runs the top's RTL at one ``core_clk`` period
against the rated 3.333 ns ``fabric_clk``, in the simulator at seed 1. It holds each reset for a given
length, by default the minimum of the Specification, section 3.2, at that period. There are 96 trials, and
their fabric clock phases and the reset's fall are spread over both clocks. Each trial asserts the core
reset, the fabric reset and both together (released in either order, 5 ``fabric_clk`` cycles apart). From
the first fabric edge after the release, or the later release, it then issues transfers back to back:

- STATUS reads with CTRL = 1 acknowledged and STATUS[5:4] cleared before the reset. An OKAY read that shows
  STATUS[0] = 1 or STATUS[4] = 0 has the state from before the reset and counts as stale.
- ROWS writes, each with a value of its own, after ROWS writes that the core has applied. Every write
  answered OKAY must appear once, in order, on the configuration bus (``cfg_valid``, ``cfg_sel``,
  ``cfg_addr``), nothing else may, and ROWS must then read the last of them. For the fabric reset this is
  also run with CTRL = 1 before the reset.
- For the core reset, a single ROWS write and a single STATUS read in the first cycle, each followed by an
  idle bus.

An ERROR after an OKAY counts as a close after a reopen. The bench takes the first OKAY after which every
transfer answers OKAY, as an offset in ``fabric_clk`` edges from the release, and compares it with the
Interface document, section 7. It also counts the slice reset's length in core cycles, and the time from
the fall of ``fabric_rst_n`` until ``ascan_rx`` holds the cleared enable. It fails on any stale read, lost
or extra write, copy mismatch, reclose or time beyond its bound.

``make measure-reset-timing`` runs it at the stated minimums. ``make measure-reset-lengths``
(``tests/latency/reset_sweep.py``) steps each reset's length up to its minimum, in steps of 1 ns or a
quarter of a core period, whichever is longer, with the other reset held long. For each period it prints
the longest length at which a case of that reset alone failed.

2 Lengths
=========

``make measure-reset-lengths`` at commit 638bd7d gave the longest failing lengths below, in ns. The
simulator has no metastability, so each synchroniser takes at most two cycles there, and every failing
length lies below the stated minimum.

==========================  ================  ================  ================  ================
``core_clk``                ``core_rst_n``    ``core_rst_n``    ``fabric_rst_n``  ``fabric_rst_n``
                            stated minimum    longest failing   stated minimum    longest failing
==========================  ================  ================  ================  ================
714 ps (1.4 GHz, rated)     26.7              11.0              26.7              4.0
2.0 ns                      26.7              18.0              26.7              4.0
3.333 ns                    33.3              24.0              26.7              5.0
4.0 ns                      37.3              28.0              26.7              13.0
5.0 ns (200 MHz)            43.3              32.75             30.0              9.0
10 ns                       73.3              56.5              50.0              21.5
20 ns                       133.3             104.0             90.0              44.0
50 ns (20 MHz)              313.3             241.5             210.0             129.0
==========================  ================  ================  ================  ================

With both resets at the former 8 ``fabric_clk`` cycles (``+core_low_ps=26664 +fabric_low_ps=26664``), the
bench at commit 638bd7d read as follows:

- At 3.7 ns, clean. At 3.8, 3.9, 4.0 and 4.5 ns it fails, at 3.8 ns with 3 stale reads after the core
  reset. In this bench the first transfer ends at the first fabric edge after the release, one cycle
  earlier than a master that waits a full cycle.
- At 5.0 ns, 32 of 96 single writes in the first cycle after a core reset were lost. 79 of 96 single
  reads showed the old state, and so did 134 back-to-back reads in 94 trials, each of which then closed
  again. In 5 trials a write answered OKAY was lost. The fabric reset cases stayed clean.
- At 20 ns, with the core reset at its minimum, every trial with CTRL = 1 before the fabric reset reopened
  and closed again (768 closes after a reopen in 96 read trials), and every such write trial lost a write.
- At 20 ns, with the core reset at 8 cycles as well, the bench stopped in its first trial. STATUS[0] never
  showed the CTRL = 1 written after the reset within 2,000 reads. The cause was not traced.

3 Times at the stated minimums
==============================

``make measure-reset-timing`` at commit 638bd7d gave the figures below. Every trial was clean: no stale
read, lost or extra write, copy mismatch or reclose. The times are in ``fabric_clk`` edges after the
release, over the 96 trials, with the documents' bound beside them.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
``core_clk``                core alone  fabric      fabric      both, core  both,       slice
                                        alone,      alone,      first       fabric      reset,
                                        CTRL = 1    CTRL = 0                first       cycles
==========================  ==========  ==========  ==========  ==========  ==========  ==========
714 ps (1.4 GHz, rated)     6-8 / 9     8 / 9       8 / 9       8 / 9       6-8 / 9     37
1.0 ns                      6-8 / 9     8 / 12      8 / 9       8 / 9       6-8 / 9     26
2.5 ns                      8-10 / 12   18-20 / 24  8 / 9       8 / 12      8-10 / 12   11
5.0 ns (200 MHz)            12-14 / 17  36-38 / 44  8 / 9       8 / 17      12-14 / 17  8
10 ns                       18-20 / 26  68-70 / 85  8 / 9       12-16 / 26  18-20 / 26  7
50 ns (20 MHz)              66-78 / 98  324-334     8 / 9       66-72 / 98  66-80 / 98  6
                                        / 409
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The core alone and both-together columns join the read and write trials. The fabric alone column with
CTRL = 1 joins the read trials and the write trials with the enable set. The slice reset column gives the
shortest slice reset of a lone core reset. The time until ``ascan_rx`` held the cleared enable after
``fabric_rst_n`` fell was at most 13.4 ns at the rated clocks and 34.4 ns at 5 ns. The bounds of 4
``fabric_clk`` plus 6 ``core_clk`` cycles are 17.6 ns and 43.3 ns.

The bench's lines for the rated clock and for 5 ns read:

.. code-block:: text

   RESET core_ps=714 core_low_ps=26664 fabric_low_ps=26664 trials=96 slice_reset=37..61
   RESET core_ps=714 case=core_read runs=96 reopen=6..8 bound=9 stale=0 lost=0 spurious=0 copy=0 reclosed=0
   RESET core_ps=714 case=fabric_read runs=96 reopen=8..8 bound=9 stale=0 lost=0 spurious=0 copy=0 reclosed=0
   RESET core_ps=5000 core_low_ps=43332 fabric_low_ps=29999 trials=96 slice_reset=8..12
   RESET core_ps=5000 case=core_single runs=96 lost=0 stale=0
   RESET core_ps=5000 case=core_read runs=96 reopen=12..14 bound=17 stale=0 lost=0 spurious=0 copy=0 reclosed=0
   RESET core_ps=5000 case=fabric_read runs=96 reopen=36..38 bound=44 stale=0 lost=0 spurious=0 copy=0 reclosed=0

4 Correction
============

The documents changed in commit 88b67ca, as follows.

- **Minimum low times** (Specification 3.2 and Integration notes 6.1). ``core_rst_n`` lasts 8
  ``fabric_clk`` cycles, and at least 6 ``core_clk`` plus 4 ``fabric_clk`` cycles. ``fabric_rst_n`` lasts 8
  ``fabric_clk`` cycles, and at least 4 ``core_clk`` plus 3 ``fabric_clk`` cycles. Each is derived below
  the table. The sums govern above core clock periods of 2.22 ns and 4.17 ns.
- **Times to OKAY** (Interface 7, Integration notes 6.1 and 6.2 step 5). After a core reset, 6
  ``core_clk`` plus 7 ``fabric_clk`` cycles. After a fabric reset, 9 ``fabric_clk`` cycles, or 27
  ``core_clk`` plus 3 ``fabric_clk`` cycles where the enable was set or a CTRL write was unacknowledged.
  After several resets together, the larger of 9 ``fabric_clk`` cycles and the core reset's time. At the
  rated clocks each stays within the former 10 ``fabric_clk`` cycles.
- **Slice reset** (Interface 3.6). It lasts as long as the raw core reset, less at most one cycle, so at
  least 37 cycles at the rated clocks and at least 6 at any supported ratio.
- **Found in the same reading:**

  - The acknowledge count moves 15 core cycles after busy, not 16, so Specification 3.1 now asks 15
    ``core_clk`` cycles to outlast two ``fabric_clk`` cycles. That raises the shortest supported core
    clock period from 417 ps to 444 ps, well below the rated 714 ps.
  - Specification 10.5 gives the true reason why the core stops reading before it can see the pointers
    clear. Its open synchroniser is as deep as the write pointer's, at any ratio.
  - Specification 12 names the clocks of the 140,000 cycles of a full table load.
  - Integration notes 10, limit 4, names the clocks of its 10 cycles.
  - Integration notes 6.1 says that the core and fabric resets need each other's clock to run.

Each count in the documents includes a metastable first stage in every synchroniser on the path. That is
one more cycle of each clock than the simulator shows, so the measured times stay below the bounds. The
measured failing lengths stay below the minimums.

``make test-level-checks``, which CI runs, sees the bench fail with both resets at 8 ``fabric_clk`` cycles
under a 5 ns core clock (``result=MISS``, 13 of 32 single writes lost). It also sees the sweep fail when
its bench cannot run.

5 Open and not checked
======================

- The simulator has no metastability. The documents' counts that include it are derived by hand from the
  RTL. They were not measured, and no formal tool checked them.
- The bench runs one seed, 96 phases a case and the core clocks above. No core clock faster than rated was
  run, so the 15-cycle limit of Specification 3.1 is derived, not measured.
- Below the minimums a core reset can stop the CTRL acknowledge (section 2, 20 ns). The cause was not
  traced, and nothing says whether a later reset of the stated length always recovers.
- No shot ran during these resets. The applied enable's clear was measured at ``ascan_rx``, not as a shot
  that did not start.
- The tests of the release bench still apply the resets at the rated clocks only.
