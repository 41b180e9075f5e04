====================================================
Host figures at other core clocks
====================================================

The Interface document gives the host queue's free time (section 5.1) and the STATUS latencies (section 5.3)
in ``fabric_clk`` cycles, and had named no clock for them. The Specification, section 3.1, supports every
clock ratio in which 16 ``core_clk`` cycles last longer than two ``fabric_clk`` cycles, and every one of these
figures includes ``core_clk`` cycles. A queue entry is freed only after its write pointer has crossed to the
core side, been popped and crossed back. STATUS[0] waits for the core's acknowledge of the CTRL write, and
STATUS[1] to STATUS[3] are set in the core domain, each reaching the fabric side through a two-stage
synchroniser. With a slower core clock each figure therefore grows, so the
document's figures hold at the rated clocks only. No data is lost at any supported ratio.

1 Measurement
=============

The latency bench (``tests/latency/host_latency_tb.sv``) runs the top's RTL at one ``core_clk`` period
against the rated 3.333 ns ``fabric_clk``, in the simulator at seed 1. Each figure is taken in 64 trials,
whose fabric clock phases are spread evenly over one core period. The counts are those of section 5.3.

- Writes: 32 TWIDDLE and TABLE writes back to back a trial, with CTRL = 0 acknowledged and nothing queued.
  The wait states of each write's data phase are counted.
- STATUS[0]: one CTRL write and then 48 STATUS reads back to back, with no other write queued. The figure is
  the offset from the write's data phase to the address phase of the first read from which every read shows
  the written value.
- STATUS[1]: 64 STATUS reads back to back with the enable set, and a first A-scan beat accepted 4 to 8 core
  cycles in. The figure is the offset from the fabric cycle in which the beat is accepted to the address
  phase of the first read from which every read shows 1.
- STATUS[2]: as STATUS[1], with ``ascan_tlast`` on the first beat, so that the shot is short.
- STATUS[3]: a TABLE write of another word than the held half, and then 48 STATUS reads back to back. The
  figure is counted from the write's data phase, and a W1C write clears the bit before the next trial.
- OKAY after a core reset: after each STATUS[1] and STATUS[2] trial a core reset of 10 fabric cycles ends
  the shot, and 40 STATUS reads follow its release back to back. The figure is the offset from the fabric
  cycle of the release to the address phase of the first read from which every transfer answers OKAY, the
  time that the Interface document, section 7, bounds at 10 cycles.

``make measure-host-latency`` at commit 692f608 gave the figures below, the worst over the 64 trials or the
range where it is wider than one cycle. Commit 6e59c1f, which measured only the writes, STATUS[0] and
STATUS[1], gave the same figures for them. The writes are these:

========================  ==========  ===================================
``core_clk``              Worst wait  Writes with 1 / 2 or more waits
                                      (of 2,048)
========================  ==========  ===================================
714 ps (1.4 GHz, rated)   1           448 / 0
1.0 ns (1 GHz)            1           448 / 0
1.25 ns (800 MHz)         2           354 / 271
5.0 ns (200 MHz)          5           470 / 575
Interface, section 5.1    1           about every fifth write waits
========================  ==========  ===================================

The latencies, in ``fabric_clk`` cycles, are these:

========================  =========  =========  =========  =========  ===============
``core_clk``              STATUS[0]  STATUS[1]  STATUS[2]  STATUS[3]  OKAY after a
                          from       from       from       from       core reset from
========================  =========  =========  =========  =========  ===============
714 ps (1.4 GHz, rated)   10         2 to 3     1 to 2     4          5 to 7
1.0 ns (1 GHz)            12         2 to 3     1 to 2     4 to 5     7
1.25 ns (800 MHz)         14         2 to 3     2 to 3     5          7
5.0 ns (200 MHz)          42 to 43   8 to 9     5 to 6     8 to 9     11 to 13
Interface, sections 5.3   12         6          6          6          10
and 7
========================  =========  =========  =========  =========  ===============

No figure falls as the core clock slows, and each is larger at 200 MHz than at the rated clocks. At
200 MHz only STATUS[2] stays within its bound.

The bench's own lines for the rated clock and the slowest one read:

.. code-block:: text

   HOST core_ps=714 writes=2048 worst_wait=1 one_wait=448 more_waits=0
   HOST core_ps=714 status0_offset=10..10 status1_offset=2..3 status2_offset=1..2
   HOST core_ps=714 status3_offset=4..4 reopen_offset=5..7
   HOST core_ps=5000 writes=2048 worst_wait=5 one_wait=470 more_waits=575
   HOST core_ps=5000 status0_offset=42..43 status1_offset=8..9 status2_offset=5..6
   HOST core_ps=5000 status3_offset=8..9 reopen_offset=11..13

2 Correction
============

Sections 5.1 and 5.3 of the Interface document now say that the figures hold at the clocks of the
Specification, section 3.1, and that each includes ``core_clk`` cycles, so it grows with a slower core clock
(commit 79966ec). The RTL, the release bench and the layouts are unchanged, so release 1.5's sign-off
stands.

``make check-host-latency`` runs the bench at the rated clocks with the bounds of sections 5.1, 5.3 and 7,
and fails where a figure exceeds one. CI and ``make signoff`` run it. ``make test-level-checks`` runs it at a
1.25 ns core clock, where it must fail, and it does, with ``BOUND status0: shown from offset 14, the bound is
12``.

3 Open and not checked
======================

- The time to OKAY after a core reset is also given in ``fabric_clk`` cycles alone, in the Interface
  document, section 7, and the Integration notes, sections 6.1 and 6.2 (10 cycles after ``core_rst_n``
  rises). It includes ``core_clk`` cycles as well, and at a 200 MHz core clock it is 11 to 13 cycles. Those
  documents were left as they are, and the figure holds at the rated clocks, where the check holds it.
  The same time after ``fabric_rst_n`` was not measured.
- The bench runs one seed, 64 phases a figure, and the four core clocks above. The write figure was not
  taken with a CTRL write in the queue, nor with a START_BIN write.
- The bounds are checked at the rated clocks only. The figures at other clocks are measured and not held to
  any bound.
