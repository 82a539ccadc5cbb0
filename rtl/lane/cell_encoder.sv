// Cell state output register

module cell_encoder (
  input  logic             seg_clock,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [1:0][31:0] i_mask,
  input  logic [1:0][31:0] q_mask,
  input  logic [1:0][63:0] shared_mask,
  input  logic [1:0][63:0] shared_i_mask,
  input  logic [1:0]       i_sign,
  input  logic [1:0]       q_sign,
  input  logic             mask_loaded,
  input  logic [127:0]     repair_mask,
  output logic [767:0]     cell_word,
  output logic             running
);

  localparam logic [2:0] OFF = 3'd0;

  logic         drive;
  logic         output_active;
  logic         output_enable;
  logic         output_clock;
  logic [767:0] states;

  // Drive cells only once the repair mask has arrived
  assign drive = valid && mask_loaded;

  // Encode the state of every cell for both samples
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic [2:0] i_state;
    logic [2:0] q_state;

    assign i_state = i_sign[sample] ? 3'd2 : 3'd1;
    assign q_state = q_sign[sample] ? 3'd4 : 3'd3;

    for (genvar position = 0; position < 128; position++) begin : g_cell
      logic       on;
      logic [2:0] state;

      if (position < 32) begin : g_i_pool
        assign on    = i_mask[sample][position];
        assign state = i_state;
      end else if (position < 64) begin : g_q_pool
        assign on    = q_mask[sample][position-32];
        assign state = q_state;
      end else begin : g_shared_pool
        assign on    = shared_mask[sample][position-64];
        assign state = shared_i_mask[sample][position-64] ? i_state : q_state;
      end

      assign states[6*position + 3*sample +: 3] = (on && !repair_mask[position]) ? state : OFF;
    end
  end

  // Clock the register while it drives cells and once more to clear it
  assign output_enable = drive || output_active || !rst_n;

  clock_gate output_gate (
    .clk         (seg_clock),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      cell_word <= '0;
    end else if (drive) begin
      cell_word <= states;
    end else begin
      cell_word <= '0;
    end
  end

  // Track whether the register may switch cells
  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      running       <= 1'b0;
    end else begin
      output_active <= drive;
      running       <= running || drive;
    end
  end

endmodule
