// Lane register ring node

module lane_ring_node (
  input  logic         ring_clock,
  input  logic         rst_n,
  input  logic         seg_link_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         mask_request_toggle,
  output logic [127:0] mask_held,
  input  logic         mask_acknowledge_toggle,
  input  logic         slip_request_toggle,
  output logic         slip_acknowledge_toggle,
  input  logic         overflow_request_toggle,
  output logic         overflow_acknowledge_toggle,
  input  logic         running
);

  localparam logic [3:0] NODE_TOP  = 4'd0;
  localparam logic [3:0] NODE_SELF = 4'd1;
  localparam logic [3:0] NODE_DONE = 4'd9;
  localparam logic [3:0] NODE_LAST = 4'd8;
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;

  logic [2:0]       byte_index;
  logic             header_plain;
  logic [3:0]       header_node;
  logic [1:0]       header_op;
  logic [7:0]       header_out;
  logic             frame_read;
  logic             frame_write;
  logic             frame_control;
  logic             address_mask;
  logic [1:0]       address_word;
  logic             address_status;
  logic             address_control;
  logic [31:0]      frame_word;
  logic [31:0]      write_data;
  logic [31:0]      read_value;
  logic [31:0]      status;
  logic [7:0]       byte_out;
  logic             last_byte;
  logic             mask_write;
  logic             mask_accept;
  logic             status_write;
  logic             control_write;
  logic [3:0][31:0] mask;
  logic             mask_dirty;
  logic             mask_busy;
  logic             mask_current;
  logic             enable_seen;
  logic             running_seen;
  logic             slip_event;
  logic             overflow_event;
  logic             slip_flag;
  logic             overflow_flag;
  logic             mask_dropped;

  // Count the bytes of a frame, restarting on every gap
  always_ff @(posedge ring_clock) begin
    if (!rst_n || !ring_in_valid || byte_index == 3'd5) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  assign last_byte = ring_in_valid && byte_index == 3'd5;

  // Decode the header
  assign header_plain = ring_in_data[7:6] == 2'b00;
  assign header_node  = ring_in_data[3:0];
  assign header_op    = ring_in_data[5:4];

  always_ff @(posedge ring_clock) begin
    if (ring_in_valid && byte_index == 3'd0) begin
      frame_read    <= header_plain && header_node == NODE_SELF && header_op == OP_READ;
      frame_write   <= header_plain && header_node == NODE_SELF && header_op == OP_WRITE;
      frame_control <= header_plain && header_node == NODE_TOP && header_op == OP_WRITE;
    end
  end

  // Rewrite the node field of every header: 1 becomes done (9), 2 to 8 move one lane closer
  always_comb begin
    header_out = ring_in_data;
    if (header_node == NODE_SELF) begin
      header_out[3:0] = NODE_DONE;
    end else if (header_node > NODE_SELF && header_node <= NODE_LAST) begin
      header_out[3:0] = header_node - 4'd1;
    end
  end

  // Decode the address
  always_ff @(posedge ring_clock) begin
    if (ring_in_valid && byte_index == 3'd1) begin
      address_mask    <= ring_in_data < 8'd4;
      address_word    <= ring_in_data[1:0];
      address_status  <= ring_in_data == 8'd4;
      address_control <= ring_in_data == 8'd0;
    end
  end

  // Select the register to read while the address passes
  assign status = {21'd0, mask_dropped, overflow_flag, slip_flag, 5'd0, enable_seen, running_seen, mask_current};

  always_comb begin
    if (ring_in_data < 8'd4) begin
      read_value = mask[ring_in_data[1:0]];
    end else if (ring_in_data == 8'd4) begin
      read_value = status;
    end else begin
      read_value = '0;
    end
  end

  // Load the read value at byte 1, otherwise shift the data bytes in
  always_ff @(posedge ring_clock) begin
    if (ring_in_valid) begin
      if (byte_index == 3'd1 && frame_read) begin
        frame_word <= read_value;
      end else begin
        frame_word <= {ring_in_data, frame_word[31:8]};
      end
    end
  end

  assign write_data = {ring_in_data, frame_word[31:8]};

  // Forward every byte through one register stage
  always_comb begin
    if (byte_index == 3'd0) begin
      byte_out = header_out;
    end else if (frame_read && byte_index >= 3'd2) begin
      byte_out = frame_word[7:0];
    end else begin
      byte_out = ring_in_data;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data  <= byte_out;
      ring_out_valid <= ring_in_valid;
    end
  end

  // Apply writes as byte 5 passes
  assign mask_write    = last_byte && frame_write && address_mask;
  assign mask_accept   = mask_write && !enable_seen;
  assign status_write  = last_byte && frame_write && address_status;
  assign control_write = last_byte && frame_control && address_control;

  for (genvar word = 0; word < 4; word++) begin : g_mask
    logic        mask_enable;
    logic        mask_clock;
    logic [31:0] mask_data;

    assign mask_enable = (mask_accept && address_word == 2'(word)) || !rst_n;

    clock_gate mask_gate (
      .clk         (ring_clock),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      if (!rst_n) begin
        mask_data <= '0;
      end else begin
        mask_data <= write_data;
      end
    end

    assign mask[word] = mask_data;
  end

  // Snoop the transmit enable from CTRL writes to the top
  always_ff @(posedge ring_clock) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else if (control_write) begin
      enable_seen <= write_data[0];
    end
  end

  // Copy the mask after every accepted write and after either end leaves reset
  always_ff @(posedge ring_clock) begin
    if (!seg_link_rst_n) begin
      mask_dirty <= 1'b1;
    end else if (mask_accept) begin
      mask_dirty <= 1'b1;
    end else if (!mask_busy) begin
      mask_dirty <= 1'b0;
    end
  end

  handshake_send #(
    .WIDTH (128)
  ) mask_handshake (
    .clk        (ring_clock),
    .rst_n      (seg_link_rst_n),
    .start      (mask_dirty),
    .data_in    (mask),
    .ack_toggle (mask_acknowledge_toggle),
    .busy       (mask_busy),
    .req_toggle (mask_request_toggle),
    .data_held  (mask_held)
  );

  assign mask_current = seg_link_rst_n && !mask_dirty && !mask_busy;

  // Receive the slip and overflow events
  handshake_receive slip_handshake (
    .clk        (ring_clock),
    .rst_n      (rst_n),
    .req_toggle (slip_request_toggle),
    .done       (1'b1),
    .pending    (slip_event),
    .ack_toggle (slip_acknowledge_toggle)
  );

  handshake_receive overflow_handshake (
    .clk        (ring_clock),
    .rst_n      (rst_n),
    .req_toggle (overflow_request_toggle),
    .done       (1'b1),
    .pending    (overflow_event),
    .ack_toggle (overflow_acknowledge_toggle)
  );

  sync_bit running_sync (
    .clk      (ring_clock),
    .rst_n    (rst_n),
    .data_in  (running),
    .data_out (running_seen)
  );

  // Hold the sticky status bits, where a new event wins over a clear
  always_ff @(posedge ring_clock) begin
    if (!rst_n) begin
      slip_flag     <= 1'b0;
      overflow_flag <= 1'b0;
      mask_dropped  <= 1'b0;
    end else begin
      slip_flag     <= slip_event || (slip_flag && !(status_write && write_data[8]));
      overflow_flag <= overflow_event || (overflow_flag && !(status_write && write_data[9]));
      mask_dropped  <= (mask_write && enable_seen) || (mask_dropped && !(status_write && write_data[10]));
    end
  end

endmodule
