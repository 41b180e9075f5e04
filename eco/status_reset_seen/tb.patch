--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,10 +9,27 @@
 a case from ``tests/cases/NAME/`` with ``$readmemh``, writes the host part of the case over AHB-Lite, sends
 the A-scan beats and compares every image pixel with ``image.mem``. Protocol checkers watch both streams,
 the AHB-Lite responses and the pass-through link in every run. In every run, each STATUS read that
-completes with OKAY must return 0 in bits 31 to 4, and a run without such a read fails. A run ends with
-``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and stops with ``$fatal`` (with ``$error`` for the
-figures of the workload run). A watchdog of 400 us of simulated time (plusarg ``+watchdog_us``) ends a run
-that hangs.
+completes with OKAY must return 0 in bits 31 to 5 and the value of STATUS[4] that the bench expects, and a
+run without such a read fails. A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and
+stops with ``$fatal`` (with ``$error`` for the figures of the workload run). A watchdog of 400 us of
+simulated time (plusarg ``+watchdog_us``) ends a run that hangs.
+
+The bench keeps its own value of STATUS[4], the reset seen bit, from the ports. It changes on the events
+below.
+
+=======================================================  ==================================================
+Event                                                    Expected STATUS[4]
+=======================================================  ==================================================
+``core_rst_n`` or ``fabric_rst_n`` low, and power-up     not compared while the port is low
+Release of the port                                      1
+OKAY write to STATUS with bit 4 set                      0 from the end of its data phase
+``pass_rst_n``, any other write                          unchanged
+=======================================================  ==================================================
+
+A reset takes effect some cycles after its port falls, and a clear in those cycles is undone by it, so the
+bit is not compared until the port rises. Transfers answer ERROR until the host queue has reopened, so
+every OKAY read after the release must find the bit set. Before each core or fabric reset of the reset
+runs the bench clears the bit, so that the reset itself has to set it.
 
 The core clock period comes from ``+period_ns`` (0.714 ns by default). ``fabric_clk`` runs at 3.333 ns and
 ``pass_clk`` at 2.5 ns, with phases that keep their edges apart. The host run lowers the core clock to a
@@ -54,33 +71,40 @@
 ``gaps``          short     two shots with random ``ascan_tvalid`` gaps and long pauses
 ``tables``        tables    per-slice table load through TABLE, then one shot
 ``framing``       framing   short shot with zero fill (``ascan_tready`` low for the fill), long shot cut at beat
-                            2,047, normal shot with CTRL written again in its capture, STATUS[2] set and cleared,
-                            enable set inside a packet (rest discarded, next packet a shot), shot without any
-                            ``ascan_tlast`` followed by a discarded packet
+                            2,047, normal shot with CTRL written again in its capture, STATUS[2] set and cleared
+                            with STATUS[4] kept set, enable set inside a packet (rest discarded, next packet a
+                            shot), shot without any ``ascan_tlast`` followed by a discarded packet. Then STATUS[4]
+                            cleared alone with STATUS[2] still set, and both cleared by one write of all ones
 ``host``          short     reads of every register and field, ERROR for sizes, alignment, unmapped addresses,
                             layer 3, writes to ID and START_BIN above 128, writes refused while enabled, busy or
                             before the acknowledge of each CTRL write, transfers of another slave, table halves in
                             swapped order, a held half that survives other transfers and is replaced by its repeat,
-                            a fabric reset between two halves, a dropped half and STATUS[3], clearing the enable
-                            at a shot boundary. At the signed-off clock ratio, 32 chains of ten CTRL writes and
-                            four STATUS writes, started 127 fabric cycles apart (section 7). Then eight bursts of
-                            two CTRL writes and five STATUS writes with the core clock at a quarter rate, so
-                            that the queue fills behind each CTRL write. In both: wait states in every chain or
-                            burst, STATUS[0] and CTRL equal to the last CTRL value, and a setup write accepted
+                            a fabric reset between two halves, a dropped half and STATUS[3], STATUS[4] kept by
+                            writes of 0 and cleared while STATUS[3] stays set, clearing the enable at a shot
+                            boundary. At the signed-off clock ratio, 32 chains of ten CTRL writes and four STATUS
+                            writes, started 127 fabric cycles apart (section 7). Then eight bursts of two CTRL
+                            writes and five STATUS writes with the core clock at a quarter rate, so that the
+                            queue fills behind each CTRL write. In both: wait states in every chain or burst,
+                            STATUS[0] and CTRL equal to the last CTRL value, and a setup write accepted
                             afterwards, so no queued write is lost or repeated
