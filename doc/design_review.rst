=========================
Enzara-TFM design review
=========================

1 Scope
=======

The architecture plan of Enzara-TFM was reviewed before design work by readers who had no part in it and had
only the requirements and the plan. Every finding comes with a case that fails in the plan as it then stood.
The plan was fixed, and the Specification and the Interface document describe the fixed design. Findings R1
to R17 come from that review. S1 and S2 were found afterwards in a reading of the fixed plan. Findings R18 to
R22 come from the review of the plan of release 1.3 and are listed in section 5.

2 Findings
==========

The findings are listed below with their fixes and the run that covers each. Testbench runs are named as in
the Specification, section 12, and flow runs by their level.

===  ======================================  ========  ================================  ===================
No.  Failing case                            Severity  Fix, or reason for none           Covered by
===  ======================================  ========  ================================  ===================
R1   The last write-backs of row r hit the   serious   The last six write-backs go to a  ``workload``
     buffer that row r + 1 is already                  row-end register set, which the
     reading, so a row takes 261 cycles                next row reads as a fourth bank
R2   A radix-2 row transform needs 448       serious   Stages with factors 1 and j done  ``workload``
     reads and 448 writes of the 1R1W row              in ``freq_sum``, the rest as two
     buffer a row, against 256                         radix-4 passes, 192 of each
R3   End slices' corner-turn links get one   serious   All sixteen links padded to the   every run, crossbar
     more register than inner ones, so two             longest                           assertion
     senders meet at a receiver
R4   Slices finish capture in different      serious   ``ascan_rx`` deals each           ``gaps``
     cycles after A-scan gaps, which breaks            four-beat group to all links in
     the lockstep                                      the same cycles
R5   The preparation chain took about        minor     Time transform 9,500 cycles,      ``workload``
     16,500 cycles, more than a 64-row shot            chain 14,000
R6   A held setup write, and the enable      serious   Setup and table writes answer     ``host``
     clear behind it, never reach the core             ERROR while enabled or busy,
     while shots stream, and the bus hangs             CTRL writes always accepted
R7   A one-sided reset of the host queue     serious   Either reset clears both sides,   ``reset_core``,
     replays old writes or moves the Gray              and the queue stays closed until  ``reset_fabric``,
     pointer by several bits                           both are out of reset             ``reset_all``
R8   Shots framed by beat count alone are    serious   Framing by ``ascan_tlast``,       ``framing``,
     misaligned for good by a reset or                 close at beat 2,047, zero fill,   ``reset_core``
     enable in mid-shot or by a stray tlast            discard, sticky STATUS[2]
R9   A pass-through reset loses words and    serious   ``pass_rst_n`` resets the whole   ``reset_pass``,
     credits in flight, and the front end              link with the partners' credit    ``pass``
     is left short of credits                          state
R10  At 3 lanes a product straddles two      minor     Straddling product held one       short case at 2 and
     words without a write mask                        cycle, ``freq_sum`` ignores idle  3 lanes, outside
                                                       lanes                             sign-off
R11  A fabric reset between table halves     minor     Halves pair by address, either    ``host``,
     that pair by arrival pairs every later            reset clears a held half          ``reset_fabric``
     half wrongly
R12  A core reset in mid-row cuts the image  minor     ``core_rst_n`` also resets both   ``reset_core``
     stream without tlast, and the receiver            stream partners
     joins two rows
R13  About 220 nets between the lanes and    serious   East-west routing gap in each     slice flow, global
     the slice centre must cross a 4-um                inner macro column, A-scan        and detailed route
     strip under M5                                    macros facing column 4; closed
                                                       with a 17.184 um gap, since
                                                       about 430 nets cross, not 220
R14  The 2:1 outline leaves a channel of 0   serious   Channel set by the top's needs,   top flow, placement
     to 10 um                                          margins take the rest             and global route
