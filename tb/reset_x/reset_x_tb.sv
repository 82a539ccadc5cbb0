// Reset X check of the top

module reset_x_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 40000.0;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORT_LIMIT = 5;
  localparam int SUMMARY_LIMIT = 20;
  localparam int FRAME_BYTES = 12;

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

  real          period_ns = 0.892857;
  realtime      core_period;
  realtime      seg_period;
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
  logic [7:0]   frame_sent [FRAME_BYTES];
  logic [7:0]   frame_back [FRAME_BYTES];
  int           bytes_back;
  int           frames_back;
  int           frame_errors;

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

`ifdef RESET_X_LIST
  // Write the hierarchy with every signal and stop
  initial begin
    string list_file;

    if (!$value$plusargs("list=%s", list_file)) begin
      list_file = "hierarchy.vcd";
    end
    $dumpfile(list_file);
    $dumpvars(0, dut);
    #1;
    $finish;
  end
`else
  `include "reset_x_controls.svh"

  int control_unknown [CONTROL_COUNT];
  int control_first [CONTROL_COUNT];
  int control_last [CONTROL_COUNT];
  int control_failures;
  int unknown_controls;
`endif

  // Take the core and seg_clk period of the speed grade and draw the clock phases
  initial begin
    phases_ready = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_period = period_ns * 1000.0;
    seg_period = core_period;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    ring_phase = ($unsigned($random(random_state)) % 10000) * RING_PERIOD / 10000.0;
    for (int lane = 0; lane < 8; lane++) begin
      seg_phase[lane] = ($unsigned($random(random_state)) % 10000) * seg_period / 10000.0;
    end
    $display("seed %0d, core_clk and seg_clk period %.3f ps, ring_clk phase %.1f ps", seed, core_period, ring_phase);
    for (int lane = 0; lane < 8; lane++) begin
      $display("seg_clk[%0d] phase %.1f ps", lane, seg_phase[lane]);
    end
    phases_ready = 1'b1;
  end

  // Run the clocks
  initial begin
    core_clk = 1'b0;
    wait (phases_ready);
    forever #(core_period / 2) core_clk = ~core_clk;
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
      forever #(seg_period / 2) seg_clk[lane] = ~seg_clk[lane];
    end
  end

  // Keep the scan logic in functional mode
  initial begin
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
      #(core_period / 8);
      s_axis_tdata = {$random(random_state), $random(random_state)};
      s_axis_tvalid = $random(random_state);
    end
  end

  // Read the top STATUS and lane 7's STATUS once every node has left reset.
  // The first ring access must wait three ring_clk cycles after the release.
  initial begin
    frame_sent = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h08, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    wait (released);
    repeat (3) @(posedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      #(RING_PERIOD / 8);
      ring_in_valid = 1'b1;
      ring_in_data = frame_sent[index];
      @(posedge ring_clk);
    end
    #(RING_PERIOD / 8);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Collect the bytes that come back, and note the core cycle of the last
  initial begin
    bytes_back = 0;
    frames_back = -1;
    wait (released);
    while (bytes_back < FRAME_BYTES) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        frame_back[bytes_back] = ring_out_data;
        bytes_back++;
      end
    end
    frames_back = cycle;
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

`ifndef RESET_X_LIST
  // Count an unknown sample of one control net
  task automatic note_control(input int control);
    if (control_unknown[control] == 0) begin
      control_first[control] = cycle;
      unknown_controls++;
    end
    control_unknown[control]++;
    control_last[control] = cycle;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("error: %s is unknown at %.3f ns, core cycle %0d after release", control_name[control],
               $realtime / 1000.0, cycle);
    end
  endtask
`endif

  // Hold every raw reset for the minimum length, then check at both core_clk edges
  initial begin
    released = 1'b0;
    unknown_bits = 0;
    reported = 0;
    cycle = 0;
    for (int signal = 0; signal < 11; signal++) begin
      signal_unknown[signal] = 0;
      signal_last[signal] = -1;
    end
`ifndef RESET_X_LIST
    name_controls();
    unknown_controls = 0;
    for (int control = 0; control < CONTROL_COUNT; control++) begin
      control_unknown[control] = 0;
      control_first[control] = -1;
      control_last[control] = -1;
    end
`endif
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
`ifndef RESET_X_LIST
      note_events();
      check_controls();
`endif
      @(negedge core_clk);
      check_outputs();
`ifndef RESET_X_LIST
      check_controls();
      if ((cycle + 1) % 100 == 0) begin
        $display("checked %0d of %0d core cycles, %0d unknown output bits, %0d unknown control signals", cycle + 1,
                 CHECK_CYCLES, unknown_bits, unknown_controls);
        $fflush();
      end
`endif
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

    // Report the ring reads, whose headers come back as node 0 and node 9
    frame_errors = 0;
    if (bytes_back < FRAME_BYTES) begin
      frame_errors++;
      $display("error: %0d of %0d ring bytes back within %0d core cycles", bytes_back, FRAME_BYTES, CHECK_CYCLES);
    end else begin
      $display("ring frames back at core cycle %0d: top STATUS %h, lane 7 STATUS %h", frames_back,
               {frame_back[5], frame_back[4], frame_back[3], frame_back[2]},
               {frame_back[11], frame_back[10], frame_back[9], frame_back[8]});
      if (frame_back[0] !== 8'h00 || frame_back[1] !== 8'h01 || frame_back[6] !== 8'h09 || frame_back[7] !== 8'h04) begin
        frame_errors++;
        $display("error: ring headers came back as %h %h and %h %h, not 00 01 and 09 04", frame_back[0],
                 frame_back[1], frame_back[6], frame_back[7]);
      end
    end

`ifndef RESET_X_LIST
    // Report each control signal that was unknown
    report_events();
    control_failures = 0;
    for (int control = 0; control < CONTROL_COUNT; control++) begin
      if (control_unknown[control] != 0) begin
        control_failures++;
        if (control_failures <= SUMMARY_LIMIT) begin
          $display("control %s: %0d unknown samples from core cycle %0d to %0d, tested from %s",
                   control_name[control], control_unknown[control], control_first[control], control_last[control],
                   control_from[control]);
        end
      end
    end
    if (control_failures > SUMMARY_LIMIT) begin
      $display("control signals: %0d more unknown", control_failures - SUMMARY_LIMIT);
    end
    $display("%0d of %0d control signals known in every sample", CONTROL_COUNT - control_failures, CONTROL_COUNT);
    if (unknown_bits == 0 && control_failures == 0 && frame_errors == 0 && event_errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown output bits, %0d unknown control signals, %0d ring errors, %0d lanes unread",
               unknown_bits, control_failures, frame_errors, event_errors);
    end
`endif
    $finish;
  end

endmodule
