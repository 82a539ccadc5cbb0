// Bank parity swap

module parity_swap (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0][27:0]       bank_data,
  input  logic [1:0][1:0]        parity,
  input  logic [1:0][7:0]        frac_x,
  input  logic [1:0][7:0]        frac_y,
  input  logic                   lookup_tx_valid,
  output logic [1:0][3:0][27:0]  corner,
  output logic [1:0][7:0]        corner_frac_x,
  output logic [1:0][7:0]        corner_frac_y,
  output logic                   corner_tx_valid
);

  logic                  corner_clk;
  logic [1:0][3:0][27:0] next_corner;

  // Take corner (i + di, j + dj) from bank {pi ^ di, pj ^ dj}
  for (genvar s = 0; s < 2; s++) begin : sample_slot
    for (genvar c = 0; c < 4; c++) begin : corner_slot
      localparam logic ROW_STEP    = 1'(c & 1);
      localparam logic COLUMN_STEP = 1'(c >> 1);

      logic [1:0] bank;

      assign bank              = {parity[s][1] ^ ROW_STEP, parity[s][0] ^ COLUMN_STEP};
      assign next_corner[s][c] = bank_data[{1'(s), bank}];
    end
  end

  // Register corners N00, N10, N01, N11 with their fractions
  clock_gate corner_gate (
    .clk         (clk),
    .enable      (lookup_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner        <= next_corner;
    corner_frac_x <= frac_x;
    corner_frac_y <= frac_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_tx_valid <= 1'b0;
    end else begin
      corner_tx_valid <= lookup_tx_valid;
    end
  end

endmodule
