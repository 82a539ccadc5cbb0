// Noise-shaping quantizer

module noise_quantizer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][1:0][13:0]  value,
  input  logic                   value_tx_valid,
  output logic [1:0][1:0][10:0]  count,
  output logic                   count_live
);

  for (genvar c = 0; c < 2; c++) begin : axis_slot
    logic        [4:0]  residue;
    logic signed [15:0] scaled_0;
    logic signed [15:0] scaled_1;
    logic        [5:0]  low_0;
    logic        [5:0]  low_1;
    logic signed [10:0] high_0;
    logic signed [10:0] high_1;

    assign scaled_0 = 16'sd3 * 16'($signed(value[0][c]));
    assign scaled_1 = 16'sd3 * 16'($signed(value[1][c]));
    assign high_0   = scaled_0[15:5];
    assign high_1   = scaled_1[15:5];

    // Run the residue through sample 0, then sample 1, on the low five bits only
    assign low_0 = {1'b0, scaled_0[4:0]} + {1'b0, residue};
    assign low_1 = {1'b0, scaled_1[4:0]} + {1'b0, low_0[4:0]};

    // Clear counts and residue for a beat without transmit-valid
    always_ff @(posedge clk) begin
      if (!rst_n || !value_tx_valid) begin
        residue     <= '0;
        count[0][c] <= '0;
        count[1][c] <= '0;
      end else begin
        residue     <= low_1[4:0];
        count[0][c] <= low_0[5] ? high_0 + 11'sd1 : high_0;
        count[1][c] <= low_1[5] ? high_1 + 11'sd1 : high_1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_live <= 1'b0;
    end else begin
      count_live <= value_tx_valid;
    end
  end

endmodule
