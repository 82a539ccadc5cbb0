// Lane bus

module lane_bus (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0][31:0]  lane_word,
  input  logic              lane_word_live,
  input  logic              lane_enable,
  output logic [7:0][31:0]  lane_data,
  output logic [7:0]        lane_valid
);

  logic [7:0]       hop_clk;
  logic [7:0]       far_clk;
  logic             hop_live;
  logic             far_live;
  logic [7:0]       hop_valid;

  // Start live, so that both stages take the zero words during reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_live <= 1'b1;
      far_live <= 1'b1;
    end else begin
      hop_live <= lane_word_live;
      far_live <= hop_live;
    end
  end

  // Gate each stage while no live word passes, with one gate per lane so that each gate
  // sits with its lane's registers along the strip
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    clock_gate hop_gate (
      .clk         (clk),
      .enable      (lane_word_live || hop_live),
      .test_enable (scan_en),
      .gated_clk   (hop_clk[lane])
    );

    clock_gate far_gate (
      .clk         (clk),
      .enable      (hop_live || far_live),
      .test_enable (scan_en),
      .gated_clk   (far_clk[lane])
    );

    // Carry the words through two stages
    logic [31:0] hop_word;
    logic [31:0] far_word;

    always_ff @(posedge hop_clk[lane]) begin
      hop_word <= lane_word[lane];
    end

    always_ff @(posedge far_clk[lane]) begin
      far_word <= hop_word;
    end

    assign lane_data[lane] = far_word;
  end

  // Carry the restart flags
  always_ff @(posedge clk) begin
    hop_valid  <= {8{lane_enable}};
    lane_valid <= hop_valid;
  end

endmodule