-``reset_core``    short     core reset in the middle of a row with a packet waiting, a STATUS read answered ERROR
-                            during it, a beat and a read in the first cycle after it, reset values, no shot from
-                            the packet that follows, then a second core reset inside a capture, held until eight
-                            STATUS reads have been answered ERROR, and a clean shot after it
-``reset_fabric``  short     fabric reset during a capture with reads queued, a read in the first cycle after it,
-                            reset values, shots in flight complete, later packets discarded, a shot on the setup
-                            that the slices kept
+``reset_core``    short     core reset in the middle of a row with a packet waiting and host writes and reads in
+                            flight, a STATUS read answered ERROR during it, a beat and a STATUS read in the first
+                            cycle after it, reset values, no shot from the packet that follows, then a second core
+                            reset inside a capture, held until eight STATUS reads have been answered ERROR. Then
+                            the core reset sweep (section 2.1) and a clean shot
+``reset_fabric``  short     fabric reset during a capture with writes and reads queued and STATUS[3] set, a
+                            STATUS read in the first cycle after it, reset values with STATUS[3] kept, then
+                            STATUS[3] cleared alone, shots in flight complete, later packets discarded. Then the
+                            fabric reset sweep (section 2.1) and a shot on the setup that the slices kept
 ``reset_pass``    short     pass-through reset in traffic with a shot in capture, a word sent in the first cycle
-                            the front end may use, credits returned, host and stream unaffected
-``reset_all``     short     64 iterations from a random enable, packet and traffic state. Each sends a CTRL or
-                            setup write through the host queue and asserts all three resets at their minimum
-                            lengths, one core cycle later into the transfer than the iteration before. Then
-                            reset values, no replayed write, a working queue, and a final shot
+                            the front end may use, credits returned, host and stream unaffected, STATUS[4] clear
+                            before the reset and after it
+``reset_all``     short     72 iterations from a random enable, packet and traffic state with STATUS[4] clear.
+                            Each sends a CTRL or setup write through the host queue and asserts all three resets
+                            at their minimum lengths. In the first 64 the resets come one core cycle later into
+                            the transfer than in the iteration before, and the last eight release the core and
+                            fabric resets 1 to 30 fabric cycles apart, in both orders. Then a STATUS read in the
+                            first cycle, reset values, no replayed write, a working queue, and a final shot
 ``pass``          short     pass-through traffic at several rates with pass resets, a core reset and a fabric reset,
                             credits conserved after each
 ``clamps``        clamps    one 20-row shot on factors of gain sqrt(2), so that the rotation clamps to both rails
@@ -88,7 +112,11 @@
                             table (``clamps.mem``) to show all 128 kinds of clamp
 ================  ========  ========================================================================================
 
-All twelve runs together take about 22 s in Verilator on one core.
+In each of the core, fabric and combined resets of the reset runs the first transfer answered OKAY after
+the reset must be a STATUS read that finds STATUS[4] set. The bench sends only STATUS reads from the release
+until the host queue has reopened, and then reads ID.
+
+All twelve runs together take about 7 s in Verilator on one core, once built.
 
 No port shows a rotation lane, so the clamps run checks them through the image. The generator counts the
 clamps of the model by slice, lane, component and rail, and writes the case only when, for each of the 128
@@ -96,6 +124,25 @@
 lane without its clamp or with the wrong direction would. Every pixel equal to the model then shows that
 every lane of every slice clamped both ways.
 
+2.1 Reset sweeps
+----------------
+
+The core and fabric reset sweeps check a reset that takes effect in the cycle of a clear of STATUS[4],
+which the ports do not show. Each sweep has 23 steps. In each step a STATUS write of 0x10 answers OKAY
+unless the reset comes first, and the reset port falls at one of the half fabric cycles from 8 cycles before
+the end of the write's data phase to 3 cycles after it. That covers the four fabric cycles that the fabric
+reset takes to act, and the six core cycles and four fabric cycles of the core reset (Interface, section 7),
+on both sides of the clear. The reset is held for its minimum length, a STATUS read in it must answer
+ERROR, and after the release the first OKAY transfer must be a STATUS read with STATUS[4] set. A write that
+ends before the port falls must answer OKAY. At least one write that ends after the port has fallen must
+answer OKAY too, or the sweep fails as not having reached the case.
+
+The AHB-Lite master stays out of reset in the fabric sweep, so that the write can still be in its data phase
+when the fabric side enters reset. On the RTL of release 1.2, 6 of the 16 writes that end after the port has
+fallen answer OKAY in the fabric sweep and 7 or 8 in the core sweep. A design that sets the bit only at the
+start of the reset and lets a clear win in that cycle fails both sweeps, the fabric sweep at 3 and 2.5
+fabric cycles before the end of the write.
+
 3 Figures
 =========
 
