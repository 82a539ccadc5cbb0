diff --git a/design.json b/design.json
index af6041e..730c2f4 100644
--- a/design.json
+++ b/design.json
@@ -126,7 +126,7 @@
       "+test=reset_all +seed=3",
       "+test=reset_transfer +seed=4",
       "+test=ring_restart +seed=5",
-      "+test=loads +seed=6",
+      "+test=loads,table_done +seed=6",
       "+test=toggle +seed=7",
       "+test=ramp +seed=8",
       "+test=masks +seed=9",
diff --git a/scripts/run_tests.py b/scripts/run_tests.py
index 999c226..4d4f8b3 100644
--- a/scripts/run_tests.py
+++ b/scripts/run_tests.py
@@ -23,7 +23,7 @@ TOP_RUNS = [
     "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
     "+test=reset_transfer +seed=4",
     "+test=ring_restart +seed=5",
-    "+test=loads +seed=6",
+    "+test=loads,table_done +seed=6",
     "+test=toggle +seed=7",
     "+test=ramp +seed=8",
     "+test=masks +seed=9",
diff --git a/tb/scpa_top_tb.sv b/tb/scpa_top_tb.sv
index 75952c7..39b23ca 100644
--- a/tb/scpa_top_tb.sv
+++ b/tb/scpa_top_tb.sv
@@ -331,6 +331,27 @@ module scpa_top_tb;
   int     clip_until_beat = 1 << 30;
   int     forced_kind [int];
 
+  // Table completion: applied writes by their first and last possible completion edge, clears of TABLE_DONE
+  // and ring reset epochs
+  localparam logic [31:0] REVISION = 32'h0000_0104;
+  localparam int DONE_RECORDS = 1024;
+  localparam int DONE_CLEARS = 64;
+  localparam int DONE_OPEN = 1 << 30;
+  localparam int DONE_RECENT = 64;
+  int     done_records = 0;
+  int     done_epoch_first = 0;
+  int     done_record_low [DONE_RECORDS];
+  int     done_record_high [DONE_RECORDS];
+  bit     done_record_sure [DONE_RECORDS];
+  bit     done_record_held [DONE_RECORDS];
+  bit     done_record_dead [DONE_RECORDS];
+  int     done_clears [DONE_CLEARS];
+  int     done_clear_count = 0;
+  int     done_clear_first = 0;
+  int     done_strict_reads = 0;
+  int     done_either_set = 0;
+  int     done_either_clear = 0;
+
   // Utilities
 
   function automatic int unsigned random_next();
@@ -1104,6 +1125,7 @@ module scpa_top_tb;
       ring_edge_time[ring_edges % RING_HISTORY] = now_fs();
       ring_edges++;
       clip_ring_edge();
+      done_ring_edge();
       ring_clk = 1'b1;
       #(RING_PERIOD / 2);
       ring_clk = 1'b0;
@@ -1200,21 +1222,30 @@ module scpa_top_tb;
   task automatic frame_entered(input int frame);
     int header;
     int low;
+    int in_flight;
     header = frame_header[frame];
     if (!frame_complete[frame] || header[7:6] != 2'b00) return;
     if (header[7:0] == 8'h10 && frame_address[frame] == 1 && frame_data[frame][11]) begin
       clip_clears[clip_clear_count % CLIP_CLEARS] = ring_edges;
       clip_clear_count++;
     end
+    if (header[7:0] == 8'h10 && frame_address[frame] == 1 && frame_data[frame][12]) begin
+      done_clears[done_clear_count % DONE_CLEARS] = ring_edges;
+      done_clear_count++;
+    end
     if (header[3:0] == 0 && header[5:4] == 2'b10) begin
+      in_flight = done_in_flight(ring_edges);
       if (tx_master) begin
         expect_write_dropped = 1'b1;
       end else if (!core_rst_n || core_reset_view > 0) begin
         expect_table_lost = 1'b1;
         table_valid[frame_address[frame] & 255] = 1'b0;
+      end else if (in_flight == 1) begin
+        // Dropped as TABLE_OVERRUN
       end else begin
         table_nodes[frame_address[frame] & 255] = frame_data[frame][27:0];
-        table_valid[frame_address[frame] & 255] = !table_doubt;
+        table_valid[frame_address[frame] & 255] = !table_doubt && in_flight == 0;
+        done_write(ring_edges, table_doubt || in_flight != 0);
       end
     end
     if (header[3:0] == 0 && header[5:4] == 2'b01 && frame_address[frame] == 0) begin
@@ -1492,6 +1523,182 @@ module scpa_top_tb;
     if (value[11] === 1'b1 && expected != 0 && clip_known && read_edge > clip_seen_edge) clip_seen_edge = read_edge;
   endtask
 
+  // Table completion
+
+  // The core applies a table write only while it is clocked, out of reset and with its enable copy clear
+  function automatic bit core_idle();
+    return core_hold == 0 && core_rst_n && core_reset_view == 0 && tv_mode_of(core_edges) == 0
+           && tv_mode_of(core_edges - 4) == 0;
+  endfunction
+
+  // An accepted table write raises TABLE_BUSY at its byte 5 edge and completes at one of the next three edges
+  // while the core is idle, else once it is
+  task automatic done_write(input int edge_index, input bit doubt);
+    int slot;
+    slot = done_records % DONE_RECORDS;
+    done_record_low[slot] = edge_index + 1;
+    done_record_high[slot] = core_idle() ? edge_index + 3 : DONE_OPEN;
+    done_record_sure[slot] = !doubt;
+    done_record_held[slot] = core_hold > 0;
+    done_record_dead[slot] = 1'b0;
+    done_records++;
+  endtask
+
+  // Whether a table write is in flight at this edge: 0 no, 1 surely, 2 perhaps
+  function automatic int done_in_flight(input int edge_index);
+    int slot;
+    int result;
+    result = 0;
+    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
+      slot = index % DONE_RECORDS;
+      if (done_record_dead[slot] || done_record_high[slot] < edge_index) continue;
+      if (done_record_sure[slot] && done_record_low[slot] >= edge_index) return 1;
+      result = 2;
+    end
+    return result;
+  endfunction
+
+  // Bound the writes that wait for the core, at each ring edge. While the clocks have been held since the write
+  // arrived it cannot complete before the next edge.
+  task automatic done_ring_edge();
+    int edge_index;
+    int slot;
+    bit idle;
+    edge_index = ring_edges - 1;
+    idle = core_idle();
+    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
+      slot = index % DONE_RECORDS;
+      if (done_record_high[slot] != DONE_OPEN) continue;
+      if (core_hold > 0 && done_record_held[slot]) done_record_low[slot] = edge_index + 1;
+      else done_record_held[slot] = 1'b0;
+      if (idle) done_record_high[slot] = edge_index + 3;
+    end
+  endtask
+
+  // A core reset ends a write still in flight as lost. One held by stopped clocks surely had not completed;
+  // any other may have completed before the ring side saw the reset.
+  task automatic done_core_reset();
+    int edge_index;
+    int slot;
+    edge_index = ring_edges - 1;
+    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
+      slot = index % DONE_RECORDS;
+      if (done_record_dead[slot] || done_record_high[slot] <= edge_index) continue;
+      if (done_record_held[slot] && core_hold > 0) begin
+        done_record_dead[slot] = 1'b1;
+      end else begin
+        done_record_sure[slot] = 1'b0;
+        if (done_record_high[slot] > edge_index + 4) done_record_high[slot] = edge_index + 4;
+      end
+    end
+  endtask
+
+  task automatic done_ring_reset();
+    done_epoch_first = done_records;
+    done_clear_first = done_clear_count;
+  endtask
+
+  // Latest clear of TABLE_DONE at or before an edge
+  task automatic done_last_clear(input int edge_index, output bit cleared, output int clear_edge);
+    cleared = 1'b0;
+    clear_edge = 0;
+    for (int index = done_clear_count - 1; index >= done_clear_first && index >= done_clear_count - DONE_CLEARS;
+         index--) begin
+      if (done_clears[index % DONE_CLEARS] <= edge_index) begin
+        clear_edge = done_clears[index % DONE_CLEARS];
+        cleared = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  // Expected TABLE_DONE of a read whose byte 1 passed the top at read_edge: 0, 1, or 2 where either is allowed.
+  // The read sees the flags after the edge before. A write completing at edge C sets the bit, and a clear at edge
+  // K takes it away only when C < K, since a completion at the clearing edge wins.
+  task automatic done_expect(input int read_edge, output int expected);
+    int seen_edge;
+    int clear_edge;
+    int slot;
+    bit cleared;
+    bit may;
+    expected = 2;
+    if (read_edge < 0) return;
+    seen_edge = read_edge - 1;
+    done_last_clear(seen_edge, cleared, clear_edge);
+    may = 1'b0;
+    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECORDS;
+         index--) begin
+      slot = index % DONE_RECORDS;
+      if (done_record_dead[slot] || done_record_low[slot] > seen_edge) continue;
+      if (cleared && done_record_high[slot] < clear_edge) continue;
+      if (done_record_sure[slot] && done_record_high[slot] <= seen_edge
+          && (!cleared || done_record_low[slot] >= clear_edge)) begin
+        expected = 1;
+        return;
+      end
+      may = 1'b1;
+    end
+    expected = may ? 2 : 0;
+  endtask
+
+  // Take what a read allowed either value saw: a set holds until the next clear, and a clear ends every write
+  // that had to be complete by then
+  task automatic done_learn(input int read_edge, input bit set);
+    int seen_edge;
+    int clear_edge;
+    int slot;
+    bit cleared;
+    seen_edge = read_edge - 1;
+    if (set) begin
+      slot = done_records % DONE_RECORDS;
+      done_record_low[slot] = seen_edge;
+      done_record_high[slot] = seen_edge;
+      done_record_sure[slot] = 1'b1;
+      done_record_held[slot] = 1'b0;
+      done_record_dead[slot] = 1'b0;
+      done_records++;
+      return;
+    end
+    done_last_clear(seen_edge, cleared, clear_edge);
+    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECORDS;
+         index--) begin
+      slot = index % DONE_RECORDS;
+      if (done_record_dead[slot] || done_record_low[slot] > seen_edge) continue;
+      if (done_record_high[slot] <= seen_edge) done_record_dead[slot] = 1'b1;
+      else if (!cleared || clear_edge <= done_record_low[slot]) done_record_low[slot] = seen_edge + 1;
+    end
+  endtask
+
+  // Check TABLE_DONE of a returned STATUS read against the prediction
+  task automatic check_done(input string where, input int frame, input logic [31:0] value);
+    int expected;
+    int read_edge;
+    read_edge = frame_byte1_edge[frame];
+    done_expect(read_edge, expected);
+    if (expected == 1 && value[12] !== 1'b1) begin
+      fail($sformatf("%s: TABLE_DONE clear at ring edge %0d, expected set", where, read_edge));
+    end else if (expected == 0 && value[12] !== 1'b0) begin
+      fail($sformatf("%s: TABLE_DONE set at ring edge %0d, expected clear", where, read_edge));
+    end else if (expected == 2) begin
+      if (value[12]) done_either_set++;
+      else done_either_clear++;
+      if (read_edge >= 0 && ^value[12] !== 1'bx) done_learn(read_edge, value[12]);
+    end else begin
+      done_strict_reads++;
+    end
+  endtask
+
+  // Check a returned top STATUS read: every bit but CLIPPED and TABLE_DONE against the expected word, and those
+  // two against their predictions
+  task automatic check_status_frame(input string where, input int frame, input logic [31:0] expected);
+    logic [31:0] value;
+    wait_frame(frame);
+    value = frame_result[frame];
+    check_value({where, ": top STATUS other than CLIPPED and TABLE_DONE"}, value & ~32'h1800, expected);
+    check_clipped(where, frame, value);
+    check_done(where, frame, value);
+  endtask
+
   // Register helpers
 
   task automatic write_mask(input int lane, input logic [127:0] mask);
@@ -1516,12 +1723,11 @@ module scpa_top_tb;
     ring_drain();
   endtask
 
-  // Compare every bit but CLIPPED with the expected word, and CLIPPED with the clip prediction
+  // Compare every bit but CLIPPED and TABLE_DONE with the expected word, and those two with their predictions
   task automatic check_top_status(input string where, input logic [31:0] expected);
     logic [31:0] value;
     ring_read(0, 1, value);
-    check_value({where, ": top STATUS other than CLIPPED"}, value & ~32'h800, expected);
-    check_clipped(where, last_read_frame, value);
+    check_status_frame(where, last_read_frame, expected);
   endtask
 
   task automatic check_lane_status(input string where, input int lane, input logic [31:0] expected,
@@ -1544,6 +1750,7 @@ module scpa_top_tb;
     tries = 0;
     do begin
       ring_read(0, 1, status);
+      check_done("waiting for TX_ACTIVE", last_read_frame, status);
       tries++;
     end while (status[0] != value && tries < 20);
     if (status[0] != value) fail($sformatf("TX_ACTIVE never became %0d", value));
@@ -1568,11 +1775,13 @@ module scpa_top_tb;
       set_tv_known(0, next);
       core_rst_n = 1'b0;
       core_reset_view = 1;
+      done_core_reset();
     end
     if (seg) seg_rst_n = 1'b0;
     if (ring) begin
       ring_rst_n = 1'b0;
       clip_ring_hold();
+      done_ring_reset();
       ring_blind_until = 1 << 30;
       for (int slot = 0; slot < RING_HISTORY; slot++) ring_sent_live[slot] = 1'b0;
       tx_master = 1'b0;
@@ -2201,6 +2410,7 @@ module scpa_top_tb;
     seg_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     clip_ring_hold();
+    done_ring_reset();
     ring_blind_until = 1 << 30;
     #(64'd60_000_000);
     for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_RESETTING;
@@ -2238,8 +2448,7 @@ module scpa_top_tb;
     read_many(11);
     check_value({where, ": ID"}, read_values[0], 32'h5343_5041);
     check_value({where, ": CTRL"}, read_values[1], 32'h0);
-    check_value({where, ": top STATUS other than CLIPPED"}, read_values[2] & ~32'h800, 32'h0);
-    check_clipped(where, read_frames[2], read_values[2]);
+    check_status_frame(where, read_frames[2], 32'h0);
     for (int lane = 0; lane < 8; lane++) begin
       check_value($sformatf("%s: lane %0d STATUS", where, lane), read_values[3 + lane], 32'h3);
     end
@@ -2799,9 +3008,11 @@ module scpa_top_tb;
       ring_read(0, 1, value);
       if (value[2] != 1'b1) fail("CORE_IN_RESET clear while core_rst_n is held");
       check_clipped("core reset alone, held", last_read_frame, value);
+      check_done("core reset alone, held", last_read_frame, value);
       #(RESET_MIN);
       reset_end(1'b1, 1'b0, 1'b0);
       ring_read(0, 1, value);
+      check_done("core reset alone, first read after it", last_read_frame, value);
       wait_enable_active(1'b1);
       after_restart_checks("core reset alone");
 
@@ -2895,6 +3106,9 @@ module scpa_top_tb;
       index = 16 * (6 + offset % 4) + 6 + (offset / 4) % 4;
       if (index == 16 * 7 + 7 || index == 16 * 7 + 8 || index == 16 * 8 + 7 || index == 16 * 8 + 8) index = 16 * 6 + 9;
       node = table_nodes[index] ^ 28'(offset + 1);
+
+      // Clear TABLE_DONE first, so that the write must set exactly one of it and TABLE_LOST
+      ring_write(0, 1, 32'h1000);
       table_doubt = 1'b1;
       send_frame(8'h20, index, {4'h0, node}, 6, frame);
       wait_entry(frame);
@@ -2904,7 +3118,12 @@ module scpa_top_tb;
       repeat (3) @(posedge ring_clk);
       ring_read(0, 1, value);
       if (value[1] || value[2] || value[8] || value[9]) fail($sformatf("table write at offset %0d: STATUS 0x%0h", offset, value));
+      if (value[10] == value[12]) begin
+        fail($sformatf("table write at offset %0d: TABLE_LOST %0d and TABLE_DONE %0d, expected exactly one set", offset,
+                       value[10], value[12]));
+      end
       check_clipped($sformatf("table write at offset %0d", offset), last_read_frame, value);
+      check_done($sformatf("table write at offset %0d", offset), last_read_frame, value);
       if (value[10]) begin
         lost++;
         ring_write(0, 1, 32'h400);
@@ -2929,6 +3148,7 @@ module scpa_top_tb;
       join
       ring_read(0, 1, value);
       if (!value[10]) fail($sformatf("core reset during table loading, round %0d: TABLE_LOST clear", round));
+      check_done($sformatf("core reset during table loading, round %0d", round), last_read_frame, value);
       ring_write(0, 1, 32'h400);
       ring_drain();
       check_top_status("after clearing TABLE_LOST", 32'h0);
@@ -3047,9 +3267,11 @@ module scpa_top_tb;
     int frame;
     use_steep_table();
 
-    // Read addresses that hold no register
+    // Read REVISION and addresses that hold no register
     ring_read(0, 3, value);
-    check_value("top address 0x03", value, 0);
+    check_value("top address 0x03, REVISION", value, REVISION);
+    ring_read(0, 4, value);
+    check_value("top address 0x04", value, 0);
     ring_read(0, 8'hFF, value);
     check_value("top address 0xFF", value, 0);
     ring_read(3, 5, value);
@@ -3152,6 +3374,7 @@ module scpa_top_tb;
     ring_drain();
     ring_read(0, 1, value);
     check_value("table write waiting for core_clk", value & 32'h0000_0702, 32'h0000_0202);
+    check_done("table write waiting for core_clk", last_read_frame, value);
     while (core_hold > 0) @(posedge ring_clk);
     repeat (6) @(posedge ring_clk);
     check_top_status("table write after core_clk resumed", 32'h200);
@@ -3228,6 +3451,7 @@ module scpa_top_tb;
     while (!tx_master) @(posedge ring_clk);
     ring_read(0, 1, value);
     check_value("enable behind a table write, clocks held: top STATUS", value & 32'h0000_0703, 32'h0000_0002);
+    check_done("enable behind a table write, clocks held", last_read_frame, value);
 
     // The enable leaves the ring only once the write is applied and acknowledged through two ring_clk
     // flops, and then needs two core_clk flops, so no beat earlier than 14 after the clocks resume transmits
@@ -3594,10 +3818,11 @@ module scpa_top_tb;
     if (needed != 3 && expected != needed) begin
       fail($sformatf("bench: %s: the clip rule gives %0d where the test needs %0d", where, expected, needed));
     end
-    if (value[10:8] != 3'b000 || value[31:12] != 20'd0) begin
+    if (value[10:8] != 3'b000 || value[31:13] != 19'd0) begin
       fail($sformatf("%s: top STATUS 0x%0h has other flags set", where, value));
     end
     check_clipped(where, frame, value);
+    check_done(where, frame, value);
     seen = value[11];
   endtask
 
@@ -3979,6 +4204,450 @@ module scpa_top_tb;
     disable_and_wait();
   endtask
 
+  // Revision and table completion
+
+  // Stop core_clk and every segment clock for the same number of core cycles from a core_clk edge, so that the
+  // lanes stay aligned. The hold runs out by itself, since an early end would not fall on every clock's edge.
+  task automatic hold_clocks(input int cycles);
+    @(posedge core_clk);
+    core_hold = cycles;
+    for (int lane = 0; lane < 8; lane++) seg_skip[lane] = cycles;
+  endtask
+
+  task automatic wait_clocks();
+    while (core_hold > 0) @(posedge ring_clk);
+  endtask
+
+  // Read REVISION, then addresses next to it that hold no register
+  task automatic check_revision(input string where);
+    int addresses [4];
+    addresses = '{3, 4, 8'h13, 8'h83};
+    for (int index = 0; index < 4; index++) begin
+      read_nodes[index] = 0;
+      read_addresses[index] = addresses[index];
+    end
+    read_many(4);
+    check_value({where, ": REVISION"}, read_values[0], REVISION);
+    for (int index = 1; index < 4; index++) begin
+      check_value($sformatf("%s: top address 0x%02h", where, addresses[index]), read_values[index], 0);
+    end
+  endtask
+
+  // Check a returned top STATUS read where the test needs TABLE_DONE at 0 or 1, or 2 for either
+  task automatic done_status(input string where, input int frame, input logic [31:0] expected, input int needed);
+    int predicted;
+    wait_frame(frame);
+    done_expect(frame_byte1_edge[frame], predicted);
+    if (needed != 2 && predicted != needed) begin
+      fail($sformatf("bench: %s: the completion rule gives %0d where the test needs %0d", where, predicted, needed));
+    end
+    check_status_frame(where, frame, expected);
+  endtask
+
+  task automatic read_done(input string where, input logic [31:0] expected, input int needed);
+    int frame;
+    send_frame(8'h00, 1, 32'h0, 6, frame);
+    done_status(where, frame, expected, needed);
+  endtask
+
+  // Clear TABLE_DONE, then send a table write with two STATUS reads behind it. The first sees the flags after the
+  // edge that follows the write's byte 5, where exactly one of TABLE_BUSY and TABLE_DONE is set; the second sees
+  // the write complete.
+  task automatic completion_trial(input string where, input int index, input logic [27:0] node, output bit busy);
+    int first;
+    int second;
+    logic [31:0] value;
+    new_ring_phase();
+    ring_write(0, 1, 32'h1000);
+    table_write(index, node);
+    send_frame(8'h00, 1, 32'h0, 6, first);
+    send_frame(8'h00, 1, 32'h0, 6, second);
+    wait_frame(second);
+    value = frame_result[first];
+    busy = value[1];
+    if (value[1] == value[12]) begin
+      fail($sformatf("%s, read at once: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set", where, value[1],
+                     value[12]));
+    end
+    check_status_frame({where, ", read at once"}, first, value & 32'h2);
+    done_status({where, ", read six edges later"}, second, 32'h0, 1);
+  endtask
+
+  // Read STATUS and REVISION while a core or segment reset is held and at once after it
+  task automatic reset_reads(input string where, input bit core, input bit seg, input int needed);
+    int during;
+    int revision_during;
+    int after;
+    int revision_after;
+    reset_begin(core, seg, 1'b0);
+    #(RESET_MIN / 2);
+    send_frame(8'h00, 1, 32'h0, 6, during);
+    send_frame(8'h00, 3, 32'h0, 6, revision_during);
+    wait_frame(revision_during);
+    reset_end(core, seg, 1'b0);
+    send_frame(8'h00, 1, 32'h0, 6, after);
+    send_frame(8'h00, 3, 32'h0, 6, revision_after);
+    wait_frame(revision_after);
+    done_status({where, ", read during the reset"}, during, core ? 32'h4 : 32'h0, needed);
+    check_value({where, ", read during the reset: REVISION"}, frame_result[revision_during], REVISION);
+
+    // CORE_IN_RESET may still be set in the first read after a core reset
+    done_status({where, ", read at once after it"}, after, frame_result[after] & (core ? 32'h4 : 32'h0), needed);
+    check_value({where, ", read at once after it: REVISION"}, frame_result[revision_after], REVISION);
+  endtask
+
+  // Clear sweep across a held write
+
+  // The completion falls one to three edges after X, so these clears reach from before TABLE_BUSY is seen to fall
+  // to after the completion
+  localparam int SWEEP_FIRST = -1;
+  localparam int SWEEP_LAST = 4;
+  localparam int SWEEP_TRIALS = SWEEP_LAST - SWEEP_FIRST + 1;
+  localparam int SWEEP_HOLD = 240;
+
+  function automatic string from_completion(input int distance);
+    if (distance == 0) return "at the completion edge";
+    if (distance < 0) return $sformatf("%0d edges before the completion", -distance);
+    return $sformatf("%0d edges after the completion", distance);
+  endfunction
+
+  function automatic string from_reference(input int position);
+    return (position < 0) ? $sformatf("X-%0d", -position) : $sformatf("X+%0d", position);
+  endfunction
+
+  // Hold the clocks, send a table write, and stretch the ring so that edge X falls phase after the clocks resume
+  // at the design. Clear TABLE_DONE with byte 5 at edge X + position, read the flags right behind the clear, which
+  // sees them after edge X + position + 1, and read them again six edges later, once the write has completed.
+  task automatic clear_trial(input string where, input longint phase, input int position, output bit busy,
+                             output bit early, output bit late);
+    int index;
+    int clear_frame;
+    int early_frame;
+    int late_frame;
+    int reference;
+    int steps;
+    longint last_edge;
+    longint resume;
+    longint span;
+    index = 16 * 6 + 6 + random_range(0, 3);
+
+    // Stop the clocks just after a ring edge and place edge X
+    @(posedge ring_clk);
+    last_edge = now_fs();
+    hold_clocks(SWEEP_HOLD);
+    resume = core_edge_time[(core_edges - 1) % HISTORY] + (SWEEP_HOLD + 1) * core_period + core_delay;
+    span = resume + phase - last_edge;
+    steps = int'(span / RING_PERIOD);
+    ring_stretch = span - longint'(steps) * RING_PERIOD;
+    reference = ring_edges - 1 + steps;
+
+    // Clear the bit and send the write, then the clear under test and the two reads
+    ring_write(0, 1, 32'h1000);
+    table_write(index, table_nodes[index]);
+    frame_at(8'h10, 1, 32'h1000, reference + position - 5, clear_frame);
+    send_frame(8'h00, 1, 32'h0, 6, early_frame);
+    send_frame(8'h00, 1, 32'h0, 6, late_frame);
+    wait_frame(late_frame);
+    if (ring_edge_time[reference % RING_HISTORY] != resume + phase) fail($sformatf("bench: %s: edge X misplaced", where));
+    busy = frame_result[early_frame][1];
+    early = frame_result[early_frame][12];
+    late = frame_result[late_frame][12];
+    check_status_frame({where, ", read behind the clear"}, early_frame, frame_result[early_frame] & 32'h2);
+    check_status_frame({where, ", read once settled"}, late_frame, 32'h0);
+  endtask
+
+  // Sweep the clear across the completion of a held write at one ring phase, in a random order. TABLE_BUSY behind
+  // the clear stays set while the completion is two or more edges later, which places the completion. TABLE_DONE
+  // must then stay set after every clear up to the completion edge itself, and end clear after every later one.
+  task automatic clear_sweep(input longint phase, output int completion);
+    bit busy [SWEEP_TRIALS];
+    bit early [SWEEP_TRIALS];
+    bit late [SWEEP_TRIALS];
+    int order [SWEEP_TRIALS];
+    int last_busy;
+    int position;
+    int distance;
+    int swap;
+    int other;
+    string where;
+    for (int index = 0; index < SWEEP_TRIALS; index++) order[index] = index;
+    for (int index = SWEEP_TRIALS - 1; index > 0; index--) begin
+      other = random_range(0, index);
+      swap = order[index];
+      order[index] = order[other];
+      order[other] = swap;
+    end
+    for (int index = 0; index < SWEEP_TRIALS; index++) begin
+      position = SWEEP_FIRST + order[index];
+      clear_trial($sformatf("clear sweep at phase %0d fs, clear at %s", phase, from_reference(position)), phase, position,
+                  busy[order[index]], early[order[index]], late[order[index]]);
+    end
+
+    // Place the completion from TABLE_BUSY
+    last_busy = SWEEP_FIRST - 1;
+    for (int index = 0; index < SWEEP_TRIALS; index++) begin
+      if (busy[index]) last_busy = SWEEP_FIRST + index;
+    end
+    completion = last_busy + 2;
+    if (last_busy < SWEEP_FIRST || completion + 1 > SWEEP_LAST) begin
+      fail($sformatf("clear sweep at phase %0d fs: TABLE_BUSY places the completion at %s, outside the sweep", phase,
+                     from_reference(completion)));
+      return;
+    end
+
+    // Check each clear against the completion
+    for (int index = 0; index < SWEEP_TRIALS; index++) begin
+      position = SWEEP_FIRST + index;
+      distance = position - completion;
+      where = $sformatf("clear sweep at phase %0d fs: clear %s (%s)", phase, from_completion(distance),
+                        from_reference(position));
+      if (busy[index] != (position <= last_busy)) begin
+        fail($sformatf("%s: TABLE_BUSY %0d behind the clear, while the other clears place the completion at %s", where,
+                       busy[index], from_reference(completion)));
+      end
+      if (late[index] != (distance <= 0)) begin
+        fail($sformatf("%s: TABLE_DONE %0d once settled, expected %0d", where, late[index], distance <= 0));
+      end
+      if (early[index] != (distance == 0 || distance == -1)) begin
+        fail($sformatf("%s: TABLE_DONE %0d behind the clear, expected %0d", where, early[index],
+                       distance == 0 || distance == -1));
+      end
+    end
+    note($sformatf("clear sweep at phase %0d fs: completion at %s; a clear at that edge left TABLE_DONE %0d", phase,
+                   from_reference(completion), late[completion - SWEEP_FIRST]));
+  endtask
+
+  task automatic test_table_done();
+    int frame;
+    int index;
+    int busy_count;
+    int polls;
+    int completion;
+    int behind [8];
+    bit busy;
+    logic [31:0] value;
+    logic [27:0] node;
+    longint phase;
+    use_steep_table();
+    use_masks(3);
+
+    // Read REVISION, which no write changes
+    note("table done: REVISION");
+    check_revision("REVISION");
+    ring_write(0, 3, 32'hFFFF_FFFF);
+    ring_write(0, 3, 32'h0000_0000);
+    ring_drain();
+    check_revision("after writes to REVISION");
+    read_done("table loaded", 32'h0, 1);
+
+    // Set at the completion of each write, never both flags clear
+    note("table done: set on completion");
+    busy_count = 0;
+    for (int trial = 0; trial < 4; trial++) begin
+      index = 16 * (6 + trial) + 6 + trial;
+      completion_trial($sformatf("completion %0d", trial), index, table_nodes[index] ^ 28'h0000_004, busy);
+      busy_count += busy;
+    end
+    ring_drain();
+    note($sformatf("table done: %0d of 4 reads two edges after byte 5 saw TABLE_BUSY, the others TABLE_DONE",
+                   busy_count));
+
+    // Clear only with a whole STATUS write of 1 to bit 12 at node 0
+    note("table done: clear");
+    ring_write(0, 1, 32'h0000_0000);
+    ring_write(0, 1, 32'hFFFF_EFFF);
+    ring_write(0, 0, 32'h0000_1000);
+    send_frame(8'h19, 1, 32'h0000_1000, 6, frame);
+    send_frame(8'h10, 1, 32'h0000_1000, 5, frame);
+    ring_gap(1);
+    ring_drain();
+    read_done("writes that do not clear TABLE_DONE", 32'h0, 1);
+    ring_write(0, 1, 32'h0000_1000);
+    ring_drain();
+    read_done("TABLE_DONE cleared", 32'h0, 0);
+    read_done("TABLE_DONE cleared, read again", 32'h0, 0);
+
+    // A write accepted while the bit is set leaves it set
+    note("table done: write accepted while TABLE_DONE is set");
+    index = 16 * 7 + 6;
+    table_write(index, table_nodes[index]);
+    ring_drain();
+    hold_clocks(300);
+    repeat (2) @(posedge ring_clk);
+    table_write(index, table_nodes[index] ^ 28'h0000_004);
+    read_done("write accepted while TABLE_DONE is set", 32'h2, 1);
+    wait_clocks();
+    repeat (6) @(posedge ring_clk);
+    read_done("write accepted while TABLE_DONE is set, completed", 32'h0, 1);
+
+    // A write in flight at a core reset is lost and leaves TABLE_DONE clear
+    note("table done: write in flight at a core reset");
+    index = 16 * 8 + 6;
+    ring_write(0, 1, 32'h1000);
+    ring_drain();
+    hold_clocks(400);
+    repeat (2) @(posedge ring_clk);
+    table_write(index, table_nodes[index]);
+    read_done("write held by stopped clocks", 32'h2, 0);
+    reset_begin(1'b1, 1'b0, 1'b0);
+    #(RESET_MIN / 2);
+    read_done("write lost to a core reset, read during the reset", 32'h404, 0);
+    wait_clocks();
+    #(RESET_MIN);
+    reset_end(1'b1, 1'b0, 1'b0);
+    wait_ring_ready();
+    repeat (2) @(posedge ring_clk);
+    read_done("write lost to a core reset, read after it", 32'h400, 0);
+
+    // Load the node again; each flag then clears alone
+    table_write(index, table_nodes[index]);
+    ring_drain();
+    read_done("node loaded again after TABLE_LOST", 32'h400, 1);
+    ring_write(0, 1, 32'h1000);
+    ring_drain();
+    read_done("TABLE_DONE cleared with TABLE_LOST set", 32'h400, 0);
+    table_write(index, table_nodes[index]);
+    ring_write(0, 1, 32'h400);
+    ring_drain();
+    read_done("TABLE_LOST cleared with TABLE_DONE set", 32'h0, 1);
+
+    // A write arriving during a core reset is lost and leaves TABLE_DONE clear
+    note("table done: write arriving during a core reset");
+    ring_write(0, 1, 32'h1000);
+    ring_drain();
+    reset_begin(1'b1, 1'b0, 1'b0);
+    #(RESET_MIN / 2);
+    table_write(index, table_nodes[index]);
+    read_done("write arriving during a core reset, read during it", 32'h404, 0);
+    reset_end(1'b1, 1'b0, 1'b0);
+    wait_ring_ready();
+    repeat (2) @(posedge ring_clk);
+    read_done("write arriving during a core reset, read after it", 32'h400, 0);
+    ring_write(0, 1, 32'h400);
+    table_write(index, table_nodes[index]);
+    ring_drain();
+    read_done("node loaded again after a core reset", 32'h0, 1);
+
+    // Writes dropped while transmitting or behind a write in flight set nothing
+    note("table done: dropped writes");
+    ring_write(0, 1, 32'h1000);
+    ring_drain();
+    enable_and_wait();
+    table_write(16 * 7 + 9, table_nodes[16 * 7 + 9] ^ 28'h0000_004);
+    ring_drain();
+    read_done("write dropped while transmitting", 32'h101, 0);
+    ring_write(0, 1, 32'h100);
+    disable_and_wait();
+    hold_clocks(300);
+    repeat (2) @(posedge ring_clk);
+    table_write(16 * 8 + 8, table_nodes[16 * 8 + 8] ^ 28'h0000_004);
+    table_write(16 * 8 + 9, table_nodes[16 * 8 + 9] ^ 28'h0000_004);
+    read_done("second write while the first waits for stopped clocks", 32'h202, 0);
+    wait_clocks();
+    repeat (6) @(posedge ring_clk);
+    read_done("first write completed after an overrun", 32'h200, 1);
+    ring_write(0, 1, 32'h200);
+    ring_drain();
+
+    // Back-to-back writes, each with a clear ahead of it and a read right behind it
+    note("table done: back-to-back writes");
+    for (int round = 0; round < 8; round++) begin
+      index = 16 * (6 + round / 2) + 6 + round % 4;
+      ring_write(0, 1, 32'h1000);
+      table_write(index, table_nodes[index] ^ 28'h0000_008);
+      send_frame(8'h00, 1, 32'h0, 6, behind[round]);
+    end
+    for (int round = 0; round < 8; round++) begin
+      wait_frame(behind[round]);
+      value = frame_result[behind[round]];
+      if (value[1] == value[12]) begin
+        fail($sformatf("back-to-back write %0d, read behind it: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set",
+                       round, value[1], value[12]));
+      end
+      check_status_frame($sformatf("back-to-back write %0d, read behind it", round), behind[round], value & 32'h2);
+    end
+
+    // Load a block by the guide's procedure, with one node written twice: clear the table flags first and
+    // TABLE_DONE again right before the last write, then read until TABLE_BUSY is clear
+    node = load_nodes[16 * 7 + 7];
+    ring_write(0, 1, 32'h1700);
+    table_write(16 * 7 + 7, node ^ 28'h0000_004);
+    for (int i = 6; i <= 9; i++) begin
+      for (int j = 6; j <= 9; j++) begin
+        if (i != 7 || j != 7) table_write(16 * i + j, load_nodes[16 * i + j]);
+      end
+    end
+    ring_write(0, 1, 32'h1000);
+    table_write(16 * 7 + 7, node ^ 28'h0000_00C);
+    polls = 0;
+    do begin
+      send_frame(8'h00, 1, 32'h0, 6, frame);
+      wait_frame(frame);
+      value = frame_result[frame];
+      polls++;
+      if (value[1] == value[12]) begin
+        fail($sformatf("block load, read %0d behind the last write: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set",
+                       polls, value[1], value[12]));
+      end
+      check_status_frame($sformatf("block load, read %0d behind the last write", polls), frame, value & 32'h2);
+    end while (value[1] && polls < 4);
+    if (value[1] || !value[12] || value[10:8] != 3'b000 || polls > 2) begin
+      fail($sformatf("block load: STATUS 0x%0h after %0d reads, expected TABLE_DONE alone", value, polls));
+    end
+    note($sformatf("table done: block of 17 writes complete at read %0d behind the last", polls));
+
+    // Clear at every edge around the completion of a held write
+    note("table done: clear swept across the completion of a held write");
+    for (int set = 0; set < 3; set++) begin
+      phase = RING_PERIOD * set / 3 + longint'(random_next() % 32'd3_333_333);
+      clear_sweep(phase, completion);
+    end
+    ring_drain();
+
+    // Core and segment resets leave TABLE_DONE, and REVISION reads through them
+    note("table done: core and segment resets");
+    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
+    ring_drain();
+    reset_reads("core reset with TABLE_DONE set", 1'b1, 1'b0, 1);
+    reset_reads("segment reset with TABLE_DONE set", 1'b0, 1'b1, 1);
+    ring_write(0, 1, 32'h1000);
+    ring_drain();
+    reset_reads("core reset with TABLE_DONE clear", 1'b1, 1'b0, 0);
+    reset_reads("segment reset with TABLE_DONE clear", 1'b0, 1'b1, 0);
+
+    // A ring reset clears TABLE_DONE
+    note("table done: ring resets");
+    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
+    ring_drain();
+    read_done("before a ring reset", 32'h0, 1);
+    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
+    wait_ring_ready();
+    read_done("ring reset with TABLE_DONE set", 32'h0, 0);
+    check_defaults("ring reset with TABLE_DONE set");
+    check_revision("after a ring reset");
+
+    // A write held in flight across a ring reset is lost and sets nothing once the clocks resume
+    hold_clocks(400);
+    repeat (2) @(posedge ring_clk);
+    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
+    read_done("write held by stopped clocks before a ring reset", 32'h2, 0);
+    reset_begin(1'b0, 1'b0, 1'b1);
+    wait_clocks();
+    #(RESET_MIN);
+    reset_end(1'b0, 1'b0, 1'b1);
+    wait_ring_ready();
+    read_done("write held across a ring reset, first access", 32'h0, 0);
+    repeat (20) @(posedge ring_clk);
+    read_done("write held across a ring reset, twenty edges later", 32'h0, 0);
+
+    // Show the table with traffic
+    use_masks(3);
+    enable_and_wait();
+    source = SOURCE_SMALL;
+    after_restart_checks("table done");
+    check_revision("while transmitting");
+  endtask
+
   // Work out the values of one beat of the workload file
   task automatic probe_values(input int beat, output int v_i0, output int v_q0, output int v_i1,
                               output int v_q1);
@@ -4013,7 +4682,8 @@ module scpa_top_tb;
     if ($value$plusargs("period_ns=%f", period_ns)) ;
     core_period = $rtoi(period_ns * 1.0e6 + 0.5);
     if ($value$plusargs("core_delay_ps=%d", value)) core_delay = 64'd1000 * value;
-    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_hash(test_name);
+    // Seed from the first test, so that a test keeps its draws when others follow it
+    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_hash(first_test(test_name));
     if (random_state == 0) random_state = 1;
     $readmemh("tests/cases/table_ramp.hex", case_table_ramp);
     $readmemh("tests/cases/table_workload.hex", case_table_workload);
@@ -4090,7 +4760,12 @@ module scpa_top_tb;
       power_up();
       check_defaults("power-up");
     end
-    case (test_name)
+    run_tests(test_name);
+    finish_run();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "drift": test_drift();
       "reset_alone": test_reset_alone();
@@ -4115,10 +4790,34 @@ module scpa_top_tb;
         restart_all();
         test_clip_resets();
       end
-      default: fail({"unknown test ", test_name});
+      "table_done": test_table_done();
+      default: fail({"unknown test ", name});
     endcase
-    finish_run();
-  end
+  endtask
+
+  // Run the tests that +test lists, separated by commas, with all three resets between them
+  task automatic run_tests(input string names);
+    int start;
+    bit listed;
+    start = 0;
+    listed = first_test(names) != names;
+    for (int index = 0; index <= names.len(); index++) begin
+      if (index == names.len() || names[index] == ",") begin
+        if (start > 0) restart_all();
+        if (listed) note($sformatf("test %s", names.substr(start, index - 1)));
+        run_test(names.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+  endtask
+
+  // First name of a list of tests
+  function automatic string first_test(input string names);
+    for (int index = 0; index < names.len(); index++) begin
+      if (names[index] == ",") return names.substr(0, index - 1);
+    end
+    return names;
+  endfunction
 
   function automatic int unsigned test_hash(input string name);
     int unsigned hash;
@@ -4133,6 +4832,8 @@ module scpa_top_tb;
     finished = 1'b1;
     note($sformatf("CLIPPED: %0d reads held to one value, %0d reads allowed either value saw it set and %0d clear",
                    clip_strict_reads, clip_either_set, clip_either_clear));
+    note($sformatf("TABLE_DONE: %0d reads held to one value, %0d reads allowed either value saw it set and %0d clear",
+                   done_strict_reads, done_either_set, done_either_clear));
     note($sformatf("latency %0d to %0d over the run, %0d samples compared across lanes, %0d of them more than one cycle apart, rotation steps 0x%0h",
                    latency_min, latency_max, spread_checked, spread_failures, step_mask));
     if (errors == 0) begin
