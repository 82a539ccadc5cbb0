// Bank parity swap

module parity_swap (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [7:0][27:0]            bank_data,
  input  logic [1:0][1:0]             parity,
  input  logic [1:0][7:0]             frac_x,
  input  logic [1:0][7:0]             frac_y,
  input  logic                        lookup_tx_valid,
  output logic [1:0][1:0][1:0][13:0]  corner_base,
  output logic [1:0][1:0][1:0][14:0]  corner_step,
  output logic [1:0][7:0]             corner_frac_x,
  output logic [1:0][7:0]             corner_frac_y,
  output logic                        corner_tx_valid
);

  logic [1:0][1:0][1:0][13:0]  next_base;
  logic [1:0][1:0][1:0][14:0]  next_step;

  // Take corner (i + di, j + dj) from bank {pi ^ di, pj ^ dj}
  for (genvar s = 0; s < 2; s++) begin : sample_slot
    for (genvar j = 0; j < 2; j++) begin : column_slot
      localparam logic COLUMN_STEP = 1'(j);

      logic [1:0]  low_bank;
      logic [1:0]  high_bank;
      logic [27:0] low_node;
      logic [27:0] high_node;

      assign low_bank  = {parity[s][1], parity[s][0] ^ COLUMN_STEP};
      assign high_bank = {!parity[s][1], parity[s][0] ^ COLUMN_STEP};
      assign low_node  = bank_data[{1'(s), low_bank}];
      assign high_node = bank_data[{1'(s), high_bank}];

      // Subtract along the row here, where the read leaves slack
      for (genvar c = 0; c < 2; c++) begin : axis_slot
        logic signed [13:0] low_value;
        logic signed [13:0] high_value;

        assign low_value          = low_node[14*c +: 14];
        assign high_value         = high_node[14*c +: 14];
        assign next_base[s][j][c] = low_value;
        assign next_step[s][j][c] = 15'(high_value) - 15'(low_value);
      end
    end
  end

  // Register N00 and N01 with the row steps and fractions, with a gate for each sample
  // because the two samples' registers lie on opposite sides of the strip's centre
  for (genvar s = 0; s < 2; s++) begin : gate_slot
    logic                  corner_clk;
    logic [1:0][1:0][13:0] base;
    logic [1:0][1:0][14:0] step;
    logic [7:0]            held_frac_x;
    logic [7:0]            held_frac_y;

    clock_gate corner_gate (
      .clk         (clk),
      .enable      (lookup_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      base        <= next_base[s];
      step        <= next_step[s];
      held_frac_x <= frac_x[s];
      held_frac_y <= frac_y[s];
    end

    assign corner_base[s]   = base;
    assign corner_step[s]   = step;
    assign corner_frac_x[s] = held_frac_x;
    assign corner_frac_y[s] = held_frac_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_tx_valid <= 1'b0;
    end else begin
      corner_tx_valid <= lookup_tx_valid;
    end
  end

endmodule
