// Saltator-SCPA lane

module scpa_lane #(
  parameter int ROTATION_STEP = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_valid,
  input  logic [31:0] lane_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        seg_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         seg_clk,
  output logic [767:0] cell_word
);

  if (ROTATION_STEP != 1 && ROTATION_STEP != 2 && ROTATION_STEP != 4) begin : g_step_check
    $error("ROTATION_STEP must be 1, 2 or 4");
  end

  logic             core_clock;
  logic             seg_clock;
  logic             ring_clock;
  logic             fifo_write_rst_n;
  logic             core_event_rst_n;
  logic             seg_event_rst_n;
  logic             pipeline_rst_n;
  logic             seg_link_rst_n;
  logic             node_rst_n;
  logic             ring_seg_link_rst_n;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [3:0]       drop_gray;
  logic [7:0][31:0] entries;
  logic             overflow;
  logic             read;
  logic             skip;
  logic [31:0]      word_current;
  logic [31:0]      word_next;
  logic             slip;
  logic             decoded_valid;
  logic [1:0][5:0]  i_count;
  logic [1:0][5:0]  q_count;
  logic [1:0][6:0]  shared_i_count;
  logic [1:0][6:0]  shared_count;
  logic [1:0]       i_sign;
  logic [1:0]       q_sign;
  logic             rotated_valid;
  logic [1:0][31:0] i_mask;
  logic [1:0][31:0] q_mask;
  logic [1:0][63:0] shared_mask;
  logic [1:0][63:0] shared_i_mask;
  logic [1:0]       i_sign_rotated;
  logic [1:0]       q_sign_rotated;
  logic             mask_request_toggle;
  logic             mask_acknowledge_toggle;
  logic [127:0]     mask_held;
  logic [127:0]     repair_mask;
  logic             mask_loaded;
  logic             running;
  logic             slip_request_toggle;
  logic             slip_acknowledge_toggle;
  logic             overflow_request_toggle;
  logic             overflow_acknowledge_toggle;

  // Select scan_clk at every clock root in test mode
  clock_mux core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux seg_clock_mux (
    .functional_clk (seg_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (seg_clock)
  );

  clock_mux ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_clock)
  );

  // Synchronize the resets into each domain
  lane_reset resets (
    .core_clock           (core_clock),
    .seg_clock            (seg_clock),
    .ring_clock           (ring_clock),
    .core_rst_n           (core_rst_n),
    .seg_rst_n            (seg_rst_n),
    .ring_rst_n           (ring_rst_n),
    .fifo_write_rst_n     (fifo_write_rst_n),
    .core_event_rst_n     (core_event_rst_n),
    .pipeline_rst_n       (pipeline_rst_n),
    .seg_link_rst_n       (seg_link_rst_n),
    .seg_event_rst_n      (seg_event_rst_n),
    .node_rst_n           (node_rst_n),
    .ring_seg_link_rst_n  (ring_seg_link_rst_n)
  );

  // Write the FIFO on core_clk
  lane_fifo_write write_side (
    .core_clock (core_clock),
    .rst_n      (fifo_write_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .read_gray  (read_gray),
    .drop_gray  (drop_gray),
    .write_gray (write_gray),
    .entries    (entries),
    .overflow   (overflow)
  );

  status_event_send overflow_send (
    .clk                (core_clock),
    .rst_n              (core_event_rst_n),
    .event_pulse        (overflow),
    .acknowledge_toggle (overflow_acknowledge_toggle),
    .request_toggle     (overflow_request_toggle)
  );

  // Read the FIFO on seg_clk
  lane_fifo_read read_side (
    .seg_clock    (seg_clock),
    .rst_n        (pipeline_rst_n),
    .write_gray   (write_gray),
    .entries      (entries),
    .read_gray    (read_gray),
    .drop_gray    (drop_gray),
    .read         (read),
    .skip         (skip),
    .word_current (word_current),
    .word_next    (word_next),
    .slip         (slip)
  );

  status_event_send slip_send (
    .clk                (seg_clock),
    .rst_n              (seg_event_rst_n),
    .event_pulse        (slip),
    .acknowledge_toggle (slip_acknowledge_toggle),
    .request_toggle     (slip_request_toggle)
  );

  // Split, rotate and encode the samples
  pool_decoder decoder (
    .seg_clock      (seg_clock),
    .rst_n          (pipeline_rst_n),
    .scan_en        (scan_en),
    .read           (read),
    .skip           (skip),
    .word_current   (word_current),
    .word_next      (word_next),
    .valid          (decoded_valid),
    .i_count        (i_count),
    .q_count        (q_count),
    .shared_i_count (shared_i_count),
    .shared_count   (shared_count),
    .i_sign         (i_sign),
    .q_sign         (q_sign)
  );

  lane_rotation #(
    .ROTATION_STEP (ROTATION_STEP)
  ) rotation (
    .seg_clock      (seg_clock),
    .rst_n          (pipeline_rst_n),
    .scan_en        (scan_en),
    .decoded_valid  (decoded_valid),
    .i_count        (i_count),
    .q_count        (q_count),
    .shared_i_count (shared_i_count),
    .shared_count   (shared_count),
    .i_sign         (i_sign),
    .q_sign         (q_sign),
    .valid          (rotated_valid),
    .i_mask         (i_mask),
    .q_mask         (q_mask),
    .shared_mask    (shared_mask),
    .shared_i_mask  (shared_i_mask),
    .i_sign_out     (i_sign_rotated),
    .q_sign_out     (q_sign_rotated)
  );

  lane_mask_receive mask_receive (
    .seg_clock          (seg_clock),
    .rst_n              (seg_link_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (mask_request_toggle),
    .mask_held          (mask_held),
    .acknowledge_toggle (mask_acknowledge_toggle),
    .repair_mask        (repair_mask),
    .mask_loaded        (mask_loaded)
  );

  cell_encoder encoder (
    .seg_clock     (seg_clock),
    .rst_n         (pipeline_rst_n),
    .scan_en       (scan_en),
    .valid         (rotated_valid),
    .i_mask        (i_mask),
    .q_mask        (q_mask),
    .shared_mask   (shared_mask),
    .shared_i_mask (shared_i_mask),
    .i_sign        (i_sign_rotated),
    .q_sign        (q_sign_rotated),
    .mask_loaded   (mask_loaded),
    .repair_mask   (repair_mask),
    .cell_word     (cell_word),
    .running       (running)
  );

  // Serve the lane registers on the ring
  lane_ring_node ring_node (
    .ring_clock                  (ring_clock),
    .rst_n                       (node_rst_n),
    .seg_link_rst_n              (ring_seg_link_rst_n),
    .scan_en                     (scan_en),
    .ring_in_data                (ring_in_data),
    .ring_in_valid               (ring_in_valid),
    .ring_out_data               (ring_out_data),
    .ring_out_valid              (ring_out_valid),
    .mask_request_toggle         (mask_request_toggle),
    .mask_held                   (mask_held),
    .mask_acknowledge_toggle     (mask_acknowledge_toggle),
    .slip_request_toggle         (slip_request_toggle),
    .slip_acknowledge_toggle     (slip_acknowledge_toggle),
    .overflow_request_toggle     (overflow_request_toggle),
    .overflow_acknowledge_toggle (overflow_acknowledge_toggle),
    .running                     (running)
  );

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