@@ -134,14 +181,17 @@
 The bench reads the specification as follows where it leaves a choice to the bench.
 
 - Stream partners and the AHB-Lite master are reset by the raw reset of their domain, so their first
-  transfer after a reset falls in the first cycle after the reset is released. The raw-capture partners
-  hold valid and credit at 0 until the fourth ``pass_clk`` edge after ``pass_rst_n`` rises (Integration
-  notes, section 4), and the first word is sent then.
+  transfer after a reset falls in the first cycle after the reset is released. The fabric reset sweep is
+  the exception (section 2.1). There the master and its protocol checker stay out of reset, so that
+  transfers reach the fabric side in reset and are answered ERROR. The raw-capture partners hold valid
+  and credit at 0 until the fourth ``pass_clk`` edge after ``pass_rst_n`` rises (Integration notes,
+  section 4), and the first word is sent then.
 - Outputs are judged in reset only after the reset has passed the synchroniser: 8 ``core_clk`` cycles for
   the streams, 3 ``fabric_clk`` cycles for HREADYOUT, 1 cycle for the pass-through.
 - A transfer in the first cycle after a reset may answer ERROR while the queue reopens, but an OKAY must
   carry correct data (Interface, section 5.4).
-- After a W1C write to STATUS the bench polls until the bit clears (Interface, section 5.3).
+- After a W1C write of STATUS[2] or STATUS[3] the bench polls until the bit clears (Interface, section 5.3).
+  STATUS[4] clears at the write's data phase, so the bench reads it as the next transfer and requires 0.
 - Reset edges are kept 1 ps away from clock edges, because Verilator may show an edge in the same time step
   as a clock edge as old to some flops and new to others.
 
@@ -151,6 +201,7 @@
 The behaviours below are not checked by any run.
 
 - A core reset between two table halves. Only the fabric reset case is run.
+- STATUS[4] while a core or fabric reset port is low. The bit is compared again from the release on.
 - BUSY transfers and bursts on AHB-Lite.
 - Behaviour at the other lane counts, and scan capture. Scan shift has a bench of its own (section 8).
 - Image back-pressure long enough to hold the A-scan stream at a packet boundary is reached only as a side
@@ -192,6 +243,24 @@
 clamp mutant in any lane changes the image. Mutant 29 is caught at the signed-off clock ratio as described
 below, before the host run lowers the core clock, and again by the bursts at a quarter rate.
 
+The mutant check of the top with the STATUS[4] change (``tfm_top_eco``) caught 29 of 30 mutants in the
+first draw and 17 of 20 in control logic. Its survivors are the four of the table above, with top 11
+numbered 12 in that draw. The one mutant that it drew in the reset seen logic holds the term of the two
+resets (``rst_n & alive_sync``) at 0, so that the bit is set in every cycle, and is caught.
+
+The two changes of the reset seen logic below were tried by hand and are not told apart at the ports.
+Either would survive a later draw that meets it.
+
+========================================  ==========================================================
+Change                                    Reading
+========================================  ==========================================================
+a clear wins over a reset in effect       the reset lasts several cycles and sets the bit again in
+                                          the next one, before any transfer can answer OKAY
+set from the synchronised core alive      the fabric reset clears that synchroniser one cycle after
+flag alone                                it takes effect, so the bit is set one cycle later, also
+                                          after a clear in the cycle of the fabric reset
+========================================  ==========================================================
+
 7.1 Read pointer synchroniser
 -----------------------------
 
--- a/tb/tfm_tb.sv
+++ b/tb/tfm_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [19:0] ADDR_TWIDDLE    = 20'h20000;
   localparam logic [19:0] ADDR_TABLE      = 20'h40000;
   localparam logic [19:0] ADDR_TABLE_ALL  = 20'h60000;
-  localparam logic [31:0] ID_VALUE        = 32'h54464D01;
+  localparam logic [31:0] ID_VALUE        = 32'h54464D02;
 
   localparam int RESP_OKAY   = 0;
   localparam int RESP_ERROR  = 1;
@@ -28,8 +28,14 @@
   localparam int STATUS_BUSY    = 2;
   localparam int STATUS_FRAMING = 4;
   localparam int STATUS_DROPPED = 8;
+  localparam int STATUS_SEEN    = 16;
 
-  localparam logic [31:0] STATUS_RESERVED = 32'hFFFFFFF0;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFFFFFE0;
+
+  // first transfer answered OKAY after a core or fabric reset
+  localparam int REOPEN_WAIT   = 0;
+  localparam int REOPEN_STATUS = 1;
+  localparam int REOPEN_OTHER  = 2;
 
   localparam int HOST_WORDS  = 16384;
   localparam int MAX_SHOTS   = 32;
