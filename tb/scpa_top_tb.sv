// Saltator-SCPA top-level testbench

module scpa_top_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam int HISTORY = 65536;
  localparam int HYPOTHESES = 256;
  localparam int RING_HISTORY = 256;
  localparam int FRAMES = 4096;
  localparam longint RING_PERIOD = 64'd10_000_000;
  localparam longint SCAN_PERIOD = 64'd10_000_000;
  localparam longint RESET_MIN = 64'd40_000_000;
  localparam int START = 17;

  // Drift allowance per core cycle, a share of the period
  localparam longint DRIFT_PPM = 64'd3920;

  // Read window terms beyond the drift: seg_clk jitter over the lag, and the duty error, a share of the period
  localparam longint WINDOW_JITTER = 64'd10_000;
  localparam longint DUTY_ERROR_PERCENT = 64'd3;

  // Stimulus sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_SMALL = 1;
  localparam int SOURCE_WIDE = 2;
  localparam int SOURCE_FILE = 3;
  localparam int SOURCE_RAMP_I = 4;
  localparam int SOURCE_RAMP_Q = 5;
  localparam int SOURCE_CORNERS = 6;
  localparam int SOURCE_TOGGLE = 7;
  localparam int SOURCE_QUIET = 8;
  localparam int SOURCE_CLIP = 9;

  // Beats placed by the clip tests
  localparam int FORCE_BOTH = 1;
  localparam int FORCE_FIRST = 2;
  localparam int FORCE_SECOND = 3;
  localparam int FORCE_FULL = 4;
  localparam int FORCE_OVER_FIRST = 5;
  localparam int FORCE_OVER_SECOND = 6;

  // Lane checker states
  localparam int LANE_IDLE = 0;
  localparam int LANE_RESETTING = 1;
  localparam int LANE_TRACKING = 2;
  localparam int LANE_LOST = 3;

  // Ports
  logic         core_clk;
  logic         core_clk_design;
  logic         core_rst_n;
  logic [47:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         seg_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic [7:0]   seg_clk;
  logic [767:0] cell_word_0;
  logic [767:0] cell_word_1;
  logic [767:0] cell_word_2;
  logic [767:0] cell_word_3;
  logic [767:0] cell_word_4;
  logic [767:0] cell_word_5;
  logic [767:0] cell_word_6;
  logic [767:0] cell_word_7;

  scpa_top dut (
    .core_clk      (core_clk_design),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .seg_rst_n     (seg_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg_clk       (seg_clk),
    .cell_word_0   (cell_word_0),
    .cell_word_1   (cell_word_1),
    .cell_word_2   (cell_word_2),
    .cell_word_3   (cell_word_3),
    .cell_word_4   (cell_word_4),
    .cell_word_5   (cell_word_5),
    .cell_word_6   (cell_word_6),
    .cell_word_7   (cell_word_7)
  );

  logic [767:0] cell_words [8];
  assign cell_words[0] = cell_word_0;
  assign cell_words[1] = cell_word_1;
  assign cell_words[2] = cell_word_2;
  assign cell_words[3] = cell_word_3;
  assign cell_words[4] = cell_word_4;
  assign cell_words[5] = cell_word_5;
  assign cell_words[6] = cell_word_6;
  assign cell_words[7] = cell_word_7;

  // Run control
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.892857;
  longint core_period;
  int     errors = 0;
  int     printed_errors = 0;
  bit     finished = 1'b0;
  bit     test_ready = 1'b0;
  longint watchdog_ns = 64'd400_000;
  longint core_delay = 64'd230_000;
  longint drift_limit;
  longint reversal_min;
  longint window_low;
  longint window_high;
  int unsigned random_state = 32'h1234_5678;

  // Generated cases
  logic [27:0]  case_table_ramp [256];
  logic [27:0]  case_table_workload [256];
  logic [48:0]  case_stream [3000];
  logic [31:0]  case_masks [32];
  logic [255:0] case_lane_words [256];
  logic [767:0] case_cells_step1 [128];
  logic [767:0] case_cells_step2 [128];
  logic [767:0] case_cells_step4 [128];

  // Ring read lists and results
  int          read_nodes [48];
  int          read_addresses [48];
  logic [31:0] read_values [48];
  logic [31:0] status [8];
  logic [27:0] load_nodes [256];

  // Table and mask beliefs
  logic [27:0]  table_nodes [256];
  bit           table_valid [256];
  logic [127:0] mask_registers [8];
  bit           tx_master = 1'b0;
  bit           enable_queued = 1'b0;
  int           clear_entry_edge = -1;
  bit           table_doubt = 1'b0;
  int           core_reset_view = 0;
  bit           expect_write_dropped = 1'b0;
  bit           expect_table_lost = 1'b0;
  bit           expect_mask_dropped [8];

  // Core clock and beats
  longint core_start = 64'd2_000_000;
  int     core_edges = 0;
  longint core_edge_time [HISTORY];
  int     core_hold = 0;
  int     source = SOURCE_IDLE;
  int     source_index = 0;
  int     stream_start = -1;
  int     source_start = 0;
  int     stream_length = 0;
  int     driven = 0;
  logic [47:0] beat_data [HISTORY];
  bit     beat_valid [HISTORY];
  int     value_i0 [HISTORY];
  int     value_q0 [HISTORY];
  int     value_i1 [HISTORY];
  int     value_q1 [HISTORY];
  bit     beat_table_ok [HISTORY];
  int     idle_hold = 0;

  // Transmit-valid timeline
  int     tv_old = 0;
  int     tv_target = 0;
  int     tv_low = 0;
  int     tv_high = 0;
  int     tv_state [HISTORY];
  int     tv_goal [HISTORY];
  bit     chain_known [HISTORY];
  int     chain_i [HISTORY];
  int     chain_q [HISTORY];
  int     core_reset_from = -1;

  // Segment clocks
  longint seg_period [8];
  longint seg_drift [8];
  longint seg_stretch [8];
  bit     seg_stop [8];
  longint seg_rise_time [8];
  longint seg_drift_total [8];
  int     seg_edges [8];
  int     late_until [8];
  int     early_until [8];
  int     last_latency [8];
  bit     trace_latency = 1'b0;
  bit     count_cells = 1'b0;
  bit     overrun_watch [8];
  bit     skip_armed [8];
  int     seg_skip [8];
  int     overrun_words = 0;
  int     overrun_latency_min = 99;
  int     overrun_latency_max = 0;
  bit     quiet_watch = 1'b0;
  int     quiet_words = 0;
  int     quiet_on_words = 0;
  int     quiet_first_lane = -1;
  longint quiet_first_time = 0;

  // Lane checker hypotheses
  int     lane_state [8];
  int     lane_grace [8];
  bit     drift_mode = 1'b0;
  int     step_mask = 7;
  int     count [8];
  int     h_next [8][HYPOTHESES];
  int     h_pos [8][HYPOTHESES];
  int     h_res_i [8][HYPOTHESES];
  int     h_res_q [8][HYPOTHESES];
  int     h_switched [8][HYPOTHESES];
  int     h_switch_at [8][HYPOTHESES];
  int     h_ptr0 [8][HYPOTHESES];
  int     h_ptr1 [8][HYPOTHESES];
  int     h_ptr2 [8][HYPOTHESES];
  int     h_steps [8][HYPOTHESES];
  int     h_started [8][HYPOTHESES];
  int     h_first [8][HYPOTHESES];
  int     h_stalls [8][HYPOTHESES];
  int     h_drops [8][HYPOTHESES];
  int     h_mask_wait [8][HYPOTHESES];
  int     n_next [HYPOTHESES];
  int     n_pos [HYPOTHESES];
  int     n_res_i [HYPOTHESES];
  int     n_res_q [HYPOTHESES];
  int     n_switched [HYPOTHESES];
  int     n_switch_at [HYPOTHESES];
  int     n_ptr0 [HYPOTHESES];
  int     n_ptr1 [HYPOTHESES];
  int     n_ptr2 [HYPOTHESES];
  int     n_steps [HYPOTHESES];
  int     n_started [HYPOTHESES];
  int     n_first [HYPOTHESES];
  int     n_stalls [HYPOTHESES];
  int     n_drops [HYPOTHESES];
  int     n_mask_wait [HYPOTHESES];
  int     n_key [HYPOTHESES];
  int     key_slot_child [1024];
  int     key_slot_stamp [1024];
  int     key_stamp = 0;
  logic [767:0] state_bits;
  int     n_count;
  int     n_read_entry [HYPOTHESES];
  int     n_read_latency [HYPOTHESES];
  int     mask_wait_until = 0;

  // Per-sample records
  int     latency_record [8][HISTORY];
  int     observed_i [HISTORY][2];
  int     observed_q [HISTORY][2];
  int     observed_lanes [HISTORY];
  int     spread_checked = 0;
  int     spread_failures = 0;
  int     spread_worst = 0;
  int     latency_max = 0;
  int     latency_min = 99;
  bit     latency_strict = 1'b1;
  int     reads [8];
  int     first_read_cycle [8];
  int     last_read_cycle [8];
  longint first_read_core [8];
  longint last_read_core [8];
  bit     measure = 1'b0;
  int     measure_from = 0;
  int     measure_to = 0;
  int     cells_compared = 0;
  int     stall_total [8];
  int     drop_total [8];
  int     slip_kind [8];
  string  slip_names [3] = '{"none", "stall", "drop"};
  longint slip_phase [8];
  longint rate_high [8];
  longint rate_low [8];

  // Ring agent
  int     ring_edges = 0;
  longint ring_edge_time [RING_HISTORY];
  logic [8:0] ring_queue [16384];
  int     ring_queue_frame [16384];
  int     ring_queue_position [16384];
  int     ring_head = 0;
  int     ring_tail = 0;
  logic [8:0] ring_sent [RING_HISTORY];
  int     ring_sent_frame [RING_HISTORY];
  int     ring_sent_position [RING_HISTORY];
  bit     ring_sent_live [RING_HISTORY];
  int     ring_blind_until = 1 << 30;
  int     frames = 0;
  int     frame_header [FRAMES];
  int     frame_address [FRAMES];
  logic [31:0] frame_data [FRAMES];
  bit     frame_complete [FRAMES];
  logic [31:0] frame_result [FRAMES];
  bit     frame_returned [FRAMES];
  int     frame_entry_edge [FRAMES];
  int     ring_monitor_errors = 0;
  int     frame_byte1_edge [FRAMES];
  int     last_read_frame = 0;
  int     read_frames [48];

  // Clip report: clipped beats by the ring edge that follows their E8 edge, clears and ring reset epochs
  localparam int CLIP_RECORDS = 4096;
  localparam int CLIP_CLEARS = 64;
  localparam longint CLIP_GUARD = 64'd50_000;
  localparam longint CLIP_MARGIN = 64'd100_000;
  localparam int CLIP_QUIET_EDGES = 16;
  int     clip_next_beat = 0;
  int     clip_records = 0;
  int     clip_epoch_first = 0;
  int     clip_record_kind [CLIP_RECORDS];
  int     clip_record_low [CLIP_RECORDS];
  int     clip_record_high [CLIP_RECORDS];
  bit     clip_record_busy [CLIP_RECORDS];
  int     clip_last_low = -1000;
  int     clip_clears [CLIP_CLEARS];
  int     clip_clear_count = 0;
  int     clip_clear_first = 0;
  bit     clip_known = 1'b0;
  bit     clip_ring_held = 1'b0;
  longint clip_ring_release = 0;
  longint core_reset_asserted = -1;
  longint core_reset_released = -1;
  int     clip_seen_edge = -1;
  int     clip_strict_reads = 0;
  int     clip_either_set = 0;
  int     clip_either_clear = 0;
  int     clip_until_beat = 1 << 30;
  int     forced_kind [int];

  // Table completion: applied writes by their first and last possible completion edge, clears of TABLE_DONE
  // and ring reset epochs
  localparam logic [31:0] REVISION = 32'h0000_0105;
  localparam int DONE_RECORDS = 1024;
  localparam int DONE_CLEARS = 64;
  localparam int DONE_OPEN = 1 << 30;
  localparam int DONE_RECENT = 64;
  int     done_records = 0;
  int     done_epoch_first = 0;
  int     done_record_low [DONE_RECORDS];
  int     done_record_high [DONE_RECORDS];
  bit     done_record_sure [DONE_RECORDS];
  bit     done_record_held [DONE_RECORDS];
  bit     done_record_dead [DONE_RECORDS];
  int     done_clears [DONE_CLEARS];
  int     done_clear_count = 0;
  int     done_clear_first = 0;
  int     done_strict_reads = 0;
  int     done_either_set = 0;
  int     done_either_clear = 0;

  // Utilities

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next() % span);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (printed_errors < 60) begin
      $display("[%0d ps] MISMATCH %s", $time / 1000, message);
    end
    printed_errors++;
  endtask

  task automatic check_value(input string what, input longint seen, input longint expected);
    if (seen != expected) begin
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endtask

  task automatic note(input string message);
    $display("[%0d ns] %s", $time / 1000000, message);
  endtask

  // Sample path model

  function automatic int sign12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign14(input logic [13:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int interpolate(input int n00, input int n10, input int n01, input int n11,
                                     input int fx, input int fy);
    longint r0;
    longint r1;
    longint total;
    r0 = 256 * longint'(n00) + longint'(fx) * (n10 - n00);
    r1 = 256 * longint'(n01) + longint'(fx) * (n11 - n01);
    total = 256 * r0 + longint'(fy) * (r1 - r0);
    return int'(total >>> 16);
  endfunction

  task automatic predistort(input int x_i, input int x_q, output int v_i, output int v_q, output bit ok);
    int t_i;
    int t_q;
    int row;
    int column;
    int fx;
    int fy;
    logic [27:0] n00;
    logic [27:0] n10;
    logic [27:0] n01;
    logic [27:0] n11;
    t_i = 15 * (x_i + 2048);
    t_q = 15 * (x_q + 2048);
    row = t_i >> 12;
    column = t_q >> 12;
    fx = (t_i >> 4) & 255;
    fy = (t_q >> 4) & 255;
    n00 = table_nodes[16 * row + column];
    n10 = table_nodes[16 * (row + 1) + column];
    n01 = table_nodes[16 * row + column + 1];
    n11 = table_nodes[16 * (row + 1) + column + 1];
    v_i = interpolate(sign14(n00[13:0]), sign14(n10[13:0]), sign14(n01[13:0]), sign14(n11[13:0]), fx, fy);
    v_q = interpolate(sign14(n00[27:14]), sign14(n10[27:14]), sign14(n01[27:14]), sign14(n11[27:14]), fx, fy);
    ok = table_valid[16 * row + column] && table_valid[16 * (row + 1) + column]
         && table_valid[16 * row + column + 1] && table_valid[16 * (row + 1) + column + 1];
  endtask

  task automatic saturate(input int n_i, input int n_q, output int s_i, output int s_q);
    int a;
    int b;
    int excess;
    int small_part;
    a = (n_i < 0) ? -n_i : n_i;
    b = (n_q < 0) ? -n_q : n_q;
    if (a + b > 1024) begin
      excess = a + b - 1024;
      if (a >= b) begin
        small_part = (excess / 2 < b) ? excess / 2 : b;
        b = b - small_part;
        a = a - (excess - small_part);
      end else begin
        small_part = (excess / 2 < a) ? excess / 2 : a;
        a = a - small_part;
        b = b - (excess - small_part);
      end
    end
    s_i = (n_i < 0) ? -a : a;
    s_q = (n_q < 0) ? -b : b;
  endtask

  function automatic logic [15:0] lane_half(input int s_i, input int s_q, input int lane);
    int a;
    int b;
    int count_i;
    int count_q;
    logic [15:0] half;
    a = (s_i < 0) ? -s_i : s_i;
    b = (s_q < 0) ? -s_q : s_q;
    count_i = a / 8 + ((lane < a % 8) ? 1 : 0);
    count_q = b / 8 + ((lane >= 8 - b % 8) ? 1 : 0);
    half = '0;
    half[6:0] = count_i[6:0];
    half[7] = (s_i < 0);
    half[14:8] = count_q[6:0];
    half[15] = (s_q < 0);
    return half;
  endfunction

  // Quantize one beat for one lane; residues in and out, tv gives transmit-valid
  task automatic lane_from_values(input int v_i0, input int v_q0, input int v_i1, input int v_q1,
                                 input int lane, input int tv, inout int res_i, inout int res_q,
                                 output logic [31:0] word);
    int u;
    int n_i;
    int n_q;
    int s_i;
    int s_q;
    word = 32'd0;
    if (!tv) begin
      res_i = 0;
      res_q = 0;
      return;
    end
    u = 3 * v_i0 + res_i;
    n_i = u >>> 5;
    res_i = u & 31;
    u = 3 * v_q0 + res_q;
    n_q = u >>> 5;
    res_q = u & 31;
    saturate(n_i, n_q, s_i, s_q);
    word[15:0] = lane_half(s_i, s_q, lane);
    u = 3 * v_i1 + res_i;
    n_i = u >>> 5;
    res_i = u & 31;
    u = 3 * v_q1 + res_q;
    n_q = u >>> 5;
    res_q = u & 31;
    saturate(n_i, n_q, s_i, s_q);
    word[31:16] = lane_half(s_i, s_q, lane);
  endtask

  task automatic cycle_lane(input int cycle, input int lane, input int tv, inout int res_i, inout int res_q,
                           output logic [31:0] word);
    int slot;
    slot = cycle % HISTORY;
    lane_from_values(value_i0[slot], value_q0[slot], value_i1[slot], value_q1[slot], lane, tv, res_i, res_q,
                     word);
  endtask

  // Lane cell_index model

  function automatic int round_start(input int position, input int step);
    return position - position % step;
  endfunction

  function automatic logic [767:0] build_word(input logic [31:0] lane_word, input int pointer0,
                                              input int pointer1, input int pointer2,
                                              input int step, input logic [127:0] mask);
    logic [767:0] word;
    int used0;
    int used1;
    int used2;
    int count_i;
    int count_q;
    int in_i;
    int in_q;
    int shared_i;
    int shared_q;
    int first;
    int cell_index;
    logic [2:0] state_i;
    logic [2:0] state_q;
    word = '0;
    used0 = 0;
    used1 = 0;
    used2 = 0;
    for (int sample = 0; sample < 2; sample++) begin
      count_i = int'(lane_word[16 * sample +: 7]);
      count_q = int'(lane_word[16 * sample + 8 +: 7]);
      state_i = lane_word[16 * sample + 7] ? 3'd2 : 3'd1;
      state_q = lane_word[16 * sample + 15] ? 3'd4 : 3'd3;
      in_i = (count_i < 32) ? count_i : 32;
      in_q = (count_q < 32) ? count_q : 32;
      shared_i = (count_i > 32) ? count_i - 32 : 0;
      shared_q = (count_q > 32) ? count_q - 32 : 0;
      first = round_start((pointer0 + used0) % 32, step);
      for (int k = 0; k < in_i; k++) begin
        cell_index = (first + k) % 32;
        if (!mask[cell_index]) word[6 * cell_index + 3 * sample +: 3] = state_i;
      end
      first = round_start((pointer1 + used1) % 32, step);
      for (int k = 0; k < in_q; k++) begin
        cell_index = 32 + (first + k) % 32;
        if (!mask[cell_index]) word[6 * cell_index + 3 * sample +: 3] = state_q;
      end
      first = round_start((pointer2 + used2) % 64, step);
      for (int k = 0; k < shared_i + shared_q; k++) begin
        cell_index = 64 + (first + k) % 64;
        if (!mask[cell_index]) word[6 * cell_index + 3 * sample +: 3] = (k < shared_i) ? state_i : state_q;
      end
      used0 = in_i;
      used1 = in_q;
      used2 = shared_i + shared_q;
    end
    return word;
  endfunction

  task automatic advance_pointers(input logic [31:0] lane_word, inout int pointer0,
                                           inout int pointer1, inout int pointer2);
    int count_i;
    int count_q;
    for (int sample = 0; sample < 2; sample++) begin
      count_i = int'(lane_word[16 * sample +: 7]);
      count_q = int'(lane_word[16 * sample + 8 +: 7]);
      pointer0 = (pointer0 + ((count_i < 32) ? count_i : 32)) % 32;
      pointer1 = (pointer1 + ((count_q < 32) ? count_q : 32)) % 32;
      pointer2 = (pointer2 + ((count_i > 32) ? count_i - 32 : 0) + ((count_q > 32) ? count_q - 32 : 0)) % 64;
    end
  endtask

  function automatic int step_of(input int index);
    return (index == 0) ? 1 : ((index == 1) ? 2 : 4);
  endfunction

  // Transmit-valid timeline

  function automatic int tv_mode_of(input int cycle);
    if (cycle < tv_low) return tv_old;
    if (cycle < tv_high) return 2;
    return tv_target;
  endfunction

  task automatic chain_step(input int cycle);
    int slot;
    int next;
    int res_i;
    int res_q;
    int res_i_other;
    int res_q_other;
    logic [31:0] ignored;
    slot = cycle % HISTORY;
    next = (cycle + 1) % HISTORY;
    res_i = chain_i[slot];
    res_q = chain_q[slot];
    if (tv_state[slot] == 0) begin
      chain_known[next] = 1'b1;
      chain_i[next] = 0;
      chain_q[next] = 0;
    end else if (!chain_known[slot]) begin
      chain_known[next] = 1'b0;
    end else if (tv_state[slot] == 1) begin
      cycle_lane(cycle, 0, 1, res_i, res_q, ignored);
      chain_known[next] = 1'b1;
      chain_i[next] = res_i;
      chain_q[next] = res_q;
    end else begin
      res_i_other = 0;
      res_q_other = 0;
      cycle_lane(cycle, 0, 1, res_i, res_q, ignored);
      chain_known[next] = (res_i == 0) && (res_q == 0);
      chain_i[next] = 0;
      chain_q[next] = 0;
    end
  endtask

  // Move the transmit-valid switch window and repair beats already driven
  task automatic set_tv_window(input int target, input int low, input int high);
    int first;
    tv_old = tv_mode_of(low);
    if (tv_old == 2) tv_old = 1 - target;
    tv_target = target;
    tv_low = low;
    tv_high = high;
    first = (low < driven) ? low : driven;
    for (int cycle = first; cycle <= driven; cycle++) begin
      tv_state[cycle % HISTORY] = tv_mode_of(cycle);
      tv_goal[cycle % HISTORY] = target;
    end
    for (int cycle = first; cycle <= driven; cycle++) begin
      chain_step(cycle);
    end
  endtask

  task automatic set_tv_known(input int value, input int from);
    set_tv_window(value, from, from);
  endtask

  // Beat driver

  function automatic logic [11:0] twelve(input int value);
    return value[11:0];
  endfunction

  function automatic logic [47:0] make_beat(input int i0, input int q0, input int i1, input int q1);
    return {twelve(q1), twelve(i1), twelve(q0), twelve(i0)};
  endfunction

  function automatic int small_value();
    return random_range(-409, 409);
  endfunction

  // With the steep table a sample of two quiet values stays under 1,024 cells and one of two loud values
  // exceeds it, whatever the residues
  function automatic int quiet_value();
    return random_range(-240, 240);
  endfunction

  function automatic int loud_value();
    return (random_next() & 1) ? random_range(320, 409) : -random_range(320, 409);
  endfunction

  // Quantize one sample from the given residues and return its total before saturation
  task automatic sample_total(input int x_i, input int x_q, inout int res_i, inout int res_q, output int total);
    int v_i;
    int v_q;
    bit ok;
    predistort(x_i, x_q, v_i, v_q, ok);
    sample_values_total(v_i, v_q, res_i, res_q, total);
  endtask

  task automatic sample_values_total(input int v_i, input int v_q, inout int res_i, inout int res_q,
                                     output int total);
    int u;
    int n_i;
    int n_q;
    u = 3 * v_i + res_i;
    n_i = u >>> 5;
    res_i = u & 31;
    u = 3 * v_q + res_q;
    n_q = u >>> 5;
    res_q = u & 31;
    total = ((n_i < 0) ? -n_i : n_i) + ((n_q < 0) ? -n_q : n_q);
  endtask

  // Find a sample with exactly the given total from the given residues, searching the Q magnitude for
  // each I value in turn. Some totals can't be reached with some pairs of signs, so every pair is tried.
  // The residues are advanced past the sample found.
  task automatic find_total(input int target, inout int res_i, inout int res_q, output int x_i, output int x_q,
                            output bit found);
    int start;
    int signs;
    int sign_i;
    int sign_q;
    int low;
    int high;
    int middle;
    int total;
    int ri;
    int rq;
    start = random_range(0, 409);
    signs = random_range(0, 3);
    for (int pair = 0; pair < 4; pair++) begin
      sign_i = (((signs + pair) & 1) != 0) ? -1 : 1;
      sign_q = (((signs + pair) & 2) != 0) ? -1 : 1;
      for (int step = 0; step < 410; step++) begin
        x_i = sign_i * ((start + step) % 410);
        low = 0;
        high = 409;
        while (low < high) begin
          middle = (low + high) / 2;
          ri = res_i;
          rq = res_q;
          sample_total(x_i, sign_q * middle, ri, rq, total);
          if (total >= target) high = middle;
          else low = middle + 1;
        end
        x_q = sign_q * low;
        ri = res_i;
        rq = res_q;
        sample_total(x_i, x_q, ri, rq, total);
        if (total == target) begin
          res_i = ri;
          res_q = rq;
          found = 1'b1;
          return;
        end
      end
    end
    found = 1'b0;
    x_i = 0;
    x_q = 0;
  endtask

  // With the steep table a total of 1,025 cells can't be reached while both residues lie between 8 and 25,
  // and quiet samples move a residue by a few steps only. The samples ahead of such a total therefore
  // steer the residues out of that band with at most one wide axis per sample, which stays under 1,024 cells.
  function automatic int steer_value(input bit wide);
    return wide ? random_range(-409, 409) : random_range(-60, 60);
  endfunction

  task automatic steer_residues(input int samples, inout int res_i, inout int res_q, output int x_i [2],
                                output int x_q [2]);
    int best;
    int score;
    int ri;
    int rq;
    int total;
    int wide;
    int pick_i [2];
    int pick_q [2];
    best = -1;
    x_i = '{0, 0};
    x_q = '{0, 0};
    for (int attempt = 0; attempt < 200 && best < 2; attempt++) begin
      ri = res_i;
      rq = res_q;
      pick_i = '{0, 0};
      pick_q = '{0, 0};
      for (int sample = 0; sample < samples; sample++) begin
        wide = random_range(0, 2);
        pick_i[sample] = steer_value(wide == 0);
        pick_q[sample] = steer_value(wide == 1);
        sample_total(pick_i[sample], pick_q[sample], ri, rq, total);
      end
      score = ((ri < 8 || ri > 25) ? 1 : 0) + ((rq < 8 || rq > 25) ? 1 : 0);
      if (score > best) begin
        best = score;
        x_i = pick_i;
        x_q = pick_q;
      end
    end
    for (int sample = 0; sample < samples; sample++) sample_total(x_i[sample], x_q[sample], res_i, res_q, total);
  endtask

  // Make a placed beat from the residues that enter it
  task automatic forced_beat(input int kind, output logic [47:0] data);
    int res_i;
    int res_q;
    int x_i [2];
    int x_q [2];
    bit found;
    int slot;
    slot = driven % HISTORY;
    res_i = chain_i[slot];
    res_q = chain_q[slot];
    found = 1'b1;
    if ((kind == FORCE_FULL || kind == FORCE_OVER_FIRST || kind == FORCE_OVER_SECOND)
        && (!chain_known[slot] || tv_mode_of(driven) != 1)) begin
      fail($sformatf("bench: beat %0d needs known residues and transmit-valid for an exact total", driven));
    end
    case (kind)
      FORCE_BOTH: begin
        for (int sample = 0; sample < 2; sample++) begin
          x_i[sample] = loud_value();
          x_q[sample] = loud_value();
        end
      end
      FORCE_FIRST, FORCE_SECOND: begin
        for (int sample = 0; sample < 2; sample++) begin
          x_i[sample] = ((kind == FORCE_FIRST) == (sample == 0)) ? loud_value() : quiet_value();
          x_q[sample] = ((kind == FORCE_FIRST) == (sample == 0)) ? loud_value() : quiet_value();
        end
      end
      FORCE_FULL: begin
        for (int sample = 0; sample < 2 && found; sample++) find_total(1024, res_i, res_q, x_i[sample], x_q[sample], found);
      end
      FORCE_OVER_FIRST: begin
        find_total(1025, res_i, res_q, x_i[0], x_q[0], found);
        x_i[1] = quiet_value();
        x_q[1] = quiet_value();
      end
      default: begin
        steer_residues(1, res_i, res_q, x_i, x_q);
        find_total(1025, res_i, res_q, x_i[1], x_q[1], found);
      end
    endcase
    if (!found) fail($sformatf("bench: beat %0d: no sample reaches the placed total", driven));
    data = make_beat(x_i[0], x_q[0], x_i[1], x_q[1]);
  endtask

  // Steer the residues ahead of a total of 1,025 cells
  task automatic steering_beat(output logic [47:0] data);
    int res_i;
    int res_q;
    int x_i [2];
    int x_q [2];
    res_i = chain_i[driven % HISTORY];
    res_q = chain_q[driven % HISTORY];
    if (!chain_known[driven % HISTORY] || tv_mode_of(driven) != 1) begin
      fail($sformatf("bench: beat %0d needs known residues and transmit-valid ahead of an exact total", driven));
    end
    steer_residues(2, res_i, res_q, x_i, x_q);
    data = make_beat(x_i[0], x_q[0], x_i[1], x_q[1]);
  endtask

  task automatic next_beat(output logic [47:0] data, output bit valid);
    int i0;
    int i1;
    int code;
    valid = 1'b1;
    data = '0;
    if (idle_hold > 0) begin
      idle_hold--;
      valid = 1'b0;
      data = {random_next(), random_next()};
      return;
    end
    if (forced_kind.exists(driven)) begin
      forced_beat(forced_kind[driven], data);
      forced_kind.delete(driven);
      return;
    end
    if ((forced_kind.exists(driven + 1) && forced_kind[driven + 1] >= FORCE_OVER_FIRST)
        || (forced_kind.exists(driven + 2) && forced_kind[driven + 2] == FORCE_OVER_FIRST)) begin
      steering_beat(data);
      return;
    end
    if (source_index == 0) source_start = driven;
    case (source)
      SOURCE_IDLE: begin
        valid = 1'b0;
        data = {random_next(), random_next()};
      end
      SOURCE_SMALL: begin
        data = make_beat(small_value(), small_value(), small_value(), small_value());
        if (random_range(0, 49) == 0) begin
          valid = 1'b0;
        end
      end
      SOURCE_WIDE: begin
        data = {random_next(), random_next()};
        if (random_range(0, 49) == 0) begin
          valid = 1'b0;
        end
      end
      SOURCE_FILE: begin
        if (source_index < stream_length) begin
          valid = case_stream[source_index][48];
          data = case_stream[source_index][47:0];
          if (source_index == 0) stream_start = driven;
        end else begin
          valid = 1'b0;
        end
        source_index++;
      end
      SOURCE_RAMP_I: begin
        code = -2048 + 2 * source_index;
        if (code < 2048) begin
          data = make_beat(code, 0, code + 1, 0);
        end
        source_index++;
      end
      SOURCE_RAMP_Q: begin
        code = -2048 + 2 * source_index;
        if (code < 2048) begin
          data = make_beat(0, code, 0, code + 1);
        end
        source_index++;
      end
      SOURCE_CORNERS: begin
        case ((source_index / 16) % 12)
          0: data = make_beat(2047, 2047, 2047, 2047);
          1: data = make_beat(-2048, 2047, -2048, 2047);
          2: data = make_beat(2047, -2048, 2047, -2048);
          3: data = make_beat(-2048, -2048, -2048, -2048);
          4: data = make_beat(2047, 0, -2048, 0);
          5: data = make_beat(0, 2047, 0, -2048);
          6: data = make_beat(2047, 1100, 1100, 2047);
          7: data = make_beat(-2048, 1101, 1101, -2048);
          8: data = make_beat(2047, random_range(-2048, 2047), random_range(-2048, 2047), 2047);
          9: data = make_beat(-2048, random_range(-2048, 2047), random_range(-2048, 2047), -2048);
          10: data = make_beat(random_range(1500, 2047), random_range(1500, 2047),
                               random_range(-2048, -1500), random_range(-2048, -1500));
          default: data = make_beat(random_range(-2048, 2047), random_range(-2048, 2047),
                                    random_range(-2048, 2047), random_range(-2048, 2047));
        endcase
        source_index++;
      end
      SOURCE_QUIET: begin
        data = make_beat(quiet_value(), quiet_value(), quiet_value(), quiet_value());
        if (random_range(0, 49) == 0) begin
          valid = 1'b0;
        end
      end
      SOURCE_CLIP: begin
        if (driven <= clip_until_beat) data = make_beat(loud_value(), loud_value(), loud_value(), loud_value());
        else data = make_beat(quiet_value(), quiet_value(), quiet_value(), quiet_value());
      end
      SOURCE_TOGGLE: begin
        i0 = random_range(200, 409);
        i1 = random_range(200, 409);
        if (random_next() & 1) i0 = -i0;
        if (random_next() & 1) i1 = -i1;
        data = make_beat(i0, small_value(), i1, small_value());
      end
      default: begin
        valid = 1'b0;
      end
    endcase
  endtask

  // Record one beat under its capture index and work out its values
  task automatic record_beat(input logic [47:0] data, input bit valid);
    int slot;
    int v_i;
    int v_q;
    bit ok;
    slot = driven % HISTORY;
    beat_data[slot] = data;
    beat_valid[slot] = valid;
    predistort(valid ? sign12(data[11:0]) : 0, valid ? sign12(data[23:12]) : 0, v_i, v_q, ok);
    value_i0[slot] = v_i;
    value_q0[slot] = v_q;
    beat_table_ok[slot] = ok;
    predistort(valid ? sign12(data[35:24]) : 0, valid ? sign12(data[47:36]) : 0, v_i, v_q, ok);
    value_i1[slot] = v_i;
    value_q1[slot] = v_q;
    beat_table_ok[slot] = beat_table_ok[slot] & ok;
    tv_state[slot] = tv_mode_of(driven);
    tv_goal[slot] = tv_target;
    if (core_reset_from >= 0 && driven >= core_reset_from) begin
      tv_state[slot] = 0;
    end
    if (tv_state[slot] != 0 && !beat_table_ok[slot]) begin
      fail($sformatf("bench: beat %0d may transmit through table nodes that were never loaded", driven));
    end
    latency_record[0][slot] = -1;
    latency_record[1][slot] = -1;
    latency_record[2][slot] = -1;
    latency_record[3][slot] = -1;
    latency_record[4][slot] = -1;
    latency_record[5][slot] = -1;
    latency_record[6][slot] = -1;
    latency_record[7][slot] = -1;
    observed_lanes[slot] = 0;
    observed_i[slot][0] = 0;
    observed_i[slot][1] = 0;
    observed_q[slot][0] = 0;
    observed_q[slot][1] = 0;
    chain_step(driven);
  endtask

  // Core clock
  initial begin
    core_clk = 1'b0;
    #(core_start);
    forever begin
      if (core_hold > 0) begin
        core_hold--;
        #(core_period);
      end else begin
        core_edge_time[core_edges % HISTORY] = now_fs();
        core_edges++;
        core_clk = 1'b1;
        #(core_period / 2);
        core_clk = 1'b0;
        #(core_period - core_period / 2);
      end
    end
  end

  // Delay core_clk into the design by the FIFO crossing's nominal skew, so that a read edge places
  // entries as it does in the layout. Without the delay the skew sits on the read window's lower edge.
  // Latency is still counted from the bench's own edges.
  always @(core_clk) core_clk_design <= #(core_delay) core_clk;

  // Drive each beat half a cycle ahead of its capture edge.
  // The beat work runs in a plain process rather than a suspending one, because the simulator
  // compiles long suspending processes without optimization.
  task automatic drive_beat(input int index);
    logic [47:0] data;
    bit valid;
    driven = index;
    next_beat(data, valid);
    record_beat(data, valid);
    s_axis_tdata = data;
    s_axis_tvalid = valid;
  endtask

  bit beats_started = 1'b0;

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    wait (test_ready);
    drive_beat(0);
    beats_started = 1'b1;
  end

  always @(negedge core_clk) begin
    if (beats_started && core_edges > 0) drive_beat(core_edges);
  end

  function automatic int core_index_at(input longint when);
    int index;
    index = core_edges;
    while (index > 0 && core_edge_time[(index - 1) % HISTORY] >= when) begin
      index--;
    end
    return index;
  endfunction

  function automatic longint now_fs();
    return longint'($time);
  endfunction

  // Segment clocks

  for (genvar lane = 0; lane < 8; lane++) begin : segment
    initial begin
      longint period;
      longint stretch;
      seg_clk[lane] = 1'b0;
      wait (test_ready);
      #(seg_stretch[lane]);
      seg_stretch[lane] = 0;
      forever begin
        if (seg_stop[lane] || seg_skip[lane] > 0) begin
          if (seg_skip[lane] > 0) seg_skip[lane]--;
          #(core_period);
        end else begin
          period = seg_period[lane] + seg_drift[lane];
          seg_drift_total[lane] += seg_drift[lane];

          // Relax the checker for eight edges after drift in each direction. Both directions then hold for a
          // while after a reversal, when the words seen were decided on samples taken before it.
          if (seg_drift[lane] > 0) late_until[lane] = seg_edges[lane] + 8;
          if (seg_drift[lane] < 0) early_until[lane] = seg_edges[lane] + 8;
          seg_rise_time[lane] = now_fs();
          seg_edges[lane]++;
          seg_clk[lane] = 1'b1;
          #(period / 2);
          seg_clk[lane] = 1'b0;

          // Take the stretch before waiting, so that one set during the low half is kept for the next cycle
          stretch = seg_stretch[lane];
          seg_stretch[lane] = 0;
          #(period - period / 2 + stretch);
        end
      end
    end
  end

  // Check each lane's cell word at its falling segment clock edge
  logic [7:0] seg_clk_before = '0;

  always @(seg_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (seg_clk_before[lane] && !seg_clk[lane]) begin
        check_lane(lane, cell_words[lane]);
        if (skip_armed[lane]) skip_at_entry_zero(lane);
        if (overrun_watch[lane]) check_overrun_word(lane, cell_words[lane]);
        if (quiet_watch) check_quiet_word(lane, cell_words[lane]);
      end
    end
    seg_clk_before = seg_clk;
  end

  // Ring and scan clocks
  longint ring_start = 64'd3_000_000;
  longint ring_stretch = 0;

  initial begin
    ring_clk = 1'b0;
    wait (test_ready);
    #(ring_start);
    forever begin
      ring_edge_time[ring_edges % RING_HISTORY] = now_fs();
      ring_edges++;
      clip_ring_edge();
      done_ring_edge();
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      ring_negedge();
      #(RING_PERIOD / 2 + ring_stretch);
      ring_stretch = 0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clk = ~scan_clk;
    end
  end

  // Ring agent: drive the next byte and compare what returns nine edges after entry
  task automatic ring_negedge();
    int slot;
    int returned;
    logic [8:0] sent;
    logic [7:0] expected;
    int frame;
    int position;
    slot = ring_edges % RING_HISTORY;
    if (ring_head != ring_tail) begin
      ring_in_valid = ring_queue[ring_head % 16384][8];
      ring_in_data = ring_queue[ring_head % 16384][7:0];
      ring_sent[slot] = ring_queue[ring_head % 16384];
      ring_sent_frame[slot] = ring_queue_frame[ring_head % 16384];
      ring_sent_position[slot] = ring_queue_position[ring_head % 16384];
      if (ring_sent_position[slot] == 1 && ring_sent_frame[slot] >= 0) begin
        frame_byte1_edge[ring_sent_frame[slot]] = ring_edges;
      end
      if (ring_sent_position[slot] == 5 && ring_sent_frame[slot] >= 0) begin
        frame_entry_edge[ring_sent_frame[slot]] = ring_edges;
        frame_entered(ring_sent_frame[slot]);
      end
      ring_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      ring_sent[slot] = 9'h000;
      ring_sent_frame[slot] = -1;
      ring_sent_position[slot] = -1;
    end
    ring_sent_live[slot] = (ring_edges >= ring_blind_until);

    // Compare the returning byte
    returned = ring_edges - 1 - 9;
    if (returned < 0 || ring_edges - 1 < ring_blind_until) return;
    slot = returned % RING_HISTORY;
    if (!ring_sent_live[slot]) return;
    sent = ring_sent[slot];
    frame = ring_sent_frame[slot];
    position = ring_sent_position[slot];
    if (ring_out_valid !== sent[8]) begin
      ring_error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, sent[8]));
      return;
    end
    if (!sent[8]) return;
    expected = sent[7:0];
    if (position == 0 && sent[3:0] >= 1 && sent[3:0] <= 8) begin
      expected[3:0] = 4'd9;
    end
    if (frame >= 0 && frame_complete[frame] && position >= 2 && frame_is_read(frame)) begin
      frame_result[frame][8 * (position - 2) +: 8] = ring_out_data;
      if (position == 5) frame_returned[frame] = 1'b1;
      if (^ring_out_data === 1'bx) ring_error("ring_out_data unknown in a read");
    end else if (frame >= 0 && !frame_complete[frame] && position >= 2) begin
      if (position == 5) frame_returned[frame] = 1'b1;
    end else begin
      if (ring_out_data !== expected) begin
        ring_error($sformatf("ring_out_data 0x%0h at frame byte %0d, expected 0x%0h", ring_out_data,
                             position, expected));
      end
      if (frame >= 0 && position == 5) frame_returned[frame] = 1'b1;
    end
  endtask

  task automatic ring_error(input string message);
    ring_monitor_errors++;
    fail({"ring: ", message});
  endtask

  function automatic bit frame_is_read(input int frame);
    int header;
    header = frame_header[frame];
    return (header[7:6] == 2'b00) && (header[5:4] == 2'b00) && (header[3:0] <= 8);
  endfunction

  // Frame effects that act as byte 5 enters the top
  task automatic frame_entered(input int frame);
    int header;
    int low;
    int in_flight;
    header = frame_header[frame];
    if (!frame_complete[frame] || header[7:6] != 2'b00) return;
    if (header[7:0] == 8'h10 && frame_address[frame] == 1 && frame_data[frame][11]) begin
      clip_clears[clip_clear_count % CLIP_CLEARS] = ring_edges;
      clip_clear_count++;
    end
    if (header[7:0] == 8'h10 && frame_address[frame] == 1 && frame_data[frame][12]) begin
      done_clears[done_clear_count % DONE_CLEARS] = ring_edges;
      done_clear_count++;
    end
    if (header[3:0] == 0 && header[5:4] == 2'b10) begin
      in_flight = done_in_flight(ring_edges);
      if (tx_master) begin
        expect_write_dropped = 1'b1;
      end else if (!core_rst_n || core_reset_view > 0) begin
        expect_table_lost = 1'b1;
        table_valid[frame_address[frame] & 255] = 1'b0;
      end else if (in_flight == 1) begin
        // Dropped as TABLE_OVERRUN
      end else begin
        table_nodes[frame_address[frame] & 255] = frame_data[frame][27:0];
        table_valid[frame_address[frame] & 255] = !table_doubt && in_flight == 0;
        done_write(ring_edges, table_doubt || in_flight != 0);
      end
    end
    if (header[3:0] == 0 && header[5:4] == 2'b01 && frame_address[frame] == 0) begin
      if (!frame_data[frame][0]) clear_entry_edge = ring_edges;
      if (!frame_data[frame][0] && tx_master) begin
        tx_master = 1'b0;
        low = core_index_at(now_fs());
        set_tv_window(0, low, low + 36);
      end
      if (frame_data[frame][0] && !tx_master) begin
        fork
          enable_returns(frame);
        join_none
      end
    end
  endtask

  task automatic enable_returns(input int frame);
    int low;
    int edge_target;
    edge_target = frame_entry_edge[frame] + 9;
    while (ring_edges <= edge_target) @(posedge ring_clk);
    if (ring_edges - 1 < ring_blind_until) return;

    // Drop the set when a clear entered behind it, up to the edge of its return
    if (clear_entry_edge > frame_entry_edge[frame]) return;
    tx_master = 1'b1;
    low = core_index_at(ring_edge_time[edge_target % RING_HISTORY]);
    set_tv_window(1, low, low + 36);
  endtask

  task automatic ring_push(input logic [8:0] value, input int frame, input int position);
    ring_queue[ring_tail % 16384] = value;
    ring_queue_frame[ring_tail % 16384] = frame;
    ring_queue_position[ring_tail % 16384] = position;
    ring_tail++;
  endtask

  task automatic ring_gap(input int cycles);
    for (int index = 0; index < cycles; index++) ring_push(9'h000, -1, -1);
  endtask

  task automatic send_frame(input int header, input int address, input logic [31:0] data,
                            input int length, output int frame);
    frame = frames % FRAMES;
    frames++;
    frame_header[frame] = header;
    frame_address[frame] = address;
    frame_data[frame] = data;
    frame_complete[frame] = (length == 6);
    frame_returned[frame] = 1'b0;
    frame_result[frame] = '0;
    frame_entry_edge[frame] = -1;
    frame_byte1_edge[frame] = -1;
    ring_push({1'b1, header[7:0]}, frame, 0);
    if (length > 1) ring_push({1'b1, address[7:0]}, frame, 1);
    for (int index = 0; index < 4; index++) begin
      if (length > 2 + index) ring_push({1'b1, data[8 * index +: 8]}, frame, 2 + index);
    end
  endtask

  task automatic ring_drain();
    while (ring_head != ring_tail) @(posedge ring_clk);
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic wait_frame(input int frame);
    int limit;
    limit = 0;
    while (!frame_returned[frame] && limit < 4000) begin
      @(posedge ring_clk);
      limit++;
    end
    if (!frame_returned[frame]) fail($sformatf("ring frame %0d never returned", frame));
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    int frame;
    send_frame(16 + node, address, data, 6, frame);
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] data);
    int frame;
    send_frame(node, address, 32'h0BAD_CAFE, 6, frame);
    wait_frame(frame);
    data = frame_result[frame];
    last_read_frame = frame;
  endtask

  task automatic table_write(input int index, input logic [27:0] node);
    int frame;
    send_frame(8'h20, index, {4'hA, node}, 6, frame);
  endtask

  // Clip report

  // Classify a beat by its totals before saturation: 0 not clipped, 1 clipped, 2 possibly clipped.
  // Where the residues are not known the bounds over every residue decide.
  task automatic clip_class(input int beat, output int kind);
    int slot;
    int mode;
    int ri;
    int rq;
    int u;
    int n_i;
    int n_q;
    int v [2][2];
    int lowest [2];
    int highest [2];
    int low_part;
    int high_part;
    bit certain;
    bit possible;
    slot = beat % HISTORY;
    mode = tv_state[slot];
    kind = 0;
    if (mode == 0) return;
    if (!beat_table_ok[slot]) begin
      kind = 2;
      return;
    end
    v[0][0] = value_i0[slot];
    v[0][1] = value_q0[slot];
    v[1][0] = value_i1[slot];
    v[1][1] = value_q1[slot];
    certain = 1'b0;
    possible = 1'b0;
    if (chain_known[slot]) begin
      ri = chain_i[slot];
      rq = chain_q[slot];
      for (int sample = 0; sample < 2; sample++) begin
        u = 3 * v[sample][0] + ri;
        n_i = u >>> 5;
        ri = u & 31;
        u = 3 * v[sample][1] + rq;
        n_q = u >>> 5;
        rq = u & 31;
        if (((n_i < 0) ? -n_i : n_i) + ((n_q < 0) ? -n_q : n_q) > 1024) possible = 1'b1;
      end
      certain = possible;
    end else begin
      for (int sample = 0; sample < 2; sample++) begin
        for (int axis = 0; axis < 2; axis++) begin
          low_part = (3 * v[sample][axis]) >>> 5;
          high_part = (3 * v[sample][axis] + 31) >>> 5;
          low_part = (low_part < 0) ? -low_part : low_part;
          high_part = (high_part < 0) ? -high_part : high_part;
          lowest[axis] = (low_part < high_part) ? low_part : high_part;
          highest[axis] = (low_part > high_part) ? low_part : high_part;
        end
        if (lowest[0] + lowest[1] > 1024) certain = 1'b1;
        if (highest[0] + highest[1] > 1024) possible = 1'b1;
      end
    end
    if (certain && mode == 1) kind = 1;
    else if (possible) kind = 2;
  endtask

  // Record the beats whose E8 edge lies before this ring edge, each with the first ring edge after its E8
  task automatic clip_ring_edge();
    int edge_index;
    int kind;
    int low;
    int high;
    int slot;
    longint now;
    longint e8;
    edge_index = ring_edges - 1;
    now = now_fs();
    while (clip_next_beat + 8 < core_edges) begin
      e8 = core_edge_time[(clip_next_beat + 8) % HISTORY] + core_delay;
      if (e8 + CLIP_GUARD >= now) break;
      kind = 0;
      if (clip_known && !clip_ring_held && e8 >= clip_ring_release) clip_class(clip_next_beat, kind);

      // A core reset discards the beats that reach E8 after it acts, within four core cycles of the assertion
      if (kind != 0 && core_reset_asserted >= 0 && e8 > core_reset_asserted
          && (core_reset_released < 0 || core_edge_time[clip_next_beat % HISTORY] + core_delay < core_reset_released)) begin
        kind = (e8 <= core_reset_asserted + 4 * core_period) ? 2 : 0;
      end

      // The core end of the link leaves a ring reset a few core cycles after the ring end
      if (kind == 1 && e8 < clip_ring_release + 8 * core_period) kind = 2;
      if (kind != 0) begin
        high = edge_index;
        while (high > edge_index - 200 && high > 0 && ring_edge_time[(high - 1) % RING_HISTORY] > e8 + CLIP_GUARD) high--;
        low = high;
        while (low > edge_index - 200 && low > 0 && ring_edge_time[(low - 1) % RING_HISTORY] > e8 - CLIP_GUARD) low--;
        slot = clip_records % CLIP_RECORDS;
        clip_record_kind[slot] = kind;
        clip_record_low[slot] = low;
        clip_record_high[slot] = high;
        clip_record_busy[slot] = (high - clip_last_low <= CLIP_QUIET_EDGES);
        clip_last_low = low;
        clip_records++;
      end
      clip_next_beat++;
    end
  endtask

  task automatic clip_ring_hold();
    clip_ring_held = 1'b1;
    clip_epoch_first = clip_records;
    clip_clear_first = clip_clear_count;
    clip_seen_edge = -1;
    clip_last_low = -1000;
  endtask

  task automatic clip_ring_free();
    clip_ring_held = 1'b0;
    clip_ring_release = now_fs();
    clip_known = 1'b1;
  endtask

  // Expected CLIPPED of a read whose byte 1 passed the top at read_edge: 0, 1, or 2 where either is allowed.
  // A beat's own request is seen at the third ring edge after its E8 at the earliest. The bit is set by the
  // fifth edge, through its own request or an earlier one. After a clear, a beat whose own request waited
  // for an earlier acknowledge sets it by the ninth edge, and a beat whose E8 came before the clear edge
  // shows only if its request is seen at or after that edge. A beat counts as quiet, with its own request
  // sent at once, when no other beat clipped in the sixteen ring edges before it.
  task automatic clip_expect(input int read_edge, output int expected);
    int clear_edge;
    int slot;
    int low;
    int high;
    int see_edge;
    bit cleared;
    bit must;
    bit may;
    expected = 2;
    if (!clip_known || read_edge < 0) return;
    cleared = 1'b0;
    clear_edge = 0;
    for (int index = clip_clear_count - 1; index >= clip_clear_first && index >= clip_clear_count - CLIP_CLEARS;
         index--) begin
      if (clip_clears[index % CLIP_CLEARS] < read_edge) begin
        clear_edge = clip_clears[index % CLIP_CLEARS];
        cleared = 1'b1;
        break;
      end
    end

    // A set seen by an earlier read stays until the next clear
    must = clip_seen_edge >= 0 && clip_seen_edge < read_edge && (!cleared || clip_seen_edge > clear_edge);
    may = must;
    for (int index = clip_records - 1; index >= clip_epoch_first && index >= clip_records - CLIP_RECORDS && !must;
         index--) begin
      slot = index % CLIP_RECORDS;
      low = clip_record_low[slot];
      high = clip_record_high[slot];
      if (cleared && high + 8 < clear_edge) break;
      if (read_edge < low + 3) continue;
      if (!cleared || clear_edge <= high + (clip_record_busy[slot] ? 8 : 4)) may = 1'b1;
      if (clip_record_kind[slot] == 1 && (!cleared || clear_edge <= low + 2)) begin
        see_edge = (cleared && clip_record_busy[slot] && clear_edge >= low - CLIP_QUIET_EDGES) ? high + 9 : high + 5;
        if (read_edge >= see_edge) must = 1'b1;
      end
    end
    expected = must ? 1 : (may ? 2 : 0);
  endtask

  // Check CLIPPED of a returned STATUS read against the prediction
  task automatic check_clipped(input string where, input int frame, input logic [31:0] value);
    int expected;
    int read_edge;
    read_edge = frame_byte1_edge[frame];
    clip_expect(read_edge, expected);
    if (expected == 1 && value[11] !== 1'b1) begin
      fail($sformatf("%s: CLIPPED clear at ring edge %0d, expected set", where, read_edge));
    end else if (expected == 0 && value[11] !== 1'b0) begin
      fail($sformatf("%s: CLIPPED set at ring edge %0d, expected clear", where, read_edge));
    end else if (expected == 2 && value[11]) begin
      clip_either_set++;
    end else if (expected == 2) begin
      clip_either_clear++;
    end else begin
      clip_strict_reads++;
    end
    if (value[11] === 1'b1 && expected != 0 && clip_known && read_edge > clip_seen_edge) clip_seen_edge = read_edge;
  endtask

  // Table completion

  // The core applies a table write only while it is clocked, out of reset and with its enable copy clear
  function automatic bit core_idle();
    return core_hold == 0 && core_rst_n && core_reset_view == 0 && tv_mode_of(core_edges) == 0
           && tv_mode_of(core_edges - 4) == 0;
  endfunction

  // An accepted table write raises TABLE_BUSY at its byte 5 edge and completes at one of the next three edges
  // while the core is idle, else once it is
  task automatic done_write(input int edge_index, input bit doubt);
    int slot;
    slot = done_records % DONE_RECORDS;
    done_record_low[slot] = edge_index + 1;
    done_record_high[slot] = core_idle() ? edge_index + 3 : DONE_OPEN;
    done_record_sure[slot] = !doubt;
    done_record_held[slot] = core_hold > 0;
    done_record_dead[slot] = 1'b0;
    done_records++;
  endtask

  // Whether a table write is in flight at this edge: 0 no, 1 surely, 2 perhaps
  function automatic int done_in_flight(input int edge_index);
    int slot;
    int result;
    result = 0;
    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
      slot = index % DONE_RECORDS;
      if (done_record_dead[slot] || done_record_high[slot] < edge_index) continue;
      if (done_record_sure[slot] && done_record_low[slot] >= edge_index) return 1;
      result = 2;
    end
    return result;
  endfunction

  // Bound the writes that wait for the core, at each ring edge. While the clocks have been held since the write
  // arrived it cannot complete before the next edge.
  task automatic done_ring_edge();
    int edge_index;
    int slot;
    bit idle;
    edge_index = ring_edges - 1;
    idle = core_idle();
    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
      slot = index % DONE_RECORDS;
      if (done_record_high[slot] != DONE_OPEN) continue;
      if (core_hold > 0 && done_record_held[slot]) done_record_low[slot] = edge_index + 1;
      else done_record_held[slot] = 1'b0;
      if (idle) done_record_high[slot] = edge_index + 3;
    end
  endtask

  // A core reset ends a write still in flight as lost. One held by stopped clocks surely had not completed;
  // any other may have completed before the ring side saw the reset.
  task automatic done_core_reset();
    int edge_index;
    int slot;
    edge_index = ring_edges - 1;
    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECENT; index--) begin
      slot = index % DONE_RECORDS;
      if (done_record_dead[slot] || done_record_high[slot] <= edge_index) continue;
      if (done_record_held[slot] && core_hold > 0) begin
        done_record_dead[slot] = 1'b1;
      end else begin
        done_record_sure[slot] = 1'b0;
        if (done_record_high[slot] > edge_index + 4) done_record_high[slot] = edge_index + 4;
      end
    end
  endtask

  task automatic done_ring_reset();
    done_epoch_first = done_records;
    done_clear_first = done_clear_count;
  endtask

  // Latest clear of TABLE_DONE at or before an edge
  task automatic done_last_clear(input int edge_index, output bit cleared, output int clear_edge);
    cleared = 1'b0;
    clear_edge = 0;
    for (int index = done_clear_count - 1; index >= done_clear_first && index >= done_clear_count - DONE_CLEARS;
         index--) begin
      if (done_clears[index % DONE_CLEARS] <= edge_index) begin
        clear_edge = done_clears[index % DONE_CLEARS];
        cleared = 1'b1;
        return;
      end
    end
  endtask

  // Expected TABLE_DONE of a read whose byte 1 passed the top at read_edge: 0, 1, or 2 where either is allowed.
  // The read sees the flags after the edge before. A write completing at edge C sets the bit, and a clear at edge
  // K takes it away only when C < K, since a completion at the clearing edge wins.
  task automatic done_expect(input int read_edge, output int expected);
    int seen_edge;
    int clear_edge;
    int slot;
    bit cleared;
    bit may;
    expected = 2;
    if (read_edge < 0) return;
    seen_edge = read_edge - 1;
    done_last_clear(seen_edge, cleared, clear_edge);
    may = 1'b0;
    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECORDS;
         index--) begin
      slot = index % DONE_RECORDS;
      if (done_record_dead[slot] || done_record_low[slot] > seen_edge) continue;
      if (cleared && done_record_high[slot] < clear_edge) continue;
      if (done_record_sure[slot] && done_record_high[slot] <= seen_edge
          && (!cleared || done_record_low[slot] >= clear_edge)) begin
        expected = 1;
        return;
      end
      may = 1'b1;
    end
    expected = may ? 2 : 0;
  endtask

  // Take what a read allowed either value saw: a set holds until the next clear, and a clear ends every write
  // that had to be complete by then
  task automatic done_learn(input int read_edge, input bit set);
    int seen_edge;
    int clear_edge;
    int slot;
    bit cleared;
    seen_edge = read_edge - 1;
    if (set) begin
      slot = done_records % DONE_RECORDS;
      done_record_low[slot] = seen_edge;
      done_record_high[slot] = seen_edge;
      done_record_sure[slot] = 1'b1;
      done_record_held[slot] = 1'b0;
      done_record_dead[slot] = 1'b0;
      done_records++;
      return;
    end
    done_last_clear(seen_edge, cleared, clear_edge);
    for (int index = done_records - 1; index >= done_epoch_first && index >= done_records - DONE_RECORDS;
         index--) begin
      slot = index % DONE_RECORDS;
      if (done_record_dead[slot] || done_record_low[slot] > seen_edge) continue;
      if (done_record_high[slot] <= seen_edge) done_record_dead[slot] = 1'b1;
      else if (!cleared || clear_edge <= done_record_low[slot]) done_record_low[slot] = seen_edge + 1;
    end
  endtask

  // Check TABLE_DONE of a returned STATUS read against the prediction
  task automatic check_done(input string where, input int frame, input logic [31:0] value);
    int expected;
    int read_edge;
    read_edge = frame_byte1_edge[frame];
    done_expect(read_edge, expected);
    if (expected == 1 && value[12] !== 1'b1) begin
      fail($sformatf("%s: TABLE_DONE clear at ring edge %0d, expected set", where, read_edge));
    end else if (expected == 0 && value[12] !== 1'b0) begin
      fail($sformatf("%s: TABLE_DONE set at ring edge %0d, expected clear", where, read_edge));
    end else if (expected == 2) begin
      if (value[12]) done_either_set++;
      else done_either_clear++;
      if (read_edge >= 0 && ^value[12] !== 1'bx) done_learn(read_edge, value[12]);
    end else begin
      done_strict_reads++;
    end
  endtask

  // Check a returned top STATUS read: every bit but CLIPPED and TABLE_DONE against the expected word, and those
  // two against their predictions
  task automatic check_status_frame(input string where, input int frame, input logic [31:0] expected);
    logic [31:0] value;
    wait_frame(frame);
    value = frame_result[frame];
    check_value({where, ": top STATUS other than CLIPPED and TABLE_DONE"}, value & ~32'h1800, expected);
    check_clipped(where, frame, value);
    check_done(where, frame, value);
  endtask

  // Register helpers

  task automatic write_mask(input int lane, input logic [127:0] mask);
    for (int index = 0; index < 4; index++) begin
      ring_write(lane + 1, index, mask[32 * index +: 32]);
    end
    if (!enable_queued) mask_registers[lane] = mask;
    if (enable_queued) expect_mask_dropped[lane] = 1'b1;
  endtask

  task automatic set_enable(input bit value);
    ring_write(0, 0, {31'd0, value});
    enable_queued = value;
  endtask

  task automatic load_table(input int first_row, input int last_row);
    for (int i = first_row; i <= last_row; i++) begin
      for (int j = first_row; j <= last_row; j++) begin
        table_write(16 * i + j, load_nodes[16 * i + j]);
      end
    end
    ring_drain();
  endtask

  // Compare every bit but CLIPPED and TABLE_DONE with the expected word, and those two with their predictions
  task automatic check_top_status(input string where, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(0, 1, value);
    check_status_frame(where, last_read_frame, expected);
  endtask

  task automatic check_lane_status(input string where, input int lane, input logic [31:0] expected,
                                   input logic [31:0] care);
    logic [31:0] value;
    ring_read(lane + 1, 4, value);
    if ((value & care) != (expected & care)) begin
      fail($sformatf("%s: lane %0d STATUS 0x%0h, expected 0x%0h under 0x%0h", where, lane, value,
                     expected, care));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_enable_active(input bit value);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(0, 1, status);
      check_done("waiting for TX_ACTIVE", last_read_frame, status);
      tries++;
    end while (status[0] != value && tries < 20);
    if (status[0] != value) fail($sformatf("TX_ACTIVE never became %0d", value));
  endtask

  // Resets

  task automatic reset_begin(input bit core, input bit seg, input bit ring);
    int next;
    note($sformatf("assert%s%s%s", core ? " core_rst_n" : "", seg ? " seg_rst_n" : "", ring ? " ring_rst_n" : ""));
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_state[lane] != LANE_IDLE) begin
        lane_state[lane] = LANE_RESETTING;
        lane_grace[lane] = 8;
      end
    end
    next = core_index_at(now_fs());
    if (core) begin
      core_reset_asserted = now_fs();
      core_reset_released = -1;
      core_reset_from = next;
      set_tv_known(0, next);
      core_rst_n = 1'b0;
      core_reset_view = 1;
      done_core_reset();
    end
    if (seg) seg_rst_n = 1'b0;
    if (ring) begin
      ring_rst_n = 1'b0;
      clip_ring_hold();
      done_ring_reset();
      ring_blind_until = 1 << 30;
      for (int slot = 0; slot < RING_HISTORY; slot++) ring_sent_live[slot] = 1'b0;
      tx_master = 1'b0;
      enable_queued = 1'b0;
      expect_write_dropped = 1'b0;
      expect_table_lost = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        mask_registers[lane] = '0;
        expect_mask_dropped[lane] = 1'b0;
      end
      if (!core) set_tv_window(0, next, next + 40);
      ring_head = ring_tail;
    end
  endtask

  task automatic reset_end(input bit core, input bit seg, input bit ring);
    int release_cycle;
    note($sformatf("release%s%s%s", core ? " core_rst_n" : "", seg ? " seg_rst_n" : "", ring ? " ring_rst_n" : ""));
    if (core) begin
      core_rst_n = 1'b1;
      core_reset_released = now_fs();
    end
    if (seg) seg_rst_n = 1'b1;
    if (ring) begin
      ring_rst_n = 1'b1;
      clip_ring_free();
      ring_blind_until = ring_edges + 1;
    end
    if (core) begin
      fork
        begin
          repeat (4) @(posedge ring_clk);
          if (core_rst_n) core_reset_view = 0;
        end
      join_none
      release_cycle = core_index_at(now_fs());
      core_reset_from = -1;
      set_tv_known(0, release_cycle);
      if (idle_hold < 70) idle_hold = 70;
      if (tx_master) set_tv_window(1, release_cycle + 2, release_cycle + 60);
    end
    if (core_rst_n && seg_rst_n && ring_rst_n) begin
      restart_lanes();
    end
  endtask

  task automatic pulse_reset(input bit core, input bit seg, input bit ring, input longint length);
    reset_begin(core, seg, ring);
    #(length);
    reset_end(core, seg, ring);
  endtask

  task automatic wait_ring_ready();
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD / 4);
  endtask

  // Lane checker

  task automatic restart_lanes();
    int release_cycle;
    int anchor;
    release_cycle = core_index_at(now_fs());
    anchor = release_cycle;
    while (anchor > 0 && anchor > driven - 4000 && !chain_known[anchor % HISTORY]) anchor--;
    if (!chain_known[anchor % HISTORY]) fail("bench: no known residue to restart from");
    mask_wait_until = release_cycle + 220;
    for (int lane = 0; lane < 8; lane++) begin
      if (!seg_stop[lane]) begin
        lane_state[lane] = LANE_RESETTING;
      end
      count[lane] = 0;
      slip_kind[lane] = 0;
      for (int first = release_cycle + 110; first <= release_cycle + 140; first++) begin
        h_next[lane][count[lane]] = first;
        h_pos[lane][count[lane]] = anchor;
        h_res_i[lane][count[lane]] = chain_i[anchor % HISTORY];
        h_res_q[lane][count[lane]] = chain_q[anchor % HISTORY];
        h_switched[lane][count[lane]] = 0;
        h_switch_at[lane][count[lane]] = -1;
        h_ptr0[lane][count[lane]] = 0;
        h_ptr1[lane][count[lane]] = 0;
        h_ptr2[lane][count[lane]] = 0;
        h_steps[lane][count[lane]] = step_mask;
        h_started[lane][count[lane]] = 0;
        h_first[lane][count[lane]] = first;
        h_stalls[lane][count[lane]] = 0;
        h_drops[lane][count[lane]] = 0;
        h_mask_wait[lane][count[lane]] = 1;
        count[lane]++;
      end
      first_read_cycle[lane] = -1;
    end
  endtask

  // Find an equal child through a table of state keys, since comparing every pair dominated the run time
  function automatic bit same_state(input int lane, input int index);
    int key;
    int slot;
    int other;
    key = n_next[index];
    key = key * 33 + n_pos[index];
    key = key * 33 + n_res_i[index];
    key = key * 33 + n_res_q[index];
    key = key * 33 + n_ptr0[index];
    key = key * 33 + n_ptr1[index];
    key = key * 33 + n_ptr2[index];
    key = key * 8 + 4 * n_switched[index] + 2 * n_started[index] + n_mask_wait[index];
    n_key[index] = key;
    slot = (key ^ (key >>> 10) ^ (key >>> 20)) & 1023;
    while (key_slot_stamp[slot] == key_stamp) begin
      other = key_slot_child[slot];
      if (n_key[other] == key && n_next[other] == n_next[index] && n_pos[other] == n_pos[index]
          && n_res_i[other] == n_res_i[index] && n_res_q[other] == n_res_q[index]
          && n_switched[other] == n_switched[index] && n_ptr0[other] == n_ptr0[index]
          && n_ptr1[other] == n_ptr1[index] && n_ptr2[other] == n_ptr2[index]
          && n_started[other] == n_started[index] && n_mask_wait[other] == n_mask_wait[index]) begin
        n_steps[other] |= n_steps[index];
        if (n_stalls[index] + n_drops[index] < n_stalls[other] + n_drops[other]) begin
          n_stalls[other] = n_stalls[index];
          n_drops[other] = n_drops[index];
        end
        return 1'b1;
      end
      slot = (slot + 1) & 1023;
    end
    key_slot_stamp[slot] = key_stamp;
    key_slot_child[slot] = index;
    return 1'b0;
  endfunction

  task automatic clear_children();
    n_count = 0;
    key_stamp++;
  endtask

  // Add a child state unless an equal one is already there
  task automatic add_child(input int lane, input int next, input int pos, input int res_i, input int res_q,
                           input int switched, input int switch_at, input int pointer0,
                           input int pointer1, input int pointer2, input int steps,
                           input int started, input int first, input int stalls, input int drops,
                           input int mask_wait, input int read_entry, input int read_latency);
    if (steps == 0) return;
    if (n_count >= HYPOTHESES) begin
      fail($sformatf("lane %0d: more than %0d open alignments", lane, HYPOTHESES));
      return;
    end
    n_next[n_count] = next;
    n_pos[n_count] = pos;
    n_res_i[n_count] = res_i;
    n_res_q[n_count] = res_q;
    n_switched[n_count] = switched;
    n_switch_at[n_count] = switch_at;
    n_ptr0[n_count] = pointer0;
    n_ptr1[n_count] = pointer1;
    n_ptr2[n_count] = pointer2;
    n_steps[n_count] = steps;
    n_started[n_count] = started;
    n_first[n_count] = first;
    n_stalls[n_count] = stalls;
    n_drops[n_count] = drops;
    n_mask_wait[n_count] = mask_wait;
    n_read_entry[n_count] = read_entry;
    n_read_latency[n_count] = read_latency;
    if (!same_state(lane, n_count)) n_count++;
  endtask

  // Step the residue of one hypothesis through one cycle; returns the number of transmit-valid choices
  task automatic tv_choices(input int cycle, input int switched, output int tv0, output int tv1,
                            output int switched0, output int switched1, output int choices);
    int mode;
    mode = tv_state[cycle % HISTORY];
    if (mode == 0 || mode == 1) begin
      tv0 = mode;
      switched0 = 0;
      choices = 1;
      return;
    end
    if (switched) begin
      tv0 = tv_goal[cycle % HISTORY];
      switched0 = 1;
      choices = 1;
      return;
    end
    tv0 = 1 - tv_goal[cycle % HISTORY];
    switched0 = 0;
    tv1 = tv_goal[cycle % HISTORY];
    switched1 = 1;
    choices = 2;
  endtask

  // Compare a read of entry 'entry' against the word seen; adds the children that match
  task automatic try_read(input int lane, input int h, input int entry, input int res_i, input int res_q,
                          input int switched, input int switch_at, input int stalls, input int drops,
                          input int latency, input logic [767:0] seen, input bit seen_zero);
    int choices;
    int tv [2];
    int sw [2];
    int ri;
    int rq;
    int p0;
    int p1;
    int p2;
    int matched;
    int at;
    int wait_flag;
    logic [31:0] lane_word;
    logic [767:0] expected;
    tv_choices(entry, switched, tv[0], tv[1], sw[0], sw[1], choices);
    for (int choice = 0; choice < choices; choice++) begin
      ri = res_i;
      rq = res_q;
      if (tv[choice] && !beat_table_ok[entry % HISTORY]) continue;
      cycle_lane(entry, lane, tv[choice], ri, rq, lane_word);
      at = (sw[choice] && !switched) ? entry : switch_at;
      p0 = h_ptr0[lane][h];
      p1 = h_ptr1[lane][h];
      p2 = h_ptr2[lane][h];
      matched = 0;
      if (lane_word == 32'd0) begin
        if (seen_zero) matched = h_steps[lane][h];
      end else begin
        for (int index = 0; index < 3; index++) begin
          if (h_steps[lane][h][index]) begin
            expected = build_word(lane_word, p0, p1, p2, step_of(index), mask_registers[lane]);
            if (expected == seen) matched |= 1 << index;
          end
        end
      end
      wait_flag = seen_zero ? h_mask_wait[lane][h] : 0;
      advance_pointers(lane_word, p0, p1, p2);
      add_child(lane, entry + 1, entry + 1, ri, rq, sw[choice], at, p0, p1, p2, matched, 1,
                h_first[lane][h], stalls, drops, wait_flag, entry, latency);

      // Cells stay off until the mask copy has arrived after a restart
      if (seen_zero && h_mask_wait[lane][h] && lane_word != 32'd0) begin
        add_child(lane, entry + 1, entry + 1, ri, rq, sw[choice], at, p0, p1, p2, h_steps[lane][h], 1,
                  h_first[lane][h], stalls, drops, 1, entry, latency);
      end
    end
  endtask

  task automatic check_lane(input int lane, input logic [767:0] seen);
    longint launch;
    int core_index;
    int latency;
    int choices;
    int tv [2];
    int sw [2];
    int ri;
    int rq;
    int s0;
    int s1;
    int s2;
    int s3;
    int at;
    bit seen_zero;
    bit ready;
    int low;
    int high;
    int entry;
    int agree_entry;
    int agree_latency;
    int total_stalls;
    int total_drops;
    logic [31:0] ignored;
    logic [767:0] file_word;
    bit late;
    bit early;
    bit behind;
    int children;
    int jump;
    int kind;
    longint spacing;
    longint slack;
    longint rate;
    longint change;

    if (lane_state[lane] == LANE_IDLE || lane_state[lane] == LANE_LOST) return;
    seen_zero = (seen == '0);
    if (lane_state[lane] == LANE_RESETTING) begin
      if (lane_grace[lane] > 0) begin
        lane_grace[lane]--;
        return;
      end
      if (!seen_zero || $isunknown(seen)) begin
        fail($sformatf("lane %0d: cells on while the lane is in reset", lane));
        lane_state[lane] = LANE_LOST;
      end
      if (count[lane] > 0 && core_rst_n && seg_rst_n && ring_rst_n) lane_state[lane] = LANE_TRACKING;
      return;
    end
    if ($isunknown(seen)) begin
      fail($sformatf("lane %0d: unknown cell_index word", lane));
      lane_state[lane] = LANE_LOST;
      return;
    end
    launch = seg_rise_time[lane];
    core_index = core_index_at(launch);
    late = seg_edges[lane] <= late_until[lane];
    early = seg_edges[lane] <= early_until[lane];

    // Move waiting hypotheses straight over beats whose transmit-valid and residues are settled
    for (int h = 0; h < count[lane]; h++) begin
      if (h_started[lane][h] != 0) continue;
      jump = h_pos[lane][h];
      while (jump < h_next[lane][h] && jump < driven && tv_state[jump % HISTORY] != 2
             && (tv_state[jump % HISTORY] == 0 || beat_table_ok[jump % HISTORY])
             && chain_known[(jump + 1) % HISTORY]) begin
        jump++;
      end
      if (jump != h_pos[lane][h]) begin
        h_pos[lane][h] = jump;
        h_res_i[lane][h] = chain_i[jump % HISTORY];
        h_res_q[lane][h] = chain_q[jump % HISTORY];
        h_switched[lane][h] = 0;
      end
    end

    // Bring every waiting hypothesis up to its first entry
    behind = 0;
    for (int h = 0; h < count[lane]; h++) begin
      if (h_started[lane][h] == 0 && h_pos[lane][h] < h_next[lane][h]) behind = 1;
    end
    for (int pass = 0; pass < 4 && behind; pass++) begin
      clear_children();
      for (int h = 0; h < count[lane]; h++) begin
        if (h_started[lane][h] == 0 && h_pos[lane][h] < h_next[lane][h] && h_pos[lane][h] < driven) begin
          tv_choices(h_pos[lane][h], h_switched[lane][h], tv[0], tv[1], sw[0], sw[1], choices);
          for (int choice = 0; choice < choices; choice++) begin
            ri = h_res_i[lane][h];
            rq = h_res_q[lane][h];
            if (tv[choice] && !beat_table_ok[h_pos[lane][h] % HISTORY]) continue;
            cycle_lane(h_pos[lane][h], lane, tv[choice], ri, rq, ignored);
            at = (sw[choice] && !h_switched[lane][h]) ? h_pos[lane][h] : h_switch_at[lane][h];
            add_child(lane, h_next[lane][h], h_pos[lane][h] + 1, ri, rq, sw[choice], at, 0, 0, 0,
                      h_steps[lane][h], 0, h_first[lane][h], 0, 0, h_mask_wait[lane][h], -1, -1);
          end
        end else begin
          add_child(lane, h_next[lane][h], h_pos[lane][h], h_res_i[lane][h], h_res_q[lane][h],
                    h_switched[lane][h], h_switch_at[lane][h], h_ptr0[lane][h], h_ptr1[lane][h],
                    h_ptr2[lane][h], h_steps[lane][h], h_started[lane][h], h_first[lane][h],
                    h_stalls[lane][h], h_drops[lane][h], h_mask_wait[lane][h], -1, -1);
        end
      end
      copy_children(lane);
    end

    // Try every action that the fill window allows at this edge
    clear_children();
    for (int h = 0; h < count[lane]; h++) begin
      entry = h_next[lane][h];
      latency = core_index - entry;
      ready = (h_pos[lane][h] == entry);
      if (h_mask_wait[lane][h] && entry > mask_wait_until) h_mask_wait[lane][h] = 0;
      if (h_started[lane][h] == 0) begin
        low = early ? START - 1 : START;
        high = late ? START + 2 : START + 1;
        if (latency < high && seen_zero) begin
          add_child(lane, entry, h_pos[lane][h], h_res_i[lane][h], h_res_q[lane][h], h_switched[lane][h],
                    h_switch_at[lane][h], 0, 0, 0, h_steps[lane][h], 0, h_first[lane][h], 0, 0,
                    h_mask_wait[lane][h], -1, -1);
        end
        if (latency >= low && latency <= high && ready) begin
          try_read(lane, h, entry, h_res_i[lane][h], h_res_q[lane][h], h_switched[lane][h],
                   h_switch_at[lane][h], 0, 0, latency, seen, seen_zero);
        end
        continue;
      end
      if (!ready) continue;

      // Stall
      if (seen_zero && (latency <= START - 1 || (early && latency == START))) begin
        add_child(lane, entry, entry, h_res_i[lane][h], h_res_q[lane][h], h_switched[lane][h],
                  h_switch_at[lane][h], h_ptr0[lane][h], h_ptr1[lane][h], h_ptr2[lane][h],
                  h_steps[lane][h], 1, h_first[lane][h], h_stalls[lane][h] + 1, h_drops[lane][h],
                  h_mask_wait[lane][h], -1, -1);
      end

      // Read
      children = n_count;
      if ((latency >= START && latency <= START + 1) || (early && latency == START - 1)
          || (late && latency == START + 2)) begin
        try_read(lane, h, entry, h_res_i[lane][h], h_res_q[lane][h], h_switched[lane][h],
                 h_switch_at[lane][h], h_stalls[lane][h], h_drops[lane][h], latency, seen, seen_zero);
      end

      // Drop one entry and read the next; a word with cells on that fits the read cannot fit the drop too
      if ((latency >= START + 2 || (late && latency == START + 1)) && (seen_zero || n_count == children)) begin
        if (entry + 1 < driven) begin
          tv_choices(entry, h_switched[lane][h], tv[0], tv[1], sw[0], sw[1], choices);
          for (int choice = 0; choice < choices; choice++) begin
            ri = h_res_i[lane][h];
            rq = h_res_q[lane][h];
            if (tv[choice] && !beat_table_ok[entry % HISTORY]) continue;
            cycle_lane(entry, lane, tv[choice], ri, rq, ignored);
            at = (sw[choice] && !h_switched[lane][h]) ? entry : h_switch_at[lane][h];
            try_read(lane, h, entry + 1, ri, rq, sw[choice], at, h_stalls[lane][h], h_drops[lane][h] + 1,
                     latency - 1, seen, seen_zero);
          end
        end
      end
    end

    if (n_count == 0) begin
      report_lane_mismatch(lane, seen, core_index);
      lane_state[lane] = LANE_LOST;
      count[lane] = 0;
      return;
    end

    // Record what every surviving alignment agrees on
    agree_entry = n_read_entry[0];
    agree_latency = n_read_latency[0];
    total_stalls = n_stalls[0];
    total_drops = n_drops[0];
    for (int index = 1; index < n_count; index++) begin
      if (n_read_entry[index] != agree_entry || n_read_latency[index] != agree_latency) agree_entry = -1;
      if (n_stalls[index] + n_drops[index] < total_stalls + total_drops) begin
        total_stalls = n_stalls[index];
        total_drops = n_drops[index];
      end
    end

    // Check that a slip in the direction of the last one comes one core cycle of drift later. Counted at
    // the pins, the spacing also moves by 5.5 times any change of rate in between. The rest of the slack
    // covers a slip that the alignments agree on up to eight edges after it took place.
    if (seg_drift[lane] > rate_high[lane]) rate_high[lane] = seg_drift[lane];
    if (seg_drift[lane] < rate_low[lane]) rate_low[lane] = seg_drift[lane];
    rate = (rate_high[lane] > -rate_low[lane]) ? rate_high[lane] : -rate_low[lane];
    if (total_stalls + total_drops == stall_total[lane] + drop_total[lane] + 1) begin
      kind = (total_drops > drop_total[lane]) ? 2 : 1;
      spacing = seg_drift_total[lane] - slip_phase[lane];
      if (spacing < 0) spacing = -spacing;
      slack = 8 * rate + 64'd2000;
      change = (rate_high[lane] - rate_low[lane]) * 11 / 2;
      if (slip_kind[lane] == kind && (spacing < core_period - slack - change
                                      || spacing > core_period + slack + change)) begin
        fail($sformatf("lane %0d: %s %0d fs of drift after the last one", lane, slip_names[kind], spacing));
      end
      if (slip_kind[lane] != 0 && slip_kind[lane] != kind && spacing < reversal_min - slack) begin
        fail($sformatf("lane %0d: %s %0d fs of drift after a %s", lane, slip_names[kind], spacing,
                       slip_names[3 - kind]));
      end
    end
    if (total_stalls + total_drops > stall_total[lane] + drop_total[lane]) begin
      slip_kind[lane] = (total_drops > drop_total[lane]) ? 2 : 1;
      slip_phase[lane] = seg_drift_total[lane];
      rate_high[lane] = seg_drift[lane];
      rate_low[lane] = seg_drift[lane];
    end
    stall_total[lane] = total_stalls;
    drop_total[lane] = total_drops;
    if (agree_entry >= 0) begin
      record_read(lane, agree_entry, agree_latency, seen, core_index);
    end
    copy_children(lane);
    if (n_count == 1) begin
      step_mask &= n_steps[0];
    end
  endtask

  task automatic copy_children(input int lane);
    for (int index = 0; index < n_count; index++) begin
      h_next[lane][index] = n_next[index];
      h_pos[lane][index] = n_pos[index];
      h_res_i[lane][index] = n_res_i[index];
      h_res_q[lane][index] = n_res_q[index];
      h_switched[lane][index] = n_switched[index];
      h_switch_at[lane][index] = n_switch_at[index];
      h_ptr0[lane][index] = n_ptr0[index];
      h_ptr1[lane][index] = n_ptr1[index];
      h_ptr2[lane][index] = n_ptr2[index];
      h_steps[lane][index] = n_steps[index] & step_mask;
      h_started[lane][index] = n_started[index];
      h_first[lane][index] = n_first[index];
      h_stalls[lane][index] = n_stalls[index];
      h_drops[lane][index] = n_drops[index];
      h_mask_wait[lane][index] = n_mask_wait[index];
    end
    count[lane] = n_count;
  endtask

  task automatic report_lane_mismatch(input int lane, input logic [767:0] seen, input int core_index);
    logic [31:0] lane_word;
    logic [767:0] expected;
    int ri;
    int rq;
    int s0;
    int s1;
    int s2;
    int s3;
    int on_seen;
    int on_expected;
    int entry;
    on_seen = 0;
    for (int cell_index = 0; cell_index < 128; cell_index++) begin
      for (int sample = 0; sample < 2; sample++) begin
        if (seen[6 * cell_index + 3 * sample +: 3] != 3'd0) on_seen++;
      end
    end
    if (count[lane] == 0) begin
      fail($sformatf("lane %0d: cell_index word with %0d cells on fits no alignment", lane, on_seen));
      return;
    end
    entry = h_next[lane][0];
    ri = h_res_i[lane][0];
    rq = h_res_q[lane][0];
    cycle_lane(entry, lane, (tv_state[entry % HISTORY] == 1) ? 1 : 0, ri, rq, lane_word);
    expected = build_word(lane_word, h_ptr0[lane][0], h_ptr1[lane][0], h_ptr2[lane][0], 1,
                          mask_registers[lane]);
    on_expected = 0;
    for (int cell_index = 0; cell_index < 128; cell_index++) begin
      for (int sample = 0; sample < 2; sample++) begin
        if (expected[6 * cell_index + 3 * sample +: 3] != 3'd0) on_expected++;
      end
    end
    fail($sformatf("lane %0d: cell_index word fits no alignment (%0d alignments, %0d cells on; entry %0d at latency %0d would give lane word 0x%08h, %0d cells on, pointers %0d %0d %0d, started %0d)",
                   lane, count[lane], on_seen, entry, core_index - entry, lane_word, on_expected,
                   h_ptr0[lane][0], h_ptr1[lane][0], h_ptr2[lane][0], h_started[lane][0]));
  endtask

  task automatic record_read(input int lane, input int entry, input int latency, input logic [767:0] seen,
                             input int core_index);
    int slot;
    int line;
    int count_i;
    int count_q;
    logic [767:0] file_word;
    logic [767:0] plane0;
    logic [767:0] plane1;
    logic [767:0] plane2;
    bit compared;
    slot = entry % HISTORY;
    if (trace_latency && (latency != last_latency[lane] || first_read_cycle[lane] < 0)) begin
      note($sformatf("lane %0d: latency %0d from sample %0d, %0d stalls and %0d drops so far", lane, latency,
                     entry, stall_total[lane], drop_total[lane]));
    end
    last_latency[lane] = latency;
    latency_record[lane][slot] = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency > 21) fail($sformatf("lane %0d: sample %0d latency %0d above 21", lane, entry, latency));
    if (latency_strict && (latency < START || latency > START + 1)) begin
      fail($sformatf("lane %0d: sample %0d latency %0d at a steady phase", lane, entry, latency));
    end
    if (first_read_cycle[lane] < 0) begin
      first_read_cycle[lane] = entry;
    end
    if (measure && entry >= measure_from && entry < measure_to) begin
      if (reads[lane] == 0) first_read_core[lane] = core_index;
      reads[lane]++;
      last_read_core[lane] = core_index;
    end

    // Sum the signed cells of each axis, a whole bit plane of states at a time
    for (int sample = 0; sample < 2 && count_cells; sample++) begin
      plane0 = (seen >> (3 * sample)) & state_bits;
      plane1 = (seen >> (3 * sample + 1)) & state_bits;
      plane2 = (seen >> (3 * sample + 2)) & state_bits;
      count_i = $countones(plane0 & ~plane1 & ~plane2) - $countones(~plane0 & plane1 & ~plane2);
      count_q = $countones(plane0 & plane1 & ~plane2) - $countones(~plane0 & ~plane1 & plane2);
      observed_i[slot][sample] += count_i;
      observed_q[slot][sample] += count_q;
    end
    observed_lanes[slot]++;

    // Compare the first workload words with the model's files
    if (stream_start >= 0 && entry >= stream_start && entry < stream_start + 16 && test_name == "workload") begin
      line = 8 * (entry - stream_start) + lane;
      compared = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (step_mask[index]) begin
          file_word = (index == 0) ? case_cells_step1[line] : ((index == 1) ? case_cells_step2[line]
                                                                            : case_cells_step4[line]);
          if (file_word == seen) compared = 1'b1;
        end
      end
      cells_compared++;
      if (!compared) fail($sformatf("lane %0d: workload beat %0d differs from the model's cell_index word", lane,
                                    entry - stream_start));
    end
  endtask

  // Compare lane latencies of each sample once every lane has passed it
  initial begin
    int cycle;
    int low;
    int high;
    int lanes;
    wait (test_ready);
    forever begin
      @(posedge core_clk);
      cycle = core_edges - 48;
      if (cycle < 0) continue;
      low = 99;
      high = -1;
      lanes = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (latency_record[lane][cycle % HISTORY] >= 0) begin
          lanes++;
          if (latency_record[lane][cycle % HISTORY] < low) low = latency_record[lane][cycle % HISTORY];
          if (latency_record[lane][cycle % HISTORY] > high) high = latency_record[lane][cycle % HISTORY];
        end
      end
      if (lanes >= 2) begin
        spread_checked++;
        if (high - low > spread_worst) spread_worst = high - low;
        if (high - low > 1) begin
          spread_failures++;
          if (spread_failures <= 5) fail($sformatf("sample %0d: lane latencies from %0d to %0d", cycle, low, high));
          else errors++;
        end
      end
    end
  end

  // Test steps

  task automatic start_lanes_tracking();
    for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_RESETTING;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    seg_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clip_ring_hold();
    done_ring_reset();
    ring_blind_until = 1 << 30;
    #(64'd60_000_000);
    for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_RESETTING;
    core_rst_n = 1'b1;
    #(64'd1_000_000 * random_range(0, 3));
    ring_rst_n = 1'b1;
    clip_ring_free();
    ring_blind_until = ring_edges + 1;
    #(64'd1_000_000 * random_range(0, 3));
    seg_rst_n = 1'b1;
    restart_lanes();
    wait_ring_ready();
  endtask

  // All three resets together between tests, through the tasks that keep the bench's beliefs
  task automatic restart_all();
    source = SOURCE_IDLE;
    wait_core(40);
    pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN);
    wait_ring_ready();
    check_defaults("restart between tests");
  endtask

  task automatic check_defaults(input string where);
    read_nodes[0] = 0;
    read_addresses[0] = 2;
    read_nodes[1] = 0;
    read_addresses[1] = 0;
    read_nodes[2] = 0;
    read_addresses[2] = 1;
    for (int lane = 0; lane < 8; lane++) begin
      read_nodes[3 + lane] = lane + 1;
      read_addresses[3 + lane] = 4;
    end
    read_many(11);
    check_value({where, ": ID"}, read_values[0], 32'h5343_5041);
    check_value({where, ": CTRL"}, read_values[1], 32'h0);
    check_status_frame(where, read_frames[2], 32'h0);
    for (int lane = 0; lane < 8; lane++) begin
      check_value($sformatf("%s: lane %0d STATUS", where, lane), read_values[3 + lane], 32'h3);
    end
  endtask

  // Read back the masks of every lane, or of two lanes picked at random
  task automatic check_masks_read(input string where, input bit every_lane = 1'b0);
    int lanes [8];
    int total;
    total = every_lane ? 8 : 2;
    for (int index = 0; index < total; index++) begin
      lanes[index] = every_lane ? index : random_range(0, 7);
      for (int register = 0; register < 4; register++) begin
        read_nodes[4 * index + register] = lanes[index] + 1;
        read_addresses[4 * index + register] = register;
      end
    end
    read_many(4 * total);
    for (int index = 0; index < total; index++) begin
      for (int register = 0; register < 4; register++) begin
        check_value($sformatf("%s: lane %0d MASK%0d", where, lanes[index], register),
                    read_values[4 * index + register], mask_registers[lanes[index]][32 * register +: 32]);
      end
    end
  endtask

  task automatic run_source(input int kind, input int cycles);
    source = kind;
    source_index = 0;
    wait_core(cycles);
  endtask

  task automatic settle();
    source = SOURCE_IDLE;
    wait_core(40);
  endtask

  task automatic use_steep_table();
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        load_nodes[16 * i + j] = {14'(2730 * (2 * j - 15)), 14'(2730 * (2 * i - 15))};
      end
    end
    load_table(6, 9);
  endtask

  // Write random masks, one register of each lane unless whole masks are asked for, to keep the ring traffic short
  task automatic use_masks(input int density, input bit whole = 1'b0);
    logic [127:0] mask;
    int register;
    for (int lane = 0; lane < 8; lane++) begin
      mask = '0;
      for (int cell_index = 0; cell_index < 128; cell_index++) begin
        if (random_range(0, 99) < density) mask[cell_index] = 1'b1;
      end
      if (whole) begin
        write_mask(lane, mask);
      end else begin
        register = random_range(0, 3);
        ring_write(lane + 1, register, mask[32 * register +: 32]);
        if (!enable_queued) mask_registers[lane][32 * register +: 32] = mask[32 * register +: 32];
        if (enable_queued) expect_mask_dropped[lane] = 1'b1;
      end
    end
    ring_drain();
  endtask

  // Switch the enable between idle beats, so that the switching beat does not matter
  task automatic enable_and_wait();
    idle_hold = 1 << 30;
    wait_core(2);
    set_enable(1'b1);
    ring_drain();
    wait_enable_active(1'b1);
    wait_core(40);
    idle_hold = 0;
  endtask

  task automatic disable_and_wait();
    idle_hold = 1 << 30;
    wait_core(2);
    set_enable(1'b0);
    ring_drain();
    wait_enable_active(1'b0);
    wait_core(40);
    idle_hold = 0;
  endtask

  task automatic expect_running(input string where);
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if ((status[lane] & 32'h707) != {29'd0, tx_master, 2'b11}) begin
        fail($sformatf("%s: lane %0d STATUS 0x%0h, expected 0x%0h under 0x707", where, lane, status[lane],
                       {29'd0, tx_master, 2'b11}));
      end
    end
  endtask

  task automatic expect_common_start(input string where);
    int first;
    first = -1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_state[lane] != LANE_TRACKING) continue;
      if (count[lane] != 1) continue;
      if (first < 0) first = h_first[lane][0];
      if (h_first[lane][0] != first) begin
        fail($sformatf("%s: lane %0d restarted at beat %0d, lane 0 at %0d", where, lane, h_first[lane][0],
                       first));
      end
    end
  endtask

  task automatic expect_no_slips(input string where);
    for (int lane = 0; lane < 8; lane++) begin
      if (stall_total[lane] + drop_total[lane] != 0) begin
        fail($sformatf("%s: lane %0d slipped (%0d stalls, %0d drops) at a steady phase", where, lane,
                       stall_total[lane], drop_total[lane]));
      end
    end
  endtask

  // Workload

  task automatic test_workload();
    logic [255:0] words;
    int res_i;
    int res_q;
    int ri;
    int rq;
    int v_i0;
    int v_q0;
    int v_i1;
    int v_q1;
    logic [31:0] lane_word;
    int samples;
    int cycles;
    int rate;
    int lowest_rate;
    logic [127:0] mask;
    int clipped_beats;
    int first_clipped;
    int total0;
    int total1;
    for (int index = 0; index < 256; index++) load_nodes[index] = case_table_workload[index];
    load_table(0, 15);
    for (int lane = 0; lane < 8; lane++) begin
      mask = {case_masks[4 * lane + 3], case_masks[4 * lane + 2], case_masks[4 * lane + 1], case_masks[4 * lane]};
      write_mask(lane, mask);
    end
    ring_drain();
    check_masks_read("workload", 1'b1);
    check_top_status("workload table loaded", 32'h0);
    enable_and_wait();
    settle();

    // Compare the bench's sample path with the model's lane words
    res_i = 0;
    res_q = 0;
    for (int beat = 0; beat < 256; beat++) begin
      probe_values(beat, v_i0, v_q0, v_i1, v_q1);
      for (int lane = 0; lane < 8; lane++) begin
        ri = res_i;
        rq = res_q;
        lane_from_values(v_i0, v_q0, v_i1, v_q1, lane, 1, ri, rq, lane_word);
        words[32 * lane +: 32] = lane_word;
      end
      res_i = ri;
      res_q = rq;
      if (words != case_lane_words[beat]) begin
        fail($sformatf("bench sample path differs from the model at workload beat %0d", beat));
      end
    end

    stream_length = 3000;

    // Find the stream's clipped beats, transmitting from a cleared residue
    res_i = 0;
    res_q = 0;
    clipped_beats = 0;
    first_clipped = -1;
    for (int beat = 0; beat < stream_length; beat++) begin
      probe_values(beat, v_i0, v_q0, v_i1, v_q1);
      sample_values_total(v_i0, v_q0, res_i, res_q, total0);
      sample_values_total(v_i1, v_q1, res_i, res_q, total1);
      if (total0 > 1024 || total1 > 1024) begin
        clipped_beats++;
        if (first_clipped < 0) first_clipped = beat;
      end
    end
    note($sformatf("workload: %0d beats of the stream clip, the first at beat %0d", clipped_beats, first_clipped));
    for (int lane = 0; lane < 8; lane++) reads[lane] = 0;
    source = SOURCE_FILE;
    source_index = 0;
    wait_core(2);
    if (!chain_known[stream_start % HISTORY] || chain_i[stream_start % HISTORY] != 0
        || chain_q[stream_start % HISTORY] != 0) begin
      fail("bench: residue not clear at the start of the workload stream");
    end
    measure_from = stream_start;
    measure_to = stream_start + stream_length;
    measure = 1'b1;
    read_clipped("workload stream start", 0);
    wait_core(stream_length + 60);
    source = SOURCE_IDLE;
    measure = 1'b0;
    lowest_rate = 1 << 30;
    for (int lane = 0; lane < 8; lane++) begin
      samples = 2 * reads[lane];
      cycles = int'(last_read_core[lane] - first_read_core[lane]) + 1;
      rate = (cycles > 0) ? (1000 * samples + cycles / 2) / cycles : 0;
      if (rate < lowest_rate) lowest_rate = rate;
      if (reads[lane] < stream_length - 2) begin
        fail($sformatf("lane %0d showed %0d of %0d workload beats", lane, reads[lane], stream_length));
      end
    end
    if (cells_compared != 128) fail($sformatf("%0d of 128 model cell_index words compared", cells_compared));
    expect_no_slips("workload");
    expect_running("workload");
    read_clipped("workload stream", (clipped_beats > 0) ? 1 : 0);
    clear_clipped("after the workload stream", 0);
    $display("FIGURE samples_per_kcycle %0d", lowest_rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    disable_and_wait();
  endtask

  // Ring helpers for many registers at once

  task automatic read_many(input int total);
    int frame_ids [48];
    for (int index = 0; index < total; index++) begin
      send_frame(read_nodes[index], read_addresses[index], 32'h0, 6, frame_ids[index]);
    end
    for (int index = 0; index < total; index++) begin
      wait_frame(frame_ids[index]);
      read_values[index] = frame_result[frame_ids[index]];
      read_frames[index] = frame_ids[index];
    end
  endtask

  task automatic read_lane_statuses();
    int frame_ids [8];
    for (int lane = 0; lane < 8; lane++) begin
      send_frame(lane + 1, 4, 32'h0, 6, frame_ids[lane]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      wait_frame(frame_ids[lane]);
      status[lane] = frame_result[frame_ids[lane]];
    end
  endtask

  task automatic clear_lane_flags();
    for (int lane = 0; lane < 8; lane++) begin
      ring_write(lane + 1, 4, 32'h0000_0700);
    end
    ring_drain();
  endtask

  task automatic new_phases();
    for (int lane = 0; lane < 8; lane++) begin
      seg_stretch[lane] = longint'(random_next()) % core_period;
      seg_drift[lane] = 0;
    end
  endtask

  task automatic segment_restart(input bit phases, input bit low_half = 1'b0);
    reset_begin(1'b0, 1'b1, 1'b0);

    // Move the phases only once the reset has acted, since the lanes rightly slip at a phase step
    // taken in the cycles before their synchronizers apply the reset
    #(RESET_MIN / 2);
    if (phases) new_phases();
    for (int lane = 0; lane < 8 && low_half; lane++) begin
      place_offset(lane, (core_period * (60 + 4 * lane) / 100 + core_delay) % core_period);
    end
    #(RESET_MIN / 2 + longint'(random_next() % 32'd20_000_000));
    reset_end(1'b0, 1'b1, 1'b0);
    wait_core(200);
  endtask

  // Drift: sixteen phase sets, each drawn from a seed of its own, opposite drift on neighbouring lanes

  int unsigned set_state = 1;
  longint      set_rate [8];
  longint      set_offset [8];

  function automatic int unsigned set_next();
    set_state ^= set_state << 13;
    set_state ^= set_state >> 17;
    set_state ^= set_state << 5;
    return set_state;
  endfunction

  // Scramble a set's seed into its start state, because the seeds are successive states of the run's
  // own generator and would otherwise give overlapping sequences
  function automatic int unsigned set_start(input int unsigned seed);
    int unsigned value;
    value = seed;
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return (value == 0) ? 1 : value;
  endfunction

  function automatic longint set_range(input longint low, input longint high);
    return low + longint'(set_next()) % (high - low + 1);
  endfunction

  // Turn a phase drift per core cycle into the change of each seg_clk period, rounded towards zero
  function automatic longint edge_drift(input longint rate);
    return rate * core_period / (core_period - rate);
  endfunction

  // Start the slow rates, or the limit on the falling lanes alone ahead of them
  task automatic start_drift(input bit slow);
    for (int lane = 0; lane < 8; lane++) begin
      if (slow) seg_drift[lane] = edge_drift(set_rate[lane]);
      else seg_drift[lane] = (set_rate[lane] > 0) ? edge_drift(drift_limit) : 0;
    end
  endtask

  // Draw the phases and rates of one set.
  // In sets 0 to 3 each lane drifts slowly across one edge of its read window. The design samples the
  // write pointer core_delay after a bench core_clk rise, so a gaining lane is placed just after that
  // point, above its stall edge. A falling lane starts half a cycle later, less a few ps, and drifts a
  // whole cycle at the limit first, which leaves it just short of its drop edge.
  task automatic draw_set(input int set, output string kind, output int pre_cycles, output int cycles,
                          output bit reverse);
    longint magnitude;
    longint distance;
    int sign;
    pre_cycles = 0;
    cycles = 500;
    reverse = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      sign = ((lane + set) % 2 == 0) ? 1 : -1;
      if (set < 4) begin
        magnitude = set_range(40, 300);
        distance = set_range(8000, 8000 + magnitude * 480);
        if (sign > 0) set_offset[lane] = (core_delay + core_period / 2 - distance) % core_period;
        else set_offset[lane] = (core_delay + distance) % core_period;
      end else begin
        if (set < 8) magnitude = set_range(20, 1500);
        else if (set < 12) magnitude = (lane / 2 == set % 4) ? drift_limit : set_range(1500, drift_limit);
        else magnitude = drift_limit;
        set_offset[lane] = set_range(0, core_period - 1);
      end
      set_rate[lane] = sign * magnitude;
    end
    if (set < 4) begin
      kind = "slow across a window edge";
      pre_cycles = int'(core_period / drift_limit);
      cycles = 800;
    end else if (set < 8) begin
      kind = "slow to moderate";
    end else if (set < 12) begin
      kind = "fast, two lanes at the limit";
    end else if (set < 14) begin
      kind = "every lane at the limit, reversed halfway";
      reverse = 1'b1;
    end else begin
      kind = "every lane at the limit";
      cycles = 1500;
    end
  endtask

  // Restart the lanes at the drawn phases, set while the segment reset holds them
  task automatic restart_at_offsets();
    reset_begin(1'b0, 1'b1, 1'b0);
    #(RESET_MIN / 2);
    for (int lane = 0; lane < 8; lane++) begin
      seg_drift[lane] = 0;
      place_offset(lane, set_offset[lane]);
    end
    #(RESET_MIN / 2 + longint'(set_next() % 32'd20_000_000));
    reset_end(1'b0, 1'b1, 1'b0);
    wait_core(200);
  endtask

  task automatic test_drift();
    int          first_set;
    int          last_set;
    int unsigned seeds [16];
    int unsigned replay_seed;
    string       kind;
    string       seed_list;
    string       line;
    int          pre_cycles;
    int          cycles;
    int          edge_slips [8];
    longint      first_leg [8];
    longint      second_leg;
    longint      gained;
    longint      fell;
    bit          reverse;
    int          slips;
    int          whole;
    int          compared_from;
    int          sets_done;
    int          spread_before;
    bit          bound_met;

    // Run every set, or replay one with +drift_set=N +drift_seed=HEX
    first_set = 0;
    last_set = 15;
    for (int set = 0; set < 16; set++) seeds[set] = random_next();
    if ($value$plusargs("drift_set=%d", first_set)) begin
      last_set = first_set;
      if ($value$plusargs("drift_seed=%h", replay_seed)) seeds[first_set] = replay_seed;
    end
    if (first_set < 0 || last_set > 15) begin
      fail($sformatf("drift: no set %0d", first_set));
      return;
    end

    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_SMALL;
    drift_mode = 1'b1;
    latency_strict = 1'b0;
    latency_min = 99;
    latency_max = 0;
    spread_worst = 0;
    compared_from = spread_checked;
    sets_done = 0;
    seed_list = "";
    for (int set = first_set; set <= last_set; set++) begin
      set_state = set_start(seeds[set]);
      draw_set(set, kind, pre_cycles, cycles, reverse);
      seed_list = {seed_list, (seed_list == "") ? "" : " ", $sformatf("%08h", seeds[set])};
      note($sformatf("drift set %0d, seed %08h, %s", set, seeds[set], kind));
      line = "";
      for (int lane = 0; lane < 8; lane++) begin
        line = {line, $sformatf(" %0d/%0d", set_offset[lane] / 1000, set_rate[lane])};
      end
      note($sformatf("drift set %0d phase ps/rate fs per cycle:%s", set, line));
      restart_at_offsets();

      // A segment reset is not a slip
      if (set >= 1 && set <= 4) begin
        read_lane_statuses();
        for (int lane = 0; lane < 8; lane++) begin
          if (status[lane][8]) begin
            fail($sformatf("drift set %0d lane %0d: SLIP set by the segment reset", set, lane));
            ring_write(lane + 1, 4, 32'h100);
          end
        end
        ring_drain();
      end

      // Drift, at the limit first where the set asks for it
      spread_before = spread_failures;
      for (int lane = 0; lane < 8; lane++) seg_drift_total[lane] = 0;
      if (pre_cycles > 0) begin
        start_drift(1'b0);
        wait_core(pre_cycles);
      end
      for (int lane = 0; lane < 8; lane++) edge_slips[lane] = stall_total[lane] + drop_total[lane];
      start_drift(1'b1);
      wait_core(cycles);

      // Reverse every lane in the sets that ask for it, and keep the drift of each direction apart
      for (int lane = 0; lane < 8; lane++) first_leg[lane] = seg_drift_total[lane];
      if (reverse) begin
        for (int lane = 0; lane < 8; lane++) seg_drift[lane] = edge_drift(-set_rate[lane]);
        wait_core(cycles);
      end
      for (int lane = 0; lane < 8; lane++) seg_drift[lane] = 0;
      wait_core(120);

      // Read the SLIP flags in the first eight sets only, since their reads and clears take a third of a set
      if (set < 8) read_lane_statuses();
      for (int lane = 0; lane < 8; lane++) begin
        second_leg = seg_drift_total[lane] - first_leg[lane];
        gained = ((first_leg[lane] < 0) ? -first_leg[lane] : 0) + ((second_leg < 0) ? -second_leg : 0);
        fell = ((first_leg[lane] > 0) ? first_leg[lane] : 0) + ((second_leg > 0) ? second_leg : 0);
        slips = stall_total[lane] + drop_total[lane];
        whole = int'(gained / core_period);
        if (stall_total[lane] < whole - 1 || stall_total[lane] > whole + 1) begin
          fail($sformatf("drift set %0d lane %0d: %0d stalls for %0d fs of gain", set, lane, stall_total[lane],
                         gained));
        end
        whole = int'(fell / core_period);
        if (drop_total[lane] < whole - 1 || drop_total[lane] > whole + 1) begin
          fail($sformatf("drift set %0d lane %0d: %0d drops for %0d fs of lag", set, lane, drop_total[lane], fell));
        end
        if (gained == 0 && stall_total[lane] != 0) begin
          fail($sformatf("drift set %0d lane %0d: stall while falling behind", set, lane));
        end
        if (fell == 0 && drop_total[lane] != 0) begin
          fail($sformatf("drift set %0d lane %0d: drop while gaining", set, lane));
        end
        if (set < 4 && slips == edge_slips[lane]) begin
          fail($sformatf("drift set %0d lane %0d: no slip on crossing its window edge", set, lane));
        end
        if (set < 8 && status[lane][8] != (slips > 0)) begin
          fail($sformatf("drift set %0d lane %0d: SLIP %0d after %0d slips", set, lane, status[lane][8], slips));
        end
        if (set < 8 && status[lane][9]) fail($sformatf("drift set %0d lane %0d: OVERFLOW set", set, lane));
        if (lane_state[lane] != LANE_TRACKING) fail($sformatf("drift set %0d lane %0d not tracked", set, lane));
      end
      note($sformatf("drift set %0d: slips %0d %0d %0d %0d %0d %0d %0d %0d, %0d samples more than one cycle apart",
                     set, stall_total[0] + drop_total[0], stall_total[1] + drop_total[1],
                     stall_total[2] + drop_total[2], stall_total[3] + drop_total[3],
                     stall_total[4] + drop_total[4], stall_total[5] + drop_total[5],
                     stall_total[6] + drop_total[6], stall_total[7] + drop_total[7],
                     spread_failures - spread_before));
      for (int lane = 0; lane < 8 && set < 8; lane++) begin
        if (status[lane][8]) ring_write(lane + 1, 4, 32'h100);
      end
      ring_drain();
      sets_done++;
    end

    // Drift alone never fills a FIFO
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if (status[lane][9]) fail($sformatf("drift: lane %0d OVERFLOW set", lane));
    end

    // Report the exit criterion; any mismatch in the run fails it, since a lost lane leaves latencies unmeasured
    if (spread_checked == compared_from) fail("drift: no sample compared across lanes");
    bound_met = errors == 0 && sets_done == last_set - first_set + 1 && spread_checked > compared_from
                && latency_max <= 21 && spread_worst <= 1;
    $display("latency bound over %0d random seg_clk phases: seeds %s, worst latency %0d, worst spread %0d, %0d samples compared, %s",
             sets_done, seed_list, latency_max, spread_worst, spread_checked - compared_from,
             bound_met ? "PASS" : "FAIL");
  endtask

  // Resets, each alone and all together

  task automatic after_restart_checks(input string where);
    wait_core(320);
    expect_common_start(where);
    expect_no_slips(where);
    check_top_status(where, {31'd0, tx_master});
    expect_running(where);
  endtask

  task automatic test_reset_alone();
    logic [31:0] value;
    use_steep_table();
    use_masks(5);
    enable_and_wait();
    source = SOURCE_SMALL;
    wait_core(200);
    for (int round = 0; round < 2; round++) begin

      // Core reset alone, then a ring read and a beat in the first cycle after it
      wait_core(random_range(20, 200));
      reset_begin(1'b1, 1'b0, 1'b0);
      #(RESET_MIN / 2);
      ring_read(0, 1, value);
      if (value[2] != 1'b1) fail("CORE_IN_RESET clear while core_rst_n is held");
      check_clipped("core reset alone, held", last_read_frame, value);
      check_done("core reset alone, held", last_read_frame, value);
      #(RESET_MIN);
      reset_end(1'b1, 1'b0, 1'b0);
      ring_read(0, 1, value);
      check_done("core reset alone, first read after it", last_read_frame, value);
      wait_enable_active(1'b1);
      after_restart_checks("core reset alone");

      // Segment reset alone
      wait_core(random_range(20, 200));
      pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN);
      ring_read(1, 4, value);
      after_restart_checks("segment reset alone");

      // Ring reset alone, with the first ring frame three cycles later
      wait_core(random_range(20, 200));
      pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
      wait_ring_ready();
      use_masks(5);
      check_masks_read("ring reset alone");
      expect_running("ring reset alone");
      enable_and_wait();
      after_restart_checks("ring reset alone");
    end

    // All three together at their minimum length
    wait_core(random_range(20, 200));
    pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN);
    wait_ring_ready();
    check_defaults("all resets");
    use_masks(5);
    enable_and_wait();
    after_restart_checks("all resets");
  endtask

  task automatic random_ring_traffic(input int frames_to_send);
    int frame;
    for (int index = 0; index < frames_to_send; index++) begin
      send_frame(random_range(0, 8), random_range(0, 5), random_next(), 6, frame);
    end
  endtask

  task automatic test_reset_all();
    longint hold;
    bit order [3];
    // Start from whatever state the flops hold, with traffic at every input
    for (int round = 0; round < 4; round++) begin
      source = (round == 0) ? SOURCE_IDLE : SOURCE_SMALL;
      random_ring_traffic(3);
      wait_core(random_range(30, 300));
      reset_begin(1'b1, 1'b0, 1'b0);
      #(longint'(random_next() % 32'd15_000_000));
      reset_begin(1'b0, 1'b1, 1'b0);
      #(longint'(random_next() % 32'd15_000_000));
      reset_begin(1'b0, 1'b0, 1'b1);
      hold = RESET_MIN + longint'(random_next() % 32'd40_000_000);
      #(hold);
      for (int index = 0; index < 3; index++) order[index] = random_next() & 1;
      if (order[0]) reset_end(1'b0, 1'b0, 1'b1);
      #(longint'(random_next() % 32'd20_000_000));
      reset_end(1'b1, 1'b0, 1'b0);
      #(longint'(random_next() % 32'd20_000_000));
      if (!order[0]) reset_end(1'b0, 1'b0, 1'b1);
      #(longint'(random_next() % 32'd20_000_000));
      reset_end(1'b0, 1'b1, 1'b0);
      wait_ring_ready();
      check_defaults($sformatf("resets together, round %0d", round));
      if (round == 0) use_steep_table();
      use_masks(4);
      enable_and_wait();
      source = SOURCE_SMALL;
      after_restart_checks($sformatf("resets together, round %0d", round));
      if (round < 3) disable_and_wait();
    end
  endtask

  // Resets in every cycle of a transfer between clocks

  task automatic wait_entry(input int frame);
    while (frame_entry_edge[frame] < 0) @(negedge ring_clk);
    while (ring_edges <= frame_entry_edge[frame]) @(posedge ring_clk);
  endtask

  task automatic test_reset_transfer();
    logic [31:0] value;
    logic [27:0] node;
    int frame;
    int index;
    int lost;
    use_steep_table();
    use_masks(3);

    // Core reset against a table write, one core cycle apart
    lost = 0;
    for (int offset = 0; offset < 16; offset++) begin
      index = 16 * (6 + offset % 4) + 6 + (offset / 4) % 4;
      if (index == 16 * 7 + 7 || index == 16 * 7 + 8 || index == 16 * 8 + 7 || index == 16 * 8 + 8) index = 16 * 6 + 9;
      node = table_nodes[index] ^ 28'(offset + 1);

      // Clear TABLE_DONE first, so that the write must set exactly one of it and TABLE_LOST
      ring_write(0, 1, 32'h1000);
      table_doubt = 1'b1;
      send_frame(8'h20, index, {4'h0, node}, 6, frame);
      wait_entry(frame);
      wait_core(offset);
      pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN);
      table_doubt = 1'b0;
      repeat (3) @(posedge ring_clk);
      ring_read(0, 1, value);
      if (value[1] || value[2] || value[8] || value[9]) fail($sformatf("table write at offset %0d: STATUS 0x%0h", offset, value));
      if (value[10] == value[12]) begin
        fail($sformatf("table write at offset %0d: TABLE_LOST %0d and TABLE_DONE %0d, expected exactly one set", offset,
                       value[10], value[12]));
      end
      check_clipped($sformatf("table write at offset %0d", offset), last_read_frame, value);
      check_done($sformatf("table write at offset %0d", offset), last_read_frame, value);
      if (value[10]) begin
        lost++;
        ring_write(0, 1, 32'h400);
        table_write(index, table_nodes[index]);
      end else begin
        table_nodes[index] = node;
      end
      table_valid[index] = 1'b1;
    end
    check_top_status("after core resets against table writes", 32'h0);
    note($sformatf("core reset against a table write: %0d of 16 offsets lost the write", lost));
    if (lost == 0) fail("no core reset against a table write set TABLE_LOST");

    // Core reset pulsed while the table loads
    for (int round = 0; round < 2; round++) begin
      fork
        use_steep_table();
        begin
          repeat (random_range(4, 80)) @(posedge ring_clk);
          pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN);
        end
      join
      ring_read(0, 1, value);
      if (!value[10]) fail($sformatf("core reset during table loading, round %0d: TABLE_LOST clear", round));
      check_done($sformatf("core reset during table loading, round %0d", round), last_read_frame, value);
      ring_write(0, 1, 32'h400);
      ring_drain();
      check_top_status("after clearing TABLE_LOST", 32'h0);
      use_steep_table();
    end
    check_top_status("table loaded again", 32'h0);

    // Segment reset against a mask copy, one segment cycle apart
    for (int offset = 0; offset < 8; offset++) begin
      index = offset % 8;
      ring_write(index + 1, offset % 4, random_next());
      frame = (frames - 1) % FRAMES;
      mask_registers[index][32 * (offset % 4) +: 32] = frame_data[frame];
      wait_entry(frame);
      repeat (index + 1) @(posedge ring_clk);
      repeat (offset) @(posedge seg_clk[index]);
      pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN);
      wait_core(60);
    end
    wait_core(200);
    expect_running("after segment resets against mask copies");
    check_masks_read("after segment resets against mask copies");

    // Ring reset against the enable transfer, one ring cycle apart around its return to the top
    for (int offset = 6; offset < 14; offset++) begin
      source = SOURCE_IDLE;
      set_enable(1'b1);
      frame = (frames - 1) % FRAMES;
      wait_entry(frame);
      repeat (offset) @(posedge ring_clk);
      #(longint'(random_next() % 32'd10_000_000));
      pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
      wait_ring_ready();
      repeat (4) @(posedge ring_clk);
      check_top_status($sformatf("ring reset %0d cycles into an enable", offset), 32'h0);
    end
    use_masks(3);

    // Core reset against the enable transfer, one core cycle apart
    source = SOURCE_IDLE;
    for (int offset = 0; offset < 10; offset++) begin
      set_enable(1'b1);
      frame = (frames - 1) % FRAMES;
      wait_entry(frame);
      repeat (9) @(posedge ring_clk);
      wait_core(offset);
      pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN);
      wait_enable_active(1'b1);
      set_enable(1'b0);
      ring_drain();
    end
    wait_enable_active(1'b0);

    // Show the table and masks with traffic
    enable_and_wait();
    source = SOURCE_SMALL;
    after_restart_checks("after resets against transfers");
    wait_core(300);
  endtask

  // Ring reset alone while transmitting

  task automatic test_ring_restart();
    logic [31:0] value;
    int frame;
    use_steep_table();
    for (int round = 0; round < 3; round++) begin
      use_masks(4);
      enable_and_wait();
      source = SOURCE_SMALL;
      wait_core(random_range(100, 300));

      // Cut a mask write with the reset in rounds 1 and 3
      if (round % 2 == 1) begin
        ring_write(random_range(1, 8), 0, 32'hFFFF_FFFF);
        repeat (random_range(1, 5)) @(posedge ring_clk);
      end

      // Overflow every FIFO just ahead of the reset, which must drop the events still on their way
      for (int lane = 0; lane < 8; lane++) begin
        lane_state[lane] = LANE_IDLE;
        seg_skip[lane] = 6;
      end
      wait_core(6 + 2 * round);
      reset_begin(1'b0, 1'b0, 1'b1);
      #(RESET_MIN);
      reset_end(1'b0, 1'b0, 1'b1);
      wait_ring_ready();
      check_defaults($sformatf("ring restart %0d", round));
      check_masks_read($sformatf("ring restart %0d", round));
      wait_core(100);
      expect_no_slips($sformatf("ring restart %0d", round));
      read_lane_statuses();
      for (int lane = 0; lane < 8; lane++) begin
        if (status[lane][8]) fail($sformatf("ring restart %0d: lane %0d SLIP set", round, lane));
      end
      enable_and_wait();
      wait_core(200);
      expect_no_slips($sformatf("ring restart %0d", round));
      for (int lane = 0; lane < 8; lane++) begin
        if (latency_record[lane][(core_edges - 40) % HISTORY] < START
            || latency_record[lane][(core_edges - 40) % HISTORY] > START + 1) begin
          fail($sformatf("ring restart %0d: lane %0d at latency %0d", round, lane,
                         latency_record[lane][(core_edges - 40) % HISTORY]));
        end
      end
      disable_and_wait();
    end
  endtask

  // Register loads and the outcome of every request that meets another

  task automatic test_loads();
    logic [31:0] value;
    logic [127:0] old_mask;
    int frame;
    use_steep_table();

    // Read REVISION and addresses that hold no register
    ring_read(0, 3, value);
    check_value("top address 0x03, REVISION", value, REVISION);
    ring_read(0, 4, value);
    check_value("top address 0x04", value, 0);
    ring_read(0, 8'hFF, value);
    check_value("top address 0xFF", value, 0);
    ring_read(3, 5, value);
    check_value("lane 2 address 0x05", value, 0);
    ring_read(8, 8'h40, value);
    check_value("lane 7 address 0x40", value, 0);

    // Load and read back every mask
    use_masks(10, 1'b1);
    check_masks_read("loads", 1'b1);

    // Frames that no node may act on
    send_frame(8'h30, 0, 32'h1, 6, frame);
    send_frame(8'h50, 0, 32'h1, 6, frame);
    send_frame(8'h90, 0, 32'h1, 6, frame);
    send_frame(8'h1A, 0, 32'hFFFF_FFFF, 6, frame);
    send_frame(8'h1F, 1, 32'hFFFF_FFFF, 6, frame);
    send_frame(8'h35, 0, 32'hFFFF_FFFF, 6, frame);
    send_frame(8'h10, 0, 32'h1, 5, frame);
    ring_gap(1);
    send_frame(8'h13, 1, 32'hFFFF_FFFF, 4, frame);
    ring_gap(2);
    send_frame(8'h20, 16 * 7 + 7, 32'h0FFF_FFFF, 5, frame);
    ring_gap(1);
    send_frame(8'h14, 2, 32'hFFFF_FFFF, 1, frame);
    ring_gap(1);

    // Write 1 to top addresses that hold no writable register, one address bit at a time
    for (int bit_index = 0; bit_index < 8; bit_index++) send_frame(8'h10, 1 << bit_index, 32'h1, 6, frame);
    ring_drain();
    check_masks_read("after frames with no effect");
    check_defaults_top("after frames with no effect");
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if (status[lane][2]) fail($sformatf("lane %0d ENABLE_SEEN set by a write to no register of the top", lane));
    end

    // A mask write to the same lane several times ends with the last one
    for (int index = 0; index < 3; index++) begin
      write_mask(4, {random_next(), random_next(), random_next(), random_next()});
    end
    ring_drain();
    check_masks_read("after back-to-back mask writes");

    // Table write right after the enable is cleared is taken
    enable_and_wait();
    source = SOURCE_SMALL;
    wait_core(200);
    set_enable(1'b0);
    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6] ^ 28'h0000_0FF);
    ring_drain();
    check_top_status("table write right after clearing the enable", 32'h0);

    // Writes while transmitting are dropped and flagged
    enable_and_wait();
    wait_core(100);
    table_write(16 * 6 + 7, 28'h0000_000);
    old_mask = mask_registers[2];
    write_mask(2, ~old_mask);
    ring_drain();
    wait_core(200);
    check_top_status("table write while transmitting", 32'h101);
    check_lane_status("mask write while transmitting", 2, 32'h407, 32'h707);
    check_lane_status("mask write while transmitting", 3, 32'h007, 32'h707);
    check_masks_read("after dropped mask writes");
    ring_write(0, 1, 32'h0000_0000);
    ring_write(3, 4, 32'h0000_0000);
    ring_drain();
    check_top_status("writing 0 to a flag", 32'h101);
    check_lane_status("writing 0 to a flag", 2, 32'h407, 32'h707);
    ring_write(0, 1, 32'h0000_0100);
    ring_write(3, 4, 32'h0000_0400);
    ring_drain();
    check_top_status("writing 1 to a flag", 32'h1);
    check_lane_status("writing 1 to a flag", 2, 32'h007, 32'h707);

    // A mask write followed at once by the enable: the old mask never drives a cell
    for (int round = 0; round < 3; round++) begin
      disable_and_wait();
      source = SOURCE_TOGGLE;
      for (int lane = 0; lane < 8; lane++) begin
        ring_write(lane + 1, 0, (round % 2) ? 32'hAAAA_AAAA : 32'h5555_5555);
        ring_write(lane + 1, 1, (round % 2) ? 32'h5555_5555 : 32'hAAAA_AAAA);
        mask_registers[lane][63:0] = (round % 2) ? 64'h5555_5555_AAAA_AAAA : 64'hAAAA_AAAA_5555_5555;
      end
      set_enable(1'b1);
      ring_drain();
      wait_enable_active(1'b1);
      wait_core(100);
    end
    disable_and_wait();

    // A second table write while the first waits for a stopped core_clk
    for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_IDLE;
    source = SOURCE_IDLE;
    wait_core(4);
    core_hold = 400;
    table_write(16 * 9 + 9, table_nodes[16 * 9 + 9] ^ 28'h0001_000);
    table_write(16 * 9 + 8, table_nodes[16 * 9 + 8]);
    ring_drain();
    ring_read(0, 1, value);
    check_value("table write waiting for core_clk", value & 32'h0000_0702, 32'h0000_0202);
    check_done("table write waiting for core_clk", last_read_frame, value);
    while (core_hold > 0) @(posedge ring_clk);
    repeat (6) @(posedge ring_clk);
    check_top_status("table write after core_clk resumed", 32'h200);
    ring_write(0, 1, 32'h200);
    clear_lane_flags();
    check_lane_status("flags cleared after core_clk resumed", 0, 32'h0, 32'h700);
    segment_restart(1'b0);
    check_lane_status("segment restart after core_clk resumed", 0, 32'h0, 32'h700);
    enable_and_wait();
    source = SOURCE_SMALL;
    after_restart_checks("table and mask loads");
  endtask

  task automatic check_defaults_top(input string where);
    logic [31:0] value;
    ring_read(0, 0, value);
    check_value({where, ": CTRL"}, value, 32'h0);
    check_top_status(where, 32'h0);
  endtask

  // Transmit enable toggled at every offset

  task automatic test_toggle();
    int first [8];
    int agreed;
    use_steep_table();
    use_masks(2);
    source = SOURCE_TOGGLE;
    for (int round = 0; round < 24; round++) begin
      // Move the ring clock by 1/24 of a core cycle each round to sweep the crossing phase
      ring_stretch = core_period + core_period / 24;
      repeat (random_range(1, 3)) @(posedge ring_clk);
      set_enable(round % 2 == 0);
      ring_drain();
      wait_core(random_range(60, 200) + round % 12);
      agreed = -2;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_state[lane] != LANE_TRACKING || count[lane] != 1) begin
          fail($sformatf("toggle %0d: lane %0d not aligned to one beat", round, lane));
          continue;
        end
        first[lane] = h_switch_at[lane][0];
        if (agreed == -2) agreed = first[lane];
        if (first[lane] != agreed) begin
          fail($sformatf("toggle %0d: lane %0d switched at beat %0d, another lane at %0d", round, lane,
                         first[lane], agreed));
        end
      end
      if (agreed < tv_low || agreed >= tv_high) begin
        fail($sformatf("toggle %0d: switched at beat %0d outside %0d to %0d", round, agreed, tv_low, tv_high));
      end
      note($sformatf("toggle %0d: enable %0d from beat %0d, %0d beats after the earliest", round,
                     round % 2 == 0, agreed, agreed - tv_low));
    end
    enable_behind_table_write();
  endtask

  // Set the enable while a table write waits for the core, with core_clk and every segment clock held
  // for the same number of cycles, so that the lanes stay aligned and are checked throughout
  task automatic enable_behind_table_write();
    int held_at;
    int frame;
    logic [31:0] value;
    if (tx_master) disable_and_wait();
    wait_core(100);
    core_hold = 600;
    for (int lane = 0; lane < 8; lane++) seg_skip[lane] = 600;
    repeat (2) @(posedge ring_clk);
    held_at = core_edges;
    table_write(16 * 7 + 8, table_nodes[16 * 7 + 8]);
    set_enable(1'b1);
    frame = (frames - 1) % FRAMES;
    wait_entry(frame);
    while (!tx_master) @(posedge ring_clk);
    ring_read(0, 1, value);
    check_value("enable behind a table write, clocks held: top STATUS", value & 32'h0000_0703, 32'h0000_0002);
    check_done("enable behind a table write, clocks held", last_read_frame, value);

    // The enable leaves the ring only once the write is applied and acknowledged through two ring_clk
    // flops, and then needs two core_clk flops, so no beat earlier than 14 after the clocks resume transmits
    set_tv_window(1, held_at + 14, held_at + 80);
    while (core_hold > 0) @(posedge ring_clk);
    wait_enable_active(1'b1);
    wait_core(100);
    check_top_status("enable behind a table write", 32'h1);
    if (core_edges - held_at < 100) fail("core_clk did not resume");
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_state[lane] != LANE_TRACKING || count[lane] != 1) begin
        fail($sformatf("enable behind a table write: lane %0d not aligned to one beat", lane));
      end else if (h_switch_at[lane][0] < held_at + 14) begin
        fail($sformatf("enable behind a table write: lane %0d switched at beat %0d, %0d after the clocks resumed",
                       lane, h_switch_at[lane][0], h_switch_at[lane][0] - held_at));
      end
    end
    note($sformatf("enable behind a table write: switched %0d beats after the clocks resumed",
                   h_switch_at[0][0] - held_at));
  endtask

  // CTRL writes sent close together take effect in the order sent

  // Count the words with cells on while the watch runs
  task automatic check_quiet_word(input int lane, input logic [767:0] seen);
    quiet_words++;
    if (seen != '0) begin
      if (quiet_on_words == 0) begin
        quiet_first_lane = lane;
        quiet_first_time = now_fs();
      end
      quiet_on_words++;
    end
  endtask

  // Watch the cells from now on, with fresh counts
  task automatic start_quiet_watch();
    quiet_words = 0;
    quiet_on_words = 0;
    quiet_first_lane = -1;
    quiet_watch = 1'b1;
  endtask

  // Restart the segments when any lane has left the checker
  task automatic track_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_state[lane] != LANE_TRACKING) begin
        segment_restart(1'b0);
        return;
      end
    end
  endtask

  // Write one mask register and note whether the lane is to take it
  task automatic write_mask_register(input int lane, input int register, input logic [31:0] value);
    ring_write(lane + 1, register, value);
    if (!enable_queued) mask_registers[lane][32 * register +: 32] = value;
    if (enable_queued) expect_mask_dropped[lane] = 1'b1;
  endtask

  // Send CTRL 1 and then CTRL 0 with 'gap' idle ring cycles between the frames, from an idle block
  task automatic ctrl_pair(input int gap);
    string where;
    int clear_frame;
    int watch_beat;
    int valid_beats;
    int seen_lanes;
    bit transmitted;
    logic [31:0] value;
    where = $sformatf("ctrl_order gap %0d", gap);

    // Start idle, with lane 0's MASK0 clear
    write_mask_register(0, 0, 32'h0);
    ring_drain();
    if (gap <= 3) track_lanes();
    repeat (random_range(1, 4)) @(posedge ring_clk);

    // A set that returns before the clear enters is applied for gap - 3 edges, and the core transmits
    // through the handshake's round trip, which the lane checker's one switch per window cannot follow.
    // Those gaps leave the cells to the watch, which holds them off from the register reads on.
    if (gap > 3) begin
      for (int lane = 0; lane < 8; lane++) lane_state[lane] = LANE_IDLE;
    end

    // Send the pair and watch the cells from the clear's entry
    note($sformatf("%s: CTRL 1 then CTRL 0", where));
    set_enable(1'b1);
    ring_gap(gap);
    set_enable(1'b0);
    clear_frame = (frames - 1) % FRAMES;
    wait_entry(clear_frame);
    watch_beat = core_edges;
    start_quiet_watch();

    // Read CTRL, the top STATUS and every lane's STATUS once both frames are back
    wait_frame(clear_frame);
    repeat (30) @(posedge ring_clk);
    read_nodes[0] = 0;
    read_addresses[0] = 0;
    read_nodes[1] = 0;
    read_addresses[1] = 1;
    for (int lane = 0; lane < 8; lane++) begin
      read_nodes[2 + lane] = lane + 1;
      read_addresses[2 + lane] = 4;
    end
    read_many(10);
    check_value({where, ": CTRL"}, read_values[0], 32'h0);
    check_status_frame(where, read_frames[1], 32'h0);
    seen_lanes = 0;
    for (int lane = 0; lane < 8; lane++) begin
      seen_lanes += read_values[2 + lane][2];
      if ((read_values[2 + lane] & 32'h707) != 32'h003) begin
        fail($sformatf("%s: lane %0d STATUS 0x%0h, expected 0x3 under 0x707", where, lane,
                       read_values[2 + lane]));
      end
    end
    transmitted = read_values[0][0] || read_values[1][0];

    // Stream samples through the lanes and count the cell words with cells on
    if (gap > 3) begin
      note($sformatf("%s: the set acted before the clear, %0d of %0d cell words with cells on up to the reads",
                     where, quiet_on_words, quiet_words));
      watch_beat = core_edges;
      start_quiet_watch();
    end
    wait_core(200);
    quiet_watch = 1'b0;
    valid_beats = 0;
    for (int beat = watch_beat; beat < core_edges; beat++) valid_beats += beat_valid[beat % HISTORY];
    if (quiet_on_words != 0) begin
      fail($sformatf("%s: %0d of %0d cell words with cells on after the clear, first on lane %0d at %0d ns",
                     where, quiet_on_words, quiet_words, quiet_first_lane, quiet_first_time / 1000000));
    end
    note($sformatf("%s: CTRL %0d, TX_ACTIVE %0d, ENABLE_SEEN on %0d lanes, %0d of %0d cell words off over %0d beats, %0d with s_axis_tvalid",
                   where, read_values[0][0], read_values[1][0], seen_lanes, quiet_words - quiet_on_words,
                   quiet_words, core_edges - watch_beat, valid_beats));

    // Write lane 0's MASK0, which the lane takes and copies since the block idles
    write_mask_register(0, 0, 32'hFFFF_FFFF);
    ring_drain();
    check_lane_status({where, ": mask write after the pair"}, 0, 32'h003, 32'h707);
    ring_read(1, 0, value);
    check_value({where, ": lane 0 MASK0"}, value, 32'hFFFF_FFFF);

    // Put the block back to idle after a failed gap, and clear the CLIPPED that its transmission may have
    // set, so that the next gap starts clean
    if (transmitted) begin
      ring_write(0, 0, 32'h0);
      ring_drain();
      wait_enable_active(1'b0);
      wait_core(60);
      ring_write(0, 1, 32'h0000_0800);
      ring_drain();
    end
  endtask

  task automatic test_ctrl_order();
    use_steep_table();
    source = SOURCE_TOGGLE;
    wait_core(100);
    for (int gap = 0; gap <= 5; gap++) ctrl_pair(gap);

    // Transmit with lane 0's last mask, so that the lane checker holds its cells to it
    track_lanes();
    enable_and_wait();
    wait_core(300);
    check_masks_read("ctrl_order", 1'b1);
    expect_running("ctrl_order");
    if (lane_state[0] != LANE_TRACKING) fail("ctrl_order: lane 0 not tracked while transmitting with its new mask");
    note($sformatf("ctrl_order: transmitted 300 beats with lane 0's MASK0 0x%08h, its cells checked against it",
                   mask_registers[0][31:0]));
    disable_and_wait();
  endtask

  // Full-scale ramps and saturation corners

  task automatic sweep_check(input string axis, input int start, input bit on_q);
    int value;
    int other;
    int highest;
    int lowest;
    int peak;
    int window;
    int previous_window;
    int missing;
    int values [4096];
    missing = 0;
    for (int beat = 0; beat < 2048; beat++) begin
      for (int sample = 0; sample < 2; sample++) begin
        value = on_q ? observed_q[(start + beat) % HISTORY][sample] : observed_i[(start + beat) % HISTORY][sample];
        other = on_q ? observed_i[(start + beat) % HISTORY][sample] : observed_q[(start + beat) % HISTORY][sample];
        if (observed_lanes[(start + beat) % HISTORY] != 8) missing++;
        if (other != 0) fail($sformatf("%s sweep code %0d: %0d cells on the other axis", axis, 2 * beat + sample - 2048, other));
        values[2 * beat + sample] = value;
      end
    end
    if (missing != 0) fail($sformatf("%s sweep: %0d samples not seen on every lane", axis, missing));
    highest = -9999;
    lowest = 9999;
    previous_window = -1 << 30;
    for (int code = 0; code < 4096; code++) begin
      if (values[code] > highest) highest = values[code];
      if (values[code] < lowest) lowest = values[code];
      if (values[code] < highest - 1) begin
        fail($sformatf("%s sweep code %0d: %0d cells after %0d", axis, code - 2048, values[code], highest));
      end
      if (code >= 31) begin
        window = 0;
        for (int back = 0; back < 32; back++) window += values[code - back];
        if (window <= previous_window) fail($sformatf("%s sweep code %0d: 32-code sum not rising", axis, code - 2048));
        previous_window = window;
      end
    end
    if (values[0] != -768) fail($sformatf("%s sweep: code -2048 gave %0d cells", axis, values[0]));
    if (highest < 767 || highest > 768) fail($sformatf("%s sweep: peak %0d cells", axis, highest));
    if (lowest != -768) fail($sformatf("%s sweep: lowest %0d cells", axis, lowest));
    note($sformatf("%s sweep: %0d to %0d cells", axis, lowest, highest));
  endtask

  // Overrun checks: the FIFO may lose entries, but never shows one before its write edge

  // Identify the beat of a cell word by its signed cell counts and check that it was written in time
  task automatic check_overrun_word(input int lane, input logic [767:0] seen);
    logic [767:0] plane0;
    logic [767:0] plane1;
    logic [767:0] plane2;
    int count_i [2];
    int count_q [2];
    int core_index;
    int latency;
    int ri;
    int rq;
    int early;
    bit in_time;
    logic [31:0] lane_word;
    logic [15:0] half;
    if ($isunknown(seen)) begin
      fail($sformatf("lane %0d: unknown cell word after an overrun", lane));
      return;
    end
    if (seen == '0) return;
    for (int sample = 0; sample < 2; sample++) begin
      plane0 = (seen >> (3 * sample)) & state_bits;
      plane1 = (seen >> (3 * sample + 1)) & state_bits;
      plane2 = (seen >> (3 * sample + 2)) & state_bits;
      count_i[sample] = $countones(plane0 & ~plane1 & ~plane2) - $countones(~plane0 & plane1 & ~plane2);
      count_q[sample] = $countones(plane0 & plane1 & ~plane2) - $countones(~plane0 & ~plane1 & plane2);
    end
    core_index = core_index_at(seg_rise_time[lane]);
    early = -1;
    in_time = 1'b0;
    for (int entry = core_index - 40; entry <= core_index - 12; entry++) begin
      if (tv_state[entry % HISTORY] != 1 || !chain_known[entry % HISTORY]) continue;
      ri = chain_i[entry % HISTORY];
      rq = chain_q[entry % HISTORY];
      cycle_lane(entry, lane, 1, ri, rq, lane_word);
      if (lane_word == 32'd0) continue;
      for (int sample = 0; sample < 2; sample++) begin
        half = lane_word[16 * sample +: 16];
        if (count_i[sample] != (half[7] ? -int'(half[6:0]) : int'(half[6:0]))) lane_word = '0;
        if (count_q[sample] != (half[15] ? -int'(half[14:8]) : int'(half[14:8]))) lane_word = '0;
      end
      if (lane_word == 32'd0) continue;
      latency = core_index - entry;
      if (latency >= START - 2) begin
        in_time = 1'b1;
        if (latency < overrun_latency_min) overrun_latency_min = latency;
        if (latency > overrun_latency_max) overrun_latency_max = latency;
      end else begin
        early = entry;
      end
    end
    overrun_words++;
    if (!in_time && early >= 0) begin
      fail($sformatf("lane %0d: beat %0d shown at latency %0d after an overrun, before its FIFO write", lane, early,
                     core_index - early));
    end else if (!in_time) begin
      fail($sformatf("lane %0d: cell word after an overrun fits no beat written in the last 40 cycles", lane));
    end
  endtask

  // Move a lane's segment clock rises to an offset after each core_clk rise
  task automatic place_offset(input int lane, input longint target);
    longint offset;
    offset = (seg_rise_time[lane] - core_edge_time[(core_edges - 1) % HISTORY]) % core_period;
    if (offset < 0) offset += core_period;
    seg_stretch[lane] = (target - offset + core_period) % core_period;
  endtask

  // Skip segment clock rises so that the next read takes FIFO entry 0 in the cycle in which it is written
  // again. The rise then falls in the low half of core_clk, where an entry that took its data on the
  // falling edge would already hold the new word.
  task automatic skip_at_entry_zero(input int lane);
    int next_beat;
    next_beat = core_index_at(seg_rise_time[lane]) + 4 - last_latency[lane];
    if ((next_beat - first_read_cycle[lane]) % 8 != 0) return;
    seg_skip[lane] = 22 - last_latency[lane];
    skip_armed[lane] = 1'b0;
    lane_state[lane] = LANE_IDLE;
    overrun_watch[lane] = 1'b1;
  endtask

  task automatic overrun_fifos();
    segment_restart(1'b0, 1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_state[lane] != LANE_TRACKING || count[lane] != 1 || first_read_cycle[lane] < 0) begin
        fail($sformatf("lane %0d not tracked before the overrun", lane));
      end
      skip_armed[lane] = 1'b1;
    end
    wait_core(60);
    for (int lane = 0; lane < 8; lane++) begin
      if (skip_armed[lane]) fail($sformatf("lane %0d never skipped to entry 0", lane));
      overrun_watch[lane] = 1'b0;
      skip_armed[lane] = 1'b0;
    end
    segment_restart(1'b0);
  endtask

  task automatic test_ramp();
    int start;
    int total;
    int full;
    count_cells = 1'b1;
    for (int index = 0; index < 256; index++) load_nodes[index] = case_table_ramp[index];
    load_table(0, 15);
    check_top_status("ramp table loaded", 32'h0);
    enable_and_wait();
    settle();
    run_source(SOURCE_RAMP_I, 2048);
    start = source_start;
    settle();
    wait_core(20);
    sweep_check("I", start, 1'b0);
    run_source(SOURCE_RAMP_Q, 2048);
    start = source_start;
    settle();
    wait_core(20);
    sweep_check("Q", start, 1'b1);
    run_source(SOURCE_CORNERS, 16 * 24);
    start = source_start;
    settle();
    wait_core(20);
    full = 0;
    for (int beat = 0; beat < 16 * 24; beat++) begin
      for (int sample = 0; sample < 2; sample++) begin
        total = observed_i[(start + beat) % HISTORY][sample];
        total = (total < 0) ? -total : total;
        total += (observed_q[(start + beat) % HISTORY][sample] < 0) ? -observed_q[(start + beat) % HISTORY][sample]
                                                                   : observed_q[(start + beat) % HISTORY][sample];
        if (total > 1024) fail($sformatf("corner beat %0d: %0d cells on", beat, total));
        if (total == 1024) full++;
        if ((beat / 16) % 12 < 4 && total != 1024) fail($sformatf("corner beat %0d: %0d cells, not 1024", beat, total));
      end
    end
    note($sformatf("saturation corners: %0d samples at 1024 cells", full));

    // Overrun the FIFOs with wide samples
    source = SOURCE_WIDE;
    wait_core(40);
    overrun_fifos();
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if (!status[lane][9]) fail($sformatf("lane %0d OVERFLOW clear after the overruns", lane));
    end
    clear_lane_flags();
    after_restart_checks("after FIFO overruns");
    note($sformatf("overruns: %0d cell words at latency %0d to %0d", overrun_words, overrun_latency_min,
                   overrun_latency_max));
    disable_and_wait();
  endtask

  // Repair masks and a stopped segment clock

  task automatic test_masks();
    use_steep_table();
    use_masks(25, 1'b1);
    enable_and_wait();
    source = SOURCE_SMALL;
    wait_core(400);
    disable_and_wait();
    write_mask(0, '1);
    write_mask(1, '0);
    for (int lane = 2; lane < 8; lane++) begin
      write_mask(lane, {random_next(), random_next(), random_next(), random_next()});
    end
    ring_drain();
    enable_and_wait();
    wait_core(400);
    disable_and_wait();
    for (int round = 0; round < 4; round++) begin
      write_mask(round + 2, {random_next(), random_next(), random_next(), random_next()});
      write_mask(round + 2, {random_next() & random_next(), random_next(), 32'h0, random_next()});
    end
    ring_drain();
    enable_and_wait();
    wait_core(300);
    check_masks_read("masks");
    expect_running("masks");

    // Stop segment clock 3 while core_clk runs
    seg_stop[3] = 1'b1;
    lane_state[3] = LANE_IDLE;
    wait_core(40);
    seg_stop[3] = 1'b0;
    wait_core(20);
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if (status[lane][9] != (lane == 3)) fail($sformatf("stopped segment clock: lane %0d OVERFLOW %0d", lane, status[lane][9]));
    end
    segment_restart(1'b0);
    clear_lane_flags();
    after_restart_checks("after a stopped segment clock");
    read_lane_statuses();
    for (int lane = 0; lane < 8; lane++) begin
      if (status[lane][10:8] != 3'b000) fail($sformatf("lane %0d flags 0x%0h after clearing", lane, status[lane]));
    end
  endtask

  // Two lanes one count apart, drifting apart

  task automatic test_two_lanes();
    int waited;
    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_SMALL;
    drift_mode = 1'b1;
    latency_strict = 1'b0;
    for (int round = 0; round < 2; round++) begin
      segment_restart(1'b1);
      seg_drift[2 * round] = 1500;
      waited = 0;
      while (latency_record[2 * round][(core_edges - 40) % HISTORY] != START + 1 && waited < 2000) begin
        wait_core(10);
        waited += 10;
      end
      if (waited >= 2000) fail("lane never reached the upper count");
      seg_drift[2 * round] = 1100;
      seg_drift[2 * round + 1] = -1100;
      wait_core(2200);
      seg_drift[2 * round] = 0;
      seg_drift[2 * round + 1] = 0;
      wait_core(60);
      if (drop_total[2 * round] == 0 || stall_total[2 * round + 1] == 0) fail("the drifting lanes did not slip");
      read_lane_statuses();
      for (int lane = 0; lane < 8; lane++) begin
        if (status[lane][8] != (lane == 2 * round || lane == 2 * round + 1)) begin
          fail($sformatf("two lanes: lane %0d SLIP %0d", lane, status[lane][8]));
        end
        if (status[lane][9]) fail($sformatf("two lanes: lane %0d OVERFLOW set", lane));
      end
      clear_lane_flags();
    end
    note($sformatf("two lanes: latency %0d to %0d, %0d spread failures", latency_min, latency_max, spread_failures));
  endtask

  // Clip report tests

  // Time of a ring edge, counting future edges at the nominal period
  function automatic longint ring_time(input int index);
    if (index <= ring_edges - 1) return ring_edge_time[index % RING_HISTORY];
    return ring_edge_time[(ring_edges - 1) % RING_HISTORY] + longint'(index - ring_edges + 1) * RING_PERIOD;
  endfunction

  function automatic longint core_time(input int index);
    if (index <= core_edges - 1) return core_edge_time[index % HISTORY];
    return core_edge_time[(core_edges - 1) % HISTORY] + longint'(index - core_edges + 1) * core_period;
  endfunction

  // E8 edge of a beat at the design, which sees core_clk core_delay after the bench
  function automatic longint e8_time(input int beat);
    return core_time(beat + 8) + core_delay;
  endfunction

  // Pick a beat not yet driven whose E8 edge lies inside the ring cycle that ends at edge_index, at a
  // random place away from both edges
  task automatic beat_in_cycle(input int edge_index, output int beat);
    longint low;
    longint high;
    int first;
    int last;
    low = ring_time(edge_index - 1) + CLIP_MARGIN;
    high = ring_time(edge_index) - CLIP_MARGIN;
    first = driven + 2;
    if (e8_time(first) > low) begin
      fail($sformatf("bench: ring cycle before edge %0d is too close to place a beat", edge_index));
    end
    while (e8_time(first) < low) first++;
    last = first;
    while (e8_time(last + 1) < high) last++;
    beat = random_range(first, last);
  endtask

  task automatic place_clip(input int edge_index, input int kind, output int beat);
    beat_in_cycle(edge_index, beat);
    forced_kind[beat] = kind;
  endtask

  // Queue a frame whose header passes the top at ring edge header_edge
  task automatic frame_at(input int header, input int address, input logic [31:0] data, input int header_edge,
                          output int frame);
    if (ring_edges >= header_edge) fail($sformatf("bench: ring edge %0d already passed", header_edge));
    while (ring_edges < header_edge) @(posedge ring_clk);
    if (ring_head != ring_tail) fail("bench: ring queue not empty for a timed frame");
    send_frame(header, address, data, 6, frame);
  endtask

  // Check a STATUS read. The test states what the clip rule must give for it: 0 or 1 for a strict read,
  // 2 for a read that may go either way, 3 for no demand. The other flags must be clear.
  task automatic clip_status(input string where, input int frame, input int needed, output bit seen);
    int expected;
    logic [31:0] value;
    wait_frame(frame);
    value = frame_result[frame];
    clip_expect(frame_byte1_edge[frame], expected);
    if (needed != 3 && expected != needed) begin
      fail($sformatf("bench: %s: the clip rule gives %0d where the test needs %0d", where, expected, needed));
    end
    if (value[10:8] != 3'b000 || value[31:13] != 19'd0) begin
      fail($sformatf("%s: top STATUS 0x%0h has other flags set", where, value));
    end
    check_clipped(where, frame, value);
    check_done(where, frame, value);
    seen = value[11];
  endtask

  task automatic read_clipped(input string where, input int needed);
    int frame;
    bit seen;
    send_frame(8'h00, 1, 32'h0, 6, frame);
    clip_status(where, frame, needed, seen);
  endtask

  task automatic clear_clipped(input string where, input int needed);
    int frame;
    send_frame(8'h10, 1, 32'h800, 6, frame);
    read_clipped(where, needed);
  endtask

  task automatic expect_class(input string where, input int beat, input int kind);
    int seen;
    clip_class(beat, seen);
    if (seen != kind) fail($sformatf("bench: %s: beat %0d classed %0d, placed as %0d", where, beat, seen, kind));
  endtask

  // Move the ring clock against core_clk by a random part of its period
  task automatic new_ring_phase();
    ring_stretch = longint'(random_next() % 32'd10_000_000);
    repeat (2) @(posedge ring_clk);
  endtask

  // Single clipped beats in traffic that does not clip, read at each ring edge around the bound
  task automatic test_clip_latency();
    int frame;
    int second;
    int beat;
    int kind;
    int offset;
    int first_edge;
    int base;
    int set_count [6];
    int clear_count [6];
    int placed [6];
    string names [6];
    bit seen;
    placed = '{FORCE_BOTH, FORCE_FIRST, FORCE_SECOND, FORCE_OVER_FIRST, FORCE_OVER_SECOND, FORCE_BOTH};
    names = '{"both samples", "sample 0", "sample 1", "sample 0 at 1,025 cells", "sample 1 at 1,025 cells",
              "two beats in a row"};
    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_QUIET;
    wait_core(100);
    read_clipped("quiet traffic", 0);

    // Totals of exactly 1,024 cells, some in consecutive beats
    note("clip latency: samples of exactly 1,024 cells");
    for (int index = 0; index < 24; index++) begin
      beat = driven + random_range(3, 12);
      forced_kind[beat] = FORCE_FULL;
      if (index % 4 == 3) forced_kind[beat + 1] = FORCE_FULL;
      wait_core(16);
      expect_class("total of 1,024 cells", beat, 0);
    end
    wait_core(40);
    repeat (6) @(posedge ring_clk);
    read_clipped("samples of exactly 1,024 cells", 0);

    // Loud samples without transmit-valid
    note("clip latency: loud samples without transmit-valid");
    disable_and_wait();
    source = SOURCE_CLIP;
    wait_core(200);
    source = SOURCE_QUIET;
    wait_core(20);
    repeat (6) @(posedge ring_clk);
    read_clipped("loud samples without transmit-valid", 0);
    enable_and_wait();
    wait_core(40);

    // Clear, place one clipped beat, then read with byte 1 at the offset-th ring edge after its E8 and six
    // edges later. Offset 0 is the last edge before E8.
    note("clip latency: 36 single clipped beats");
    for (int index = 0; index < 6; index++) begin
      set_count[index] = 0;
      clear_count[index] = 0;
    end
    for (int trial = 0; trial < 36; trial++) begin
      offset = trial % 6;
      kind = (trial / 6 + trial) % 6;
      new_ring_phase();
      base = ring_edges;
      send_frame(8'h10, 1, 32'h800, 6, frame);
      first_edge = base + 17 + random_range(0, 3);
      place_clip(first_edge, placed[kind], beat);
      if (kind == 5) forced_kind[beat + 1] = FORCE_BOTH;
      frame_at(8'h00, 1, 32'h0, first_edge + offset - 2, frame);
      send_frame(8'h00, 1, 32'h0, 6, second);
      clip_status($sformatf("clip of %s, read at ring edge %0d after E8", names[kind], offset), frame,
                  (offset <= 3) ? 0 : 2, seen);
      if (seen) set_count[offset]++;
      else clear_count[offset]++;
      clip_status($sformatf("clip of %s, read at ring edge %0d after E8", names[kind], offset + 6), second, 1,
                  seen);
      expect_class(names[kind], beat, 1);
    end
    for (int index = 0; index < 6; index++) begin
      note($sformatf("clip latency: read at ring edge %0d after E8 saw CLIPPED set %0d times, clear %0d times, and set at edge %0d in every trial",
                     index, set_count[index], clear_count[index], index + 6));
    end
    disable_and_wait();
  endtask

  // The bit set again while clipping goes on past a clear, and its last beats reported
  task automatic test_clip_clear();
    int frame;
    int early;
    int late;
    int base;
    int clear_edge;
    int variant;
    int back;
    int last;
    int set_after [12];
    int clear_after [12];
    bit seen;
    string kind;
    for (int index = 0; index < 12; index++) begin
      set_after[index] = 0;
      clear_after[index] = 0;
    end
    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_CLIP;
    clip_until_beat = 1 << 30;
    wait_core(200);
    read_clipped("clipping traffic", 1);
    for (int round = 0; round < 18; round++) begin
      variant = round % 3;
      note($sformatf("clip clear: round %0d", round));
      new_ring_phase();
      base = ring_edges;
      clear_edge = base + 6 + ((variant == 2) ? 12 : 0);
      back = 0;

      // Stop clipping one to three beats after the clear edge, or at a beat whose E8 lies back + 1 ring edges
      // before it. The clear edge is then the (back + 1)-th edge after that E8, so up to the third edge its
      // request is seen at or after the clear. An earlier read that saw the bit set holds it set.
      if (variant == 1) begin
        last = driven + 2;
        while (e8_time(last) <= ring_time(clear_edge) + CLIP_MARGIN) last++;
        clip_until_beat = last + random_range(0, 2);
      end else if (variant == 2) begin
        back = random_range(0, 11);
        beat_in_cycle(clear_edge - back, last);
        clip_until_beat = last;
      end
      frame_at(8'h10, 1, 32'h800, clear_edge - 5, frame);
      send_frame(8'h00, 1, 32'h0, 6, early);
      frame_at(8'h00, 1, 32'h0, clear_edge + 13, late);
      kind = (variant == 0) ? "clear while clipping goes on"
             : ((variant == 1) ? "clear with clipping ending after it"
                               : $sformatf("clear at ring edge %0d after the last clipped E8", back + 1));
      clip_status({kind, ", read two edges later"}, early, 3, seen);
      clip_status({kind, ", read fourteen edges later"}, late,
                  (variant < 2 || back <= 2) ? 1 : ((back >= 9) ? 0 : 3), seen);
      if (variant == 2 && seen) set_after[back]++;
      if (variant == 2 && !seen) clear_after[back]++;
      clip_until_beat = 1 << 30;
      wait_core(random_range(60, 160));
    end
    for (int index = 0; index < 12; index++) begin
      if (set_after[index] + clear_after[index] > 0) begin
        note($sformatf("clip clear: clear at ring edge %0d after the last clipped E8: CLIPPED set %0d, clear %0d",
                       index + 1, set_after[index], clear_after[index]));
      end
    end
    source = SOURCE_QUIET;
    disable_and_wait();
  endtask

  // Place a clipped beat and a clear at the position-th ring edge after its E8, position 0 being the last edge
  // at or before it, then read the bit. An earlier clipped beat sets the bit well ahead of the clear, far
  // enough from the probe that the probe's own request goes out at once.
  task automatic sweep_trial(input int position, output bit seen, output int expected);
    int kinds [3];
    int frame;
    int base;
    int first_edge;
    int clear_edge;
    int beat_edge;
    int read_edge;
    int old_beat;
    int beat;
    kinds = '{FORCE_BOTH, FORCE_FIRST, FORCE_SECOND};
    new_ring_phase();
    base = ring_edges;
    first_edge = base + 3 + random_range(0, 1);
    clear_edge = (position + 16 > 10) ? first_edge + 16 + position : first_edge + 10;
    beat_edge = clear_edge - position + 1;
    place_clip(first_edge, FORCE_BOTH, old_beat);
    place_clip(beat_edge, kinds[random_range(0, 2)], beat);
    frame_at(8'h10, 1, 32'h800, clear_edge - 5, frame);
    read_edge = ((beat_edge + 5 > clear_edge + 2) ? beat_edge + 5 : clear_edge + 2) + random_range(0, 1);
    frame_at(8'h00, 1, 32'h0, read_edge - 1, frame);
    expected = (position <= 3) ? 1 : ((position <= 5) ? 2 : 0);
    clip_status($sformatf("clear at ring edge %0d after E8", position), frame, expected, seen);
    expect_class("sweep", old_beat, 1);
    expect_class("sweep", beat, 1);
  endtask

  // Sweep the clear edge from twelve ring edges before a clipped beat's E8 to thirteen after it, twice in
  // random orders, then put it on the third edge, the earliest at which the beat's request can be seen
  task automatic test_clip_sweep();
    int position;
    int expected;
    int set_count [25];
    int clear_count [25];
    int order [25];
    int swap;
    int other;
    int trials;
    int totals [3][2];
    bit seen;
    for (int index = 0; index < 25; index++) begin
      set_count[index] = 0;
      clear_count[index] = 0;
      order[index] = index;
    end
    totals = '{'{0, 0}, '{0, 0}, '{0, 0}};
    trials = 0;
    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_QUIET;
    wait_core(100);
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("clip sweep: pass %0d", pass));
      for (int index = 24; index > 0; index--) begin
        other = random_range(0, index);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < ((pass < 2) ? 25 : 8); index++) begin
        position = (pass < 2) ? order[index] - 11 : 3;
        sweep_trial(position, seen, expected);
        if (seen) set_count[position + 11]++;
        else clear_count[position + 11]++;
        totals[expected == 1 ? 0 : (expected == 2 ? 1 : 2)][seen ? 0 : 1]++;
        trials++;
      end
    end
    for (int index = 0; index < 25; index++) begin
      note($sformatf("clip sweep: clear at ring edge %0d after E8: CLIPPED set %0d, clear %0d", index - 11,
                     set_count[index], clear_count[index]));
    end
    note($sformatf("clip sweep: %0d trials; clear edge up to the third after E8: %0d set, %0d clear; fourth or fifth: %0d set, %0d clear; sixth or later: %0d set, %0d clear",
                   trials, totals[0][0], totals[0][1], totals[1][0], totals[1][1], totals[2][0], totals[2][1]));
    disable_and_wait();
  endtask

  // One clipped beat far from any other, which sends exactly one request
  task automatic isolated_clip(input string where);
    int beat;
    repeat (2) @(posedge ring_clk);
    place_clip(ring_edges + 4, FORCE_BOTH, beat);
    repeat (30) @(posedge ring_clk);
    expect_class(where, beat, 1);
    read_clipped(where, 1);
  endtask

  // A reset of one domain with STATUS read while it is held and in the first cycle after it
  task automatic reset_with_reads(input string where, input bit core, input bit seg, input int needed);
    int during;
    int after;
    bit seen;
    reset_begin(core, seg, 1'b0);
    #(RESET_MIN / 2);
    send_frame(8'h00, 1, 32'h0, 6, during);
    #(RESET_MIN - RESET_MIN / 2);
    reset_end(core, seg, 1'b0);
    send_frame(8'h00, 1, 32'h0, 6, after);
    clip_status({where, ", read during the reset"}, during, needed, seen);
    clip_status({where, ", read at once after it"}, after, needed, seen);
  endtask

  task automatic test_clip_resets();
    int frame;
    int late;
    int base;
    int clear_edge;
    int last;
    longint assert_time;
    bit seen;
    use_steep_table();
    use_masks(3);
    enable_and_wait();
    source = SOURCE_QUIET;
    wait_core(100);

    // One report, then a second, each cleared before a core reset alone and a segment reset alone. The link
    // toggles once per report, so both toggle levels meet each reset.
    for (int report = 1; report <= 2; report++) begin
      note($sformatf("clip resets: report %0d", report));
      isolated_clip($sformatf("report %0d", report));
      clear_clipped($sformatf("report %0d cleared", report), 0);
      reset_with_reads($sformatf("core reset after report %0d", report), 1'b1, 1'b0, 0);
      repeat (20) @(posedge ring_clk);
      read_clipped($sformatf("core reset after report %0d, twenty edges later", report), 0);
      wait_enable_active(1'b1);
      after_restart_checks($sformatf("core reset after report %0d", report));
      reset_with_reads($sformatf("segment reset after report %0d", report), 1'b0, 1'b1, 0);
      repeat (20) @(posedge ring_clk);
      read_clipped($sformatf("segment reset after report %0d, twenty edges later", report), 0);
      after_restart_checks($sformatf("segment reset after report %0d", report));
    end

    // Core and segment resets in clipping traffic
    note("clip resets: core and segment resets while clipping");
    source = SOURCE_CLIP;
    clip_until_beat = 1 << 30;
    wait_core(200);
    for (int round = 0; round < 2; round++) begin
      reset_with_reads("core reset while clipping", 1'b1, 1'b0, 1);
      wait_enable_active(1'b1);
      after_restart_checks("core reset while clipping");

      // Clear, then assert the core reset zero to three beats after the first E8 that follows the clear edge.
      // The beats clipped at those E8 edges must still be reported.
      new_ring_phase();
      base = ring_edges;
      clear_edge = base + 5;
      send_frame(8'h10, 1, 32'h800, 6, frame);
      last = driven + 2;
      while (e8_time(last) <= ring_time(clear_edge) + CLIP_MARGIN) last++;
      last += random_range(0, 2);
      assert_time = e8_time(last) + CLIP_MARGIN + longint'(random_next()) % (core_period - 2 * CLIP_MARGIN);
      while (ring_edges <= clear_edge) @(posedge ring_clk);
      #(assert_time - now_fs());
      reset_begin(1'b1, 1'b0, 1'b0);
      #(RESET_MIN);
      reset_end(1'b1, 1'b0, 1'b0);
      send_frame(8'h00, 1, 32'h0, 6, frame);
      frame_at(8'h00, 1, 32'h0, clear_edge + 12, late);
      clip_status("clear just before a core reset, read at once after it", frame, 3, seen);
      clip_status("clear just before a core reset, read thirteen edges after the clear", late, 1, seen);
      expect_class("clear just before a core reset", last, 1);
      wait_enable_active(1'b1);
      after_restart_checks("clear just before a core reset");

      reset_with_reads("segment reset while clipping", 1'b0, 1'b1, 1);
      after_restart_checks("segment reset while clipping");
      send_frame(8'h10, 1, 32'h800, 6, frame);
      ring_drain();
      reset_with_reads("segment reset right after a clear", 1'b0, 1'b1, 3);
      repeat (12) @(posedge ring_clk);
      read_clipped("segment reset right after a clear, twelve edges later", 1);
      after_restart_checks("segment reset right after a clear");
    end

    // Ring resets in clipping traffic. The bench lets the core's enable copy fall within 40 beats of the
    // assertion, so clipping stops 25 beats after it to keep the reads strict.
    note("clip resets: ring resets while clipping");
    for (int round = 0; round < 2; round++) begin
      wait_core(random_range(20, 200));
      clip_until_beat = driven + 25;
      pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
      wait_ring_ready();
      read_clipped("ring reset while clipping, first access", 0);
      repeat (20) @(posedge ring_clk);
      read_clipped("ring reset while clipping, twenty edges later", 0);
      clip_until_beat = 1 << 30;
      use_masks(3);
      enable_and_wait();
      wait_core(200);
      read_clipped("clipping after a ring reset", 1);
      after_restart_checks("ring reset while clipping");
    end
    source = SOURCE_QUIET;
    disable_and_wait();
  endtask

  // Revision and table completion

  // Stop core_clk and every segment clock for the same number of core cycles from a core_clk edge, so that the
  // lanes stay aligned. The hold runs out by itself, since an early end would not fall on every clock's edge.
  task automatic hold_clocks(input int cycles);
    @(posedge core_clk);
    core_hold = cycles;
    for (int lane = 0; lane < 8; lane++) seg_skip[lane] = cycles;
  endtask

  task automatic wait_clocks();
    while (core_hold > 0) @(posedge ring_clk);
  endtask

  // Read REVISION, then addresses next to it that hold no register
  task automatic check_revision(input string where);
    int addresses [4];
    addresses = '{3, 4, 8'h13, 8'h83};
    for (int index = 0; index < 4; index++) begin
      read_nodes[index] = 0;
      read_addresses[index] = addresses[index];
    end
    read_many(4);
    check_value({where, ": REVISION"}, read_values[0], REVISION);
    for (int index = 1; index < 4; index++) begin
      check_value($sformatf("%s: top address 0x%02h", where, addresses[index]), read_values[index], 0);
    end
  endtask

  // Check a returned top STATUS read where the test needs TABLE_DONE at 0 or 1, or 2 for either
  task automatic done_status(input string where, input int frame, input logic [31:0] expected, input int needed);
    int predicted;
    wait_frame(frame);
    done_expect(frame_byte1_edge[frame], predicted);
    if (needed != 2 && predicted != needed) begin
      fail($sformatf("bench: %s: the completion rule gives %0d where the test needs %0d", where, predicted, needed));
    end
    check_status_frame(where, frame, expected);
  endtask

  task automatic read_done(input string where, input logic [31:0] expected, input int needed);
    int frame;
    send_frame(8'h00, 1, 32'h0, 6, frame);
    done_status(where, frame, expected, needed);
  endtask

  // Clear TABLE_DONE, then send a table write with two STATUS reads behind it. The first sees the flags after the
  // edge that follows the write's byte 5, where exactly one of TABLE_BUSY and TABLE_DONE is set; the second sees
  // the write complete.
  task automatic completion_trial(input string where, input int index, input logic [27:0] node, output bit busy);
    int first;
    int second;
    logic [31:0] value;
    new_ring_phase();
    ring_write(0, 1, 32'h1000);
    table_write(index, node);
    send_frame(8'h00, 1, 32'h0, 6, first);
    send_frame(8'h00, 1, 32'h0, 6, second);
    wait_frame(second);
    value = frame_result[first];
    busy = value[1];
    if (value[1] == value[12]) begin
      fail($sformatf("%s, read at once: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set", where, value[1],
                     value[12]));
    end
    check_status_frame({where, ", read at once"}, first, value & 32'h2);
    done_status({where, ", read six edges later"}, second, 32'h0, 1);
  endtask

  // Read STATUS and REVISION while a core or segment reset is held and at once after it
  task automatic reset_reads(input string where, input bit core, input bit seg, input int needed);
    int during;
    int revision_during;
    int after;
    int revision_after;
    reset_begin(core, seg, 1'b0);
    #(RESET_MIN / 2);
    send_frame(8'h00, 1, 32'h0, 6, during);
    send_frame(8'h00, 3, 32'h0, 6, revision_during);
    wait_frame(revision_during);
    reset_end(core, seg, 1'b0);
    send_frame(8'h00, 1, 32'h0, 6, after);
    send_frame(8'h00, 3, 32'h0, 6, revision_after);
    wait_frame(revision_after);
    done_status({where, ", read during the reset"}, during, core ? 32'h4 : 32'h0, needed);
    check_value({where, ", read during the reset: REVISION"}, frame_result[revision_during], REVISION);

    // CORE_IN_RESET may still be set in the first read after a core reset
    done_status({where, ", read at once after it"}, after, frame_result[after] & (core ? 32'h4 : 32'h0), needed);
    check_value({where, ", read at once after it: REVISION"}, frame_result[revision_after], REVISION);
  endtask

  // Clear sweep across a held write

  // The completion falls one to three edges after X, so these clears reach from before TABLE_BUSY is seen to fall
  // to after the completion
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_LAST = 4;
  localparam int SWEEP_TRIALS = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int SWEEP_HOLD = 240;

  function automatic string from_completion(input int distance);
    if (distance == 0) return "at the completion edge";
    if (distance < 0) return $sformatf("%0d edges before the completion", -distance);
    return $sformatf("%0d edges after the completion", distance);
  endfunction

  function automatic string from_reference(input int position);
    return (position < 0) ? $sformatf("X-%0d", -position) : $sformatf("X+%0d", position);
  endfunction

  // Hold the clocks, send a table write, and stretch the ring so that edge X falls phase after the clocks resume
  // at the design. Clear TABLE_DONE with byte 5 at edge X + position, read the flags right behind the clear, which
  // sees them after edge X + position + 1, and read them again six edges later, once the write has completed.
  task automatic clear_trial(input string where, input longint phase, input int position, output bit busy,
                             output bit early, output bit late);
    int index;
    int clear_frame;
    int early_frame;
    int late_frame;
    int reference;
    int steps;
    longint last_edge;
    longint resume;
    longint span;
    index = 16 * 6 + 6 + random_range(0, 3);

    // Stop the clocks just after a ring edge and place edge X
    @(posedge ring_clk);
    last_edge = now_fs();
    hold_clocks(SWEEP_HOLD);
    resume = core_edge_time[(core_edges - 1) % HISTORY] + (SWEEP_HOLD + 1) * core_period + core_delay;
    span = resume + phase - last_edge;
    steps = int'(span / RING_PERIOD);
    ring_stretch = span - longint'(steps) * RING_PERIOD;
    reference = ring_edges - 1 + steps;

    // Clear the bit and send the write, then the clear under test and the two reads
    ring_write(0, 1, 32'h1000);
    table_write(index, table_nodes[index]);
    frame_at(8'h10, 1, 32'h1000, reference + position - 5, clear_frame);
    send_frame(8'h00, 1, 32'h0, 6, early_frame);
    send_frame(8'h00, 1, 32'h0, 6, late_frame);
    wait_frame(late_frame);
    if (ring_edge_time[reference % RING_HISTORY] != resume + phase) fail($sformatf("bench: %s: edge X misplaced", where));
    busy = frame_result[early_frame][1];
    early = frame_result[early_frame][12];
    late = frame_result[late_frame][12];
    check_status_frame({where, ", read behind the clear"}, early_frame, frame_result[early_frame] & 32'h2);
    check_status_frame({where, ", read once settled"}, late_frame, 32'h0);
  endtask

  // Sweep the clear across the completion of a held write at one ring phase, in a random order. TABLE_BUSY behind
  // the clear stays set while the completion is two or more edges later, which places the completion. TABLE_DONE
  // must then stay set after every clear up to the completion edge itself, and end clear after every later one.
  task automatic clear_sweep(input longint phase, output int completion);
    bit busy [SWEEP_TRIALS];
    bit early [SWEEP_TRIALS];
    bit late [SWEEP_TRIALS];
    int order [SWEEP_TRIALS];
    int last_busy;
    int position;
    int distance;
    int swap;
    int other;
    string where;
    for (int index = 0; index < SWEEP_TRIALS; index++) order[index] = index;
    for (int index = SWEEP_TRIALS - 1; index > 0; index--) begin
      other = random_range(0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < SWEEP_TRIALS; index++) begin
      position = SWEEP_FIRST + order[index];
      clear_trial($sformatf("clear sweep at phase %0d fs, clear at %s", phase, from_reference(position)), phase, position,
                  busy[order[index]], early[order[index]], late[order[index]]);
    end

    // Place the completion from TABLE_BUSY
    last_busy = SWEEP_FIRST - 1;
    for (int index = 0; index < SWEEP_TRIALS; index++) begin
      if (busy[index]) last_busy = SWEEP_FIRST + index;
    end
    completion = last_busy + 2;
    if (last_busy < SWEEP_FIRST || completion + 1 > SWEEP_LAST) begin
      fail($sformatf("clear sweep at phase %0d fs: TABLE_BUSY places the completion at %s, outside the sweep", phase,
                     from_reference(completion)));
      return;
    end

    // Check each clear against the completion
    for (int index = 0; index < SWEEP_TRIALS; index++) begin
      position = SWEEP_FIRST + index;
      distance = position - completion;
      where = $sformatf("clear sweep at phase %0d fs: clear %s (%s)", phase, from_completion(distance),
                        from_reference(position));
      if (busy[index] != (position <= last_busy)) begin
        fail($sformatf("%s: TABLE_BUSY %0d behind the clear, while the other clears place the completion at %s", where,
                       busy[index], from_reference(completion)));
      end
      if (late[index] != (distance <= 0)) begin
        fail($sformatf("%s: TABLE_DONE %0d once settled, expected %0d", where, late[index], distance <= 0));
      end
      if (early[index] != (distance == 0 || distance == -1)) begin
        fail($sformatf("%s: TABLE_DONE %0d behind the clear, expected %0d", where, early[index],
                       distance == 0 || distance == -1));
      end
    end
    note($sformatf("clear sweep at phase %0d fs: completion at %s; a clear at that edge left TABLE_DONE %0d", phase,
                   from_reference(completion), late[completion - SWEEP_FIRST]));
  endtask

  task automatic test_table_done();
    int frame;
    int index;
    int busy_count;
    int polls;
    int completion;
    int behind [8];
    bit busy;
    logic [31:0] value;
    logic [27:0] node;
    longint phase;
    use_steep_table();
    use_masks(3);

    // Read REVISION, which no write changes
    note("table done: REVISION");
    check_revision("REVISION");
    ring_write(0, 3, 32'hFFFF_FFFF);
    ring_write(0, 3, 32'h0000_0000);
    ring_drain();
    check_revision("after writes to REVISION");
    read_done("table loaded", 32'h0, 1);

    // Set at the completion of each write, never both flags clear
    note("table done: set on completion");
    busy_count = 0;
    for (int trial = 0; trial < 4; trial++) begin
      index = 16 * (6 + trial) + 6 + trial;
      completion_trial($sformatf("completion %0d", trial), index, table_nodes[index] ^ 28'h0000_004, busy);
      busy_count += busy;
    end
    ring_drain();
    note($sformatf("table done: %0d of 4 reads two edges after byte 5 saw TABLE_BUSY, the others TABLE_DONE",
                   busy_count));

    // Clear only with a whole STATUS write of 1 to bit 12 at node 0
    note("table done: clear");
    ring_write(0, 1, 32'h0000_0000);
    ring_write(0, 1, 32'hFFFF_EFFF);
    ring_write(0, 0, 32'h0000_1000);
    send_frame(8'h19, 1, 32'h0000_1000, 6, frame);
    send_frame(8'h10, 1, 32'h0000_1000, 5, frame);
    ring_gap(1);
    ring_drain();
    read_done("writes that do not clear TABLE_DONE", 32'h0, 1);
    ring_write(0, 1, 32'h0000_1000);
    ring_drain();
    read_done("TABLE_DONE cleared", 32'h0, 0);
    read_done("TABLE_DONE cleared, read again", 32'h0, 0);

    // A write accepted while the bit is set leaves it set
    note("table done: write accepted while TABLE_DONE is set");
    index = 16 * 7 + 6;
    table_write(index, table_nodes[index]);
    ring_drain();
    hold_clocks(300);
    repeat (2) @(posedge ring_clk);
    table_write(index, table_nodes[index] ^ 28'h0000_004);
    read_done("write accepted while TABLE_DONE is set", 32'h2, 1);
    wait_clocks();
    repeat (6) @(posedge ring_clk);
    read_done("write accepted while TABLE_DONE is set, completed", 32'h0, 1);

    // A write in flight at a core reset is lost and leaves TABLE_DONE clear
    note("table done: write in flight at a core reset");
    index = 16 * 8 + 6;
    ring_write(0, 1, 32'h1000);
    ring_drain();
    hold_clocks(400);
    repeat (2) @(posedge ring_clk);
    table_write(index, table_nodes[index]);
    read_done("write held by stopped clocks", 32'h2, 0);
    reset_begin(1'b1, 1'b0, 1'b0);
    #(RESET_MIN / 2);
    read_done("write lost to a core reset, read during the reset", 32'h404, 0);
    wait_clocks();
    #(RESET_MIN);
    reset_end(1'b1, 1'b0, 1'b0);
    wait_ring_ready();
    repeat (2) @(posedge ring_clk);
    read_done("write lost to a core reset, read after it", 32'h400, 0);

    // Load the node again; each flag then clears alone
    table_write(index, table_nodes[index]);
    ring_drain();
    read_done("node loaded again after TABLE_LOST", 32'h400, 1);
    ring_write(0, 1, 32'h1000);
    ring_drain();
    read_done("TABLE_DONE cleared with TABLE_LOST set", 32'h400, 0);
    table_write(index, table_nodes[index]);
    ring_write(0, 1, 32'h400);
    ring_drain();
    read_done("TABLE_LOST cleared with TABLE_DONE set", 32'h0, 1);

    // A write arriving during a core reset is lost and leaves TABLE_DONE clear
    note("table done: write arriving during a core reset");
    ring_write(0, 1, 32'h1000);
    ring_drain();
    reset_begin(1'b1, 1'b0, 1'b0);
    #(RESET_MIN / 2);
    table_write(index, table_nodes[index]);
    read_done("write arriving during a core reset, read during it", 32'h404, 0);
    reset_end(1'b1, 1'b0, 1'b0);
    wait_ring_ready();
    repeat (2) @(posedge ring_clk);
    read_done("write arriving during a core reset, read after it", 32'h400, 0);
    ring_write(0, 1, 32'h400);
    table_write(index, table_nodes[index]);
    ring_drain();
    read_done("node loaded again after a core reset", 32'h0, 1);

    // Writes dropped while transmitting or behind a write in flight set nothing
    note("table done: dropped writes");
    ring_write(0, 1, 32'h1000);
    ring_drain();
    enable_and_wait();
    table_write(16 * 7 + 9, table_nodes[16 * 7 + 9] ^ 28'h0000_004);
    ring_drain();
    read_done("write dropped while transmitting", 32'h101, 0);
    ring_write(0, 1, 32'h100);
    disable_and_wait();
    hold_clocks(300);
    repeat (2) @(posedge ring_clk);
    table_write(16 * 8 + 8, table_nodes[16 * 8 + 8] ^ 28'h0000_004);
    table_write(16 * 8 + 9, table_nodes[16 * 8 + 9] ^ 28'h0000_004);
    read_done("second write while the first waits for stopped clocks", 32'h202, 0);
    wait_clocks();
    repeat (6) @(posedge ring_clk);
    read_done("first write completed after an overrun", 32'h200, 1);
    ring_write(0, 1, 32'h200);
    ring_drain();

    // Back-to-back writes, each with a clear ahead of it and a read right behind it
    note("table done: back-to-back writes");
    for (int round = 0; round < 8; round++) begin
      index = 16 * (6 + round / 2) + 6 + round % 4;
      ring_write(0, 1, 32'h1000);
      table_write(index, table_nodes[index] ^ 28'h0000_008);
      send_frame(8'h00, 1, 32'h0, 6, behind[round]);
    end
    for (int round = 0; round < 8; round++) begin
      wait_frame(behind[round]);
      value = frame_result[behind[round]];
      if (value[1] == value[12]) begin
        fail($sformatf("back-to-back write %0d, read behind it: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set",
                       round, value[1], value[12]));
      end
      check_status_frame($sformatf("back-to-back write %0d, read behind it", round), behind[round], value & 32'h2);
    end

    // Load a block by the guide's procedure, with one node written twice: clear the table flags first and
    // TABLE_DONE again right before the last write, then read until TABLE_BUSY is clear
    node = load_nodes[16 * 7 + 7];
    ring_write(0, 1, 32'h1700);
    table_write(16 * 7 + 7, node ^ 28'h0000_004);
    for (int i = 6; i <= 9; i++) begin
      for (int j = 6; j <= 9; j++) begin
        if (i != 7 || j != 7) table_write(16 * i + j, load_nodes[16 * i + j]);
      end
    end
    ring_write(0, 1, 32'h1000);
    table_write(16 * 7 + 7, node ^ 28'h0000_00C);
    polls = 0;
    do begin
      send_frame(8'h00, 1, 32'h0, 6, frame);
      wait_frame(frame);
      value = frame_result[frame];
      polls++;
      if (value[1] == value[12]) begin
        fail($sformatf("block load, read %0d behind the last write: TABLE_BUSY %0d and TABLE_DONE %0d, expected exactly one set",
                       polls, value[1], value[12]));
      end
      check_status_frame($sformatf("block load, read %0d behind the last write", polls), frame, value & 32'h2);
    end while (value[1] && polls < 4);
    if (value[1] || !value[12] || value[10:8] != 3'b000 || polls > 2) begin
      fail($sformatf("block load: STATUS 0x%0h after %0d reads, expected TABLE_DONE alone", value, polls));
    end
    note($sformatf("table done: block of 17 writes complete at read %0d behind the last", polls));

    // Clear at every edge around the completion of a held write
    note("table done: clear swept across the completion of a held write");
    for (int set = 0; set < 3; set++) begin
      phase = RING_PERIOD * set / 3 + longint'(random_next() % 32'd3_333_333);
      clear_sweep(phase, completion);
    end
    ring_drain();

    // Core and segment resets leave TABLE_DONE, and REVISION reads through them
    note("table done: core and segment resets");
    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
    ring_drain();
    reset_reads("core reset with TABLE_DONE set", 1'b1, 1'b0, 1);
    reset_reads("segment reset with TABLE_DONE set", 1'b0, 1'b1, 1);
    ring_write(0, 1, 32'h1000);
    ring_drain();
    reset_reads("core reset with TABLE_DONE clear", 1'b1, 1'b0, 0);
    reset_reads("segment reset with TABLE_DONE clear", 1'b0, 1'b1, 0);

    // A ring reset clears TABLE_DONE
    note("table done: ring resets");
    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
    ring_drain();
    read_done("before a ring reset", 32'h0, 1);
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN);
    wait_ring_ready();
    read_done("ring reset with TABLE_DONE set", 32'h0, 0);
    check_defaults("ring reset with TABLE_DONE set");
    check_revision("after a ring reset");

    // A write held in flight across a ring reset is lost and sets nothing once the clocks resume
    hold_clocks(400);
    repeat (2) @(posedge ring_clk);
    table_write(16 * 6 + 6, table_nodes[16 * 6 + 6]);
    read_done("write held by stopped clocks before a ring reset", 32'h2, 0);
    reset_begin(1'b0, 1'b0, 1'b1);
    wait_clocks();
    #(RESET_MIN);
    reset_end(1'b0, 1'b0, 1'b1);
    wait_ring_ready();
    read_done("write held across a ring reset, first access", 32'h0, 0);
    repeat (20) @(posedge ring_clk);
    read_done("write held across a ring reset, twenty edges later", 32'h0, 0);

    // Show the table with traffic
    use_masks(3);
    enable_and_wait();
    source = SOURCE_SMALL;
    after_restart_checks("table done");
    check_revision("while transmitting");
  endtask

  // Work out the values of one beat of the workload file
  task automatic probe_values(input int beat, output int v_i0, output int v_q0, output int v_i1,
                              output int v_q1);
    bit ok;
    logic [47:0] data;
    data = case_stream[beat][47:0];
    if (!case_stream[beat][48]) data = '0;
    predistort(sign12(data[11:0]), sign12(data[23:12]), v_i0, v_q0, ok);
    predistort(sign12(data[35:24]), sign12(data[47:36]), v_i1, v_q1, ok);
  endtask

  // Derive the speed grade's times from the core period. The least phase movement at the pins between a slip
  // and the next one in the other direction is half a core cycle less the jitter of the two samples and the
  // drift during the lag of 5.5 cycles, rounded down to whole ps.
  task automatic set_grade_timing();
    drift_limit = (core_period * DRIFT_PPM + 64'd500_000) / 64'd1_000_000;
    reversal_min = (core_period / 2 - 2 * WINDOW_JITTER - drift_limit * 11 / 2) / 64'd1000 * 64'd1000;
    window_low = drift_limit * 11 / 2 + WINDOW_JITTER;
    window_high = core_period / 2 - drift_limit * 11 / 2 - WINDOW_JITTER - core_period * DUTY_ERROR_PERCENT / 100;
  endtask

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      tv_state[index] = 0;
      tv_goal[index] = 0;
      chain_known[index] = 1'b1;
      chain_i[index] = 0;
      chain_q[index] = 0;
      beat_table_ok[index] = 1'b0;
    end
    for (int slot = 0; slot < 1024; slot++) key_slot_stamp[slot] = 0;
    state_bits = '0;
    for (int cell_index = 0; cell_index < 128; cell_index++) state_bits[6 * cell_index] = 1'b1;
  end

  // Main
  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($test$plusargs("trace_latency")) trace_latency = 1'b1;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_period = $rtoi(period_ns * 1.0e6 + 0.5);
    set_grade_timing();
    if ($value$plusargs("core_delay_ps=%d", value)) core_delay = 64'd1000 * value;

    // Check the delay against the read window of this period. The nominal skew is a delay of the layout and
    // stays 230 ps at every speed grade.
    if (core_delay < window_low || core_delay > window_high) begin
      fail($sformatf("bench: core_clk %0d fs later at the design, outside the read window of %0d to %0d fs",
                     core_delay, window_low, window_high));
    end

    // Seed from the first test, so that a test keeps its draws when others follow it
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_hash(first_test(test_name));
    if (random_state == 0) random_state = 1;
    $readmemh("tests/cases/table_ramp.hex", case_table_ramp);
    $readmemh("tests/cases/table_workload.hex", case_table_workload);
    $readmemh("tests/cases/samples_workload.hex", case_stream);
    $readmemh("tests/cases/masks_workload.hex", case_masks);
    $readmemh("tests/cases/expect_workload_lanes.hex", case_lane_words);
    $readmemh("tests/cases/expect_workload_cells_step1.hex", case_cells_step1);
    $readmemh("tests/cases/expect_workload_cells_step2.hex", case_cells_step2);
    $readmemh("tests/cases/expect_workload_cells_step4.hex", case_cells_step4);

    // Idle inputs
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    seg_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int index = 0; index < 256; index++) begin
      table_nodes[index] = '0;
      table_valid[index] = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      mask_registers[lane] = '0;
      seg_period[lane] = core_period;
      seg_drift[lane] = 0;
      seg_drift_total[lane] = 0;
      seg_stretch[lane] = longint'(random_next()) % core_period + 64'd500_000;
      seg_stop[lane] = 1'b0;
      seg_edges[lane] = 0;
      late_until[lane] = -1;
      early_until[lane] = -1;
      overrun_watch[lane] = 1'b0;
      skip_armed[lane] = 1'b0;
      seg_skip[lane] = 0;
      lane_grace[lane] = 0;
      lane_state[lane] = LANE_IDLE;
      count[lane] = 0;
      reads[lane] = 0;
      stall_total[lane] = 0;
      drop_total[lane] = 0;
      slip_kind[lane] = 0;
      rate_high[lane] = 0;
      rate_low[lane] = 0;
      first_read_cycle[lane] = -1;
    end
    ring_start = 64'd3_000_000 + longint'(random_next() % 32'd10_000_000);
    note($sformatf("test %s, seed %0d, core_clk period %0d fs, %0d fs later at the design", test_name, seed,
                   core_period, core_delay));
    test_ready = 1'b1;

    if (test_name == "reset_all") begin
      core_rst_n = 1'b1;
      seg_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      source = SOURCE_IDLE;
      random_ring_traffic(4);

      // Shift for 20 scan_clk cycles first, with scan_clk at every clock root, and go on from that state
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (20) begin
        @(negedge scan_clk);
        scan_in = {random_next(), random_next()};
      end
      @(negedge scan_clk);
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      note("shift mode left after 20 scan_clk cycles");
      #(64'd100_000_000);
    end else begin
      power_up();
      check_defaults("power-up");
    end
    run_tests(test_name);
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "drift": test_drift();
      "reset_alone": test_reset_alone();
      "reset_all": test_reset_all();
      "reset_transfer": test_reset_transfer();
      "ring_restart": test_ring_restart();
      "loads": test_loads();
      "toggle": test_toggle();
      "ramp": test_ramp();
      "masks": test_masks();
      "two_lanes": test_two_lanes();
      "clip_latency": test_clip_latency();
      "clip_clear": test_clip_clear();
      "clip_sweep": test_clip_sweep();
      "clip_resets": test_clip_resets();
      "clip": begin
        test_clip_latency();
        restart_all();
        test_clip_clear();
        restart_all();
        test_clip_sweep();
        restart_all();
        test_clip_resets();
      end
      "table_done": test_table_done();
      "ctrl_order": test_ctrl_order();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Run the tests that +test lists, separated by commas, with all three resets between them
  task automatic run_tests(input string names);
    int start;
    bit listed;
    start = 0;
    listed = first_test(names) != names;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (start > 0) restart_all();
        if (listed) note($sformatf("test %s", names.substr(start, index - 1)));
        run_test(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  // First name of a list of tests
  function automatic string first_test(input string names);
    for (int index = 0; index < names.len(); index++) begin
      if (names[index] == ",") return names.substr(0, index - 1);
    end
    return names;
  endfunction

  function automatic int unsigned test_hash(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int index = 0; index < name.len(); index++) begin
      hash = (hash ^ name[index]) * 32'd16777619;
    end
    return hash;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    note($sformatf("CLIPPED: %0d reads held to one value, %0d reads allowed either value saw it set and %0d clear",
                   clip_strict_reads, clip_either_set, clip_either_clear));
    note($sformatf("TABLE_DONE: %0d reads held to one value, %0d reads allowed either value saw it set and %0d clear",
                   done_strict_reads, done_either_set, done_either_clear));
    note($sformatf("latency %0d to %0d over the run, %0d samples compared across lanes, %0d of them more than one cycle apart, rotation steps 0x%0h",
                   latency_min, latency_max, spread_checked, spread_failures, step_mask));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns)) ;
    #(watchdog_ns * 64'd1_000_000);
    if (!finished) begin
      $display("watchdog: test %s still running after %0d ns", test_name, watchdog_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
