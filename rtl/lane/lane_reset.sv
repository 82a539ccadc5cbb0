// Lane reset synchronizers

module lane_reset (
  input  logic  core_clock,
  input  logic  seg_clock,
  input  logic  ring_clock,
  input  logic  core_rst_n,
  input  logic  seg_rst_n,
  input  logic  ring_rst_n,
  output logic  fifo_write_rst_n,
  output logic  core_event_rst_n,
  output logic  pipeline_rst_n,
  output logic  seg_link_rst_n,
  output logic  seg_event_rst_n,
  output logic  node_rst_n,
  output logic  ring_seg_link_rst_n
);

  logic core_from_core;
  logic core_from_seg;
  logic core_from_ring;
  logic seg_from_core;
  logic seg_from_seg;
  logic seg_from_ring;
  logic ring_from_seg;
  logic ring_from_ring;

  // Bring every raw reset into core_clk
  reset_sync core_core_sync (
    .clk       (core_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_from_core)
  );

  reset_sync core_seg_sync (
    .clk       (core_clock),
    .raw_rst_n (seg_rst_n),
    .rst_n     (core_from_seg)
  );

  reset_sync core_ring_sync (
    .clk       (core_clock),
    .raw_rst_n (ring_rst_n),
    .rst_n     (core_from_ring)
  );

  // Bring every raw reset into seg_clk
  reset_sync seg_core_sync (
    .clk       (seg_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (seg_from_core)
  );

  reset_sync seg_seg_sync (
    .clk       (seg_clock),
    .raw_rst_n (seg_rst_n),
    .rst_n     (seg_from_seg)
  );

  reset_sync seg_ring_sync (
    .clk       (seg_clock),
    .raw_rst_n (ring_rst_n),
    .rst_n     (seg_from_ring)
  );

  // Bring every raw reset into ring_clk
  reset_sync ring_seg_sync (
    .clk       (ring_clock),
    .raw_rst_n (seg_rst_n),
    .rst_n     (ring_from_seg)
  );

  reset_sync ring_ring_sync (
    .clk       (ring_clock),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_from_ring)
  );

  // Combine the FIFO write side; the overflow link follows the ring reset alone
  always_ff @(posedge core_clock) begin
    fifo_write_rst_n <= core_from_core && core_from_seg && core_from_ring;
    core_event_rst_n <= core_from_ring;
  end

  // Combine the FIFO read side, the pipeline and the mask link
  always_ff @(posedge seg_clock) begin
    pipeline_rst_n <= seg_from_seg && seg_from_core && seg_from_ring;
    seg_link_rst_n <= seg_from_seg && seg_from_ring;
  end

  // Reset the slip link with the ring reset alone.
  // A segment reset reaches the two ends of the link at different times, and resetting one end alone would
  // turn its request toggle into a false event at the other.
  always_ff @(posedge seg_clock) begin
    seg_event_rst_n <= seg_from_ring;
  end

  // Combine the ring ends of the links
  always_ff @(posedge ring_clock) begin
    ring_seg_link_rst_n <= ring_from_ring && ring_from_seg;
  end

  // Take the ring node straight from its synchronizer so that it leaves reset two edges after ring_rst_n rises
  assign node_rst_n = ring_from_ring;

endmodule
