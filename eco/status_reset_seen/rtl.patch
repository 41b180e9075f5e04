--- a/rtl/top/host_fabric.sv
+++ b/rtl/top/host_fabric.sv
@@ -32,7 +32,7 @@
   input  logic        core_dropped
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'h54464D01;
+  localparam logic [31:0] ID_VALUE      = 32'h54464D02;
   localparam logic [7:0]  MAX_START_BIN = 8'd128;
 
   // --------------------------------------------------------------------------
@@ -273,15 +273,36 @@
   assign ctrl_pending = issued_gray != applied_sync;
 
   // --------------------------------------------------------------------------
+  // Reset seen (STATUS[4])
+  // --------------------------------------------------------------------------
+  // Set while the fabric reset or the core reset is in effect on this side:
+  // the core reset arrives through u_alive_sync, since the core holds
+  // core_alive at 0 in its reset. Either closes the queue, which clears the
+  // fabric copies of CTRL and the setup registers. Cleared by a write of 1 to
+  // STATUS[4] at the write's data phase; a reset in the same cycle wins.
+  // Transfers answer ERROR until the queue has reopened, so the first OKAY
+  // after any reset reads the bit as 1. Power-up passes through the fabric
+  // reset, which sets it.
+  logic reset_seen;
+  logic clear_seen;
+
+  assign clear_seen = push_reg & (push_index == 3'd1) & ahb_hwdata[4];
+
+  always_ff @(posedge clk) begin
+    if (!(rst_n & alive_sync)) begin
+      reset_seen <= 1'b1;
+    end else if (clear_seen) begin
+      reset_seen <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
   always_comb begin
     case (read_sel)
       3'd1:    ahb_hrdata = {31'd0, enable_copy};
-      // STATUS[4] is reserved and reads 0: every transfer answers ERROR while
-      // the core domain is in reset, so a core-in-reset bit could never be
-      // read as 1 (Interface, section 5.3).
-      3'd2:    ahb_hrdata = {27'd0, 1'b0, dropped_sync, framing_sync, busy_sync, ack_enable};
+      3'd2:    ahb_hrdata = {27'd0, reset_seen, dropped_sync, framing_sync, busy_sync, ack_enable};
       3'd3:    ahb_hrdata = {24'd0, start_bin_copy};
       3'd4:    ahb_hrdata = {23'd0, rows_copy};
       3'd5:    ahb_hrdata = {22'd0, layer1_copy};
