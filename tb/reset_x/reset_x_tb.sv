// Reset X check of the top

module reset_x_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 892.857;
  localparam realtime SEG_PERIOD = 892.857;
  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 40000.0;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORT_LIMIT = 5;

  logic         core_clk;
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

  integer       seed;
  integer       random_state;
  realtime      ring_phase;
  realtime      seg_phase [8];
  logic         phases_ready;
  logic         released;
  int           unknown_bits;
  int           reported;
  int           cycle;
  string        signal_name [11];
  int           signal_unknown [11];
  int           signal_last [11];

  scpa_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .seg_rst_n      (seg_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .seg_clk        (seg_clk),
    .cell_word_0    (cell_word_0),
    .cell_word_1    (cell_word_1),
    .cell_word_2    (cell_word_2),
    .cell_word_3    (cell_word_3),
    .cell_word_4    (cell_word_4),
    .cell_word_5    (cell_word_5),
    .cell_word_6    (cell_word_6),
    .cell_word_7    (cell_word_7)
  );

  // Draw the clock phases
  initial begin
    phases_ready = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    ring_phase = ($unsigned($random(random_state)) % 10000) * RING_PERIOD / 10000.0;
    for (int lane = 0; lane < 8; lane++) begin
      seg_phase[lane] = ($unsigned($random(random_state)) % 10000) * SEG_PERIOD / 10000.0;
    end
    $display("seed %0d, ring_clk phase %.1f ps", seed, ring_phase);
    for (int lane = 0; lane < 8; lane++) begin
      $display("seg_clk[%0d] phase %.1f ps", lane, seg_phase[lane]);
    end
    phases_ready = 1'b1;
  end

  // Run the clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (phases_ready);
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_seg_clock
    initial begin
      seg_clk[lane] = 1'b0;
      wait (phases_ready);
      #(seg_phase[lane]);
      forever #(SEG_PERIOD / 2) seg_clk[lane] = ~seg_clk[lane];
    end
  end

  // Keep the ring idle and the scan logic in functional mode
  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Send random samples once the resets are released; transmit stays disabled after a ring reset
  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    wait (released);
    forever begin
      @(posedge core_clk);
      #(CORE_PERIOD / 8);
      s_axis_tdata = {$random(random_state), $random(random_state)};
      s_axis_tvalid = $random(random_state);
    end
  end

  // Test bit by bit, because $isunknown of a concatenation holding cell_word is unreliable in Icarus 13
  task automatic check_bits(input int signal, input string name, input logic [767:0] value, input int width);
    signal_name[signal] = name;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown_bits++;
        signal_unknown[signal]++;
        signal_last[signal] = cycle;
        if (reported < REPORT_LIMIT) begin
          reported++;
          $display("error: %s[%0d] is %b at %.3f ns, core cycle %0d after release", name, index, value[index],
                   $realtime / 1000.0, cycle);
        end
      end
    end
  endtask

  task automatic check_outputs();
    check_bits(0, "ring_out_valid", {767'b0, ring_out_valid}, 1);
    check_bits(1, "ring_out_data", {760'b0, ring_out_data}, 8);
    check_bits(2, "scan_out", {732'b0, scan_out}, 36);
    check_bits(3, "cell_word_0", cell_word_0, 768);
    check_bits(4, "cell_word_1", cell_word_1, 768);
    check_bits(5, "cell_word_2", cell_word_2, 768);
    check_bits(6, "cell_word_3", cell_word_3, 768);
    check_bits(7, "cell_word_4", cell_word_4, 768);
    check_bits(8, "cell_word_5", cell_word_5, 768);
    check_bits(9, "cell_word_6", cell_word_6, 768);
    check_bits(10, "cell_word_7", cell_word_7, 768);
  endtask

  // Hold every raw reset for the minimum length, then check the outputs at both core_clk edges
  initial begin
    released = 1'b0;
    unknown_bits = 0;
    reported = 0;
    cycle = 0;
    for (int signal = 0; signal < 11; signal++) begin
      signal_unknown[signal] = 0;
      signal_last[signal] = -1;
    end
    core_rst_n = 1'b0;
    seg_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    seg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %.3f ns", $realtime / 1000.0);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      check_outputs();
      @(negedge core_clk);
      check_outputs();
      if ((cycle + 1) % 100 == 0) begin
        $display("checked %0d of %0d core cycles, %0d unknown bits", cycle + 1, CHECK_CYCLES, unknown_bits);
        $fflush();
      end
    end

    // Report each output
    for (int signal = 0; signal < 11; signal++) begin
      if (signal_unknown[signal] == 0) begin
        $display("%-14s known throughout", signal_name[signal]);
      end else begin
        $display("%-14s %0d unknown bit samples, the last at core cycle %0d after release", signal_name[signal],
                 signal_unknown[signal], signal_last[signal]);
      end
    end
    if (unknown_bits == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown output bits", unknown_bits);
    end
    $finish;
  end

endmodule
