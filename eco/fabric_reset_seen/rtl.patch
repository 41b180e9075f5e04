--- a/rtl/top/host_fabric.sv
+++ b/rtl/top/host_fabric.sv
@@ -35,7 +35,7 @@
   // ID: the block's code in the upper bytes, the revision in the lowest,
   // drawn from the revision wrapper's tie cells.
   localparam logic [23:0] ID_CODE       = 24'h54464D;
-  localparam logic [7:0]  ID_REVISION   = 8'h02;
+  localparam logic [7:0]  ID_REVISION   = 8'h03;
   localparam logic [7:0]  MAX_START_BIN = 8'd128;
 
   // --------------------------------------------------------------------------
@@ -300,6 +300,29 @@
   end
 
   // --------------------------------------------------------------------------
+  // Fabric reset seen (STATUS[5], release 1.4)
+  // --------------------------------------------------------------------------
+  // Set in every cycle in which the synchronised fabric reset is low; the
+  // core reset alone leaves it, so a host that cleared STATUS[5:4] tells a
+  // core reset alone by STATUS[4] = 1 with STATUS[5] = 0. Cleared by a write
+  // of 1 to STATUS[5] at the write's data phase; a fabric reset in the same
+  // cycle wins. Power-up passes through the fabric reset, which sets it.
+  // Release 1.4 builds it from spare cells of the release 1.3 layout in the
+  // metal layers alone: a register without reset or scan and a few gates.
+  logic fabric_seen;
+  logic clear_fabric_seen;
+
+  assign clear_fabric_seen = push_reg & (push_index == 3'd1) & ahb_hwdata[5];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fabric_seen <= 1'b1;
+    end else if (clear_fabric_seen) begin
+      fabric_seen <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Revision byte
   // --------------------------------------------------------------------------
   logic [7:0] revision_byte;
@@ -314,7 +337,8 @@
   always_comb begin
     case (read_sel)
       3'd1:    ahb_hrdata = {31'd0, enable_copy};
-      3'd2:    ahb_hrdata = {27'd0, reset_seen, dropped_sync, framing_sync, busy_sync, ack_enable};
+      3'd2:    ahb_hrdata = {26'd0, fabric_seen, reset_seen, dropped_sync, framing_sync, busy_sync,
+                             ack_enable};
       3'd3:    ahb_hrdata = {24'd0, start_bin_copy};
       3'd4:    ahb_hrdata = {23'd0, rows_copy};
       3'd5:    ahb_hrdata = {22'd0, layer1_copy};
