====================================================
Release 1.5: two faults at the top's ports mended
====================================================

Release 1.5 mends two faults at the top's ports that release 1.4 shows in top-level simulation, and lays
the top out again from synthesis. Its RTL is that of release 1.4 (STATUS[5] and ID 0x54464D03) with the
two mends, and the slice is release 1.3's. The release bench is ``tb/`` with ``patches/tb.patch`` applied
to a copy (``make bench-src``). Unless a section says otherwise, the figures come from the release build:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` from a clean checkout of commit 573ecd2 and an empty
build folder (Sign-off report excerpts, section 17), whose top is run ``top N5``.

1 Faults and mends
==================

**A stall after the first beat of a packet** (Interface, sections 4.1 and 4.3, and case 7 of section 8).
``ascan_rx`` registers ``ascan_tready``, so it predicts one cycle ahead whether the beat that arrives next
will be taken. The prediction read ``enable_in``, the enable of the cycle before the beat's acceptance,
while ``take``, ``start``, ``can_start`` and ``packet_shot`` judged the beat a cycle later with
``enable_q``, the enable of the acceptance cycle. When the enable rose in that cycle, a first beat let in
for enable 0 was judged with enable 1 and the slices not ready, so it was held in the input register with
ready at 0 until the slices were ready, about 10,300 cycles after a short shot. The mend captures the
enable with the beat, as its data is captured, and every decision on the beat reads that value. The echo
of the enable lags one cycle more, so busy still covers any shot that the old value starts when the new
value is echoed (Specification, section 10.5).

The bench then found a second, shorter form of the same cause on the mended RTL (commit c90ab87): a first
beat accepted under enable 0 while the enable rose dropped ready for one cycle after it, because the
prediction for the next beat read the new enable while the packet boundary was still ahead of the input
register. A beat accepted without ``ascan_tlast`` makes the next beat part of its packet, so the boundary
rule is no longer applied to it (commit 91f0272).

**An ERROR cut after its first cycle by the fabric reset** (Interface, sections 5.1 and 7). In
``host_fabric`` the first ERROR cycle comes from ``PHASE_ERROR1`` and also from ``PHASE_WRITE`` when the
host queue is closed. The reset branch of the phase register sent only ``PHASE_ERROR1`` on to
``PHASE_ERROR2`` and sent ``PHASE_WRITE`` to ``PHASE_IDLE``, so a CTRL write that met a queue closed by
the core reset, with the synchronised fabric reset taking effect in its first ERROR cycle, completed as
OKAY. Both states now go on to ``PHASE_ERROR2``.

2 Tests
=======

The sign-off allows twelve bench runs, so each fault's sweep ends an existing run, and each can be run
alone for work on it (``tb/README.rst``, section 2.3). The enable edge sweep ends ``framing``: 16 trials
in which CTRL = 1 is written at one clock phase and a packet follows one core cycle later than in the
trial before, with the slices busy with an earlier short shot. The A-scan checker now fails any run in
which ``ascan_tready`` is 0 after a beat without ``ascan_tlast`` has been accepted, outside core reset. The
reset error sweep ends ``reset_all``: 36 trials of back-to-back CTRL writes, STATUS reads and reads of the
hole at 0x18, with the core reset falling at each half fabric cycle over six cycles and the fabric reset
1.5, 2 or 2.5 fabric cycles after it, both at their minimum lengths.

The two runs were run in the simulator at seed 1 on three RTL versions, with the release bench:

===============================  =========================================  ====================================
RTL                              ``framing``                                ``reset_all``
===============================  =========================================  ====================================
release 1.4 (its patch on        FAIL: ``ascan_tready at 0 in 29 cycles     FAIL: 9 of 36 trials, ``ERROR
release 1.3's ``rtl/``)          after the packet's first beat``, trial 10  response without its second cycle``
commit c90ab87 (first mend of    FAIL: ``ascan_tready at 0 in 1 cycles      PASS, 15 of 36 trials reach the case
each)                            after the packet's first beat``, trial 10
commit 91f0272 (release 1.5)     PASS, 11 packets discarded, 5 held and     PASS, 15 of 36 trials reach the case
                                 imaged
===============================  =========================================  ====================================

On the RTL of release 1.5 every one of the twelve runs passes in the simulator at seed 1, and in Verilator
through ``signoff run signoff/tfm_top.toml --only lock,design,bench`` (17 of 17 items). The fill stays
15,845 cycles and the row 256 cycles. The sweeps were also run at seeds 2 and 3 on the RTL of release 1.4
and of c90ab87, with the same failures. They were not run with ``LANES`` at 2 or 3.

3 Layout runs
=============

The top is laid out from synthesis with release 1.3's flow, outline, pins, floorplan, grid, clocks and
constraints. The slice, rebuilt from unchanged RTL, has release 1.3's DEF, netlist, parasitics, LEF and
Liberty checksums (Hand-off views of releases, section 4).

=====================  ========  ==========================================================================
Run                    RTL       Result
=====================  ========  ==========================================================================
``top N1``             c90ab87   +32.0 ps setup at SS, +10.6 ps hold at FF after the timing ECO. Its
                                 sign-off was stopped when the bench found the second form of the stall
``top N2``             91f0272   +27.9 ps and +9.7 ps, but ``make check-top-floorplan`` failed: "849 logic
                                 cells lie over 120 um from an island, the farthest
                                 u_pass_through/rebuffer6912 at 176.9 um"
``top N3`` (trial)     91f0272   islands added for a reach of 90 um: 29 grid islands, 2.20% of the logic
``top N4`` (trial)     91f0272   reach of 110 um, placement only: 20 grid islands, 1.61%
``top N5``             91f0272   reach of 120 um: 19 grid islands, 1.54%, 88.4 um, +35.2 ps and +3.7 ps
=====================  ========  ==========================================================================

On ``top N2`` only 15 of the 27 grid boxes held the 200 logic cells that take an island, against 19 on
release 1.3's layout, because the placement moved with the new netlist. The cells left out were
pass-through repeaters in the strips above and below the slices. The top's grid now adds islands for reach,
as the slice's does, up to the spare check's bound of 120 um. Reaches of 90 and 110 um took the spares over
the check's 1.6% of the logic, and 120 um leaves 31.6 um of margin on the routed top, since repair places
its buffers between cells that already stand near an island.

The global route of ``top N5`` reads 2,237 tracks over the adjusted capacity on 2,223 gcell edges, all with
free tracks left, as on release 1.3's layout, and the detailed route has no violation. The ECO stage found
nothing to repair (+35.2 ps setup, +3.7 ps hold on its own extraction).

4 Sign-off
==========

The release build gave slice SIGNOFF PASS (28 checks, ``record`` written) and top SIGNOFF OPEN (28 checks
passed, ``ir`` open on its ``tool:`` row), and all 11 project checks passed. Its top DEF equals that of the
development build of ``top N5`` (sha256 153925b810ec582b). At commit 406cf61, on the same build, the
release bars gave the slice SIGNOFF PASS (29 checks, record compared) and the top SIGNOFF FAIL on ``ir``
alone (29 passed, all 18 record figures equal), since they fail every open row (Sign-off report excerpts,
section 18). ``make handoff`` on that build wrote the views whose checksums the Hand-off views of releases
give in section 6.

================================  ======================  ======================
Figure, top                       Release 1.3 and 1.4     Release 1.5
================================  ======================  ======================
Setup at SS, ``func``             +33.5 ps                +28.3 ps
Hold at FF, ``func``              +9.6 ps                 +4.2 ps
Flat timing, setup and hold       +11.3 ps, +8.4 ps       +11.3 ps, +3.7 ps
Clock skew                        36.4 ps                 33.8 ps
Power with the slices             1,069.6 mW              1,069.5 mW
Wire                              1.0820e+06 um           1.1117e+06 um
Logic cells (``make size``)       42,833                  41,642
Hold buffers                      3,565                   2,429
Spare islands                     23 (19 grid, 4 host)    23 (19 grid, 4 host)
Largest distance to an island     86.2 um                 88.4 um
Drop, own check (VDD, VSS)        1.70%, 1.75%            1.70%, 1.75%
Drop, sign-off (VDD, VSS)         9.76%, 9.35%            9.76%, 9.35%
================================  ======================  ======================

Hold at FF is lower than on release 1.3's layout, and still positive with the 8 ps uncertainty counted.
In flat timing the paths across the slice boundary start at +14.3 ps of hold at FF, so the worst, +3.7
ps, lies within the top. The new flops (the captured enable, the second echo stage and
STATUS[5]) are on the top's chains, seven of 909 ``core_clk`` flops and one of 304 ``fabric_clk`` flops, so STATUS[5] is now scan-tested, which
release 1.4's spare flop was not.

5 Document corrections
======================

The release also corrects statements of the documents that the design does not meet, and adds figures
that a verifier needs: the host queue's wait states and the time of a full table load, the cycle after a
``tlast`` beat in which ``ascan_tready`` is 0, the steady state of back-to-back shots, the fill with 2 or 3
lanes and with gaps in the stream, the row time with 3 lanes, the time transform's scaling, the slice's
scan port budget, the STATUS latencies, the zero fill's rate, and the clock ratios that the crossings need.
The figures are values measured at the rated clocks in top-level simulation of release 1.4. Of them, only
the STATUS[0] bound was measured again in this release's runs: a testbench outside the repository, not
kept, swept the fabric clock's phase over 30 steps with six CTRL writes each, on the RTL of release 1.4
and of release 1.5, and in every trial the first STATUS read to show the written value had its address
phase 10 fabric cycles after the write's data phase. The steady-state, lane and gap figures were not
measured again on the RTL of release 1.5, whose changes touch only the enable edge and the reset of the
host's ERROR response.

6 Not checked and open
======================

- The top's ``ir`` row stays open on its ``tool:`` reason, and the project's drop check stands in.
- ID reads 0x54464D03 as in release 1.4, so a host cannot tell the mended release from ID.
- The sweeps were not run with ``LANES`` at 2 or 3 for this release. They were run later on its RTL, and
  pass at both counts (``runs/lane_counts.rst``).
- The hand-made mutant of release 1.4 that lets a clear win over a fabric reset in the same cycle
  (``tb/README.rst``, section 7.2) is still not told apart at the ports.
- The STATUS[0] measurement of section 5 used a testbench that the repository does not keep. The latency
  bench added later measures the same figure on this release's RTL, 10 cycles (``runs/host_latency.rst``).
- The slice was not laid out again; its release 1.3 layout and views stand, and its sign-off was run again
  with the release bench.
