--- a/tb/tfm_tb.sv
+++ b/tb/tfm_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [19:0] ADDR_TWIDDLE    = 20'h20000;
   localparam logic [19:0] ADDR_TABLE      = 20'h40000;
   localparam logic [19:0] ADDR_TABLE_ALL  = 20'h60000;
-  localparam logic [31:0] ID_VALUE        = 32'h54464D02;
+  localparam logic [31:0] ID_VALUE        = 32'h54464D03;
 
   localparam int RESP_OKAY   = 0;
   localparam int RESP_ERROR  = 1;
@@ -29,8 +29,10 @@
   localparam int STATUS_FRAMING = 4;
   localparam int STATUS_DROPPED = 8;
   localparam int STATUS_SEEN    = 16;
+  localparam int STATUS_FABRIC  = 32;
+  localparam int STATUS_RESETS  = STATUS_SEEN | STATUS_FABRIC;
 
-  localparam logic [31:0] STATUS_RESERVED = 32'hFFFFFFE0;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFFFFFC0;
 
   // first transfer answered OKAY after a core or fabric reset
   localparam int REOPEN_WAIT   = 0;
@@ -297,8 +299,8 @@
   // --------------------------------------------------------------------------
   // STATUS reads
   // --------------------------------------------------------------------------
-  // Every STATUS read that completes with OKAY returns 0 in bits 31 to 5 and
-  // STATUS[4] as the model below expects.
+  // Every STATUS read that completes with OKAY returns 0 in bits 31 to 6 and
+  // STATUS[5:4] as the models below expect.
   logic status_phase  = 1'b0;
   logic status_write  = 1'b0;
   logic host_phase    = 1'b0;
@@ -313,6 +315,12 @@
   logic seen_known  = 1'b0;
   int   reopen_kind = REOPEN_WAIT;
 
+  // STATUS[5] model: set by the fabric reset alone, cleared by an OKAY write
+  // with bit 5 set. Only fabric_rst_n makes it unknown. The bit is compared
+  // while core_rst_n is low too, because the core reset never touches it.
+  logic fabric_expect = 1'b1;
+  logic fabric_known  = 1'b0;
+
   always @(posedge fabric_clk) begin
     if (!master_rst_n) begin
       status_phase <= 1'b0;
