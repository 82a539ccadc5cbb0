diff --git a/scripts/run_tests.py b/scripts/run_tests.py
index f782f2b..9c401d5 100644
--- a/scripts/run_tests.py
+++ b/scripts/run_tests.py
@@ -28,6 +28,7 @@ TOP_RUNS = [
     "+test=ramp +seed=8",
     "+test=masks +seed=9",
     "+test=two_lanes +seed=10",
+    "+test=clip +seed=11",
 ]
 
 LANE_RUNS = ["+seed=1"]
diff --git a/tb/scpa_top_tb.sv b/tb/scpa_top_tb.sv
index 7947a05..75952c7 100644
--- a/tb/scpa_top_tb.sv
+++ b/tb/scpa_top_tb.sv
@@ -25,6 +25,16 @@ module scpa_top_tb;
   localparam int SOURCE_RAMP_Q = 5;
   localparam int SOURCE_CORNERS = 6;
   localparam int SOURCE_TOGGLE = 7;
+  localparam int SOURCE_QUIET = 8;
+  localparam int SOURCE_CLIP = 9;
+
+  // Beats placed by the clip tests
+  localparam int FORCE_BOTH = 1;
+  localparam int FORCE_FIRST = 2;
+  localparam int FORCE_SECOND = 3;
+  localparam int FORCE_FULL = 4;
+  localparam int FORCE_OVER_FIRST = 5;
+  localparam int FORCE_OVER_SECOND = 6;
 
   // Lane checker states
   localparam int LANE_IDLE = 0;
@@ -288,6 +298,38 @@ module scpa_top_tb;
   bit     frame_returned [FRAMES];
   int     frame_entry_edge [FRAMES];
   int     ring_monitor_errors = 0;
+  int     frame_byte1_edge [FRAMES];
+  int     last_read_frame = 0;
+  int     read_frames [48];
+
+  // Clip report: clipped beats by the ring edge that follows their E8 edge, clears and ring reset epochs
+  localparam int CLIP_RECORDS = 4096;
+  localparam int CLIP_CLEARS = 64;
+  localparam longint CLIP_GUARD = 64'd50_000;
+  localparam longint CLIP_MARGIN = 64'd100_000;
+  localparam int CLIP_QUIET_EDGES = 16;
+  int     clip_next_beat = 0;
+  int     clip_records = 0;
+  int     clip_epoch_first = 0;
+  int     clip_record_kind [CLIP_RECORDS];
+  int     clip_record_low [CLIP_RECORDS];
+  int     clip_record_high [CLIP_RECORDS];
+  bit     clip_record_busy [CLIP_RECORDS];
+  int     clip_last_low = -1000;
+  int     clip_clears [CLIP_CLEARS];
+  int     clip_clear_count = 0;
+  int     clip_clear_first = 0;
+  bit     clip_known = 1'b0;
+  bit     clip_ring_held = 1'b0;
+  longint clip_ring_release = 0;
+  longint core_reset_asserted = -1;
+  longint core_reset_released = -1;
+  int     clip_seen_edge = -1;
+  int     clip_strict_reads = 0;
+  int     clip_either_set = 0;
+  int     clip_either_clear = 0;
+  int     clip_until_beat = 1 << 30;
+  int     forced_kind [int];
 
   // Utilities
 
@@ -604,6 +646,190 @@ module scpa_top_tb;
     return random_range(-409, 409);
   endfunction
 
