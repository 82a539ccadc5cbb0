// Core reset control

module core_reset_control (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic seg_rst_n,
  output logic core_reset_n,
  output logic handshake_reset_n,
  output logic event_reset_n,
  output logic lane_enable
);

  logic ring_reset_n;
  logic seg_reset_n;
  logic [7:0] restart_count;

  // Synchronize every raw reset into core_clk
  reset_sync core_reset_sync (
    .clk       (clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  reset_sync ring_reset_sync (
    .clk       (clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  reset_sync seg_reset_sync (
    .clk       (clk),
    .raw_rst_n (seg_rst_n),
    .rst_n     (seg_reset_n)
  );

  // Hold the core end of each ring handshake with the ring end
  assign handshake_reset_n = core_reset_n && ring_reset_n;

  // Reset the core end of the clip link with the ring reset alone
  assign event_reset_n = ring_reset_n;

  // Count 128 cycles after the last reset is released
  always_ff @(posedge clk) begin
    if (!(core_reset_n && ring_reset_n && seg_reset_n)) begin
      restart_count <= '0;
    end else if (!restart_count[7]) begin
      restart_count <= restart_count + 8'd1;
    end
  end

  assign lane_enable = restart_count[7];

endmodule