R15  The slice port split ignores insertion  minor     Slice views carry the insertion   flat timing, slow
     delay, costing about 75 ps of hold at             delay, and the top clocks each    and fast corners
     FF on slice inputs                                slice early by it
R16  Rows under 14 um beside macros get no   minor     The flow inserts those taps       top flow, sign-off
     taps from the stock step                          itself                            placement check
R17  A full table load (24,576 writes)       minor     Runs load only the tables they    bench run times,
     threatens the 40-second bench budget,             use, and macro hold is judged on  first full sign-off
     and macro hold at FF is not settled by            the first routed slice
     arithmetic
S1   The first shot after a reset or an      serious   Packet boundaries tracked on      ``framing`` and the
     enable was always thrown away, because            every accepted beat from the end  reset runs
     the discard ran to the next tlast,                of core reset, and only the rest
     which was the shot's own                          of a packet begun while disabled
                                                       is discarded
S2   After a quick enable and disable, the   serious   Setup and table writes answer     ``host``
     fabric copy of the enable and the                 ERROR from each CTRL write until
     synchronised busy both read 0 for a               the core acknowledges it
     few cycles, so setup and table writes             (STATUS[0]), sent only once
     could be accepted while a shot starts             ``ascan_rx`` has applied the
                                                       value and busy covers any shot
                                                       it started
===  ======================================  ========  ================================  ===================

3 Findings of the first layout pass
===================================

The first pass to GDS at both levels found the faults below in the flow and the plan. Each is fixed or
listed in ``signoff/pending``, and the run records under ``runs/`` give the figures.

===  ======================================  ========  ================================  ===================
No.  Failing case                            Severity  Fix, or reason for none           Covered by
===  ======================================  ========  ================================  ===================
L1   Memory clock taps hung by arrival       serious   Each memory's clock is traced to  slice clock tree
     landed behind the FFT's clock gate, so            ``core_clk``; only memories with  stage, equivalence
     those memories would be clocked only              no gate on the way get an early   of the routed
     while the gate is open                            branch, chosen by timing          netlist
L2   Slice leaf clusters spanned a macro     minor     Leaf clusters under 14 um         slice clock tree
     column, and their wires went round it             across                            and route reports
     with 70 ps of slew
L3   A fully closed M5 in the slice          serious   Abstract keeps drawn shapes       top route report
     abstract covered its pins, and the                0.5 um into the slice
     top's wires shorted with it (9,332
     router faults)
L4   A 500 ps port budget on ``scan_out``    minor     Scan ports bound by the whole     slice sign-off sdc
     in functional mode, where nothing                 period in functional mode         and slack checks
     samples it, failed by 107 ps
L5   From a random start the reset           minor     Bench turns the design's          sign-off gate runs
     synchronisers release their domains               assertions on once every reset
     for two cycles, and the crossbar's                has acted
     assertions fired before reset
L6   Port registers placed far from the      serious   Open: 4 of 274 port registers     slice sign-off
     pins and late in the tree: setup at               up to 43 ps from the mean clock   clocks and slack
     an input fights the hold padding of               arrival; a band that held them    checks
     its long wire                                     by the pins overflowed global
                                                       route
===  ======================================  ========  ================================  ===================

4 Change after RTL freeze: row link register
============================================

The top's routed timing at the slow corner missed setup by 25 ps on 45 endpoints, all from the slices'
``row_data`` outputs into the facing-pair adders of ``row_reduce``. The slice's registers are clocked up to
40 ps after the top's at the slow corner and up to 63 ps before them at the fast one, because the two trees
scale differently between corners. The pair adders took their inputs straight from the slice pins, so the
fast corner's hold padding (four buffers, 49 ps there and 115 ps at the slow corner) sat on the same wires
as the slow corner's 450 ps of adder logic. Every other link from a slice already ends in a register.

The change registers the 512 data bits, the valid and the last flag in ``row_reduce`` before the pair adders.
The checks made on it are listed below.

