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

  logic             hop_clk;
  logic             far_clk;
  logic             hop_live;
  logic             far_live;
  logic [7:0][31:0] hop_data;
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

  // Gate each stage while no live word passes
  clock_gate hop_gate (
    .clk         (clk),
    .enable      (lane_word_live || hop_live),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  clock_gate far_gate (
    .clk         (clk),
    .enable      (hop_live || far_live),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  // Carry words and restart flags through two stages for every lane
  always_ff @(posedge hop_clk) begin
    hop_data <= lane_word;
  end

  always_ff @(posedge far_clk) begin
    lane_data <= hop_data;
  end

  always_ff @(posedge clk) begin
    hop_valid  <= {8{lane_enable}};
    lane_valid <= hop_valid;
  end

endmodule
