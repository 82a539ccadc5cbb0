// Repair mask copy into seg_clk

module lane_mask_receive (
  input  logic         seg_clock,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic [127:0] mask_held,
  output logic         acknowledge_toggle,
  output logic [127:0] repair_mask,
  output logic         mask_loaded
);

  logic pending;
  logic mask_clock;

  // Take each copy in the edge after the request is seen
  handshake_receive copy_handshake (
    .clk        (seg_clock),
    .rst_n      (rst_n),
    .req_toggle (request_toggle),
    .done       (1'b1),
    .pending    (pending),
    .ack_toggle (acknowledge_toggle)
  );

  clock_gate mask_gate (
    .clk         (seg_clock),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  // Load the mask without reset, since mask_loaded covers it
  always_ff @(posedge mask_clock) begin
    repair_mask <= mask_held;
  end

  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      mask_loaded <= 1'b0;
    end else if (pending) begin
      mask_loaded <= 1'b1;
    end
  end

endmodule
