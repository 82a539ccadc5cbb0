diff --git a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
index 432a90e..341e721 100644
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -25,6 +25,7 @@ module top_ring_node (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5343_5041;
+  localparam logic [31:0] REVISION = 32'h0000_0104;
 
   logic        ring_reset_n;
   logic        core_seen_n;
@@ -38,6 +39,7 @@ module top_ring_node (
   logic        table_overrun;
   logic        table_lost;
   logic        clip_flag;
+  logic        table_done;
 
   logic        frame_clk;
   logic [2:0]  entry_position;
@@ -72,6 +74,7 @@ module top_ring_node (
   logic        table_ack;
   logic        table_pending;
   logic        table_slot;
+  logic        table_applied;
 
   logic        clip_request;
   logic        clip_acknowledge;
@@ -108,9 +111,10 @@ module top_ring_node (
   always_comb begin
     case (ring_in_data)
       8'h00:   read_value = {31'b0, tx_enable};
-      8'h01:   read_value = {20'b0, clip_flag, table_lost, table_overrun, write_dropped, 5'b0,
+      8'h01:   read_value = {19'b0, table_done, clip_flag, table_lost, table_overrun, write_dropped, 5'b0,
                              core_in_reset, table_busy, tx_active};
       8'h02:   read_value = BLOCK_ID;
+      8'h03:   read_value = REVISION;
       default: read_value = '0;
     endcase
   end
@@ -215,6 +219,7 @@ module top_ring_node (
       table_overrun <= 1'b0;
       table_lost    <= 1'b0;
       clip_flag     <= 1'b0;
+      table_done    <= 1'b0;
     end else begin
       write_dropped <= (table_arrival && tx_enable)
                     || (write_dropped && !(status_write && frame_data[8]));
@@ -224,6 +229,8 @@ module top_ring_node (
                     || (table_lost && !(status_write && frame_data[10]));
       clip_flag     <= clip_event
                     || (clip_flag && !(status_write && frame_data[11]));
+      table_done    <= table_applied
+                    || (table_done && !(status_write && frame_data[12]));
     end
   end
 
@@ -247,6 +254,9 @@ module top_ring_node (
 
   // Track the table write in flight.
   // The handshake's busy flag can rise for a cycle while the core end resets, so it only ends a write.
+  // A write that ends outside a core reset was applied, because a core reset ends it as lost.
+  assign table_applied = table_busy && !table_send_busy && !core_in_reset;
+
   always_ff @(posedge ring_clk) begin
     if (!sender_rst_n) begin
       table_busy <= 1'b0;