===  ======================================  ========================================  ===================
No.  Question                                Answer                                    Checked by
===  ======================================  ========================================  ===================
C1   Do pixels change?                       No. Only the latency of the row path      every bench run,
                                             grows by one core cycle.                  pixels against the
                                                                                       model
C2   Can the image FIFO overflow under       The stall level counts the row path's     ``workload`` with
     back-pressure?                          latency, which grows from 5 to 6 cycles,  random back-
                                             so the stall is raised one entry          pressure, FIFO
                                             earlier.                                  assertion
C3   Do the row and fill figures move?       Rows still take 256 cycles. The fill      bench FIGURE lines
                                             figure grows by one cycle, from 15,844
                                             to 15,845.
C4   Does a core reset still clear a row     The new registers' valid bit is reset     ``reset_core``
     in flight?                              with the pair sums' own.
===  ======================================  ========================================  ===================

5 Findings on release 1.3
=========================

Release 1.3 takes the change of release 1.2 into the RTL and the testbench, lays both levels out again from
synthesis with spare cells, and draws the revision byte of ID from tie cells. The findings on its plan are
listed below in the form of section 2. The sign-off runs are named by the make targets of CI.

===  ======================================  ========  ================================  ===================
No.  Failing case                            Severity  Fix, or reason for none           Covered by
===  ======================================  ========  ================================  ===================
R18  With the RTL change folded and the      serious   The bench patch is folded into    the sign-off's lock,
     bench change left as a patch, the                 ``tb/``, and the locked           design and bench
     locked testbench requires STATUS[4] to            testbench holds it                checks at both
     read 0 and ID 0x54464D01, and fails on                                              levels in CI
     the new RTL                                                                         (``make
                                                                                         ci-bench-tfm_top``,
                                                                                         ``ci-bench-tfm_slice``)
R19  Spare scan flops are stitched into the  serious   Every input of a spare flop, SI   floorplan and scan
     chains and reordered with them, and               and SE among them, is tied low,   checks on both
     the shift and floorplan checks count              and the flops carry no            placed levels in CI
     them in the chain lengths. A                      dont_touch. The stitch, the       (``make
     dont_touch flop stops the clock tree              reorder, the shift builder and    check-floorplan``,
     builder                                           the floorplan checks pass over    ``check-top-floorplan``,
                                                       ``spare_`` instances by name      ``test-spares``),
                                                                                         scan shift through
                                                                                         every chain (``make
                                                                                         scan-slice
                                                                                         scan-top``)
R20  Spare islands at the host registers     serious   Four islands at the top's host    spare tables of the
     too small for a change the size of                registers, each of 22 cells and   hand-off, and the
     release 1.2's (one scan register and              about 24 gate equivalents, which  mapping of the
     15 gates, about 34 gate equivalents)              together take the change          release 1.2 change
     leave such a change to new cells and                                                onto the host
     new base layers                                                                     islands (Release
                                                                                         1.3: spare cells
                                                                                         and re-closure,
                                                                                         section 6)
R21  The ECO's patches no longer apply to    minor     Patches, make stages (``rs-*``,   CI and ``make
     RTL that holds the change, so the ECO             ``signoff-eco``,                  signoff`` from a
     step of CI fails, and its sign-off                ``handoff-eco``, ``ci-eco``),     clean checkout
     configuration and pending row stand               configuration, design
     for a layout that is no longer built              description and pending row
                                                       leave main. Release 1.2 is
                                                       rebuilt from its own commit, and
                                                       the general procedures stay as
                                                       the ECO library
R22  Library tie cells instanced in the RTL  minor     A behavioural wrapper,            the bench on the
     for the revision byte need the                    ``revision``, held whole by       RTL and on the
     library's cell models in the bench,               synthesis with a tie cell for     netlist, and the
     and a revision byte written as a                  each constant output. The change  sign-off's ``equiv``
     constant is folded into the read logic            is stated as an RTL change after  and ``rtl`` checks
     with no tie of its own to swap                    the freeze, with its reason       at the top
===  ======================================  ========  ================================  ===================
