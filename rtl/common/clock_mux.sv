// Test clock mux

module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never switches under a running clock
  assign clk_out = test_mode ? scan_clk : functional_clk;

endmodule
