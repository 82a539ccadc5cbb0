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
    logic               saturate;
    logic               i_larger;
    logic        [9:0]  spread;
    logic        [9:0]  kept_more;
    logic        [9:0]  kept_less;
    logic        [9:0]  held_i;
    logic        [9:0]  held_q;
    logic        [6:0]  whole_i;
    logic        [6:0]  whole_q;
    logic        [6:0]  whole_i_more;
    logic        [6:0]  whole_q_more;
    logic        [7:0]  extra_i;
    logic        [7:0]  extra_q;

    assign count_i = count[s][0];
    assign count_q = count[s][1];
    assign size_i  = 10'(count_i < 0 ? -count_i : count_i);
    assign size_q  = 10'(count_q < 0 ? -count_q : count_q);

    // Remove the excess over 1,024 cells, the larger axis giving the odd cell.
    // With D = |A - B|, that leaves 512 + floor(D / 2) on the larger axis and 512 - floor(D / 2)
    // on the smaller, which saves a subtraction after the sum.
    assign saturate  = 11'(size_i) + 11'(size_q) >= 11'd1024;
    assign i_larger  = size_i >= size_q;
    assign spread    = i_larger ? size_i - size_q : size_q - size_i;
    assign kept_more = 10'd512 + (spread >> 1);
    assign kept_less = 10'd512 - (spread >> 1);
    assign held_i    = !saturate ? size_i : i_larger ? kept_more : kept_less;
    assign held_q    = !saturate ? size_q : i_larger ? kept_less : kept_more;

    // Hand the I remainder out from lane 0 and the Q remainder from lane 7
    assign whole_i      = held_i[9:3];
    assign whole_q      = held_q[9:3];
    assign whole_i_more = whole_i + 7'd1;
    assign whole_q_more = whole_q + 7'd1;
    assign extra_i      = ~(8'hff << held_i[2:0]);
    assign extra_q      = ~(8'hff >> held_q[2:0]);

    for (genvar k = 0; k < 8; k++) begin : lane_slot
      logic       more_i;
      logic       more_q;
      logic [6:0] cells_i;
      logic [6:0] cells_q;
      logic       sign_i;
      logic       sign_q;

      assign more_i  = extra_i[k];
      assign more_q  = extra_q[k];
      assign cells_i = more_i ? whole_i_more : whole_i;
      assign cells_q = more_q ? whole_q_more : whole_q;
      assign sign_i  = count_i < 0 && (more_i || whole_i != '0);
      assign sign_q  = count_q < 0 && (more_q || whole_q != '0);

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
