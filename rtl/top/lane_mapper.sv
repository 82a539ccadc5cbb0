// Saturation and lane split

module lane_mapper (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0][1:0][9:0]   magnitude,
  input  logic [1:0][1:0]        negative,
  input  logic                   count_live,
  output logic [7:0][31:0]       lane_word,
  output logic                   lane_word_live,
  output logic                   clipped
);

  logic [7:0]           lane_word_clk;
  logic [7:0][31:0]     next_lane_word;
  logic [1:0]           over_limit;

  for (genvar s = 0; s < 2; s++) begin : sample_slot
    logic        [9:0]  size_i;
    logic        [9:0]  size_q;
    logic        [9:0]  larger_i;
    logic        [9:0]  larger_q;
    logic        [9:0]  smaller_i;
    logic        [9:0]  smaller_q;
    logic               saturate;
    logic               i_larger;
    logic        [9:0]  held_i;
    logic        [9:0]  held_q;
    logic        [6:0]  whole_i;
    logic        [6:0]  whole_q;
    logic        [6:0]  whole_i_more;
    logic        [6:0]  whole_q_more;
    logic        [7:0]  extra_i;
    logic        [7:0]  extra_q;

    assign size_i = magnitude[s][0];
    assign size_q = magnitude[s][1];

    // Remove the excess over 1,024 cells, the larger axis giving the odd cell.
    // With D = |A - B|, the larger axis keeps (1024 + D) / 2 and the smaller (1025 - D) / 2, both
    // rounded down. Every candidate is formed in parallel, so that no adder follows a comparison.
    assign saturate  = 11'(size_i) + 11'(size_q) >= 11'd1024;
    assign i_larger  = size_i >= size_q;
    assign larger_i  = 10'((11'd1024 + 11'(size_i) - 11'(size_q)) >> 1);
    assign larger_q  = 10'((11'd1024 + 11'(size_q) - 11'(size_i)) >> 1);
    assign smaller_i = 10'((11'd1025 + 11'(size_i) - 11'(size_q)) >> 1);
    assign smaller_q = 10'((11'd1025 + 11'(size_q) - 11'(size_i)) >> 1);
    assign held_i    = !saturate ? size_i : i_larger ? larger_i : smaller_i;
    assign held_q    = !saturate ? size_q : i_larger ? smaller_q : larger_q;

    // A total of exactly 1,024 cells loses nothing, so it is not a clip
    assign over_limit[s] = 11'(size_i) + 11'(size_q) > 11'd1024;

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
      assign sign_i  = negative[s][0] && (more_i || whole_i != '0);
      assign sign_q  = negative[s][1] && (more_q || whole_q != '0);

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

  // Flag a clipped beat with its lane words
  always_ff @(posedge clk) begin
    clipped <= |over_limit;
  end

  // Load while a live beat enters or leaves, with one gate per lane word
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_word
    clock_gate lane_word_gate (
      .clk         (clk),
      .enable      (count_live || lane_word_live),
      .test_enable (scan_en),
      .gated_clk   (lane_word_clk[lane])
    );

    logic [31:0] word;

    always_ff @(posedge lane_word_clk[lane]) begin
      word <= next_lane_word[lane];
    end

    assign lane_word[lane] = word;
  end

endmodule
