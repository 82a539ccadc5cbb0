// Pool rotation stages

module lane_rotation #(
  parameter int ROTATION_STEP = 1
) (
  input  logic             seg_clock,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             decoded_valid,
  input  logic [1:0][5:0]  i_count,
  input  logic [1:0][5:0]  q_count,
  input  logic [1:0][6:0]  shared_i_count,
  input  logic [1:0][6:0]  shared_count,
  input  logic [1:0]       i_sign,
  input  logic [1:0]       q_sign,
  output logic             valid,
  output logic [1:0][31:0] i_mask,
  output logic [1:0][31:0] q_mask,
  output logic [1:0][63:0] shared_mask,
  output logic [1:0][63:0] shared_i_mask,
  output logic [1:0]       i_sign_out,
  output logic [1:0]       q_sign_out
);

  logic       code_valid;
  logic       code_enable;
  logic       code_clock;
  logic       mask_clock;
  logic [1:0] i_sign_code;
  logic [1:0] q_sign_code;

  // Gate the code stage when idle, but clock it in reset to clear the pointers
  assign code_enable = decoded_valid || !rst_n;

  clock_gate code_gate (
    .clk         (seg_clock),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  clock_gate mask_gate (
    .clk         (seg_clock),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  // Track the stage valid bits
  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      valid      <= 1'b0;
    end else begin
      code_valid <= decoded_valid;
      valid      <= code_valid;
    end
  end

  // Carry the signs along with the masks
  always_ff @(posedge code_clock) begin
    i_sign_code <= i_sign;
    q_sign_code <= q_sign;
  end

  always_ff @(posedge mask_clock) begin
    i_sign_out <= i_sign_code;
    q_sign_out <= q_sign_code;
  end

  // Rotate the I, Q and shared pools
  /* verilator lint_off PINCONNECTEMPTY */
  pool_rotator #(
    .SIZE  (32),
    .STEP  (ROTATION_STEP),
    .SPLIT (1'b0)
  ) i_pool (
    .rst_n       (rst_n),
    .load_clock  (code_clock),
    .shift_clock (mask_clock),
    .load        (decoded_valid),
    .count       (i_count),
    .split_count ('0),
    .on_mask     (i_mask),
    .split_mask  ()
  );

  pool_rotator #(
    .SIZE  (32),
    .STEP  (ROTATION_STEP),
    .SPLIT (1'b0)
  ) q_pool (
    .rst_n       (rst_n),
    .load_clock  (code_clock),
    .shift_clock (mask_clock),
    .load        (decoded_valid),
    .count       (q_count),
    .split_count ('0),
    .on_mask     (q_mask),
    .split_mask  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pool_rotator #(
    .SIZE  (64),
    .STEP  (ROTATION_STEP),
    .SPLIT (1'b1)
  ) shared_pool (
    .rst_n       (rst_n),
    .load_clock  (code_clock),
    .shift_clock (mask_clock),
    .load        (decoded_valid),
    .count       (shared_count),
    .split_count (shared_i_count),
    .on_mask     (shared_mask),
    .split_mask  (shared_i_mask)
  );

endmodule