+  // With the steep table a sample of two quiet values stays under 1,024 cells and one of two loud values
+  // exceeds it, whatever the residues
+  function automatic int quiet_value();
+    return random_range(-240, 240);
+  endfunction
+
+  function automatic int loud_value();
+    return (random_next() & 1) ? random_range(320, 409) : -random_range(320, 409);
+  endfunction
+
+  // Quantize one sample from the given residues and return its total before saturation
+  task automatic sample_total(input int x_i, input int x_q, inout int res_i, inout int res_q, output int total);
+    int v_i;
+    int v_q;
+    bit ok;
+    predistort(x_i, x_q, v_i, v_q, ok);
+    sample_values_total(v_i, v_q, res_i, res_q, total);
+  endtask
+
+  task automatic sample_values_total(input int v_i, input int v_q, inout int res_i, inout int res_q,
+                                     output int total);
+    int u;
+    int n_i;
+    int n_q;
+    u = 3 * v_i + res_i;
+    n_i = u >>> 5;
+    res_i = u & 31;
+    u = 3 * v_q + res_q;
+    n_q = u >>> 5;
+    res_q = u & 31;
+    total = ((n_i < 0) ? -n_i : n_i) + ((n_q < 0) ? -n_q : n_q);
+  endtask
+
+  // Find a sample with exactly the given total from the given residues, searching the Q magnitude for
+  // each I value in turn. Some totals can't be reached with some pairs of signs, so every pair is tried.
+  // The residues are advanced past the sample found.
+  task automatic find_total(input int target, inout int res_i, inout int res_q, output int x_i, output int x_q,
+                            output bit found);
+    int start;
+    int signs;
+    int sign_i;
+    int sign_q;
+    int low;
+    int high;
+    int middle;
+    int total;
+    int ri;
+    int rq;
+    start = random_range(0, 409);
+    signs = random_range(0, 3);
+    for (int pair = 0; pair < 4; pair++) begin
+      sign_i = (((signs + pair) & 1) != 0) ? -1 : 1;
+      sign_q = (((signs + pair) & 2) != 0) ? -1 : 1;
+      for (int step = 0; step < 410; step++) begin
+        x_i = sign_i * ((start + step) % 410);
+        low = 0;
+        high = 409;
+        while (low < high) begin
+          middle = (low + high) / 2;
+          ri = res_i;
+          rq = res_q;
+          sample_total(x_i, sign_q * middle, ri, rq, total);
+          if (total >= target) high = middle;
+          else low = middle + 1;
+        end
+        x_q = sign_q * low;
+        ri = res_i;
+        rq = res_q;
+        sample_total(x_i, x_q, ri, rq, total);
+        if (total == target) begin
+          res_i = ri;
+          res_q = rq;
+          found = 1'b1;
+          return;
+        end
+      end
+    end
+    found = 1'b0;
+    x_i = 0;
+    x_q = 0;
+  endtask
+
+  // With the steep table a total of 1,025 cells can't be reached while both residues lie between 8 and 25,
+  // and quiet samples move a residue by a few steps only. The samples ahead of such a total therefore
+  // steer the residues out of that band with at most one wide axis per sample, which stays under 1,024 cells.
+  function automatic int steer_value(input bit wide);
+    return wide ? random_range(-409, 409) : random_range(-60, 60);
+  endfunction
+
+  task automatic steer_residues(input int samples, inout int res_i, inout int res_q, output int x_i [2],
+                                output int x_q [2]);
+    int best;
+    int score;
+    int ri;
+    int rq;
+    int total;
+    int wide;
+    int pick_i [2];
+    int pick_q [2];
+    best = -1;
+    x_i = '{0, 0};
+    x_q = '{0, 0};
+    for (int attempt = 0; attempt < 200 && best < 2; attempt++) begin
+      ri = res_i;
+      rq = res_q;
+      pick_i = '{0, 0};
+      pick_q = '{0, 0};
+      for (int sample = 0; sample < samples; sample++) begin
+        wide = random_range(0, 2);
+        pick_i[sample] = steer_value(wide == 0);
+        pick_q[sample] = steer_value(wide == 1);
+        sample_total(pick_i[sample], pick_q[sample], ri, rq, total);
+      end
+      score = ((ri < 8 || ri > 25) ? 1 : 0) + ((rq < 8 || rq > 25) ? 1 : 0);
+      if (score > best) begin
+        best = score;
+        x_i = pick_i;
+        x_q = pick_q;
+      end
+    end
+    for (int sample = 0; sample < samples; sample++) sample_total(x_i[sample], x_q[sample], res_i, res_q, total);
+  endtask
+
+  // Make a placed beat from the residues that enter it
+  task automatic forced_beat(input int kind, output logic [47:0] data);
+    int res_i;
+    int res_q;
+    int x_i [2];
+    int x_q [2];
+    bit found;
+    int slot;
+    slot = driven % HISTORY;
+    res_i = chain_i[slot];
+    res_q = chain_q[slot];
+    found = 1'b1;
+    if ((kind == FORCE_FULL || kind == FORCE_OVER_FIRST || kind == FORCE_OVER_SECOND)
+        && (!chain_known[slot] || tv_mode_of(driven) != 1)) begin
+      fail($sformatf("bench: beat %0d needs known residues and transmit-valid for an exact total", driven));
+    end
+    case (kind)
+      FORCE_BOTH: begin
+        for (int sample = 0; sample < 2; sample++) begin
+          x_i[sample] = loud_value();
+          x_q[sample] = loud_value();
+        end
+      end
+      FORCE_FIRST, FORCE_SECOND: begin
+        for (int sample = 0; sample < 2; sample++) begin
+          x_i[sample] = ((kind == FORCE_FIRST) == (sample == 0)) ? loud_value() : quiet_value();
+          x_q[sample] = ((kind == FORCE_FIRST) == (sample == 0)) ? loud_value() : quiet_value();
+        end
+      end
+      FORCE_FULL: begin
+        for (int sample = 0; sample < 2 && found; sample++) find_total(1024, res_i, res_q, x_i[sample], x_q[sample], found);
+      end
+      FORCE_OVER_FIRST: begin
+        find_total(1025, res_i, res_q, x_i[0], x_q[0], found);
+        x_i[1] = quiet_value();
+        x_q[1] = quiet_value();
+      end
+      default: begin
+        steer_residues(1, res_i, res_q, x_i, x_q);
+        find_total(1025, res_i, res_q, x_i[1], x_q[1], found);
+      end
+    endcase
+    if (!found) fail($sformatf("bench: beat %0d: no sample reaches the placed total", driven));
+    data = make_beat(x_i[0], x_q[0], x_i[1], x_q[1]);
+  endtask
+
+  // Steer the residues ahead of a total of 1,025 cells
+  task automatic steering_beat(output logic [47:0] data);
+    int res_i;
+    int res_q;
+    int x_i [2];
+    int x_q [2];
+    res_i = chain_i[driven % HISTORY];
+    res_q = chain_q[driven % HISTORY];
+    if (!chain_known[driven % HISTORY] || tv_mode_of(driven) != 1) begin
+      fail($sformatf("bench: beat %0d needs known residues and transmit-valid ahead of an exact total", driven));
+    end
+    steer_residues(2, res_i, res_q, x_i, x_q);
+    data = make_beat(x_i[0], x_q[0], x_i[1], x_q[1]);
+  endtask
+
   task automatic next_beat(output logic [47:0] data, output bit valid);
     int i0;
     int i1;
@@ -616,6 +842,16 @@ module scpa_top_tb;
       data = {random_next(), random_next()};
       return;
     end
+    if (forced_kind.exists(driven)) begin
+      forced_beat(forced_kind[driven], data);
+      forced_kind.delete(driven);
+      return;
+    end
+    if ((forced_kind.exists(driven + 1) && forced_kind[driven + 1] >= FORCE_OVER_FIRST)
+        || (forced_kind.exists(driven + 2) && forced_kind[driven + 2] == FORCE_OVER_FIRST)) begin
+      steering_beat(data);
+      return;
+    end
     if (source_index == 0) source_start = driven;
     case (source)
       SOURCE_IDLE: begin
@@ -677,6 +913,16 @@ module scpa_top_tb;
         endcase
         source_index++;
       end
+      SOURCE_QUIET: begin
+        data = make_beat(quiet_value(), quiet_value(), quiet_value(), quiet_value());
+        if (random_range(0, 49) == 0) begin
+          valid = 1'b0;
+        end
+      end
+      SOURCE_CLIP: begin
+        if (driven <= clip_until_beat) data = make_beat(loud_value(), loud_value(), loud_value(), loud_value());
+        else data = make_beat(quiet_value(), quiet_value(), quiet_value(), quiet_value());
+      end
       SOURCE_TOGGLE: begin
         i0 = random_range(200, 409);
         i1 = random_range(200, 409);
@@ -857,6 +1103,7 @@ module scpa_top_tb;
     forever begin
       ring_edge_time[ring_edges % RING_HISTORY] = now_fs();
       ring_edges++;
+      clip_ring_edge();
       ring_clk = 1'b1;
       #(RING_PERIOD / 2);
       ring_clk = 1'b0;
@@ -889,6 +1136,9 @@ module scpa_top_tb;
       ring_sent[slot] = ring_queue[ring_head % 16384];
       ring_sent_frame[slot] = ring_queue_frame[ring_head % 16384];
       ring_sent_position[slot] = ring_queue_position[ring_head % 16384];
