// Pool pointer and rotator

module pool_rotator #(
  parameter  int SIZE        = 32,
  parameter  int STEP        = 1,
  parameter  bit SPLIT       = 1'b0,
  localparam int COUNT_WIDTH = $clog2(SIZE) + 1
) (
  input  logic                        rst_n,
  input  logic                        load_clock,
  input  logic                        shift_clock,
  input  logic                        load,
  input  logic [1:0][COUNT_WIDTH-1:0] count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][COUNT_WIDTH-1:0] split_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][SIZE-1:0] on_mask,
  output logic [1:0][SIZE-1:0] split_mask
);

  localparam int POINTER_WIDTH = $clog2(SIZE);
  localparam int START_WIDTH   = POINTER_WIDTH - $clog2(STEP);

  logic [POINTER_WIDTH-1:0]      pointer;
  logic [POINTER_WIDTH-1:0]      pointer_after_first;
  logic [1:0][POINTER_WIDTH-1:0] count_wrapped;
  logic [1:0][START_WIDTH-1:0]   start;
  logic [1:0][SIZE-1:0]          on_code;

  // Take counts modulo the pool size, so a full pool adds zero
  for (genvar sample = 0; sample < 2; sample++) begin : g_wrap
    assign count_wrapped[sample] = count[sample][POINTER_WIDTH-1:0];
  end

  assign pointer_after_first = pointer + count_wrapped[0];

  // Advance the pointer by both samples at one-cell resolution
  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (load) begin
      pointer <= pointer_after_first + count_wrapped[1];
    end
  end

  // Register the sample starts, rounded down to the step, and the thermometer codes
  always_ff @(posedge load_clock) begin
    start[0] <= pointer[POINTER_WIDTH-1 -: START_WIDTH];
    start[1] <= pointer_after_first[POINTER_WIDTH-1 -: START_WIDTH];
    for (int sample = 0; sample < 2; sample++) begin
      for (int position = 0; position < SIZE; position++) begin
        on_code[sample][position] <= count[sample] > COUNT_WIDTH'(position);
      end
    end
  end

  // Rotate a code left by start x STEP cells, one barrel level per start bit
  function automatic logic [SIZE-1:0] rotate(input logic [SIZE-1:0] code, input logic [START_WIDTH-1:0] amount);
    logic [SIZE-1:0] result;

    result = code;
    for (int level = 0; level < START_WIDTH; level++) begin
      if (amount[level]) begin
        result = (result << (STEP << level)) | (result >> (SIZE - (STEP << level)));
      end
    end
    return result;
  endfunction

  always_ff @(posedge shift_clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      on_mask[sample] <= rotate(on_code[sample], start[sample]);
    end
  end

  // Build the split mask of the shared pool the same way
  if (SPLIT) begin : g_split
    logic [1:0][SIZE-1:0] split_code;

    always_ff @(posedge load_clock) begin
      for (int sample = 0; sample < 2; sample++) begin
        for (int position = 0; position < SIZE; position++) begin
          split_code[sample][position] <= split_count[sample] > COUNT_WIDTH'(position);
        end
      end
    end

    always_ff @(posedge shift_clock) begin
      for (int sample = 0; sample < 2; sample++) begin
        split_mask[sample] <= rotate(split_code[sample], start[sample]);
      end
    end
  end else begin : g_no_split
    assign split_mask = '0;
  end

endmodule
