// Toggle handshake, sending end

module handshake_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack_toggle,
  output logic             busy,
  output logic             req_toggle,
  output logic [WIDTH-1:0] data_held
);

  logic ack_seen;

  sync_bit ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  assign busy = req_toggle != ack_seen;

  // Hold the word until the far end acknowledges it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      data_held  <= '0;
    end else if (start && !busy) begin
      req_toggle <= !req_toggle;
      data_held  <= data_in;
    end
  end

endmodule