+      if (ring_sent_position[slot] == 1 && ring_sent_frame[slot] >= 0) begin
+        frame_byte1_edge[ring_sent_frame[slot]] = ring_edges;
+      end
       if (ring_sent_position[slot] == 5 && ring_sent_frame[slot] >= 0) begin
         frame_entry_edge[ring_sent_frame[slot]] = ring_edges;
         frame_entered(ring_sent_frame[slot]);
@@ -952,6 +1202,10 @@ module scpa_top_tb;
     int low;
     header = frame_header[frame];
     if (!frame_complete[frame] || header[7:6] != 2'b00) return;
+    if (header[7:0] == 8'h10 && frame_address[frame] == 1 && frame_data[frame][11]) begin
+      clip_clears[clip_clear_count % CLIP_CLEARS] = ring_edges;
+      clip_clear_count++;
+    end
     if (header[3:0] == 0 && header[5:4] == 2'b10) begin
       if (tx_master) begin
         expect_write_dropped = 1'b1;
@@ -1010,6 +1264,7 @@ module scpa_top_tb;
     frame_returned[frame] = 1'b0;
     frame_result[frame] = '0;
     frame_entry_edge[frame] = -1;
+    frame_byte1_edge[frame] = -1;
     ring_push({1'b1, header[7:0]}, frame, 0);
     if (length > 1) ring_push({1'b1, address[7:0]}, frame, 1);
     for (int index = 0; index < 4; index++) begin
@@ -1042,6 +1297,7 @@ module scpa_top_tb;
     send_frame(node, address, 32'h0BAD_CAFE, 6, frame);
     wait_frame(frame);
     data = frame_result[frame];
+    last_read_frame = frame;
   endtask
 
   task automatic table_write(input int index, input logic [27:0] node);
@@ -1049,6 +1305,193 @@ module scpa_top_tb;
     send_frame(8'h20, index, {4'hA, node}, 6, frame);
   endtask
 
+  // Clip report
+
+  // Classify a beat by its totals before saturation: 0 not clipped, 1 clipped, 2 possibly clipped.
+  // Where the residues are not known the bounds over every residue decide.
+  task automatic clip_class(input int beat, output int kind);
+    int slot;
+    int mode;
+    int ri;
+    int rq;
+    int u;
+    int n_i;
+    int n_q;
+    int v [2][2];
+    int lowest [2];
+    int highest [2];
+    int low_part;
+    int high_part;
+    bit certain;
+    bit possible;
+    slot = beat % HISTORY;
+    mode = tv_state[slot];
+    kind = 0;
+    if (mode == 0) return;
+    if (!beat_table_ok[slot]) begin
+      kind = 2;
+      return;
+    end
+    v[0][0] = value_i0[slot];
+    v[0][1] = value_q0[slot];
+    v[1][0] = value_i1[slot];
+    v[1][1] = value_q1[slot];
+    certain = 1'b0;
+    possible = 1'b0;
+    if (chain_known[slot]) begin
+      ri = chain_i[slot];
+      rq = chain_q[slot];
+      for (int sample = 0; sample < 2; sample++) begin
+        u = 3 * v[sample][0] + ri;
+        n_i = u >>> 5;
+        ri = u & 31;
+        u = 3 * v[sample][1] + rq;
+        n_q = u >>> 5;
+        rq = u & 31;
+        if (((n_i < 0) ? -n_i : n_i) + ((n_q < 0) ? -n_q : n_q) > 1024) possible = 1'b1;
+      end
+      certain = possible;
+    end else begin
+      for (int sample = 0; sample < 2; sample++) begin
+        for (int axis = 0; axis < 2; axis++) begin
+          low_part = (3 * v[sample][axis]) >>> 5;
+          high_part = (3 * v[sample][axis] + 31) >>> 5;
+          low_part = (low_part < 0) ? -low_part : low_part;
+          high_part = (high_part < 0) ? -high_part : high_part;
+          lowest[axis] = (low_part < high_part) ? low_part : high_part;
+          highest[axis] = (low_part > high_part) ? low_part : high_part;
+        end
+        if (lowest[0] + lowest[1] > 1024) certain = 1'b1;
+        if (highest[0] + highest[1] > 1024) possible = 1'b1;
+      end
+    end
+    if (certain && mode == 1) kind = 1;
+    else if (possible) kind = 2;
+  endtask
+
+  // Record the beats whose E8 edge lies before this ring edge, each with the first ring edge after its E8
+  task automatic clip_ring_edge();
+    int edge_index;
+    int kind;
+    int low;
+    int high;
+    int slot;
+    longint now;
+    longint e8;
+    edge_index = ring_edges - 1;
+    now = now_fs();
+    while (clip_next_beat + 8 < core_edges) begin
+      e8 = core_edge_time[(clip_next_beat + 8) % HISTORY] + core_delay;
+      if (e8 + CLIP_GUARD >= now) break;
+      kind = 0;
+      if (clip_known && !clip_ring_held && e8 >= clip_ring_release) clip_class(clip_next_beat, kind);
+
+      // A core reset discards the beats that reach E8 after it acts, within four core cycles of the assertion
+      if (kind != 0 && core_reset_asserted >= 0 && e8 > core_reset_asserted
+          && (core_reset_released < 0 || core_edge_time[clip_next_beat % HISTORY] + core_delay < core_reset_released)) begin
+        kind = (e8 <= core_reset_asserted + 4 * core_period) ? 2 : 0;
+      end
+
+      // The core end of the link leaves a ring reset a few core cycles after the ring end
+      if (kind == 1 && e8 < clip_ring_release + 8 * core_period) kind = 2;
+      if (kind != 0) begin
+        high = edge_index;
+        while (high > edge_index - 200 && high > 0 && ring_edge_time[(high - 1) % RING_HISTORY] > e8 + CLIP_GUARD) high--;
+        low = high;
+        while (low > edge_index - 200 && low > 0 && ring_edge_time[(low - 1) % RING_HISTORY] > e8 - CLIP_GUARD) low--;
+        slot = clip_records % CLIP_RECORDS;
+        clip_record_kind[slot] = kind;
+        clip_record_low[slot] = low;
+        clip_record_high[slot] = high;
+        clip_record_busy[slot] = (high - clip_last_low <= CLIP_QUIET_EDGES);
+        clip_last_low = low;
+        clip_records++;
+      end
+      clip_next_beat++;
+    end
+  endtask
+
+  task automatic clip_ring_hold();
+    clip_ring_held = 1'b1;
+    clip_epoch_first = clip_records;
+    clip_clear_first = clip_clear_count;
+    clip_seen_edge = -1;
+    clip_last_low = -1000;
+  endtask
+
+  task automatic clip_ring_free();
+    clip_ring_held = 1'b0;
+    clip_ring_release = now_fs();
+    clip_known = 1'b1;
+  endtask
+
+  // Expected CLIPPED of a read whose byte 1 passed the top at read_edge: 0, 1, or 2 where either is allowed.
+  // A beat's own request is seen at the third ring edge after its E8 at the earliest. The bit is set by the
+  // fifth edge, through its own request or an earlier one. After a clear, a beat whose own request waited
+  // for an earlier acknowledge sets it by the ninth edge, and a beat whose E8 came before the clear edge
+  // shows only if its request is seen at or after that edge. A beat counts as quiet, with its own request
+  // sent at once, when no other beat clipped in the sixteen ring edges before it.
+  task automatic clip_expect(input int read_edge, output int expected);
+    int clear_edge;
+    int slot;
+    int low;
+    int high;
+    int see_edge;
+    bit cleared;
+    bit must;
+    bit may;
+    expected = 2;
+    if (!clip_known || read_edge < 0) return;
+    cleared = 1'b0;
+    clear_edge = 0;
+    for (int index = clip_clear_count - 1; index >= clip_clear_first && index >= clip_clear_count - CLIP_CLEARS;
+         index--) begin
+      if (clip_clears[index % CLIP_CLEARS] < read_edge) begin
+        clear_edge = clip_clears[index % CLIP_CLEARS];
+        cleared = 1'b1;
+        break;
+      end
+    end
+
+    // A set seen by an earlier read stays until the next clear
+    must = clip_seen_edge >= 0 && clip_seen_edge < read_edge && (!cleared || clip_seen_edge > clear_edge);
+    may = must;
+    for (int index = clip_records - 1; index >= clip_epoch_first && index >= clip_records - CLIP_RECORDS && !must;
+         index--) begin
+      slot = index % CLIP_RECORDS;
+      low = clip_record_low[slot];
+      high = clip_record_high[slot];
+      if (cleared && high + 8 < clear_edge) break;
+      if (read_edge < low + 3) continue;
+      if (!cleared || clear_edge <= high + (clip_record_busy[slot] ? 8 : 4)) may = 1'b1;
+      if (clip_record_kind[slot] == 1 && (!cleared || clear_edge <= low + 2)) begin
+        see_edge = (cleared && clip_record_busy[slot] && clear_edge >= low - CLIP_QUIET_EDGES) ? high + 9 : high + 5;
+        if (read_edge >= see_edge) must = 1'b1;
+      end
+    end
+    expected = must ? 1 : (may ? 2 : 0);
+  endtask
+
+  // Check CLIPPED of a returned STATUS read against the prediction
+  task automatic check_clipped(input string where, input int frame, input logic [31:0] value);
+    int expected;
+    int read_edge;
+    read_edge = frame_byte1_edge[frame];
+    clip_expect(read_edge, expected);
+    if (expected == 1 && value[11] !== 1'b1) begin
+      fail($sformatf("%s: CLIPPED clear at ring edge %0d, expected set", where, read_edge));
+    end else if (expected == 0 && value[11] !== 1'b0) begin
+      fail($sformatf("%s: CLIPPED set at ring edge %0d, expected clear", where, read_edge));
+    end else if (expected == 2 && value[11]) begin
+      clip_either_set++;
+    end else if (expected == 2) begin
+      clip_either_clear++;
+    end else begin
+      clip_strict_reads++;
+    end
+    if (value[11] === 1'b1 && expected != 0 && clip_known && read_edge > clip_seen_edge) clip_seen_edge = read_edge;
+  endtask
+
   // Register helpers
 
   task automatic write_mask(input int lane, input logic [127:0] mask);
@@ -1073,10 +1516,12 @@ module scpa_top_tb;
     ring_drain();
   endtask
 
+  // Compare every bit but CLIPPED with the expected word, and CLIPPED with the clip prediction
   task automatic check_top_status(input string where, input logic [31:0] expected);
     logic [31:0] value;
     ring_read(0, 1, value);
-    check_value({where, ": top STATUS"}, value, expected);
+    check_value({where, ": top STATUS other than CLIPPED"}, value & ~32'h800, expected);
+    check_clipped(where, last_read_frame, value);
   endtask
 
   task automatic check_lane_status(input string where, input int lane, input logic [31:0] expected,
@@ -1117,6 +1562,8 @@ module scpa_top_tb;
     end
     next = core_index_at(now_fs());
     if (core) begin
+      core_reset_asserted = now_fs();
+      core_reset_released = -1;
       core_reset_from = next;
       set_tv_known(0, next);
       core_rst_n = 1'b0;
@@ -1125,6 +1572,7 @@ module scpa_top_tb;
     if (seg) seg_rst_n = 1'b0;
     if (ring) begin
       ring_rst_n = 1'b0;
+      clip_ring_hold();
       ring_blind_until = 1 << 30;
       for (int slot = 0; slot < RING_HISTORY; slot++) ring_sent_live[slot] = 1'b0;
       tx_master = 1'b0;
@@ -1143,10 +1591,14 @@ module scpa_top_tb;
   task automatic reset_end(input bit core, input bit seg, input bit ring);
     int release_cycle;
     note($sformatf("release%s%s%s", core ? " core_rst_n" : "", seg ? " seg_rst_n" : "", ring ? " ring_rst_n" : ""));
-    if (core) core_rst_n = 1'b1;
+    if (core) begin
+      core_rst_n = 1'b1;
+      core_reset_released = now_fs();
+    end
     if (seg) seg_rst_n = 1'b1;
     if (ring) begin
       ring_rst_n = 1'b1;
+      clip_ring_free();
       ring_blind_until = ring_edges + 1;
     end
     if (core) begin
@@ -1748,12 +2200,14 @@ module scpa_top_tb;
     core_rst_n = 1'b0;
     seg_rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    clip_ring_hold();
     ring_blind_until = 1 << 30;
     #(64'd60_000_000);
     for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_RESETTING;
     core_rst_n = 1'b1;
     #(64'd1_000_000 * random_range(0, 3));
     ring_rst_n = 1'b1;
+    clip_ring_free();
     ring_blind_until = ring_edges + 1;
     #(64'd1_000_000 * random_range(0, 3));
     seg_rst_n = 1'b1;
@@ -1761,6 +2215,15 @@ module scpa_top_tb;
     wait_ring_ready();
   endtask
 
+  // All three resets together between tests, through the tasks that keep the bench's beliefs
+  task automatic restart_all();
+    source = SOURCE_IDLE;
+    wait_core(40);
+    pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN);
+    wait_ring_ready();
+    check_defaults("restart between tests");
+  endtask
+
   task automatic check_defaults(input string where);
     read_nodes[0] = 0;
     read_addresses[0] = 2;
@@ -1775,7 +2238,8 @@ module scpa_top_tb;
     read_many(11);
     check_value({where, ": ID"}, read_values[0], 32'h5343_5041);
     check_value({where, ": CTRL"}, read_values[1], 32'h0);
-    check_value({where, ": top STATUS"}, read_values[2], 32'h0);
+    check_value({where, ": top STATUS other than CLIPPED"}, read_values[2] & ~32'h800, 32'h0);
+    check_clipped(where, read_frames[2], read_values[2]);
     for (int lane = 0; lane < 8; lane++) begin
       check_value($sformatf("%s: lane %0d STATUS", where, lane), read_values[3 + lane], 32'h3);
     end
@@ -1915,6 +2379,10 @@ module scpa_top_tb;
     int rate;
     int lowest_rate;
     logic [127:0] mask;
+    int clipped_beats;
+    int first_clipped;
+    int total0;
+    int total1;
     for (int index = 0; index < 256; index++) load_nodes[index] = case_table_workload[index];
     load_table(0, 15);
     for (int lane = 0; lane < 8; lane++) begin
@@ -1946,6 +2414,22 @@ module scpa_top_tb;
     end
 
     stream_length = 3000;
+
+    // Find the stream's clipped beats, transmitting from a cleared residue
+    res_i = 0;
+    res_q = 0;
+    clipped_beats = 0;
+    first_clipped = -1;
+    for (int beat = 0; beat < stream_length; beat++) begin
+      probe_values(beat, v_i0, v_q0, v_i1, v_q1);
+      sample_values_total(v_i0, v_q0, res_i, res_q, total0);
+      sample_values_total(v_i1, v_q1, res_i, res_q, total1);
+      if (total0 > 1024 || total1 > 1024) begin
+        clipped_beats++;
+        if (first_clipped < 0) first_clipped = beat;
+      end
+    end
+    note($sformatf("workload: %0d beats of the stream clip, the first at beat %0d", clipped_beats, first_clipped));
     for (int lane = 0; lane < 8; lane++) reads[lane] = 0;
     source = SOURCE_FILE;
     source_index = 0;
@@ -1957,6 +2441,7 @@ module scpa_top_tb;
     measure_from = stream_start;
     measure_to = stream_start + stream_length;
     measure = 1'b1;
+    read_clipped("workload stream start", 0);
     wait_core(stream_length + 60);
     source = SOURCE_IDLE;
     measure = 1'b0;
@@ -1973,6 +2458,8 @@ module scpa_top_tb;
     if (cells_compared != 128) fail($sformatf("%0d of 128 model cell_index words compared", cells_compared));
     expect_no_slips("workload");
     expect_running("workload");
+    read_clipped("workload stream", (clipped_beats > 0) ? 1 : 0);
+    clear_clipped("after the workload stream", 0);
     $display("FIGURE samples_per_kcycle %0d", lowest_rate);
     $display("FIGURE latency_cycles %0d", latency_max);
     disable_and_wait();
@@ -1988,6 +2475,7 @@ module scpa_top_tb;
     for (int index = 0; index < total; index++) begin
       wait_frame(frame_ids[index]);
       read_values[index] = frame_result[frame_ids[index]];
+      read_frames[index] = frame_ids[index];
     end
   endtask
 
@@ -2310,6 +2798,7 @@ module scpa_top_tb;
       #(RESET_MIN / 2);
       ring_read(0, 1, value);
       if (value[2] != 1'b1) fail("CORE_IN_RESET clear while core_rst_n is held");
+      check_clipped("core reset alone, held", last_read_frame, value);
       #(RESET_MIN);
       reset_end(1'b1, 1'b0, 1'b0);
       ring_read(0, 1, value);
@@ -2415,6 +2904,7 @@ module scpa_top_tb;
       repeat (3) @(posedge ring_clk);
       ring_read(0, 1, value);
       if (value[1] || value[2] || value[8] || value[9]) fail($sformatf("table write at offset %0d: STATUS 0x%0h", offset, value));
+      check_clipped($sformatf("table write at offset %0d", offset), last_read_frame, value);
       if (value[10]) begin
         lost++;
         ring_write(0, 1, 32'h400);
@@ -3042,6 +3532,453 @@ module scpa_top_tb;
     note($sformatf("two lanes: latency %0d to %0d, %0d spread failures", latency_min, latency_max, spread_failures));
   endtask
 
+  // Clip report tests
+
+  // Time of a ring edge, counting future edges at the nominal period
+  function automatic longint ring_time(input int index);
+    if (index <= ring_edges - 1) return ring_edge_time[index % RING_HISTORY];
+    return ring_edge_time[(ring_edges - 1) % RING_HISTORY] + longint'(index - ring_edges + 1) * RING_PERIOD;
+  endfunction
+
+  function automatic longint core_time(input int index);
+    if (index <= core_edges - 1) return core_edge_time[index % HISTORY];
+    return core_edge_time[(core_edges - 1) % HISTORY] + longint'(index - core_edges + 1) * core_period;
+  endfunction
+
+  // E8 edge of a beat at the design, which sees core_clk core_delay after the bench
+  function automatic longint e8_time(input int beat);
+    return core_time(beat + 8) + core_delay;
+  endfunction
+
+  // Pick a beat not yet driven whose E8 edge lies inside the ring cycle that ends at edge_index, at a
+  // random place away from both edges
+  task automatic beat_in_cycle(input int edge_index, output int beat);
+    longint low;
+    longint high;
+    int first;
+    int last;
+    low = ring_time(edge_index - 1) + CLIP_MARGIN;
+    high = ring_time(edge_index) - CLIP_MARGIN;
+    first = driven + 2;
+    if (e8_time(first) > low) begin
+      fail($sformatf("bench: ring cycle before edge %0d is too close to place a beat", edge_index));
+    end
+    while (e8_time(first) < low) first++;
+    last = first;
+    while (e8_time(last + 1) < high) last++;
+    beat = random_range(first, last);
+  endtask
+
+  task automatic place_clip(input int edge_index, input int kind, output int beat);
+    beat_in_cycle(edge_index, beat);
+    forced_kind[beat] = kind;
+  endtask
+
+  // Queue a frame whose header passes the top at ring edge header_edge
+  task automatic frame_at(input int header, input int address, input logic [31:0] data, input int header_edge,
+                          output int frame);
+    if (ring_edges >= header_edge) fail($sformatf("bench: ring edge %0d already passed", header_edge));
+    while (ring_edges < header_edge) @(posedge ring_clk);
+    if (ring_head != ring_tail) fail("bench: ring queue not empty for a timed frame");
+    send_frame(header, address, data, 6, frame);
+  endtask
+
+  // Check a STATUS read. The test states what the clip rule must give for it: 0 or 1 for a strict read,
+  // 2 for a read that may go either way, 3 for no demand. The other flags must be clear.
+  task automatic clip_status(input string where, input int frame, input int needed, output bit seen);
+    int expected;
+    logic [31:0] value;
+    wait_frame(frame);
+    value = frame_result[frame];
+    clip_expect(frame_byte1_edge[frame], expected);
+    if (needed != 3 && expected != needed) begin
+      fail($sformatf("bench: %s: the clip rule gives %0d where the test needs %0d", where, expected, needed));
+    end
+    if (value[10:8] != 3'b000 || value[31:12] != 20'd0) begin
+      fail($sformatf("%s: top STATUS 0x%0h has other flags set", where, value));
+    end
+    check_clipped(where, frame, value);
+    seen = value[11];
+  endtask
+
+  task automatic read_clipped(input string where, input int needed);
+    int frame;
+    bit seen;
+    send_frame(8'h00, 1, 32'h0, 6, frame);
+    clip_status(where, frame, needed, seen);
+  endtask
+
+  task automatic clear_clipped(input string where, input int needed);
+    int frame;
+    send_frame(8'h10, 1, 32'h800, 6, frame);
+    read_clipped(where, needed);
+  endtask
+
+  task automatic expect_class(input string where, input int beat, input int kind);
+    int seen;
+    clip_class(beat, seen);
+    if (seen != kind) fail($sformatf("bench: %s: beat %0d classed %0d, placed as %0d", where, beat, seen, kind));
+  endtask
+
+  // Move the ring clock against core_clk by a random part of its period
+  task automatic new_ring_phase();
+    ring_stretch = longint'(random_next() % 32'd10_000_000);
+    repeat (2) @(posedge ring_clk);
+  endtask
+
+  // Single clipped beats in traffic that does not clip, read at each ring edge around the bound
+  task automatic test_clip_latency();
+    int frame;
+    int second;
+    int beat;
+    int kind;
+    int offset;
+    int first_edge;
+    int base;
+    int set_count [6];
+    int clear_count [6];
+    int placed [6];
+    string names [6];
+    bit seen;
+    placed = '{FORCE_BOTH, FORCE_FIRST, FORCE_SECOND, FORCE_OVER_FIRST, FORCE_OVER_SECOND, FORCE_BOTH};
+    names = '{"both samples", "sample 0", "sample 1", "sample 0 at 1,025 cells", "sample 1 at 1,025 cells",
+              "two beats in a row"};
+    use_steep_table();
+    use_masks(3);
+    enable_and_wait();
+    source = SOURCE_QUIET;
+    wait_core(100);
+    read_clipped("quiet traffic", 0);
+
+    // Totals of exactly 1,024 cells, some in consecutive beats
+    note("clip latency: samples of exactly 1,024 cells");
+    for (int index = 0; index < 24; index++) begin
+      beat = driven + random_range(3, 12);
+      forced_kind[beat] = FORCE_FULL;
+      if (index % 4 == 3) forced_kind[beat + 1] = FORCE_FULL;
+      wait_core(16);
+      expect_class("total of 1,024 cells", beat, 0);
+    end
+    wait_core(40);
+    repeat (6) @(posedge ring_clk);
+    read_clipped("samples of exactly 1,024 cells", 0);
+
+    // Loud samples without transmit-valid
+    note("clip latency: loud samples without transmit-valid");
+    disable_and_wait();
+    source = SOURCE_CLIP;
+    wait_core(200);
+    source = SOURCE_QUIET;
+    wait_core(20);
+    repeat (6) @(posedge ring_clk);
+    read_clipped("loud samples without transmit-valid", 0);
+    enable_and_wait();
+    wait_core(40);
+
+    // Clear, place one clipped beat, then read with byte 1 at the offset-th ring edge after its E8 and six
+    // edges later. Offset 0 is the last edge before E8.
+    note("clip latency: 36 single clipped beats");
+    for (int index = 0; index < 6; index++) begin
+      set_count[index] = 0;
+      clear_count[index] = 0;
+    end
+    for (int trial = 0; trial < 36; trial++) begin
+      offset = trial % 6;
+      kind = (trial / 6 + trial) % 6;
+      new_ring_phase();
+      base = ring_edges;
+      send_frame(8'h10, 1, 32'h800, 6, frame);
+      first_edge = base + 17 + random_range(0, 3);
+      place_clip(first_edge, placed[kind], beat);
+      if (kind == 5) forced_kind[beat + 1] = FORCE_BOTH;
+      frame_at(8'h00, 1, 32'h0, first_edge + offset - 2, frame);
+      send_frame(8'h00, 1, 32'h0, 6, second);
+      clip_status($sformatf("clip of %s, read at ring edge %0d after E8", names[kind], offset), frame,
+                  (offset <= 3) ? 0 : 2, seen);
+      if (seen) set_count[offset]++;
+      else clear_count[offset]++;
+      clip_status($sformatf("clip of %s, read at ring edge %0d after E8", names[kind], offset + 6), second, 1,
+                  seen);
+      expect_class(names[kind], beat, 1);
+    end
+    for (int index = 0; index < 6; index++) begin
+      note($sformatf("clip latency: read at ring edge %0d after E8 saw CLIPPED set %0d times, clear %0d times, and set at edge %0d in every trial",
+                     index, set_count[index], clear_count[index], index + 6));
+    end
+    disable_and_wait();
+  endtask
+
+  // The bit set again while clipping goes on past a clear, and its last beats reported
+  task automatic test_clip_clear();
+    int frame;
+    int early;
+    int late;
+    int base;
+    int clear_edge;
+    int variant;
+    int back;
+    int last;
+    int set_after [12];
+    int clear_after [12];
+    bit seen;
+    string kind;
+    for (int index = 0; index < 12; index++) begin
+      set_after[index] = 0;
+      clear_after[index] = 0;
+    end
+    use_steep_table();
+    use_masks(3);
+    enable_and_wait();
+    source = SOURCE_CLIP;
+    clip_until_beat = 1 << 30;
+    wait_core(200);
+    read_clipped("clipping traffic", 1);
+    for (int round = 0; round < 18; round++) begin
+      variant = round % 3;
+      note($sformatf("clip clear: round %0d", round));
+      new_ring_phase();
+      base = ring_edges;
+      clear_edge = base + 6 + ((variant == 2) ? 12 : 0);
+      back = 0;
+
+      // Stop clipping one to three beats after the clear edge, or at a beat whose E8 lies back + 1 ring edges
+      // before it. The clear edge is then the (back + 1)-th edge after that E8, so up to the third edge its
+      // request is seen at or after the clear. An earlier read that saw the bit set holds it set.
+      if (variant == 1) begin
+        last = driven + 2;
+        while (e8_time(last) <= ring_time(clear_edge) + CLIP_MARGIN) last++;
+        clip_until_beat = last + random_range(0, 2);
+      end else if (variant == 2) begin
+        back = random_range(0, 11);
+        beat_in_cycle(clear_edge - back, last);
+        clip_until_beat = last;
+      end
+      frame_at(8'h10, 1, 32'h800, clear_edge - 5, frame);
+      send_frame(8'h00, 1, 32'h0, 6, early);
+      frame_at(8'h00, 1, 32'h0, clear_edge + 13, late);
+      kind = (variant == 0) ? "clear while clipping goes on"
+             : ((variant == 1) ? "clear with clipping ending after it"
+                               : $sformatf("clear at ring edge %0d after the last clipped E8", back + 1));
+      clip_status({kind, ", read two edges later"}, early, 3, seen);
+      clip_status({kind, ", read fourteen edges later"}, late,
+                  (variant < 2 || back <= 2) ? 1 : ((back >= 9) ? 0 : 3), seen);
+      if (variant == 2 && seen) set_after[back]++;
+      if (variant == 2 && !seen) clear_after[back]++;
+      clip_until_beat = 1 << 30;
+      wait_core(random_range(60, 160));
+    end
+    for (int index = 0; index < 12; index++) begin
+      if (set_after[index] + clear_after[index] > 0) begin
+        note($sformatf("clip clear: clear at ring edge %0d after the last clipped E8: CLIPPED set %0d, clear %0d",
+                       index + 1, set_after[index], clear_after[index]));
+      end
+    end
+    source = SOURCE_QUIET;
+    disable_and_wait();
+  endtask
+
+  // Place a clipped beat and a clear at the position-th ring edge after its E8, position 0 being the last edge
+  // at or before it, then read the bit. An earlier clipped beat sets the bit well ahead of the clear, far
+  // enough from the probe that the probe's own request goes out at once.
+  task automatic sweep_trial(input int position, output bit seen, output int expected);
+    int kinds [3];
+    int frame;
+    int base;
+    int first_edge;
+    int clear_edge;
+    int beat_edge;
+    int read_edge;
+    int old_beat;
+    int beat;
+    kinds = '{FORCE_BOTH, FORCE_FIRST, FORCE_SECOND};
+    new_ring_phase();
+    base = ring_edges;
+    first_edge = base + 3 + random_range(0, 1);
+    clear_edge = (position + 16 > 10) ? first_edge + 16 + position : first_edge + 10;
+    beat_edge = clear_edge - position + 1;
+    place_clip(first_edge, FORCE_BOTH, old_beat);
+    place_clip(beat_edge, kinds[random_range(0, 2)], beat);
+    frame_at(8'h10, 1, 32'h800, clear_edge - 5, frame);
+    read_edge = ((beat_edge + 5 > clear_edge + 2) ? beat_edge + 5 : clear_edge + 2) + random_range(0, 1);
+    frame_at(8'h00, 1, 32'h0, read_edge - 1, frame);
+    expected = (position <= 3) ? 1 : ((position <= 5) ? 2 : 0);
+    clip_status($sformatf("clear at ring edge %0d after E8", position), frame, expected, seen);
+    expect_class("sweep", old_beat, 1);
+    expect_class("sweep", beat, 1);
+  endtask
+
+  // Sweep the clear edge from twelve ring edges before a clipped beat's E8 to thirteen after it, twice in
+  // random orders, then put it on the third edge, the earliest at which the beat's request can be seen
+  task automatic test_clip_sweep();
+    int position;
+    int expected;
+    int set_count [25];
+    int clear_count [25];
+    int order [25];
+    int swap;
+    int other;
+    int trials;
+    int totals [3][2];
+    bit seen;
+    for (int index = 0; index < 25; index++) begin
+      set_count[index] = 0;
+      clear_count[index] = 0;
+      order[index] = index;
+    end
+    totals = '{'{0, 0}, '{0, 0}, '{0, 0}};
+    trials = 0;
+    use_steep_table();
+    use_masks(3);
+    enable_and_wait();
+    source = SOURCE_QUIET;
+    wait_core(100);
+    for (int pass = 0; pass < 3; pass++) begin
+      note($sformatf("clip sweep: pass %0d", pass));
+      for (int index = 24; index > 0; index--) begin
+        other = random_range(0, index);
+        swap = order[index];
+        order[index] = order[other];
+        order[other] = swap;
+      end
+      for (int index = 0; index < ((pass < 2) ? 25 : 8); index++) begin
+        position = (pass < 2) ? order[index] - 11 : 3;
+        sweep_trial(position, seen, expected);
+        if (seen) set_count[position + 11]++;
+        else clear_count[position + 11]++;
+        totals[expected == 1 ? 0 : (expected == 2 ? 1 : 2)][seen ? 0 : 1]++;
+        trials++;
+      end
+    end
+    for (int index = 0; index < 25; index++) begin
+      note($sformatf("clip sweep: clear at ring edge %0d after E8: CLIPPED set %0d, clear %0d", index - 11,
+                     set_count[index], clear_count[index]));
+    end
+    note($sformatf("clip sweep: %0d trials; clear edge up to the third after E8: %0d set, %0d clear; fourth or fifth: %0d set, %0d clear; sixth or later: %0d set, %0d clear",
+                   trials, totals[0][0], totals[0][1], totals[1][0], totals[1][1], totals[2][0], totals[2][1]));
+    disable_and_wait();
+  endtask
+
+  // One clipped beat far from any other, which sends exactly one request
+  task automatic isolated_clip(input string where);
+    int beat;
+    repeat (2) @(posedge ring_clk);
+    place_clip(ring_edges + 4, FORCE_BOTH, beat);
+    repeat (30) @(posedge ring_clk);
+    expect_class(where, beat, 1);
+    read_clipped(where, 1);
+  endtask
+
+  // A reset of one domain with STATUS read while it is held and in the first cycle after it
+  task automatic reset_with_reads(input string where, input bit core, input bit seg, input int needed);
+    int during;
+    int after;
+    bit seen;
+    reset_begin(core, seg, 1'b0);
+    #(RESET_MIN / 2);
+    send_frame(8'h00, 1, 32'h0, 6, during);
+    #(RESET_MIN - RESET_MIN / 2);
+    reset_end(core, seg, 1'b0);
+    send_frame(8'h00, 1, 32'h0, 6, after);
+    clip_status({where, ", read during the reset"}, during, needed, seen);
+    clip_status({where, ", read at once after it"}, after, needed, seen);
+  endtask
+
+  task automatic test_clip_resets();
+    int frame;
+    int late;
+    int base;
+    int clear_edge;
+    int last;
+    longint assert_time;
+    bit seen;
+    use_steep_table();
+    use_masks(3);
+    enable_and_wait();
+    source = SOURCE_QUIET;
+    wait_core(100);
+
+    // One report, then a second, each cleared before a core reset alone and a segment reset alone. The link
+    // toggles once per report, so both toggle levels meet each reset.
+    for (int report = 1; report <= 2; report++) begin
+      note($sformatf("clip resets: report %0d", report));
+      isolated_clip($sformatf("report %0d", report));
+      clear_clipped($sformatf("report %0d cleared", report), 0);
+      reset_with_reads($sformatf("core reset after report %0d", report), 1'b1, 1'b0, 0);
+      repeat (20) @(posedge ring_clk);
+      read_clipped($sformatf("core reset after report %0d, twenty edges later", report), 0);
+      wait_enable_active(1'b1);
+      after_restart_checks($sformatf("core reset after report %0d", report));
+      reset_with_reads($sformatf("segment reset after report %0d", report), 1'b0, 1'b1, 0);
+      repeat (20) @(posedge ring_clk);
+      read_clipped($sformatf("segment reset after report %0d, twenty edges later", report), 0);
+      after_restart_checks($sformatf("segment reset after report %0d", report));
+    end
+
+    // Core and segment resets in clipping traffic
+    note("clip resets: core and segment resets while clipping");
+    source = SOURCE_CLIP;
+    clip_until_beat = 1 << 30;
+    wait_core(200);
+    for (int round = 0; round < 2; round++) begin
+      reset_with_reads("core reset while clipping", 1'b1, 1'b0, 1);
+      wait_enable_active(1'b1);
+      after_restart_checks("core reset while clipping");
+
+      // Clear, then assert the core reset zero to three beats after the first E8 that follows the clear edge.
+      // The beats clipped at those E8 edges must still be reported.
+      new_ring_phase();
+      base = ring_edges;
+      clear_edge = base + 5;
+      send_frame(8'h10, 1, 32'h800, 6, frame);
+      last = driven + 2;
+      while (e8_time(last) <= ring_time(clear_edge) + CLIP_MARGIN) last++;
+      last += random_range(0, 2);
+      assert_time = e8_time(last) + CLIP_MARGIN + longint'(random_next() % 32'd600_000);
+      while (ring_edges <= clear_edge) @(posedge ring_clk);
+      #(assert_time - now_fs());
+      reset_begin(1'b1, 1'b0, 1'b0);
+      #(RESET_MIN);
+      reset_end(1'b1, 1'b0, 1'b0);
+      send_frame(8'h00, 1, 32'h0, 6, frame);
+      frame_at(8'h00, 1, 32'h0, clear_edge + 12, late);
+      clip_status("clear just before a core reset, read at once after it", frame, 3, seen);
+      clip_status("clear just before a core reset, read thirteen edges after the clear", late, 1, seen);
+      expect_class("clear just before a core reset", last, 1);
+      wait_enable_active(1'b1);
+      after_restart_checks("clear just before a core reset");
+
+      reset_with_reads("segment reset while clipping", 1'b0, 1'b1, 1);
+      after_restart_checks("segment reset while clipping");
+      send_frame(8'h10, 1, 32'h800, 6, frame);
+      ring_drain();
+      reset_with_reads("segment reset right after a clear", 1'b0, 1'b1, 3);
+      repeat (12) @(posedge ring_clk);
+      read_clipped("segment reset right after a clear, twelve edges later", 1);
+      after_restart_checks("segment reset right after a clear");
+    end
+
+    // Ring resets in clipping traffic. The bench lets the core's enable copy fall within 40 beats of the
+    // assertion, so clipping stops 25 beats after it to keep the reads strict.
+    note("clip resets: ring resets while clipping");
+    for (int round = 0; round < 2; round++) begin
+      wait_core(random_range(20, 200));
+      clip_until_beat = driven + 25;
+      pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
+      wait_ring_ready();
+      read_clipped("ring reset while clipping, first access", 0);
+      repeat (20) @(posedge ring_clk);
+      read_clipped("ring reset while clipping, twenty edges later", 0);
+      clip_until_beat = 1 << 30;
+      use_masks(3);
+      enable_and_wait();
+      wait_core(200);
+      read_clipped("clipping after a ring reset", 1);
+      after_restart_checks("ring reset while clipping");
+    end
+    source = SOURCE_QUIET;
+    disable_and_wait();
+  endtask
+
   // Work out the values of one beat of the workload file
   task automatic probe_values(input int beat, output int v_i0, output int v_q0, output int v_i1,
                               output int v_q1);
@@ -3165,6 +4102,19 @@ module scpa_top_tb;
       "ramp": test_ramp();
       "masks": test_masks();
       "two_lanes": test_two_lanes();
+      "clip_latency": test_clip_latency();
+      "clip_clear": test_clip_clear();
+      "clip_sweep": test_clip_sweep();
+      "clip_resets": test_clip_resets();
+      "clip": begin
+        test_clip_latency();
+        restart_all();
+        test_clip_clear();
+        restart_all();
+        test_clip_sweep();
+        restart_all();
+        test_clip_resets();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
@@ -3181,6 +4131,8 @@ module scpa_top_tb;
 
   task automatic finish_run();
     finished = 1'b1;
+    note($sformatf("CLIPPED: %0d reads held to one value, %0d reads allowed either value saw it set and %0d clear",
+                   clip_strict_reads, clip_either_set, clip_either_clear));
     note($sformatf("latency %0d to %0d over the run, %0d samples compared across lanes, %0d of them more than one cycle apart, rotation steps 0x%0h",
                    latency_min, latency_max, spread_checked, spread_failures, step_mask));
     if (errors == 0) begin
