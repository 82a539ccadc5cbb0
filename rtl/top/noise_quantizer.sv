// Noise-shaping quantizer

module noise_quantizer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][1:0][13:0]  value,
  input  logic                   value_tx_valid,
  output logic [1:0][1:0][9:0]   magnitude,
  output logic [1:0][1:0]        negative,
  output logic                   count_live
);

  for (genvar c = 0; c < 2; c++) begin : axis_slot
    logic        [4:0]      residue;
    logic        [1:0][5:0] low;

    // Run the residue through sample 0, then sample 1, on the low five bits only
    for (genvar s = 0; s < 2; s++) begin : sample_slot
      logic signed [15:0] scaled;
      logic signed [10:0] high;
      logic signed [10:0] high_up;
      logic        [9:0]  size;
      logic        [9:0]  size_up;
      logic               carry;

      assign scaled = 16'sd3 * 16'($signed(value[s][c]));
      assign high   = scaled[15:5];

      if (s == 0) begin : first
        assign low[s] = {1'b0, scaled[4:0]} + {1'b0, residue};
      end else begin : second
        assign low[s] = {1'b0, scaled[4:0]} + {1'b0, low[s-1][4:0]};
      end

      // Form both signed counts and their magnitudes before the residue carry settles
      assign carry   = low[s][5];
      assign high_up = high + 11'sd1;
      assign size    = 10'(high[10] ? -high : high);
      assign size_up = 10'(high_up[10] ? ~high : high_up);

      // Clear counts for a beat without transmit-valid
      always_ff @(posedge clk) begin
        if (!rst_n || !value_tx_valid) begin
          magnitude[s][c] <= '0;
          negative[s][c]  <= 1'b0;
        end else begin
          magnitude[s][c] <= carry ? size_up : size;
          negative[s][c]  <= carry ? high_up[10] : high[10];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !value_tx_valid) begin
        residue <= '0;
      end else begin
        residue <= low[1][4:0];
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
