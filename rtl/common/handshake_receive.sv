// Toggle handshake, receiving end

module handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic req_toggle,
  input  logic done,
  output logic pending,
  output logic ack_toggle
);

  logic req_seen;

  sync_bit req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_toggle),
    .data_out (req_seen)
  );

  assign pending = req_seen != ack_toggle;

  // Acknowledge once the held word has been used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (done && pending) begin
      ack_toggle <= req_seen;
    end
  end

endmodule
