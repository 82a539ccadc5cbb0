// Saltator-SCPA top

module scpa_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [47:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         seg_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic [7:0]   seg_clk,
  output logic [767:0] cell_word_0,
  output logic [767:0] cell_word_1,
  output logic [767:0] cell_word_2,
  output logic [767:0] cell_word_3,
  output logic [767:0] cell_word_4,
  output logic [767:0] cell_word_5,
  output logic [767:0] cell_word_6,
  output logic [767:0] cell_word_7
);

  logic                       core_root_clk;
  logic                       ring_root_clk;

  logic                       core_reset_n;
  logic                       core_handshake_rst_n;
  logic                       core_event_rst_n;
  logic                       lane_enable;

  logic                       core_tx_enable;
  logic                       table_write;
  logic [7:0]                 table_node;
  logic [27:0]                table_word;

  logic [47:0]                sample_data;
  logic                       sample_tx_valid;
  logic [7:0][27:0]           bank_data;
  logic [1:0][1:0]            parity;
  logic [1:0][7:0]            frac_x;
  logic [1:0][7:0]            frac_y;
  logic                       lookup_tx_valid;
  logic [1:0][1:0][1:0][13:0] corner_base;
  logic [1:0][1:0][1:0][14:0] corner_step;
  logic [1:0][7:0]            corner_frac_x;
  logic [1:0][7:0]            corner_frac_y;
  logic                       corner_tx_valid;
  logic [1:0][1:0][13:0]      value;
  logic                       value_tx_valid;
  logic [1:0][1:0][9:0]       magnitude;
  logic [1:0][1:0]            negative;
  logic                       count_live;
  logic [7:0][31:0]           lane_word;
  logic                       lane_word_live;
  logic                       clipped;
  logic [7:0][31:0]           lane_data;
  logic [7:0]                 lane_valid;

  logic [8:0][7:0]            ring_link_data;
  logic [8:0]                 ring_link_valid;
  logic [7:0][767:0]          cell_word;

  // Select scan_clk at the clock roots in test mode
  clock_mux core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_root_clk)
  );

  clock_mux ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_root_clk)
  );

  // Resets and lane restart
  core_reset_control core_reset (
    .clk               (core_root_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .seg_rst_n         (seg_rst_n),
    .core_reset_n      (core_reset_n),
    .handshake_reset_n (core_handshake_rst_n),
    .event_reset_n     (core_event_rst_n),
    .lane_enable       (lane_enable)
  );

  // Registers, entry and return stages
  top_ring_node ring_node (
    .ring_clk             (ring_root_clk),
    .core_clk             (core_root_clk),
    .ring_rst_n           (ring_rst_n),
    .core_rst_n           (core_rst_n),
    .core_handshake_rst_n (core_handshake_rst_n),
    .core_event_rst_n     (core_event_rst_n),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .entry_data           (ring_link_data[0]),
    .entry_valid          (ring_link_valid[0]),
    .return_data          (ring_link_data[8]),
    .return_valid         (ring_link_valid[8]),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .sample_tx_valid      (sample_tx_valid),
    .clipped              (clipped),
    .core_tx_enable       (core_tx_enable),
    .table_write          (table_write),
    .table_node           (table_node),
    .table_word           (table_word)
  );

  // Sample path, E0 to E10
  sample_input sample_in (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .tx_enable       (core_tx_enable),
    .sample_data     (sample_data),
    .sample_tx_valid (sample_tx_valid)
  );

  table_lookup lookup (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .sample_data     (sample_data),
    .sample_tx_valid (sample_tx_valid),
    .write_now       (table_write),
    .write_node      (table_node),
    .write_word      (table_word),
    .bank_data       (bank_data),
    .parity          (parity),
    .frac_x          (frac_x),
    .frac_y          (frac_y),
    .lookup_tx_valid (lookup_tx_valid)
  );

  parity_swap swap (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bank_data       (bank_data),
    .parity          (parity),
    .frac_x          (frac_x),
    .frac_y          (frac_y),
    .lookup_tx_valid (lookup_tx_valid),
    .corner_base     (corner_base),
    .corner_step     (corner_step),
    .corner_frac_x   (corner_frac_x),
    .corner_frac_y   (corner_frac_y),
    .corner_tx_valid (corner_tx_valid)
  );

  bilinear_interp interp (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .corner_base     (corner_base),
    .corner_step     (corner_step),
    .frac_x          (corner_frac_x),
    .frac_y          (corner_frac_y),
    .corner_tx_valid (corner_tx_valid),
    .value           (value),
    .value_tx_valid  (value_tx_valid)
  );

  noise_quantizer quantizer (
    .clk            (core_root_clk),
    .rst_n          (core_reset_n),
    .value          (value),
    .value_tx_valid (value_tx_valid),
    .magnitude      (magnitude),
    .negative       (negative),
    .count_live     (count_live)
  );

  lane_mapper mapper (
    .clk            (core_root_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .magnitude      (magnitude),
    .negative       (negative),
    .count_live     (count_live),
    .lane_word      (lane_word),
    .lane_word_live (lane_word_live),
    .clipped        (clipped)
  );

  lane_bus bus (
    .clk            (core_root_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .lane_word      (lane_word),
    .lane_word_live (lane_word_live),
    .lane_enable    (lane_enable),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid)
  );

  // Lanes, chained on the ring from lane 0 to lane 7
  for (genvar k = 0; k < 8; k++) begin : lane_slot
    scpa_lane lane (
      .core_clk       (core_root_clk),
      .core_rst_n     (core_rst_n),
      .lane_valid     (lane_valid[k]),
      .lane_data      (lane_data[k]),
      .ring_clk       (ring_root_clk),
      .ring_rst_n     (ring_rst_n),
      .seg_rst_n      (seg_rst_n),
      .scan_clk       (scan_clk),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[4*k+7 -: 4]),
      .scan_out       (scan_out[4*k+7 -: 4]),
      .ring_in_data   (ring_link_data[k]),
      .ring_in_valid  (ring_link_valid[k]),
      .ring_out_data  (ring_link_data[k+1]),
      .ring_out_valid (ring_link_valid[k+1]),
      .seg_clk        (seg_clk[k]),
      .cell_word      (cell_word[k])
    );
  end

  assign cell_word_0 = cell_word[0];
  assign cell_word_1 = cell_word[1];
  assign cell_word_2 = cell_word[2];
  assign cell_word_3 = cell_word[3];
  assign cell_word_4 = cell_word[4];
  assign cell_word_5 = cell_word[5];
  assign cell_word_6 = cell_word[6];
  assign cell_word_7 = cell_word[7];

  // Tie the top's own chains; they are stitched after placement
  assign scan_out[3:0] = 4'b0;

endmodule
