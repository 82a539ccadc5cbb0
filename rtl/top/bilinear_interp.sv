// Bilinear interpolator

module bilinear_interp (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0][1:0][1:0][13:0]  corner_base,
  input  logic [1:0][1:0][1:0][14:0]  corner_step,
  input  logic [1:0][7:0]             frac_x,
  input  logic [1:0][7:0]             frac_y,
  input  logic                        corner_tx_valid,
  output logic [1:0][1:0][13:0]       value,
  output logic                        value_tx_valid
);

  logic x_product_tx_valid;
  logic x_sum_tx_valid;
  logic y_product_tx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_product_tx_valid <= 1'b0;
      x_sum_tx_valid     <= 1'b0;
      y_product_tx_valid <= 1'b0;
      value_tx_valid     <= 1'b0;
    end else begin
      x_product_tx_valid <= corner_tx_valid;
      x_sum_tx_valid     <= x_product_tx_valid;
      y_product_tx_valid <= x_sum_tx_valid;
      value_tx_valid     <= y_product_tx_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : sample_slot
    logic              x_product_clk;
    logic              x_sum_clk;
    logic              y_product_clk;
    logic              y_sum_clk;
    logic        [7:0] product_frac_y;
    logic        [7:0] sum_frac_y;

    // Gate each stage on the sample entering it, with gates of its own for each sample
    // because the two samples' registers lie on opposite sides of the strip's centre
    clock_gate x_product_gate (
      .clk         (clk),
      .enable      (corner_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (x_product_clk)
    );

    clock_gate x_sum_gate (
      .clk         (clk),
      .enable      (x_product_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (x_sum_clk)
    );

    clock_gate y_product_gate (
      .clk         (clk),
      .enable      (x_sum_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (y_product_clk)
    );

    clock_gate y_sum_gate (
      .clk         (clk),
      .enable      (y_product_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (y_sum_clk)
    );

    always_ff @(posedge x_product_clk) begin
      product_frac_y <= frac_y[s];
    end

    always_ff @(posedge x_sum_clk) begin
      sum_frac_y <= product_frac_y;
    end

    // Interpolate I (c = 0) and Q (c = 1) alike
    for (genvar c = 0; c < 2; c++) begin : axis_slot
      logic        [13:0] result;
      logic signed [13:0] n00;
      logic signed [13:0] n01;
      logic signed [14:0] step_i;
      logic        [22:0] next_sum_j0;
      logic        [22:0] next_carry_j0;
      logic        [22:0] next_sum_j1;
      logic        [22:0] next_carry_j1;
      logic        [22:0] sum_j0;
      logic        [22:0] carry_j0;
      logic        [22:0] sum_j1;
      logic        [22:0] carry_j1;
      logic signed [13:0] base_j0;
      logic signed [14:0] base_step;
      logic signed [21:0] lerp_j0;
      logic signed [22:0] step_y;
      logic        [30:0] next_sum_y;
      logic        [30:0] next_carry_y;
      logic        [30:0] sum_y;
      logic        [30:0] carry_y;
      logic signed [21:0] base_y;
      logic        [29:0] total_y;

      assign n00    = corner_base[s][0][c];
      assign n01    = corner_base[s][1][c];
      assign step_i = 15'(n01) - 15'(n00);

      // x products fx * (N10 - N00) and fx * (N11 - N01), kept in carry-save form
      carry_save_product #(
        .WIDTH        (15),
        .RESULT_WIDTH (23)
      ) x_product_j0 (
        .weight  (frac_x[s]),
        .operand (corner_step[s][0][c]),
        .sum     (next_sum_j0),
        .carry   (next_carry_j0)
      );

      carry_save_product #(
        .WIDTH        (15),
        .RESULT_WIDTH (23)
      ) x_product_j1 (
        .weight  (frac_x[s]),
        .operand (corner_step[s][1][c]),
        .sum     (next_sum_j1),
        .carry   (next_carry_j1)
      );

      always_ff @(posedge x_product_clk) begin
        sum_j0    <= next_sum_j0;
        carry_j0  <= next_carry_j0;
        sum_j1    <= next_sum_j1;
        carry_j1  <= next_carry_j1;
        base_j0   <= n00;
        base_step <= step_i;
      end

      // x sums: r0, and r1 - r0 = 256 * (N01 - N00) + fx * (N11 - N01) - fx * (N10 - N00)
      always_ff @(posedge x_sum_clk) begin
        lerp_j0 <= 22'((23'(base_j0) <<< 8) + sum_j0 + carry_j0);
        step_y  <= (23'(base_step) <<< 8) + sum_j1 + carry_j1 - sum_j0 - carry_j0;
      end

      // y product fy * (r1 - r0), kept in carry-save form
      carry_save_product #(
        .WIDTH        (23),
        .RESULT_WIDTH (31)
      ) y_product (
        .weight  (sum_frac_y),
        .operand (step_y),
        .sum     (next_sum_y),
        .carry   (next_carry_y)
      );

      always_ff @(posedge y_product_clk) begin
        base_y  <= lerp_j0;
        sum_y   <= next_sum_y;
        carry_y <= next_carry_y;
      end

      // y sum, then floor by 65536
      assign total_y = 30'((31'(base_y) << 8) + sum_y + carry_y);

      always_ff @(posedge y_sum_clk) begin
        result <= 14'(total_y >> 16);
      end

      assign value[s][c] = result;
    end
  end

endmodule