@@ -324,16 +332,23 @@
           status_reads++;
           if ((ahb_hrdata & STATUS_RESERVED) !== 32'h0) begin
             status_errors++;
-            $display("%t ERROR STATUS read 0x%08h, bits 31 to 5 are reserved", $realtime, ahb_hrdata);
+            $display("%t ERROR STATUS read 0x%08h, bits 31 to 6 are reserved", $realtime, ahb_hrdata);
           end
           if (seen_known && ahb_hrdata[4] !== seen_expect) begin
             status_errors++;
             $display("%t ERROR STATUS read 0x%08h, STATUS[4] expected %b", $realtime, ahb_hrdata,
                      seen_expect);
           end
+          if (fabric_known && ahb_hrdata[5] !== fabric_expect) begin
+            status_errors++;
+            $display("%t ERROR STATUS read 0x%08h, STATUS[5] expected %b", $realtime, ahb_hrdata,
+                     fabric_expect);
+          end
         end
         if (status_write && ahb_hwdata[4] === 1'b1)
           seen_expect <= 1'b0;
+        if (status_write && ahb_hwdata[5] === 1'b1)
+          fabric_expect <= 1'b0;
         if (reopen_kind == REOPEN_WAIT)
           reopen_kind <= status_phase ? REOPEN_STATUS : REOPEN_OTHER;
       end
@@ -352,6 +367,12 @@
     end else begin
       seen_known <= 1'b1;
     end
+    if (!fabric_rst_n) begin
+      fabric_expect <= 1'b1;
+      fabric_known  <= 1'b0;
+    end else begin
+      fabric_known <= 1'b1;
+    end
   end
 
   ascan_driver u_ascan (
@@ -651,7 +672,7 @@
   task automatic host_traffic(input logic enable);
     int tag;
     ahb_push(ADDR_CTRL, 1'b1, {31'h0, enable}, RESP_EITHER, tag);
-    ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, RESP_EITHER, tag);
+    ahb_push(ADDR_STATUS, 1'b1, STATUS_RESETS, RESP_EITHER, tag);
     ahb_push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, tag);
   endtask
 
@@ -766,7 +787,7 @@
     repeat (8)
       @(posedge fabric_clk);
     wait_host_open("start");
-    ahb_check(ADDR_STATUS, STATUS_SEEN);
+    ahb_check(ADDR_STATUS, STATUS_RESETS);
     ahb_check(ADDR_CTRL, 32'h0);
   endtask
 
@@ -949,10 +970,10 @@
     configure();
     enable_core();
 
-    // STATUS[4] stays set through the framing errors, so that each clear of
-    // STATUS[2] is checked against it
-    ahb_write(ADDR_STATUS, ~32'(STATUS_SEEN));
-    wait_status(STATUS_FRAMING | STATUS_SEEN, STATUS_SEEN, "framing error cleared", 40);
+    // STATUS[5:4] stay set through the framing errors, so that each clear of
+    // STATUS[2] is checked against them
+    ahb_write(ADDR_STATUS, ~32'(STATUS_RESETS));
+    wait_status(STATUS_FRAMING | STATUS_RESETS, STATUS_RESETS, "framing error cleared", 40);
 
     // short shot, zero filled
     send_shot(0, 1'b1, 1'b1, packet[0]);
@@ -1006,12 +1027,13 @@
     if (last != 4)
       fail($sformatf("%0d shot images, 4 expected", last));
 
-    // STATUS[4] cleared while STATUS[2] is set, then both by one write
-    clear_status(STATUS_SEEN, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
+    // STATUS[4] cleared while STATUS[5] and STATUS[2] are set, then all three
+    // by one write
+    clear_status(STATUS_SEEN, STATUS_FRAMING | STATUS_FABRIC, STATUS_FRAMING | STATUS_RESETS);
     quiet(200);
-    ahb_check(ADDR_STATUS, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
+    ahb_check(ADDR_STATUS, STATUS_FRAMING | STATUS_FABRIC, STATUS_FRAMING | STATUS_RESETS);
     ahb_write(ADDR_STATUS, 32'hFFFFFFFF);
-    wait_status(STATUS_FRAMING | STATUS_SEEN, 32'h0, "framing error and reset seen cleared", 40);
+    wait_status(STATUS_FRAMING | STATUS_RESETS, 32'h0, "framing error and reset seen cleared", 40);
   endtask
 
   // ==========================================================================
@@ -1042,7 +1064,7 @@
     // register reads after reset
     ahb_check(ADDR_ID, ID_VALUE);
     ahb_check(ADDR_CTRL, 32'h0);
-    ahb_check(ADDR_STATUS, STATUS_SEEN);
+    ahb_check(ADDR_STATUS, STATUS_RESETS);
     ahb_check(ADDR_START_BIN, 32'h0, 32'hFFFFFF00);
     ahb_check(ADDR_ROWS, 32'h0, 32'hFFFFFE00);
     ahb_check(ADDR_LAYER1_ROW, 32'h0, 32'hFFFFFC00);
@@ -1079,17 +1101,19 @@
     ahb_check(ADDR_START_BIN, 32'h11);
     ahb_check(ADDR_ID, ID_VALUE);
 
-    // field widths
-    ahb_write(ADDR_START_BIN, 32'hFFFFFF80);
+    // field widths, with every bit outside the fields set, CTRL included
+    ahb_write(ADDR_CTRL, 32'hFFFFFFFE);
+    first_setup_write(ADDR_START_BIN, 32'hFFFFFF80);
     ahb_write(ADDR_ROWS, 32'hFFFFFFFF);
     ahb_write(ADDR_LAYER1_ROW, 32'hFFFFFFFF);
     ahb_write(ADDR_LAYER2_ROW, 32'hFFFFFFFF);
+    ahb_check(ADDR_CTRL, 32'h0);
     ahb_check(ADDR_START_BIN, 32'h00000080);
     ahb_check(ADDR_ROWS, 32'h000001FF);
     ahb_check(ADDR_LAYER1_ROW, 32'h000003FF);
     ahb_check(ADDR_LAYER2_ROW, 32'h000003FF);
     ahb_write(ADDR_STATUS, 32'h0);
-    ahb_check(ADDR_STATUS, STATUS_SEEN);
+    ahb_check(ADDR_STATUS, STATUS_RESETS);
 
     // transfers of another slave, and wait states inserted by it
     u_ahb.push(ADDR_START_BIN, 1'b1, 32'h33, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
@@ -1275,11 +1299,13 @@
         u_ahb.drain();
         wait_status(STATUS_DROPPED, STATUS_DROPPED, "dropped table half");
 
-        // STATUS[4], set by the fabric reset above, is cleared without STATUS[3]
-        clear_status(32'h0, STATUS_DROPPED | STATUS_SEEN, STATUS_DROPPED | STATUS_SEEN);
-        clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
+        // STATUS[5:4], set by the fabric reset above, kept by a write of 0 and
+        // cleared one at a time without STATUS[3]
+        clear_status(32'h0, STATUS_DROPPED | STATUS_RESETS, STATUS_DROPPED | STATUS_RESETS);
+        clear_status(STATUS_FABRIC, STATUS_DROPPED | STATUS_SEEN, STATUS_DROPPED | STATUS_RESETS);
+        clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_RESETS);
         quiet(200);
-        ahb_check(ADDR_STATUS, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
+        ahb_check(ADDR_STATUS, STATUS_DROPPED, STATUS_DROPPED | STATUS_RESETS);
         ahb_write(ADDR_STATUS, STATUS_DROPPED);
         wait_status(STATUS_DROPPED, 32'h0, "dropped half cleared", 40);
       end
@@ -1323,32 +1349,52 @@
   endtask
 
   // ==========================================================================
-  // Reset against a clear of STATUS[4]
+  // Reset against a clear of STATUS[5:4]
   // ==========================================================================
+  // fabric reset alone at its minimum length, until the queue reopens
+  task automatic fabric_reset(input string what);
+    off_edge();
+    fabric_rst_n <= 1'b0;
+    #(FABRIC_RESET_NS);
+    off_edge();
+    fabric_rst_n <= 1'b1;
+    wait_status_open(what);
+  endtask
+
   // The port of one reset falls at every half fabric cycle from SWEEP_BEFORE
-  // cycles before the end of the data phase of a STATUS write of 0x10 to
+  // cycles before the end of the data phase of a STATUS write of 0x30 to
   // SWEEP_AFTER cycles after it, which covers a reset that takes effect in
   // the cycle of the clear. After each, the first OKAY transfer is a STATUS
-  // read and must find STATUS[4] set.
+  // read and must find STATUS[4] set. STATUS[5] must then be set after a
+  // fabric reset. After a core reset it must be clear if the write answered
+  // OKAY and set if it answered ERROR.
   task automatic sweep_clear(input bit fabric);
     string       name;
     int          write_tag;
     int          tag;
     int          early;
+    int          refused;
     logic        error;
     logic        lost;
     logic [31:0] data;
+    logic [31:0] expected;
     name        = fabric ? "fabric" : "core";
     early       = 0;
+    refused     = 0;
     master_hold = fabric;
     for (int step = -2 * SWEEP_BEFORE; step <= 2 * SWEEP_AFTER; step++) begin
+      // The core reset leaves STATUS[5] alone, so a fabric reset sets it
+      // before each core step for the clear to act on.
+      if (!fabric)
+        fabric_reset($sformatf("fabric reset before core reset step %0d", step));
+
       // write pushed before fabric edge P, its data phase ends at edge P + 2
       @(posedge fabric_clk);
       fork
         begin
           repeat (2 * SWEEP_BEFORE - 1)
             @(fabric_clk);
-          ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, step >= 0 ? RESP_OKAY : RESP_EITHER, write_tag);
+          ahb_push(ADDR_STATUS, 1'b1, STATUS_RESETS, step >= 0 ? RESP_OKAY : RESP_EITHER, write_tag);
         end
         begin
           repeat (2 * SWEEP_BEFORE + 4 + step)
@@ -1377,14 +1423,31 @@
             core_rst_n <= 1'b1;
         end
       join
-      first_cycle_status(STATUS_SEEN, tag);
+
+      // The outcome of a core step's write can still be open at the release,
+      // so the first read leaves STATUS[5] to the model.
+      if (fabric)
+        first_cycle_status(STATUS_RESETS, tag);
+      else
+        u_ahb.push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b0, ~32'(STATUS_BUSY | STATUS_FABRIC),
+                   STATUS_SEEN, tag);
       wait_status_open($sformatf("%s reset at half cycle %0d from the clear", name, step));
       u_ahb.wait_tag(write_tag, error, data, lost);
       if (step < 0 && !error && !lost)
         early++;
+      if (error || lost)
+        refused++;
+
+      // STATUS[5:4] of the step, named in a miss
+      expected = (fabric || error || lost) ? STATUS_RESETS : STATUS_SEEN;
+      ahb_read(ADDR_STATUS, data, error);
+      if (error || (data & STATUS_RESETS) !== expected)
+        fail($sformatf("%s reset at half cycle %0d from the clear: STATUS read 0x%08h, STATUS[5:4] expected %b",
+                       name, step, data, expected[5:4]));
     end
     master_hold = 1'b0;
-    $display("%s reset sweep: %0d clears answered OKAY with the port already low", name, early);
+    $display("%s reset sweep: %0d clears answered OKAY with the port already low, %0d answered ERROR",
+             name, early, refused);
     if (early == 0)
       fail($sformatf("%s reset sweep: every clear met the reset first, scenario not reached", name));
   endtask
@@ -1409,7 +1472,7 @@
     start_up();
     configure();
     enable_core();
-    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
+    clear_status(STATUS_RESETS, 32'h0, STATUS_RESETS);
     send_shot(0, 1'b1, 1'b1, packet);
     send_shot(0, 1'b1, 1'b1, packet);
 
@@ -1435,7 +1498,8 @@
     off_edge();
     core_rst_n <= 1'b1;
 
-    // first cycle after the reset: a beat and a STATUS read
+    // first cycle after the reset: a beat and a STATUS read, STATUS[4] set
+    // and STATUS[5] still clear
     u_ascan.send(shot_start[0], shot_beats[0], shot_tlast[0], packet);
     first_cycle_status(STATUS_SEEN, tag);
     $display("core reset cut the image after %0d pixels", seen);
@@ -1455,7 +1519,7 @@
     // then a clean shot
     configure();
     enable_core();
-    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
+    clear_status(STATUS_RESETS, 32'h0, STATUS_RESETS);
     send_shot(0, 1'b1, 1'b0, packet);
     wait_beats(packet, 1001, "shot cut by core reset");
     host_traffic(1'b1);
@@ -1494,9 +1558,9 @@
     start_up();
     configure();
 
-    // STATUS[3] set and STATUS[4] clear going into the reset
+    // STATUS[3] set and STATUS[5:4] clear going into the reset
     drop_table_half();
-    clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
+    clear_status(STATUS_RESETS, STATUS_DROPPED, STATUS_DROPPED | STATUS_RESETS);
     enable_core();
     send_shot(0, 1'b1, 1'b1, packet[0]);
     send_shot(0, 1'b1, 1'b1, packet[1]);
@@ -1514,17 +1578,19 @@
     #(FABRIC_RESET_NS);
     off_edge();
     fabric_rst_n <= 1'b1;
-    first_cycle_status(STATUS_SEEN | STATUS_DROPPED, tag);
+    first_cycle_status(STATUS_RESETS | STATUS_DROPPED, tag);
 
     wait_status_open("fabric reset");
     ahb_check(ADDR_CTRL, 32'h0);
-    ahb_check(ADDR_STATUS, STATUS_SEEN | STATUS_DROPPED, ~32'(STATUS_BUSY));
+    ahb_check(ADDR_STATUS, STATUS_RESETS | STATUS_DROPPED, ~32'(STATUS_BUSY));
     for (int n = 0; n < 4; n++)
       ahb_check(ADDR_START_BIN + 20'(4 * n), 32'h0);
 
-    // STATUS[3] kept through the reset and cleared without STATUS[4]
-    clear_status(STATUS_DROPPED, STATUS_SEEN, STATUS_SEEN);
-    wait_status(STATUS_DROPPED | STATUS_SEEN, STATUS_SEEN, "dropped half cleared", 40);
+    // STATUS[3] kept through the reset and cleared without STATUS[5:4], then
+    // STATUS[4] cleared without STATUS[5]
+    clear_status(STATUS_DROPPED, STATUS_RESETS, STATUS_RESETS);
+    wait_status(STATUS_DROPPED | STATUS_RESETS, STATUS_RESETS, "dropped half cleared", 40);
+    clear_status(STATUS_SEEN, STATUS_FABRIC, STATUS_RESETS);
 
     // shots in flight complete on the core setup, later packets are dropped
     wait_beats(packet[1], shot_beats[0], "shot across the fabric reset");
@@ -1572,7 +1638,10 @@
     start_up();
     configure();
     enable_core();
-    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
+
+    // STATUS[5] kept from power-up and STATUS[4] clear, so that the reset
+    // would show by a change of either bit
+    clear_status(STATUS_SEEN, STATUS_FABRIC, STATUS_RESETS);
     u_frontend.send_percent = 70;
     u_dma.drain_percent     = 40;
     send_shot(0, 1'b1, 1'b1, packet);
@@ -1595,7 +1664,7 @@
       @(posedge pass_clk);
     if (u_dma.received - received_before < 100)
       fail("pass-through traffic did not resume after its reset");
-    ahb_check(ADDR_STATUS, 32'h0, STATUS_SEEN);
+    ahb_check(ADDR_STATUS, STATUS_FABRIC, STATUS_RESETS);
     pass_drain("after pass reset");
     wait_beats(packet, shot_beats[0], "shot during pass reset");
     wait_images("shot during pass reset");
@@ -1605,9 +1674,14 @@
   // Run: pass
   // ==========================================================================
   task automatic run_pass();
-    int percent [4] = '{100, 80, 40, 15};
+    int          percent [4] = '{100, 80, 40, 15};
+    logic [31:0] resets;
     load_case("short");
     start_up();
+
+    // STATUS[5] clear and STATUS[4] set through the first pass resets
+    clear_status(STATUS_FABRIC, STATUS_SEEN, STATUS_RESETS);
+    resets = STATUS_SEEN;
     for (int n = 0; n < 6; n++) begin
       u_frontend.send_percent = percent[n % 4];
       u_dma.drain_percent     = percent[(n + 1) % 4];
@@ -1637,6 +1711,13 @@
       repeat (4)
         @(posedge pass_clk);
       pass_drain($sformatf("phase %0d", n));
+
+      // STATUS[5:4] after each reset
+      if (n == 2 || n == 4)
+        wait_status_open($sformatf("phase %0d", n));
+      if (n == 4)
+        resets = STATUS_RESETS;
+      ahb_check(ADDR_STATUS, resets, STATUS_RESETS);
     end
     wait_host_open("after pass run");
     $display("pass-through: %0d words sent, %0d received", u_frontend.sent, u_dma.received);
@@ -1659,13 +1740,13 @@
     // The last eight iterations release the core and fabric resets apart, in
     // both orders.
     for (int iteration = 0; iteration < 72; iteration++) begin
-      // random start state, STATUS[4] clear
+      // random start state, STATUS[5:4] clear
       enable = (iteration % 2 == 0) ? 1'($urandom_range(1, 0)) : 1'b0;
       ahb_write(ADDR_CTRL, {31'h0, enable});
       wait_status(STATUS_ACK, {31'h0, enable}, "random start");
       if (!enable)
         first_setup_write(ADDR_LAYER1_ROW, setup_value[2]);
-      clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
+      clear_status(STATUS_RESETS, 32'h0, STATUS_RESETS);
       if ($urandom_range(1, 0) == 1)
         u_ascan.send(shot_start[0] + $urandom_range(1000, 0), 120, 119, packet);
       u_frontend.send_percent = $urandom_range(100, 20);
@@ -1692,11 +1773,11 @@
         off_edge();
         core_rst_n   <= 1'b1;
         fabric_rst_n <= 1'b1;
-        first_cycle_status(STATUS_SEEN, tag);
+        first_cycle_status(STATUS_RESETS, tag);
       end else if (iteration % 2 == 0) begin
         off_edge();
         fabric_rst_n <= 1'b1;
-        first_cycle_status(STATUS_SEEN, tag);
+        first_cycle_status(STATUS_RESETS, tag);
         repeat ($urandom_range(30, 1))
           @(posedge fabric_clk);
         #0.05;
@@ -1710,13 +1791,13 @@
         #0.05;
         off_edge();
         fabric_rst_n <= 1'b1;
-        first_cycle_status(STATUS_SEEN, tag);
+        first_cycle_status(STATUS_RESETS, tag);
       end
 
       // everything back to its reset state, no write replayed
       wait_status_open($sformatf("iteration %0d", iteration));
       ahb_check(ADDR_CTRL, 32'h0);
-      ahb_check(ADDR_STATUS, STATUS_SEEN);
+      ahb_check(ADDR_STATUS, STATUS_RESETS);
       repeat (20)
         @(posedge fabric_clk);
       ahb_check(ADDR_STATUS, 32'h0, STATUS_ACK | STATUS_BUSY);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,27 +9,34 @@
 a case from ``tests/cases/NAME/`` with ``$readmemh``, writes the host part of the case over AHB-Lite, sends
 the A-scan beats and compares every image pixel with ``image.mem``. Protocol checkers watch both streams,
 the AHB-Lite responses and the pass-through link in every run. In every run, each STATUS read that
-completes with OKAY must return 0 in bits 31 to 5 and the value of STATUS[4] that the bench expects, and a
-run without such a read fails. A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and
-stops with ``$fatal`` (with ``$error`` for the figures of the workload run). A watchdog of 400 us of
-simulated time (plusarg ``+watchdog_us``) ends a run that hangs.
-
-The bench keeps its own value of STATUS[4], the reset seen bit, from the ports. It changes on the events
-below.
-
-=======================================================  ==================================================
-Event                                                    Expected STATUS[4]
-=======================================================  ==================================================
-``core_rst_n`` or ``fabric_rst_n`` low, and power-up     not compared while the port is low
-Release of the port                                      1
-OKAY write to STATUS with bit 4 set                      0 from the end of its data phase
-``pass_rst_n``, any other write                          unchanged
-=======================================================  ==================================================
-
-A reset takes effect some cycles after its port falls, and a clear in those cycles is undone by it, so the
-bit is not compared until the port rises. Transfers answer ERROR until the host queue has reopened, so
-every OKAY read after the release must find the bit set. Before each core or fabric reset of the reset
-runs the bench clears the bit, so that the reset itself has to set it.
+completes with OKAY must return 0 in bits 31 to 6 and the values of STATUS[4] and STATUS[5] that the bench
+expects, and a run without such a read fails. Every ID read must return 0x54464D03. This is the bench of
+release 1.4, made by a patch to that of release 1.3, which has no STATUS[5] and reads ID as 0x54464D02.
+A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and stops with ``$fatal`` (with
+``$error`` for the figures of the workload run). A watchdog of 400 us of simulated time (plusarg
+``+watchdog_us``) ends a run that hangs.
+
+The bench keeps its own values of STATUS[4] (reset seen) and STATUS[5] (fabric reset seen) from the ports.
+They change on the events below.
+
+======================================  ==================================  ==================================
+Event                                   Expected STATUS[4]                  Expected STATUS[5]
+======================================  ==================================  ==================================
+Power-up and ``fabric_rst_n`` low       not compared while the port is low  not compared while the port is low
+``core_rst_n`` low                      not compared while the port is low  unchanged
+Release of ``fabric_rst_n``             1                                   1
+Release of ``core_rst_n``               1                                   unchanged
+OKAY write to STATUS with the bit set   0 from the end of its data phase    0 from the end of its data phase
+``pass_rst_n``, any other write         unchanged                           unchanged
+======================================  ==================================  ==================================
+
+A reset takes effect some cycles after its port falls, and a clear in those cycles is undone by it, so a
+bit that the reset sets is not compared until the port rises. Transfers answer ERROR until the host queue
+has reopened, so every OKAY read after the release must find the bit set. The core reset never sets
+STATUS[5], which is therefore compared while ``core_rst_n`` is low as well. Before each core or fabric reset
+of the reset runs the bench clears both bits, so that the reset itself has to set STATUS[4], and STATUS[5]
+after a fabric reset. After a core reset alone STATUS[5] must then read 0, which is how the host tells the
+two resets apart.
 
 The core clock period comes from ``+period_ns`` (0.714 ns by default). ``fabric_clk`` runs at 3.333 ns and
 ``pass_clk`` at 2.5 ns, with phases that keep their edges apart. The host run lowers the core clock to a
@@ -72,41 +79,48 @@
 ``tables``        tables    per-slice table load through TABLE, then one shot
 ``framing``       framing   short shot with zero fill (``ascan_tready`` low for the fill), long shot cut at beat
                             2,047, normal shot with CTRL written again in its capture, STATUS[2] set and cleared
-                            with STATUS[4] kept set, enable set inside a packet (rest discarded, next packet a
+                            with STATUS[5:4] kept set, enable set inside a packet (rest discarded, next packet a
                             shot), shot without any ``ascan_tlast`` followed by a discarded packet. Then STATUS[4]
-                            cleared alone with STATUS[2] still set, and both cleared by one write of all ones
-``host``          short     reads of every register and field, ERROR for sizes, alignment, unmapped addresses,
-                            layer 3, writes to ID and START_BIN above 128, writes refused while enabled, busy or
-                            before the acknowledge of each CTRL write, transfers of another slave, table halves in
-                            swapped order, a held half that survives other transfers and is replaced by its repeat,
-                            a fabric reset between two halves, a dropped half and STATUS[3], STATUS[4] kept by
-                            writes of 0 and cleared while STATUS[3] stays set, clearing the enable at a shot
-                            boundary. At the signed-off clock ratio, 32 chains of ten CTRL writes and four STATUS
-                            writes, started 127 fabric cycles apart (section 7). Then eight bursts of two CTRL
-                            writes and five STATUS writes with the core clock at a quarter rate, so that the
-                            queue fills behind each CTRL write. In both: wait states in every chain or burst,
-                            STATUS[0] and CTRL equal to the last CTRL value, and a setup write accepted
-                            afterwards, so no queued write is lost or repeated
-``reset_core``    short     core reset in the middle of a row with a packet waiting and host writes and reads in
-                            flight, a STATUS read answered ERROR during it, a beat and a STATUS read in the first
-                            cycle after it, reset values, no shot from the packet that follows, then a second core
-                            reset inside a capture, held until eight STATUS reads have been answered ERROR. Then
-                            the core reset sweep (section 2.1) and a clean shot
-``reset_fabric``  short     fabric reset during a capture with writes and reads queued and STATUS[3] set, a
-                            STATUS read in the first cycle after it, reset values with STATUS[3] kept, then
-                            STATUS[3] cleared alone, shots in flight complete, later packets discarded. Then the
-                            fabric reset sweep (section 2.1) and a shot on the setup that the slices kept
-``reset_pass``    short     pass-through reset in traffic with a shot in capture, a word sent in the first cycle
-                            the front end may use, credits returned, host and stream unaffected, STATUS[4] clear
-                            before the reset and after it
-``reset_all``     short     72 iterations from a random enable, packet and traffic state with STATUS[4] clear.
-                            Each sends a CTRL or setup write through the host queue and asserts all three resets
-                            at their minimum lengths. In the first 64 the resets come one core cycle later into
-                            the transfer than in the iteration before, and the last eight release the core and
-                            fabric resets 1 to 30 fabric cycles apart, in both orders. Then a STATUS read in the
-                            first cycle, reset values, no replayed write, a working queue, and a final shot
+                            cleared alone with STATUS[5] and STATUS[2] still set, and all three cleared by one write
+                            of all ones
+``host``          short     reads of every register and field, STATUS 0x30 after power-up, writes to CTRL and the
+                            setup registers with every bit outside their fields set and STATUS 0x30 after them and
+                            after a write of 0, ERROR for sizes, alignment, unmapped addresses, layer 3, writes to
+                            ID and START_BIN above 128, writes refused while enabled, busy or before the acknowledge
+                            of each CTRL write, transfers of another slave, table halves in swapped order, a held
+                            half that survives other transfers and is replaced by its repeat, a fabric reset
+                            between two halves, a dropped half and STATUS[3]. Then STATUS[5:4], set by that fabric
+                            reset, kept by writes of 0 and cleared one at a time, STATUS[5] alone first, while
+                            STATUS[3] stays set, and clearing the enable at a shot boundary. At the signed-off
+                            clock ratio, 32 chains of ten CTRL writes and four STATUS writes, started 127 fabric
+                            cycles apart (section 7). Then eight bursts of two CTRL writes and five STATUS writes
+                            with the core clock at a quarter rate, so that the queue fills behind each CTRL write.
+                            In both: wait states in every chain or burst, STATUS[0] and CTRL equal to the last CTRL
+                            value, and a setup write accepted afterwards, so no queued write is lost or repeated
+``reset_core``    short     core reset with STATUS[5:4] clear, in the middle of a row with a packet waiting and host
+                            writes and reads in flight, a STATUS read answered ERROR during it, a beat and a STATUS
+                            read in the first cycle after it, reset values with STATUS[4] set and STATUS[5] still
+                            clear, no shot from the packet that follows, then a second core reset inside a capture,
+                            held until eight STATUS reads have been answered ERROR. Then the core reset sweep
+                            (section 2.1) and a clean shot
+``reset_fabric``  short     fabric reset during a capture with writes and reads queued, STATUS[3] set and
+                            STATUS[5:4] clear, a STATUS read in the first cycle after it, reset values with
+                            STATUS[5:4] set and STATUS[3] kept, then STATUS[3] cleared alone and STATUS[4] cleared
+                            without STATUS[5], shots in flight complete, later packets discarded. Then the fabric
+                            reset sweep (section 2.1) and a shot on the setup that the slices kept
+``reset_pass``    short     pass-through reset in traffic with a shot in capture, a word sent in the first cycle the
+                            front end may use, credits returned, host and stream unaffected, STATUS[5] set and
+                            STATUS[4] clear before the reset and after it
+``reset_all``     short     72 iterations from a random enable, packet and traffic state with STATUS[5:4] clear.
+                            Each sends a CTRL or setup write through the host queue and asserts all three resets at
+                            their minimum lengths. In the first 64 the resets come one core cycle later into the
+                            transfer than in the iteration before, and the last eight release the core and fabric
+                            resets 1 to 30 fabric cycles apart, in both orders. Then a STATUS read in the first
+                            cycle, reset values with STATUS[5:4] set, no replayed write, a working queue, and a
+                            final shot
 ``pass``          short     pass-through traffic at several rates with pass resets, a core reset and a fabric reset,
-                            credits conserved after each
+                            credits conserved after each. STATUS[5] is cleared alone after power-up and STATUS[5:4]
+                            read after each reset, 0 and 1 until the fabric reset and 1 and 1 from it on
 ``clamps``        clamps    one 20-row shot on factors of gain sqrt(2), so that the rotation clamps to both rails
                             of I and of Q in every lane of every slice. The run first requires the case's clamp
                             table (``clamps.mem``) to show all 128 kinds of clamp
@@ -127,8 +141,8 @@
 2.1 Reset sweeps
 ----------------
 
-The core and fabric reset sweeps check a reset that takes effect in the cycle of a clear of STATUS[4],
-which the ports do not show. Each sweep has 23 steps. In each step a STATUS write of 0x10 answers OKAY
+The core and fabric reset sweeps check a reset that takes effect in the cycle of a clear of STATUS[5:4],
+which the ports do not show. Each sweep has 23 steps. In each step a STATUS write of 0x30 answers OKAY
 unless the reset comes first, and the reset port falls at one of the half fabric cycles from 8 cycles before
 the end of the write's data phase to 3 cycles after it. That covers the four fabric cycles that the fabric
 reset takes to act, and the six core cycles and four fabric cycles of the core reset (Interface, section 7),
@@ -137,11 +151,48 @@
 ends before the port falls must answer OKAY. At least one write that ends after the port has fallen must
 answer OKAY too, or the sweep fails as not having reached the case.
 
+STATUS[5] is then read in each step. After a fabric reset it must be 1, since the reset wins over a clear
+in its cycle. After a core reset it must be 0 when the write answered OKAY and 1 when it answered ERROR,
+because the core reset neither sets the bit nor stops a clear that the fabric side has taken. A fabric
+reset before each core step sets STATUS[5], so that every clear of the core sweep has a bit to act on.
+The first read after a core step masks STATUS[5], because the write can still be open when it is sent, and
+the bench's model compares the bit instead.
+
 The AHB-Lite master stays out of reset in the fabric sweep, so that the write can still be in its data phase
 when the fabric side enters reset. On the RTL of release 1.2, 6 of the 16 writes that end after the port has
-fallen answer OKAY in the fabric sweep and 7 or 8 in the core sweep. A design that sets the bit only at the
-start of the reset and lets a clear win in that cycle fails both sweeps, the fabric sweep at 3 and 2.5
-fabric cycles before the end of the write.
+fallen answer OKAY in the fabric sweep and 7 or 8 in the core sweep. On the RTL of release 1.4 with seeds 1
+to 9 the fabric sweep again has 6, and the core sweep 7 or 8. A design that sets the bit only at the start
+of the reset and lets a clear win in that cycle fails both sweeps, the fabric sweep at 3 and 2.5 fabric
+cycles before the end of the write. For STATUS[5] that design fails the fabric sweep at the same two steps
+(section 7.2).
+
+2.2 Reset cases of STATUS[5]
+----------------------------
+
+The table below lists the cases of STATUS[5] and STATUS[4] that release 1.4 defines (Interface, section 5.3),
+with the runs in which a STATUS read answered OKAY compares them. The bench's record of section 1 compares
+the same bits in every other STATUS read.
+
+========================================  =========  ==========  ==============================================
+Case                                      STATUS[5]  STATUS[4]   Compared in
+========================================  =========  ==========  ==============================================
+Power-up                                  1          1           every run, STATUS 0x30 once the host
+                                                                 interface has opened
+``core_rst_n`` alone, after both were     0          1           ``reset_core``, after both core resets and
+cleared                                                          after each step of the core sweep whose
+                                                                 write answered OKAY
+``fabric_rst_n`` alone                    1          1           ``reset_fabric`` with both bits cleared
+                                                                 before, ``pass`` with STATUS[5] cleared
+All three resets together                 1          1           ``reset_all``, every iteration
+Write of 1 to bit 5 alone                 0          unchanged   ``host`` and ``pass``, with STATUS[4] at 1
+Write of 1 to bits 4 and 5                0          0           ``reset_core``, ``reset_fabric`` and
+                                                                 ``reset_all`` by 0x30, ``framing`` by all ones
+Fabric reset in the cycle of a clear      1          1           every step of the fabric sweep, in six of
+                                                                 which the write answers OKAY with the port
+                                                                 already low (section 2.1)
+``pass_rst_n`` alone                      unchanged  unchanged   ``reset_pass`` with STATUS[5:4] at 10,
+                                                                 ``pass`` at 01 and at 11
+========================================  =========  ==========  ==============================================
 
 3 Figures
 =========
@@ -185,13 +236,14 @@
   the exception (section 2.1). There the master and its protocol checker stay out of reset, so that
   transfers reach the fabric side in reset and are answered ERROR. The raw-capture partners hold valid
   and credit at 0 until the fourth ``pass_clk`` edge after ``pass_rst_n`` rises (Integration notes,
-  section 4), and the first word is sent then.
+  section 6.1), and the first word is sent then.
 - Outputs are judged in reset only after the reset has passed the synchroniser: 8 ``core_clk`` cycles for
   the streams, 3 ``fabric_clk`` cycles for HREADYOUT, 1 cycle for the pass-through.
 - A transfer in the first cycle after a reset may answer ERROR while the queue reopens, but an OKAY must
   carry correct data (Interface, section 5.4).
 - After a W1C write of STATUS[2] or STATUS[3] the bench polls until the bit clears (Interface, section 5.3).
-  STATUS[4] clears at the write's data phase, so the bench reads it as the next transfer and requires 0.
+  STATUS[4] and STATUS[5] clear at the write's data phase, so the bench reads them as the next transfer
+  and requires 0.
 - Reset edges are kept 1 ps away from clock edges, because Verilator may show an edge in the same time step
   as a clock edge as old to some flops and new to others.
 
@@ -201,7 +253,11 @@
 The behaviours below are not checked by any run.
 
 - A core reset between two table halves. Only the fabric reset case is run.
-- STATUS[4] while a core or fabric reset port is low. The bit is compared again from the release on.
+- STATUS[4] while a core or fabric reset port is low, and STATUS[5] while ``fabric_rst_n`` is low. Each bit
+  is compared again from the release on.
+- Which of a clear and a fabric reset wins in the first cycle of the reset, for STATUS[4] and STATUS[5]
+  alike. At its minimum length the synchronised reset is low for eight cycles or more and sets the bit
+  again in its second cycle, before any transfer can answer OKAY (sections 7 and 7.2).
 - BUSY transfers and bursts on AHB-Lite.
 - Behaviour at the other lane counts, and scan capture. Scan shift has a bench of its own (section 8).
 - Image back-pressure long enough to hold the A-scan stream at a packet boundary is reached only as a side
@@ -288,6 +344,80 @@
 change of the core's acknowledge delay or of a synchroniser depth moves the window, and the chains must then
 be checked against the mutant again.
 
+7.2 Fabric reset seen
+---------------------
+
+The mutant check of the top of release 1.4 (``tfm_top_r03``) caught 29 of 30 mutants drawn over all modules
+and 17 of 20 in control logic, with 2 and 3 others proved equivalent. Its survivors are the four of the
+table in section 7, with top 11 numbered 12 again. None of its mutants lies in the STATUS[5] logic or the
+revision byte. The one in the reset seen logic, number 10, holds ``rst_n & alive_sync`` at 0 and is
+caught.
+
+The new logic is held by the changes below instead. Each was made in a copy of ``host_fabric.sv`` of
+release 1.4 and run through all twelve runs in the simulator, with seeds 1 and 2 (``+seed`` and the
+simulator's own seed alike). Changes 1 to 14 alter the function as a design fault would. Changes 15 to 26
+are single-bit changes of the kinds that the mutant check draws, on the register, its clear, the read of
+bit 5 and the revision byte. Both seeds fail the same runs. Every change but number 4 fails at least one
+run.
+
+===  ====================================================  ===================================================
+No.  Change                                                Runs that fail
+===  ====================================================  ===================================================
+1    set by the core reset too (``rst_n & alive_sync``)    ``reset_core``, ``pass``
+2    cleared by bit 5 of a write to any address            every run but ``pass``
+3    cleared by bit 4 instead of bit 5                     ``framing``, ``host``, ``reset_fabric``,
+                                                           ``reset_pass``, ``pass``
+4    a clear wins over the fabric reset                    none
+5    set only in the first cycle of the fabric reset, and  ``reset_fabric``, in the sweep at 3 and 2.5 fabric
+     a clear in that cycle wins                            cycles before the end of the write
+6    no reset branch, so never set                         every run, at the first STATUS read
+7    reset value 0                                         every run, at the first STATUS read
+8    1 from power-up, never set by a later fabric reset    ``reset_core``, ``reset_fabric``, ``reset_all``,
+                                                           ``pass``
+9    read on bit 6                                         every run, at the first STATUS read
+10   bits 4 and 5 swapped on read                          ``framing``, ``host``, ``reset_core``,
+                                                           ``reset_fabric``, ``reset_pass``, ``pass``
+11   cleared by a STATUS write that answers ERROR          ``reset_core``, in the sweep at 4 to 5 fabric
+                                                           cycles before the end of the write
+12   cleared only while the synchronised core alive flag   ``reset_core``, in the sweep at 3 to 4 fabric
+     is 1                                                  cycles before the end of the write
+13   cleared by a write of 0 to bit 5                      ``framing``, ``host``, ``reset_core``,
+                                                           ``reset_fabric``, ``reset_pass``, ``reset_all``,
+                                                           ``pass``
+14   clear decoded from bits 2:1 of the index alone, so a  ``host``, at its write of 0xFFFFFFFE to CTRL
+     write to CTRL clears too
+15   clear decoded at the index of CTRL (0)                ``framing``, ``host``, ``reset_core``,
+                                                           ``reset_fabric``, ``reset_all``, ``pass``
+16   clear decoded at the index of ROWS (3)                ``workload``, ``framing``, ``host``,
+                                                           ``reset_core``, ``reset_fabric``, ``reset_all``,
+                                                           ``pass``
+17   clear decoded at the index of LAYER2_ROW (5)          as change 16
+18   clear taken from every queue write (``push`` for      every run but ``pass``
+     ``push_reg``)
+19   clear term stuck at 0                                 ``framing``, ``host``, ``reset_core``,
+                                                           ``reset_fabric``, ``reset_all``, ``pass``
+20   clear term stuck at 1                                 every run, at the first STATUS read
+21   reset condition inverted                              as change 19
+22   value of the clear inverted, so never cleared         as change 19
+23   read of bit 5 stuck at 0                              every run, at the first STATUS read
+24   read of bit 5 stuck at 1                              as change 19
+25   revision byte 0x02, bit 0 left on its TIELO           every run, at the first ID read
+26   revision byte 0x07, bit 2 inverted                    every run, at the first ID read
+===  ====================================================  ===================================================
+
+The steps of the sweep that catch changes 11 and 12 move with the seed. Change 11 fails at 5, 4.5 and 4
+fabric cycles before the end of the write with seed 1 and at 4.5 with seed 2, and change 12 at 3.5 and 3
+with seed 1 and at 4 and 3.5 with seed 2. Both are caught only because the core sweep sets STATUS[5] with a
+fabric reset before each step. In a copy of the bench without that reset, and without the sweep's own
+STATUS[5] check, both passed ``reset_core`` with seed 1, since the bit is then already 0 when the core reset
+meets the clear.
+
+Change 4 is not told apart at the ports, for the reason that section 7 gives for STATUS[4]. A write can be
+taken only while the queue is open, which holds in the first cycle of the synchronised fabric reset at
+most. The reset then sets the bit again in its second cycle, and every transfer answers ERROR until the
+queue has reopened. Only a fabric reset shorter than its minimum length, seen for a single cycle, would
+show the change, and the bench applies none.
+
 8 Scan shift bench
 ==================
 
