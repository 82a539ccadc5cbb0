// Status event toward ring_clk

module status_event_send (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  event_pulse,
  input  logic  acknowledge_toggle,
  output logic  request_toggle
);

  logic pending;
  logic busy;

  // Keep events that arrive while a request is out, so none is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= event_pulse || (pending && busy);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_send #(
    .WIDTH (1)
  ) event_handshake (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pending),
    .data_in    (1'b1),
    .ack_toggle (acknowledge_toggle),
    .busy       (busy),
    .req_toggle (request_toggle),
    .data_held  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
