// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;

  localparam realtime SCAN_PERIOD = 10.0;

  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  scan_shift_dut dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    // Load the pattern
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("error: give +pattern=FILE and +trace=FILE");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("error: cannot write %s", trace_file);
      $fatal(1);
    end

    // Enter shift mode with scan_clk at every clock root
    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #(SCAN_PERIOD);

    // Sample scan_out after each edge, then drive the next bit while the clock is low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SCAN_PERIOD / 4);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      if ((cycle + 1) % 256 == 0 || cycle + 1 == CYCLES) begin
        $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
