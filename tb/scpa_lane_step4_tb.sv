// Lane testbench at ROTATION_STEP 4

module scpa_lane_step4_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam int CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         seg_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         seg_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         lane_valid = 1'b0;
  logic [31:0]  lane_data = '0;
  logic [3:0]   scan_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [767:0] cell_word;

  logic [767:0] expected [CYCLES + 1];
  logic [127:0] used = '0;
  int           seen = 0;
  int           errors = 0;
  bit           finished = 1'b0;
  int           seed = 1;
  real          period_ns = 0.892857;
  longint       core_period;
  longint       phase;

  scpa_lane #(.ROTATION_STEP(4)) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .seg_rst_n     (seg_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .seg_clk       (seg_clk),
    .cell_word     (cell_word)
  );

  // Clocks
  always #(64'd5_000_000) ring_clk = ~ring_clk;
  always #(64'd5_000_000) scan_clk = ~scan_clk;

  // Run seg_clk at a phase drawn from the seed, 5% to 95% of the period after core_clk
  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_period = $rtoi(period_ns * 1.0e6 + 0.5);
    phase = core_period * (50 + (seed * 337) % 900) / 1000;
    fork
      forever begin
        #(core_period / 2);
        core_clk = 1'b1;
        #(core_period - core_period / 2);
        core_clk = 1'b0;
      end
      begin
        #(phase);
        forever begin
          #(core_period / 2);
          seg_clk = 1'b1;
          #(core_period - core_period / 2);
          seg_clk = 1'b0;
        end
      end
    join
  end

  // Drive the same lane word every cycle once the mask copy has arrived, as the top does after 128 cycles
  initial begin
    $readmemh("tests/cases/lane_step4.hex", expected);
    #(64'd60_000_000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    seg_rst_n = 1'b1;
    repeat (130) @(posedge core_clk);
    $display("lane word 0x%08h from now on", expected[0][31:0]);
    @(negedge core_clk);
    lane_data = expected[0][31:0];
    lane_valid = 1'b1;
  end

  // Compare every word that has cells on with the model, in order
  always @(negedge seg_clk) begin
    if (!finished && seg_rst_n && cell_word != '0) begin
      if (seen < CYCLES) begin
        if (cell_word !== expected[seen + 1]) begin
          errors++;
          if (errors <= 5) $display("MISMATCH cell word %0d differs from the model", seen);
        end
        for (int cell_index = 0; cell_index < 128; cell_index++) begin
          if (cell_word[6 * cell_index +: 6] != 6'd0) used[cell_index] = 1'b1;
        end
      end
      seen++;
    end
  end

  initial begin
    wait (seen >= CYCLES);
    finished = 1'b1;
    $display("%0d cell words compared, %0d of 32 I-pool cells and %0d of 64 shared-pool cells used",
             CYCLES, $countones(used[31:0]), $countones(used[127:64]));
    if ($countones(used[31:0]) != 32 || $countones(used[127:64]) != 64) begin
      errors++;
      $display("MISMATCH not every I-pool and shared-pool cell was on");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("watchdog: %0d of %0d cell words seen", seen, CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
