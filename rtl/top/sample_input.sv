// Sample input register

module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        tx_enable,
  output logic [47:0] sample_data,
  output logic        sample_tx_valid
);

  logic data_clk;

  // Load sample words only for transmission
  clock_gate data_gate (
    .clk         (clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Take a zero pair from a beat without TVALID
  always_ff @(posedge data_clk) begin
    sample_data <= s_axis_tvalid ? s_axis_tdata : '0;
  end

  // Tag the beat with the core's enable copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tx_valid <= 1'b0;
    end else begin
      sample_tx_valid <= tx_enable;
    end
  end

endmodule
