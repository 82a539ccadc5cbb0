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

  // Register the sample starts, rounded down to the step
  always_ff @(posedge load_clock) begin
    start[0] <= pointer[POINTER_WIDTH-1 -: START_WIDTH];
    start[1] <= pointer_after_first[POINTER_WIDTH-1 -: START_WIDTH];
  end

  // Switch on the first count positions of a pool
  function automatic logic [SIZE-1:0] thermometer(input logic [COUNT_WIDTH-1:0] amount);
    logic [SIZE-1:0] result;

    for (int position = 0; position < SIZE; position++) begin
      result[position] = amount > COUNT_WIDTH'(position);
    end
    return result;
  endfunction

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

  // Code at S1 and rotate at S2, for each sample
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic [SIZE-1:0] on_code;
    logic [SIZE-1:0] on_rotated;

    always_ff @(posedge load_clock) begin
      on_code <= thermometer(count[sample]);
    end

    always_ff @(posedge shift_clock) begin
      on_rotated <= rotate(on_code, start[sample]);
    end

    assign on_mask[sample] = on_rotated;

    // Build the split mask of the shared pool the same way
    if (SPLIT) begin : g_split
      logic [SIZE-1:0] split_code;
      logic [SIZE-1:0] split_rotated;

      always_ff @(posedge load_clock) begin
        split_code <= thermometer(split_count[sample]);
      end

      always_ff @(posedge shift_clock) begin
        split_rotated <= rotate(split_code, start[sample]);
      end

      assign split_mask[sample] = split_rotated;
    end else begin : g_no_split
      assign split_mask[sample] = '0;
    end
  end

endmodule
