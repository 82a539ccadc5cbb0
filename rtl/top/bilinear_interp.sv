// Bilinear interpolator

module bilinear_interp (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0][3:0][27:0]  corner,
  input  logic [1:0][7:0]        frac_x,
  input  logic [1:0][7:0]        frac_y,
  input  logic                   corner_tx_valid,
  output logic [1:0][1:0][13:0]  value,
  output logic                   value_tx_valid
);

  logic x_lerp_clk;
  logic y_product_clk;
  logic y_sum_clk;
  logic x_lerp_tx_valid;
  logic y_product_tx_valid;

  // Gate each stage on the sample entering it
  clock_gate x_lerp_gate (
    .clk         (clk),
    .enable      (corner_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (x_lerp_clk)
  );

  clock_gate y_product_gate (
    .clk         (clk),
    .enable      (x_lerp_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (y_product_clk)
  );

  clock_gate y_sum_gate (
    .clk         (clk),
    .enable      (y_product_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (y_sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_lerp_tx_valid    <= 1'b0;
      y_product_tx_valid <= 1'b0;
      value_tx_valid     <= 1'b0;
    end else begin
      x_lerp_tx_valid    <= corner_tx_valid;
      y_product_tx_valid <= x_lerp_tx_valid;
      value_tx_valid     <= y_product_tx_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : sample_slot
    logic signed [8:0] weight_x;
    logic signed [8:0] weight_y;
    logic        [7:0] lerp_frac_y;

    assign weight_x = {1'b0, frac_x[s]};
    assign weight_y = {1'b0, lerp_frac_y};

    always_ff @(posedge x_lerp_clk) begin
      lerp_frac_y <= frac_y[s];
    end

    // Interpolate I (node bits 13:0) and Q (node bits 27:14) alike
    for (genvar c = 0; c < 2; c++) begin : axis_slot
      logic signed [13:0] n00;
      logic signed [13:0] n10;
      logic signed [13:0] n01;
      logic signed [13:0] n11;
      logic signed [14:0] step_j0;
      logic signed [14:0] step_j1;
      logic signed [22:0] product_j0;
      logic signed [22:0] product_j1;
      logic signed [21:0] lerp_j0;
      logic signed [21:0] lerp_j1;
      logic signed [22:0] step_y;
      logic signed [30:0] product_y;
      logic signed [21:0] base_y;
      logic signed [30:0] scaled_y;
      logic signed [30:0] sum_y;

      assign n00 = corner[s][0][14*c +: 14];
      assign n10 = corner[s][1][14*c +: 14];
      assign n01 = corner[s][2][14*c +: 14];
      assign n11 = corner[s][3][14*c +: 14];

      // x lerp: 256 * N00 + fx * (N10 - N00), likewise for column j + 1
      assign step_j0    = n10 - n00;
      assign step_j1    = n11 - n01;
      assign product_j0 = weight_x * step_j0;
      assign product_j1 = weight_x * step_j1;

      always_ff @(posedge x_lerp_clk) begin
        lerp_j0 <= 22'((23'(n00) <<< 8) + product_j0);
        lerp_j1 <= 22'((23'(n01) <<< 8) + product_j1);
      end

      // y lerp products: fy * (r1 - r0)
      assign step_y = lerp_j1 - lerp_j0;

      always_ff @(posedge y_product_clk) begin
        base_y    <= lerp_j0;
        product_y <= weight_y * step_y;
      end

      // y lerp sum, then floor by 65536
      assign scaled_y = 31'(base_y) <<< 8;
      assign sum_y    = scaled_y + product_y;

      always_ff @(posedge y_sum_clk) begin
        value[s][c] <= 14'(sum_y >>> 16);
      end
    end
  end

endmodule