@@ -41,6 +47,11 @@
   localparam int CHAIN_CTRL    = 10;
   localparam int CHAIN_SPACING = 127;
 
+  // reset sweeps around a clear of STATUS[4], in fabric cycles before and
+  // after the end of the write's data phase
+  localparam int SWEEP_BEFORE = 8;
+  localparam int SWEEP_AFTER  = 3;
+
   // core reset seen at the stream ports after its synchroniser and pipeline
   localparam int CORE_RESET_LATENCY = 8;
 
@@ -233,9 +244,17 @@
   int frontend_credits;
   int dma_held;
 
+  // The master normally follows fabric_rst_n. The fabric reset sweep holds it
+  // out of reset, so that transfers meet the reset as they do from a master
+  // on another reset (every one answered ERROR).
+  logic master_hold = 1'b0;
+  logic master_rst_n;
+
+  assign master_rst_n = fabric_rst_n | master_hold;
+
   ahb_master u_ahb (
     .clk         (fabric_clk),
-    .rst_n       (fabric_rst_n),
+    .rst_n       (master_rst_n),
     .hsel        (ahb_hsel),
     .haddr       (ahb_haddr),
     .htrans      (ahb_htrans),
@@ -251,7 +270,7 @@
 
   ahb_checker u_ahb_checker (
     .clk         (fabric_clk),
-    .rst_n       (fabric_rst_n),
+    .rst_n       (master_rst_n),
     .hsel        (ahb_hsel),
     .htrans      (ahb_htrans),
     .hwrite      (ahb_hwrite),
@@ -266,7 +285,7 @@
   int   write_waits = 0;
 
   always @(posedge fabric_clk)
-    if (!fabric_rst_n) begin
+    if (!master_rst_n) begin
       write_phase <= 1'b0;
     end else begin
       if (write_phase && !ahb_hreadyout && !ahb_hresp)
@@ -275,26 +294,66 @@
         write_phase <= ahb_hsel && ahb_htrans[1] && ahb_hwrite;
     end
 
-  // Every STATUS read that completes with OKAY returns 0 in the reserved bits
+  // --------------------------------------------------------------------------
+  // STATUS reads
+  // --------------------------------------------------------------------------
+  // Every STATUS read that completes with OKAY returns 0 in bits 31 to 5 and
+  // STATUS[4] as the model below expects.
   logic status_phase  = 1'b0;
+  logic status_write  = 1'b0;
+  logic host_phase    = 1'b0;
   int   status_reads  = 0;
   int   status_errors = 0;
 
-  always @(posedge fabric_clk)
-    if (!fabric_rst_n) begin
+  // STATUS[4] model: set by a core or fabric reset, cleared by an OKAY write
+  // with bit 4 set. From the fall of either reset port to its release the
+  // bit may read either value, because the reset takes effect some cycles
+  // after its port falls and a clear in those cycles is undone by it.
+  logic seen_expect = 1'b1;
+  logic seen_known  = 1'b0;
+  int   reopen_kind = REOPEN_WAIT;
+
+  always @(posedge fabric_clk) begin
+    if (!master_rst_n) begin
       status_phase <= 1'b0;
+      status_write <= 1'b0;
+      host_phase   <= 1'b0;
     end else if (ahb_hready) begin
-      if (status_phase && ahb_hresp === 1'b0) begin
-        status_reads++;
-        if ((ahb_hrdata & STATUS_RESERVED) !== 32'h0) begin
-          status_errors++;
-          $display("%t ERROR STATUS read 0x%08h, bits 31 to 4 are reserved", $realtime, ahb_hrdata);
+      if (host_phase && ahb_hresp === 1'b0) begin
+        if (status_phase) begin
+          status_reads++;
+          if ((ahb_hrdata & STATUS_RESERVED) !== 32'h0) begin
+            status_errors++;
+            $display("%t ERROR STATUS read 0x%08h, bits 31 to 5 are reserved", $realtime, ahb_hrdata);
+          end
+          if (seen_known && ahb_hrdata[4] !== seen_expect) begin
+            status_errors++;
+            $display("%t ERROR STATUS read 0x%08h, STATUS[4] expected %b", $realtime, ahb_hrdata,
+                     seen_expect);
+          end
         end
+        if (status_write && ahb_hwdata[4] === 1'b1)
+          seen_expect <= 1'b0;
+        if (reopen_kind == REOPEN_WAIT)
+          reopen_kind <= status_phase ? REOPEN_STATUS : REOPEN_OTHER;
       end
+      host_phase   <= ahb_hsel && ahb_htrans[1];
       status_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hsize == 3'd2
                     && ahb_haddr == ADDR_STATUS;
+      status_write <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hsize == 3'd2
+                    && ahb_haddr == ADDR_STATUS;
     end
 
+    // a reset port that is low overrides a clear in the same cycle
+    if (!core_rst_n || !fabric_rst_n) begin
+      seen_expect <= 1'b1;
+      seen_known  <= 1'b0;
+      reopen_kind <= REOPEN_WAIT;
+    end else begin
+      seen_known <= 1'b1;
+    end
+  end
+
   ascan_driver u_ascan (
     .clk    (core_clk),
     .rst_n  (core_rst_n),
@@ -559,6 +618,68 @@
     fail($sformatf("host interface still answers ERROR (%s)", what));
   endtask
 
+  // After a core or fabric reset, STATUS is read until it answers OKAY. The
+  // first OKAY transfer after the reset must be a STATUS read with STATUS[4]
+  // set, and ID is checked after it.
+  task automatic wait_status_open(input string what);
+    logic [31:0] data;
+    logic        error;
+    for (int i = 0; i < 100; i++) begin
+      ahb_read(ADDR_STATUS, data, error);
+      if (!error) begin
+        if (reopen_kind != REOPEN_STATUS)
+          fail($sformatf("first OKAY after the reset was not a STATUS read (%s)", what));
+        if (data[4] !== 1'b1)
+          fail($sformatf("first OKAY STATUS read 0x%08h after the reset, STATUS[4] clear (%s)", data, what));
+        ahb_check(ADDR_ID, ID_VALUE);
+        return;
+      end
+    end
+    fail($sformatf("host interface still answers ERROR (%s)", what));
+  endtask
+
+  // W1C of STATUS with a STATUS read as the next transfer
+  task automatic clear_status(input logic [31:0] bits, input logic [31:0] value, input logic [31:0] mask);
+    int tag;
+    ahb_push(ADDR_STATUS, 1'b1, bits, RESP_OKAY, tag);
+    u_ahb.push(ADDR_STATUS, 1'b0, 32'h0, RESP_OKAY, 3'd2, 1'b0, mask, value, tag);
+    u_ahb.drain();
+  endtask
+
+  // Transfers in flight at a reset: writes that keep the state, then STATUS
+  // reads, so that no other transfer can be the first OKAY after the reset.
+  task automatic host_traffic(input logic enable);
+    int tag;
+    ahb_push(ADDR_CTRL, 1'b1, {31'h0, enable}, RESP_EITHER, tag);
+    ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, RESP_EITHER, tag);
+    ahb_push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, tag);
+  endtask
+
+  // Sets STATUS[3] on the case's own table data. The first half of one word
+  // is dropped by a half of another word, whose other half then completes
+  // that word, so the memories keep their contents.
+  task automatic drop_table_half();
+    int first;
+    int second;
+    first  = -1;
+    second = -1;
+    for (int n = 0; n + 1 < host_writes; n++)
+      if (is_table(host_addr(n)) && host_addr(n + 1) == (host_addr(n) ^ 20'h4)) begin
+        if (first < 0)
+          first = n;
+        else if (second < 0 && n > first + 1)
+          second = n;
+      end
+    if (second < 0) begin
+      fail("case has no table words to drop a half");
+      return;
+    end
+    ahb_write(host_addr(first), host_data(first));
+    ahb_write(host_addr(second), host_data(second));
+    ahb_write(host_addr(second + 1), host_data(second + 1));
+    wait_status(STATUS_DROPPED, STATUS_DROPPED, "table half dropped on purpose");
+  endtask
+
   task automatic load_host_range(input int first, input int last);
     int tag;
     for (int i = first; i < last; i++)
@@ -645,7 +766,7 @@
     repeat (8)
       @(posedge fabric_clk);
     wait_host_open("start");
-    ahb_check(ADDR_STATUS, 32'h0);
+    ahb_check(ADDR_STATUS, STATUS_SEEN);
     ahb_check(ADDR_CTRL, 32'h0);
   endtask
 
@@ -655,6 +776,11 @@
     u_ahb.push(ADDR_ID, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b0, 32'hFFFFFFFF, ID_VALUE, tag);
   endtask
 
+  // STATUS in the first cycle, compared in every bit but busy
+  task automatic first_cycle_status(input logic [31:0] value, output int tag);
+    u_ahb.push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b0, ~32'(STATUS_BUSY), value, tag);
+  endtask
+
   // ==========================================================================
   // Run: workload
   // ==========================================================================
@@ -822,8 +948,11 @@
     start_up();
     configure();
     enable_core();
-    ahb_write(ADDR_STATUS, 32'hFFFFFFFF);
-    wait_status(STATUS_FRAMING, 32'h0, "framing error cleared", 40);
+
+    // STATUS[4] stays set through the framing errors, so that each clear of
+    // STATUS[2] is checked against it
+    ahb_write(ADDR_STATUS, ~32'(STATUS_SEEN));
+    wait_status(STATUS_FRAMING | STATUS_SEEN, STATUS_SEEN, "framing error cleared", 40);
 
     // short shot, zero filled
     send_shot(0, 1'b1, 1'b1, packet[0]);
@@ -876,6 +1005,13 @@
     last = u_image.shots_done;
     if (last != 4)
       fail($sformatf("%0d shot images, 4 expected", last));
+
+    // STATUS[4] cleared while STATUS[2] is set, then both by one write
+    clear_status(STATUS_SEEN, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
+    quiet(200);
+    ahb_check(ADDR_STATUS, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
+    ahb_write(ADDR_STATUS, 32'hFFFFFFFF);
+    wait_status(STATUS_FRAMING | STATUS_SEEN, 32'h0, "framing error and reset seen cleared", 40);
   endtask
 
   // ==========================================================================
@@ -906,7 +1042,7 @@
     // register reads after reset
     ahb_check(ADDR_ID, ID_VALUE);
     ahb_check(ADDR_CTRL, 32'h0);
-    ahb_check(ADDR_STATUS, 32'h0);
+    ahb_check(ADDR_STATUS, STATUS_SEEN);
     ahb_check(ADDR_START_BIN, 32'h0, 32'hFFFFFF00);
     ahb_check(ADDR_ROWS, 32'h0, 32'hFFFFFE00);
     ahb_check(ADDR_LAYER1_ROW, 32'h0, 32'hFFFFFC00);
@@ -953,7 +1089,7 @@
     ahb_check(ADDR_LAYER1_ROW, 32'h000003FF);
     ahb_check(ADDR_LAYER2_ROW, 32'h000003FF);
     ahb_write(ADDR_STATUS, 32'h0);
-    ahb_check(ADDR_STATUS, 32'h0);
+    ahb_check(ADDR_STATUS, STATUS_SEEN);
 
     // transfers of another slave, and wait states inserted by it
     u_ahb.push(ADDR_START_BIN, 1'b1, 32'h33, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
@@ -1138,6 +1274,12 @@
       if (i == word_drop + 2) begin
         u_ahb.drain();
         wait_status(STATUS_DROPPED, STATUS_DROPPED, "dropped table half");
+
+        // STATUS[4], set by the fabric reset above, is cleared without STATUS[3]
+        clear_status(32'h0, STATUS_DROPPED | STATUS_SEEN, STATUS_DROPPED | STATUS_SEEN);
+        clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
+        quiet(200);
+        ahb_check(ADDR_STATUS, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
         ahb_write(ADDR_STATUS, STATUS_DROPPED);
         wait_status(STATUS_DROPPED, 32'h0, "dropped half cleared", 40);
       end
@@ -1181,6 +1323,73 @@
   endtask
 
   // ==========================================================================
+  // Reset against a clear of STATUS[4]
+  // ==========================================================================
+  // The port of one reset falls at every half fabric cycle from SWEEP_BEFORE
+  // cycles before the end of the data phase of a STATUS write of 0x10 to
+  // SWEEP_AFTER cycles after it, which covers a reset that takes effect in
+  // the cycle of the clear. After each, the first OKAY transfer is a STATUS
+  // read and must find STATUS[4] set.
+  task automatic sweep_clear(input bit fabric);
+    string       name;
+    int          write_tag;
+    int          tag;
+    int          early;
+    logic        error;
+    logic        lost;
+    logic [31:0] data;
+    name        = fabric ? "fabric" : "core";
+    early       = 0;
+    master_hold = fabric;
+    for (int step = -2 * SWEEP_BEFORE; step <= 2 * SWEEP_AFTER; step++) begin
+      // write pushed before fabric edge P, its data phase ends at edge P + 2
+      @(posedge fabric_clk);
+      fork
+        begin
+          repeat (2 * SWEEP_BEFORE - 1)
+            @(fabric_clk);
+          ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, step >= 0 ? RESP_OKAY : RESP_EITHER, write_tag);
+        end
+        begin
+          repeat (2 * SWEEP_BEFORE + 4 + step)
+            @(fabric_clk);
+          #0.05;
+          off_edge();
+          if (fabric)
+            fabric_rst_n <= 1'b0;
+          else
+            core_rst_n <= 1'b0;
+          fork
+            begin
+              if (fabric)
+                repeat (4)
+                  @(posedge fabric_clk);
+              else
+                wait_core_reset_seen();
+              ahb_check(ADDR_STATUS, 32'h0, 32'h0, RESP_ERROR);
+            end
+            #(fabric ? FABRIC_RESET_NS : CORE_RESET_NS);
+          join
+          off_edge();
+          if (fabric)
+            fabric_rst_n <= 1'b1;
+          else
+            core_rst_n <= 1'b1;
+        end
+      join
+      first_cycle_status(STATUS_SEEN, tag);
+      wait_status_open($sformatf("%s reset at half cycle %0d from the clear", name, step));
+      u_ahb.wait_tag(write_tag, error, data, lost);
+      if (step < 0 && !error && !lost)
+        early++;
+    end
+    master_hold = 1'b0;
+    $display("%s reset sweep: %0d clears answered OKAY with the port already low", name, early);
+    if (early == 0)
+      fail($sformatf("%s reset sweep: every clear met the reset first, scenario not reached", name));
+  endtask
+
+  // ==========================================================================
   // Run: reset_core
   // ==========================================================================
   // The core reset takes effect within six core_clk cycles, and the fabric
@@ -1200,15 +1409,18 @@
     start_up();
     configure();
     enable_core();
+    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
     send_shot(0, 1'b1, 1'b1, packet);
     send_shot(0, 1'b1, 1'b1, packet);
 
-    // reset in the middle of a row, with a packet waiting
+    // reset in the middle of a row, with a packet waiting and host transfers
+    // in flight
     while (u_image.rows_seen < 2 && u_image.error_count == 0)
       @(posedge core_clk);
     send_shot(0, 1'b1, 1'b0, packet);
     repeat ($urandom_range(60, 5))
       @(posedge core_clk);
+    host_traffic(1'b1);
     #0.05;
     seen = u_image.pixels_checked;
     off_edge();
@@ -1223,13 +1435,13 @@
     off_edge();
     core_rst_n <= 1'b1;
 
-    // first cycle after the reset: a beat and a read
+    // first cycle after the reset: a beat and a STATUS read
     u_ascan.send(shot_start[0], shot_beats[0], shot_tlast[0], packet);
-    first_cycle_read(tag);
+    first_cycle_status(STATUS_SEEN, tag);
     $display("core reset cut the image after %0d pixels", seen);
 
-    wait_host_open("core reset");
-    ahb_check(ADDR_STATUS, 32'h0);
+    wait_status_open("core reset");
+    ahb_check(ADDR_STATUS, STATUS_SEEN);
     ahb_check(ADDR_CTRL, 32'h0);
     for (int n = 0; n < 4; n++)
       ahb_check(ADDR_START_BIN + 20'(4 * n), 32'h0);
@@ -1243,8 +1455,10 @@
     // then a clean shot
     configure();
     enable_core();
+    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
     send_shot(0, 1'b1, 1'b0, packet);
     wait_beats(packet, 1001, "shot cut by core reset");
+    host_traffic(1'b1);
     #0.05;
     off_edge();
     core_rst_n <= 1'b0;
@@ -1258,7 +1472,10 @@
     join
     off_edge();
     core_rst_n <= 1'b1;
-    wait_host_open("core reset in capture");
+    first_cycle_status(STATUS_SEEN, tag);
+    wait_status_open("core reset in capture");
+
+    sweep_clear(1'b0);
 
     configure();
     enable_core();
@@ -1276,12 +1493,17 @@
     load_case("short");
     start_up();
     configure();
+
+    // STATUS[3] set and STATUS[4] clear going into the reset
+    drop_table_half();
+    clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
     enable_core();
     send_shot(0, 1'b1, 1'b1, packet[0]);
     send_shot(0, 1'b1, 1'b1, packet[1]);
     wait_beats(packet[1], 900, "second shot");
 
-    // reset with host reads queued
+    // reset with host writes and reads queued
+    host_traffic(1'b1);
     for (int n = 0; n < 20; n++)
       ahb_push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, tag);
     repeat ($urandom_range(8, 2))
@@ -1292,14 +1514,18 @@
     #(FABRIC_RESET_NS);
     off_edge();
     fabric_rst_n <= 1'b1;
-    first_cycle_read(tag);
+    first_cycle_status(STATUS_SEEN | STATUS_DROPPED, tag);
 
-    wait_host_open("fabric reset");
+    wait_status_open("fabric reset");
     ahb_check(ADDR_CTRL, 32'h0);
-    ahb_check(ADDR_STATUS, 32'h0, ~32'(STATUS_BUSY));
+    ahb_check(ADDR_STATUS, STATUS_SEEN | STATUS_DROPPED, ~32'(STATUS_BUSY));
     for (int n = 0; n < 4; n++)
       ahb_check(ADDR_START_BIN + 20'(4 * n), 32'h0);
 
+    // STATUS[3] kept through the reset and cleared without STATUS[4]
+    clear_status(STATUS_DROPPED, STATUS_SEEN, STATUS_SEEN);
+    wait_status(STATUS_DROPPED | STATUS_SEEN, STATUS_SEEN, "dropped half cleared", 40);
+
     // shots in flight complete on the core setup, later packets are dropped
     wait_beats(packet[1], shot_beats[0], "shot across the fabric reset");
     send_shot(0, 1'b1, 1'b0, packet[2]);
@@ -1307,6 +1533,8 @@
     wait_images("shots across the fabric reset");
     quiet(2000);
 
+    sweep_clear(1'b1);
+
     // the slices keep their setup and tables
     ahb_write(ADDR_CTRL, 32'h1);
     wait_status(STATUS_ACK, STATUS_ACK, "enable after fabric reset");
@@ -1344,6 +1572,7 @@
     start_up();
     configure();
     enable_core();
+    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
     u_frontend.send_percent = 70;
     u_dma.drain_percent     = 40;
     send_shot(0, 1'b1, 1'b1, packet);
@@ -1366,6 +1595,7 @@
       @(posedge pass_clk);
     if (u_dma.received - received_before < 100)
       fail("pass-through traffic did not resume after its reset");
+    ahb_check(ADDR_STATUS, 32'h0, STATUS_SEEN);
     pass_drain("after pass reset");
     wait_beats(packet, shot_beats[0], "shot during pass reset");
     wait_images("shot during pass reset");
@@ -1426,19 +1656,22 @@
     configure();
     u_frontend.send_percent = 60;
 
-    for (int iteration = 0; iteration < 64; iteration++) begin
-      // random start state
+    // The last eight iterations release the core and fabric resets apart, in
+    // both orders.
+    for (int iteration = 0; iteration < 72; iteration++) begin
+      // random start state, STATUS[4] clear
       enable = (iteration % 2 == 0) ? 1'($urandom_range(1, 0)) : 1'b0;
       ahb_write(ADDR_CTRL, {31'h0, enable});
       wait_status(STATUS_ACK, {31'h0, enable}, "random start");
       if (!enable)
         first_setup_write(ADDR_LAYER1_ROW, setup_value[2]);
+      clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
       if ($urandom_range(1, 0) == 1)
         u_ascan.send(shot_start[0] + $urandom_range(1000, 0), 120, 119, packet);
       u_frontend.send_percent = $urandom_range(100, 20);
 
       // one transfer through the queue, reset in core cycle 'offset' after it
-      offset = iteration;
+      offset = (iteration < 64) ? iteration : $urandom_range(63, 0);
       value  = (iteration % 2 == 0) ? {31'h0, !enable} : 32'($urandom_range(128, 0));
       @(negedge fabric_clk);
       ahb_push((iteration % 2 == 0) ? ADDR_CTRL : ADDR_START_BIN, 1'b1, value, RESP_EITHER, tag);
@@ -1455,15 +1688,35 @@
         pass_reset();
         #(CORE_RESET_NS);
       join
-      off_edge();
-      core_rst_n   <= 1'b1;
-      fabric_rst_n <= 1'b1;
-      first_cycle_read(tag);
+      if (iteration < 64) begin
+        off_edge();
+        core_rst_n   <= 1'b1;
+        fabric_rst_n <= 1'b1;
+        first_cycle_status(STATUS_SEEN, tag);
+      end else if (iteration % 2 == 0) begin
+        off_edge();
+        fabric_rst_n <= 1'b1;
+        first_cycle_status(STATUS_SEEN, tag);
+        repeat ($urandom_range(30, 1))
+          @(posedge fabric_clk);
+        #0.05;
+        off_edge();
+        core_rst_n <= 1'b1;
+      end else begin
+        off_edge();
+        core_rst_n <= 1'b1;
+        repeat ($urandom_range(30, 1))
+          @(posedge fabric_clk);
+        #0.05;
+        off_edge();
+        fabric_rst_n <= 1'b1;
+        first_cycle_status(STATUS_SEEN, tag);
+      end
 
       // everything back to its reset state, no write replayed
-      wait_host_open($sformatf("iteration %0d", iteration));
+      wait_status_open($sformatf("iteration %0d", iteration));
       ahb_check(ADDR_CTRL, 32'h0);
-      ahb_check(ADDR_STATUS, 32'h0);
+      ahb_check(ADDR_STATUS, STATUS_SEEN);
       repeat (20)
         @(posedge fabric_clk);
       ahb_check(ADDR_STATUS, 32'h0, STATUS_ACK | STATUS_BUSY);
