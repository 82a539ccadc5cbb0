// Lane testbench at the lane's own ports

module scpa_lane_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam longint RING_PERIOD = 64'd10_000_000;
  localparam longint SETTLE = 64'd50_000;

  // seg_clk trails core_clk by this share of the period (300 ps at the base grade), which puts each entry at
  // v = 2.34 after a restart
  localparam real SEG_LAG_SHARE = 0.336;

  logic         core_clk = 1'b0;
  logic         seg_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         seg_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         lane_valid = 1'b0;
  logic [31:0]  lane_data = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   scan_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [767:0] cell_word;

  real    period_ns = 0.892857;
  longint core_period;
  int     errors = 0;
  bit     finished = 1'b0;
  int     seg_skip = 0;

  scpa_lane dut (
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
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .seg_clk       (seg_clk),
    .cell_word     (cell_word)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("[%0d ps] MISMATCH %s", $time / 1000, message);
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_period = $rtoi(period_ns * 1.0e6 + 0.5);
    #(64'd1_000_000);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  // Skip seg_skip rises at a time, keeping the phase
  initial begin
    #(64'd1_000_000);
    #($rtoi(SEG_LAG_SHARE * core_period + 0.5));
    forever begin
      if (seg_skip > 0) begin
        seg_skip--;
        #(core_period);
      end else begin
        seg_clk = 1'b1;
        #(core_period / 2);
        seg_clk = 1'b0;
        #(core_period - core_period / 2);
      end
    end
  end

  initial begin
    #(64'd2_000_000);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2);
      scan_clk = ~scan_clk;
    end
  end

  // Ring bytes are driven after each falling edge and the lane's output is read there too
  logic [8:0] returned [$];

  task automatic ring_byte(input bit valid, input logic [7:0] data);
    @(negedge ring_clk);
    if (ring_out_valid) returned.push_back({1'b1, ring_out_data});
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    ring_byte(1'b1, header);
    ring_byte(1'b1, address);
    for (int index = 0; index < 4; index++) ring_byte(1'b1, data[8 * index +: 8]);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_byte(1'b0, 8'h00);
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    returned.delete();
    ring_frame(8'h01, address[7:0], 32'h0);
    ring_idle(2);
    value = '0;
    if (returned.size() != 6) begin
      fail($sformatf("read of 0x%0h: %0d bytes returned", address, returned.size()));
      return;
    end
    if (returned[0][7:0] != 8'h09) fail($sformatf("read of 0x%0h: header 0x%0h returned", address, returned[0][7:0]));
    for (int index = 0; index < 4; index++) value[8 * index +: 8] = returned[2 + index][7:0];
  endtask

  task automatic expect_register(input string where, input int address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("%s: register 0x%0h reads 0x%0h, expected 0x%0h", where, address, value,
                                          expected));
  endtask

  // Cut a mask write with a ring reset while valid stays high, then write MASK1 from the first free edge.
  // The node leaves reset two ring_clk rises after ring_rst_n does, so the frame starts on the third.
  task automatic reset_inside_frame(input int length, input logic [31:0] word);
    ring_byte(1'b1, 8'h11);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, 8'hA5);
    ring_rst_n = 1'b0;
    repeat (length) ring_byte(1'b1, 8'h5A);
    ring_rst_n = 1'b1;
    ring_byte(1'b1, 8'h5A);
    ring_frame(8'h11, 8'h01, word);
    ring_idle(4);
    expect_register($sformatf("frame after a ring reset of %0d cycles", length), 0, 32'h0);
    expect_register($sformatf("frame after a ring reset of %0d cycles", length), 1, word);
  endtask

  // Count the signed cells of each axis for one sample
  function automatic int cells(input logic [767:0] word, input int sample, input logic [2:0] state);
    int total;
    total = 0;
    for (int cell_index = 0; cell_index < 128; cell_index++) begin
      if (word[6 * cell_index + 3 * sample +: 3] == state) total++;
    end
    return total;
  endfunction

  // FIFO words: the true word is set up before each core_clk rise, another one follows each rise
  localparam logic [31:0] WORD = {1'b0, 7'd5, 1'b1, 7'd40, 1'b1, 7'd10, 1'b0, 7'd20};
  localparam logic [31:0] OTHER = {1'b1, 7'd1, 1'b0, 7'd2, 1'b0, 7'd3, 1'b1, 7'd4};
  bit data_phase = 1'b0;
  int words_seen = 0;

  always @(posedge core_clk) begin
    if (data_phase) begin
      #(SETTLE);
      lane_data = OTHER;
    end
  end

  always @(negedge core_clk) begin
    if (data_phase) begin
      #(SETTLE);
      lane_data = WORD;
    end
  end

  always @(negedge seg_clk) begin
    if (data_phase && seg_rst_n && cell_word != '0) begin
      words_seen++;
      if (cells(cell_word, 0, 3'd1) != 20 || cells(cell_word, 0, 3'd4) != 10 || cells(cell_word, 1, 3'd2) != 40
          || cells(cell_word, 1, 3'd3) != 5) begin
        fail("cell word does not show the lane word held across core_clk rises");
      end
    end
  end

  // Check every word against the repair mask while mask_phase is set
  localparam logic [127:0] MASK = {32'h0F0F_F0F0, 32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_0000};
  bit mask_phase = 1'b0;
  int masked_words = 0;

  always @(negedge seg_clk) begin
    if (mask_phase && cell_word != '0) begin
      masked_words++;
      for (int cell_index = 0; cell_index < 128; cell_index++) begin
        if (MASK[cell_index] && cell_word[6 * cell_index +: 6] != 6'd0) begin
          fail($sformatf("cell %0d on, though its repair-mask bit is set", cell_index));
          break;
        end
      end
    end
  end

  // Stop seg_clk for a number of cycles and read OVERFLOW, which must be set only when a write found eight
  // entries in use. The write side sees a read two core_clk edges after it, so with the lane reading each
  // entry v cycles after its write, a stop of L cycles leaves 2 + floor(v) + L entries in use.
  task automatic stop_segment(input int cycles, input bit overflow);
    logic [31:0] value;
    @(negedge seg_clk);
    seg_skip = cycles;
    repeat (cycles + 20) @(posedge core_clk);

    // Wait for the overflow event to cross into ring_clk
    ring_idle(8);
    read_register(4, value);
    if (value[9] != overflow) begin
      fail($sformatf("seg_clk stopped for %0d cycles: OVERFLOW %0d", cycles, value[9]));
    end
    ring_frame(8'h11, 8'h04, 32'h0000_0300);
    ring_idle(2);
  endtask

  initial begin
    logic [31:0] value;
    $display("lane test at the ports");
    #(64'd60_000_000);
    core_rst_n = 1'b1;
    seg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);

    // Write the FIFO with a word that changes right after every core_clk rise
    @(negedge core_clk);
    lane_data = WORD;
    lane_valid = 1'b1;
    data_phase = 1'b1;
    repeat (120) @(posedge core_clk);
    data_phase = 1'b0;
    $display("%0d cell words compared", words_seen);
    if (words_seen < 80) fail($sformatf("only %0d cell words with cells on", words_seen));

    // Hold the masked cells off across a segment reset, with samples written from the first cycle
    lane_data = WORD;
    for (int register = 0; register < 4; register++) ring_frame(8'h11, register[7:0], MASK[32 * register +: 32]);
    ring_idle(4);
    read_register(4, value);
    if (!value[0]) fail("MASK_CURRENT clear after the mask writes");
    mask_phase = 1'b1;
    seg_rst_n = 1'b0;
    #(64'd50_000_000);
    seg_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    mask_phase = 1'b0;
    $display("%0d cell words checked against the repair mask after a segment reset", masked_words);
    if (masked_words < 100) fail($sformatf("only %0d cell words with cells on after the segment reset", masked_words));
    read_register(4, value);
    if (!value[0] || !value[1]) fail($sformatf("STATUS 0x%0h after the segment reset", value));
    ring_frame(8'h11, 8'h04, 32'h0000_0700);
    ring_idle(2);

    // Stop seg_clk one cycle short of an overflow, first at v = 2.34 after the restart, then at v = 3.34,
    // where the stop leaves the lane, at several read counts, and then long enough for one
    stop_segment(3, 1'b0);
    for (int round = 0; round < 4; round++) begin
      repeat (20 + round) @(posedge core_clk);
      stop_segment(2, 1'b0);
    end
    stop_segment(3, 1'b1);
    $display("OVERFLOW checked after seg_clk stops of 2 and 3 cycles");
    lane_valid = 1'b0;
    for (int register = 0; register < 4; register++) ring_frame(8'h11, register[7:0], 32'h0);
    ring_idle(4);

    // Ring resets inside a frame
    expect_register("after power-up", 1, 32'h0);
    reset_inside_frame(6, 32'h1234_5678);
    reset_inside_frame(7, 32'h0F0F_A5A5);
    $display("ring frames after resets inside a frame checked");

    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    if (!finished) begin
      $display("watchdog: lane test still running");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
