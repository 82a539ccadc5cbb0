diff --git a/constraints/scpa_top_functional.sdc b/constraints/scpa_top_functional.sdc
index 80df5af..ab49620 100644
--- a/constraints/scpa_top_functional.sdc
+++ b/constraints/scpa_top_functional.sdc
@@ -39,8 +39,8 @@ set_input_delay {*}$core_outside -max 360 [get_ports {s_axis_tdata[*] s_axis_tva
 set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
 
 # core_clk: crossings
-# The transmit-enable acknowledge, the table write acknowledge and the core's reset view
-# reach ring_clk through two-stage synchronizers.
+# The transmit-enable acknowledge, the table write acknowledge, the clip report's request
+# and the core's reset view reach ring_clk through two-stage synchronizers.
 set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
 
@@ -61,7 +61,8 @@ set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_v
 
 # ring_clk: crossings
 # The configuration and table requests reach core_clk through two-stage synchronizers and
-# qualify the held enable, node and word.
+# qualify the held enable, node and word. The clip report's acknowledge reaches core_clk
+# through a two-stage synchronizer.
 set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
 set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
 
diff --git a/design.json b/design.json
index fca0343..af6041e 100644
--- a/design.json
+++ b/design.json
@@ -18,7 +18,7 @@
     "rtl/lane/pool_rotator.sv",
     "rtl/lane/lane_rotation.sv",
     "rtl/lane/pool_decoder.sv",
-    "rtl/lane/status_event_send.sv",
+    "rtl/common/status_event_send.sv",
     "rtl/lane/scpa_lane.sv",
     "rtl/top/carry_save_product.sv",
     "rtl/top/bilinear_interp.sv",
@@ -130,7 +130,8 @@
       "+test=toggle +seed=7",
       "+test=ramp +seed=8",
       "+test=masks +seed=9",
-      "+test=two_lanes +seed=10"
+      "+test=two_lanes +seed=10",
+      "+test=clip +seed=11"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/scpa_lane.json b/designs/scpa_lane.json
index 8857db8..e381765 100644
--- a/designs/scpa_lane.json
+++ b/designs/scpa_lane.json
@@ -17,7 +17,7 @@
     "rtl/lane/pool_rotator.sv",
     "rtl/lane/lane_rotation.sv",
     "rtl/lane/pool_decoder.sv",
-    "rtl/lane/status_event_send.sv",
+    "rtl/common/status_event_send.sv",
     "rtl/lane/scpa_lane.sv"
   ],
   "inc": [],
diff --git a/rtl/lane/status_event_send.sv b/rtl/common/status_event_send.sv
similarity index 100%
rename from rtl/lane/status_event_send.sv
rename to rtl/common/status_event_send.sv
diff --git a/rtl/top/core_reset_control.sv b/rtl/top/core_reset_control.sv
index f18c250..07a8bef 100644
--- a/rtl/top/core_reset_control.sv
+++ b/rtl/top/core_reset_control.sv
@@ -7,6 +7,7 @@ module core_reset_control (
   input  logic seg_rst_n,
   output logic core_reset_n,
   output logic handshake_reset_n,
+  output logic event_reset_n,
   output logic lane_enable
 );
 
@@ -36,6 +37,9 @@ module core_reset_control (
   // Hold the core end of each ring handshake with the ring end
   assign handshake_reset_n = core_reset_n && ring_reset_n;
 
+  // Reset the core end of the clip link with the ring reset alone
+  assign event_reset_n = ring_reset_n;
+
   // Count 128 cycles after the last reset is released
   always_ff @(posedge clk) begin
     if (!(core_reset_n && ring_reset_n && seg_reset_n)) begin
diff --git a/rtl/top/lane_mapper.sv b/rtl/top/lane_mapper.sv
index 2b3166d..64bf682 100644
--- a/rtl/top/lane_mapper.sv
+++ b/rtl/top/lane_mapper.sv
@@ -8,11 +8,13 @@ module lane_mapper (
   input  logic [1:0][1:0]        negative,
   input  logic                   count_live,
   output logic [7:0][31:0]       lane_word,
-  output logic                   lane_word_live
+  output logic                   lane_word_live,
+  output logic                   clipped
 );
 
   logic [7:0]           lane_word_clk;
   logic [7:0][31:0]     next_lane_word;
+  logic [1:0]           over_limit;
 
   for (genvar s = 0; s < 2; s++) begin : sample_slot
     logic        [9:0]  size_i;
@@ -47,6 +49,9 @@ module lane_mapper (
     assign held_i    = !saturate ? size_i : i_larger ? larger_i : smaller_i;
     assign held_q    = !saturate ? size_q : i_larger ? smaller_q : larger_q;
 
+    // A total of exactly 1,024 cells loses nothing, so it is not a clip
+    assign over_limit[s] = 11'(size_i) + 11'(size_q) > 11'd1024;
+
     // Hand the I remainder out from lane 0 and the Q remainder from lane 7
     assign whole_i      = held_i[9:3];
     assign whole_q      = held_q[9:3];
@@ -83,6 +88,11 @@ module lane_mapper (
     end
   end
 
+  // Flag a clipped beat with its lane words
+  always_ff @(posedge clk) begin
+    clipped <= |over_limit;
+  end
+
   // Load while a live beat enters or leaves, with one gate per lane word
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane_word
     clock_gate lane_word_gate (
diff --git a/rtl/top/scpa_top.sv b/rtl/top/scpa_top.sv
index d42dff1..b12f6be 100644
--- a/rtl/top/scpa_top.sv
+++ b/rtl/top/scpa_top.sv
@@ -35,6 +35,7 @@ module scpa_top (
 
   logic                       core_reset_n;
   logic                       core_handshake_rst_n;
+  logic                       core_event_rst_n;
   logic                       lane_enable;
 
   logic                       core_tx_enable;
@@ -61,6 +62,7 @@ module scpa_top (
   logic                       count_live;
   logic [7:0][31:0]           lane_word;
   logic                       lane_word_live;
+  logic                       clipped;
   logic [7:0][31:0]           lane_data;
   logic [7:0]                 lane_valid;
 
@@ -91,6 +93,7 @@ module scpa_top (
     .seg_rst_n         (seg_rst_n),
     .core_reset_n      (core_reset_n),
     .handshake_reset_n (core_handshake_rst_n),
+    .event_reset_n     (core_event_rst_n),
     .lane_enable       (lane_enable)
   );
 
@@ -101,6 +104,7 @@ module scpa_top (
     .ring_rst_n           (ring_rst_n),
     .core_rst_n           (core_rst_n),
     .core_handshake_rst_n (core_handshake_rst_n),
+    .core_event_rst_n     (core_event_rst_n),
     .scan_en              (scan_en),
     .ring_in_data         (ring_in_data),
     .ring_in_valid        (ring_in_valid),
@@ -111,6 +115,7 @@ module scpa_top (
     .ring_out_data        (ring_out_data),
     .ring_out_valid       (ring_out_valid),
     .sample_tx_valid      (sample_tx_valid),
+    .clipped              (clipped),
     .core_tx_enable       (core_tx_enable),
     .table_write          (table_write),
     .table_node           (table_node),
@@ -192,7 +197,8 @@ module scpa_top (
     .negative       (negative),
     .count_live     (count_live),
     .lane_word      (lane_word),
-    .lane_word_live (lane_word_live)
+    .lane_word_live (lane_word_live),
+    .clipped        (clipped)
   );
 
   lane_bus bus (
diff --git a/rtl/top/top_ring_node.sv b/rtl/top/top_ring_node.sv
index dfd5f5c..432a90e 100644
--- a/rtl/top/top_ring_node.sv
+++ b/rtl/top/top_ring_node.sv
@@ -6,6 +6,7 @@ module top_ring_node (
   input  logic        ring_rst_n,
   input  logic        core_rst_n,
   input  logic        core_handshake_rst_n,
+  input  logic        core_event_rst_n,
   input  logic        scan_en,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_valid,
@@ -16,6 +17,7 @@ module top_ring_node (
   output logic [7:0]  ring_out_data,
   output logic        ring_out_valid,
   input  logic        sample_tx_valid,
+  input  logic        clipped,
   output logic        core_tx_enable,
   output logic        table_write,
   output logic [7:0]  table_node,
@@ -35,6 +37,7 @@ module top_ring_node (
   logic        write_dropped;
   logic        table_overrun;
   logic        table_lost;
+  logic        clip_flag;
 
   logic        frame_clk;
   logic [2:0]  entry_position;
@@ -70,6 +73,10 @@ module top_ring_node (
   logic        table_pending;
   logic        table_slot;
 
+  logic        clip_request;
+  logic        clip_acknowledge;
+  logic        clip_event;
+
   // Synchronize both raw resets into ring_clk
   reset_sync ring_reset_sync (
     .clk       (ring_clk),
@@ -101,7 +108,7 @@ module top_ring_node (
   always_comb begin
     case (ring_in_data)
       8'h00:   read_value = {31'b0, tx_enable};
-      8'h01:   read_value = {21'b0, table_lost, table_overrun, write_dropped, 5'b0,
+      8'h01:   read_value = {20'b0, clip_flag, table_lost, table_overrun, write_dropped, 5'b0,
                              core_in_reset, table_busy, tx_active};
       8'h02:   read_value = BLOCK_ID;
       default: read_value = '0;
@@ -207,6 +214,7 @@ module top_ring_node (
       write_dropped <= 1'b0;
       table_overrun <= 1'b0;
       table_lost    <= 1'b0;
+      clip_flag     <= 1'b0;
     end else begin
       write_dropped <= (table_arrival && tx_enable)
                     || (write_dropped && !(status_write && frame_data[8]));
@@ -214,9 +222,29 @@ module top_ring_node (
                     || (table_overrun && !(status_write && frame_data[9]));
       table_lost    <= (core_in_reset && (table_arrival || table_busy))
                     || (table_lost && !(status_write && frame_data[10]));
+      clip_flag     <= clip_event
+                    || (clip_flag && !(status_write && frame_data[11]));
     end
   end
 
+  // Report clipped beats to ring_clk; both ends follow the ring reset alone
+  status_event_send clip_send (
+    .clk                (core_clk),
+    .rst_n              (core_event_rst_n),
+    .event_pulse        (clipped),
+    .acknowledge_toggle (clip_acknowledge),
+    .request_toggle     (clip_request)
+  );
+
+  handshake_receive clip_receive (
+    .clk        (ring_clk),
+    .rst_n      (ring_reset_n),
+    .req_toggle (clip_request),
+    .done       (1'b1),
+    .pending    (clip_event),
+    .ack_toggle (clip_acknowledge)
+  );
+
   // Track the table write in flight.
   // The handshake's busy flag can rise for a cycle while the core end resets, so it only ends a write.
   always_ff @(posedge ring_clk) begin
