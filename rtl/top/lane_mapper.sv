// Saturation and lane split

module lane_mapper (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0][1:0][10:0]  count,
  input  logic                   count_live,
  output logic [7:0][31:0]       lane_word,
  output logic                   lane_word_live
);

  logic                 lane_word_clk;
  logic [7:0][31:0]     next_lane_word;

  for (genvar s = 0; s < 2; s++) begin : sample_slot
    logic signed [10:0] count_i;
    logic signed [10:0] count_q;
    logic        [9:0]  size_i;
    logic        [9:0]  size_q;
    logic        [10:0] total;
    logic        [9:0]  excess;
    logic        [9:0]  half;
    logic        [9:0]  rest;
    logic               i_larger;
    logic        [9:0]  held_i;
    logic        [9:0]  held_q;

    assign count_i = count[s][0];
    assign count_q = count[s][1];
    assign size_i  = 10'(count_i < 0 ? -count_i : count_i);
    assign size_q  = 10'(count_q < 0 ? -count_q : count_q);

    // Remove the excess over 1,024 cells, the larger axis giving the odd cell.
    // The smaller axis always has floor(E / 2) cells to give, because each axis is at most 768.
    assign total    = 11'(size_i) + 11'(size_q);
    assign excess   = total[10] ? total[9:0] : 10'd0;
    assign half     = excess >> 1;
    assign rest     = excess - half;
    assign i_larger = size_i >= size_q;
    assign held_i   = size_i - (i_larger ? rest : half);
    assign held_q   = size_q - (i_larger ? half : rest);

    // Hand the I remainder out from lane 0 and the Q remainder from lane 7.
    // With A = 8a + r, (A + 7 - k) / 8 rounds down to a + 1 exactly for k < r; (B + k) / 8 likewise for k >= 8 - q.
    for (genvar k = 0; k < 8; k++) begin : lane_slot
      logic [6:0] cells_i;
      logic [6:0] cells_q;
      logic       sign_i;
      logic       sign_q;

      assign cells_i = 7'((held_i + 10'(7 - k)) >> 3);
      assign cells_q = 7'((held_q + 10'(k)) >> 3);
      assign sign_i  = count_i < 0 && cells_i != '0;
      assign sign_q  = count_q < 0 && cells_q != '0;

      assign next_lane_word[k][16*s +: 16] = {sign_q, cells_q, sign_i, cells_i};
    end
  end

  // Start live, so that the stage takes the zero counts during reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_word_live <= 1'b1;
    end else begin
      lane_word_live <= count_live;
    end
  end

  // Load while a live beat enters or leaves
  clock_gate lane_word_gate (
    .clk         (clk),
    .enable      (count_live || lane_word_live),
    .test_enable (scan_en),
    .gated_clk   (lane_word_clk)
  );

  always_ff @(posedge lane_word_clk) begin
    lane_word <= next_lane_word;
  end

endmodule
