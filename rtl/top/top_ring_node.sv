// Top ring node

module top_ring_node (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        core_handshake_rst_n,
  input  logic        core_event_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  entry_data,
  output logic        entry_valid,
  input  logic [7:0]  return_data,
  input  logic        return_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        sample_tx_valid,
  input  logic        clipped,
  output logic        core_tx_enable,
  output logic        table_write,
  output logic [7:0]  table_node,
  output logic [27:0] table_word
);

  localparam logic [31:0] BLOCK_ID = 32'h5343_5041;
  localparam logic [31:0] REVISION = 32'h0000_0105;

  logic        ring_reset_n;
  logic        core_seen_n;
  logic        core_in_reset;
  logic        sender_rst_n;

  logic        tx_enable;
  logic        tx_active;
  logic        table_busy;
  logic        write_dropped;
  logic        table_overrun;
  logic        table_lost;
  logic        clip_flag;
  logic        table_done;

  logic        frame_clk;
  logic [2:0]  entry_position;
  logic        frame_read;
  logic        frame_write;
  logic        frame_table;
  logic [7:0]  frame_address;
  logic [23:0] frame_data;
  logic [31:0] reply;
  logic [31:0] read_value;
  logic        last_byte;
  logic        ctrl_write;
  logic        status_write;
  logic        table_arrival;
  logic        table_accept;

  logic [2:0]  return_position;
  logic        enable_candidate;
  logic        enable_returned;
  logic        ctrl_clear;
  logic [7:0]  clear_record;

  logic        config_start;
  logic        config_resend;
  logic        config_busy;
  logic        config_req;
  logic        config_word;
  logic        config_ack;
  logic        config_pending;

  logic        table_send_busy;
  logic        table_req;
  logic [35:0] table_held;
  logic        table_ack;
  logic        table_pending;
  logic        table_slot;
  logic        table_applied;

  logic        clip_request;
  logic        clip_acknowledge;
  logic        clip_event;

  // Synchronize both raw resets into ring_clk
  reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  reset_sync core_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_seen_n)
  );

  assign core_in_reset = !core_seen_n;

  // Hold the sending ends in reset with the core end
  assign sender_rst_n = ring_reset_n && core_seen_n;

  // Count entry bytes, restarting at every gap
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !ring_in_valid || entry_position == 3'd5) begin
      entry_position <= '0;
    end else begin
      entry_position <= entry_position + 3'd1;
    end
  end

  // Select the register named by byte 1
  always_comb begin
    case (ring_in_data)
      8'h00:   read_value = {31'b0, tx_enable};
      8'h01:   read_value = {19'b0, table_done, clip_flag, table_lost, table_overrun, write_dropped, 5'b0,
                             core_in_reset, table_busy, tx_active};
      8'h02:   read_value = BLOCK_ID;
      8'h03:   read_value = REVISION;
      default: read_value = '0;
    endcase
  end

  // Capture header, address, data and read reply
  clock_gate frame_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    case (entry_position)
      3'd0: begin
        frame_read  <= ring_in_data[7:6] == 2'b00 && ring_in_data[3:0] == 4'd0 && ring_in_data[5:4] == 2'd0;
        frame_write <= ring_in_data[7:6] == 2'b00 && ring_in_data[3:0] == 4'd0 && ring_in_data[5:4] == 2'd1;
        frame_table <= ring_in_data[7:6] == 2'b00 && ring_in_data[3:0] == 4'd0 && ring_in_data[5:4] == 2'd2;
      end
      3'd1: begin
        frame_address <= ring_in_data;
        reply         <= read_value;
      end
      3'd2, 3'd3, 3'd4: begin
        frame_data <= {ring_in_data, frame_data[23:8]};
        reply      <= reply >> 8;
      end
      default: begin
      end
    endcase
  end

  // Pass every byte, replacing bytes 2 to 5 of a read of node 0
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    entry_data <= frame_read && entry_position >= 3'd2 ? reply[7:0] : ring_in_data;
  end

  // Decode writes as byte 5 enters
  assign last_byte     = ring_in_valid && entry_position == 3'd5;
  assign ctrl_write    = last_byte && frame_write && frame_address == 8'h00;
  assign status_write  = last_byte && frame_write && frame_address == 8'h01;
  assign table_arrival = last_byte && frame_table;
  assign table_accept  = table_arrival && !tx_enable && !core_in_reset && !table_busy;

  // Count return bytes and spot a CTRL write of 1 to node 0
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !return_valid || return_position == 3'd5) begin
      return_position <= '0;
    end else begin
      return_position <= return_position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (return_valid) begin
      case (return_position)
        3'd0:    enable_candidate <= return_data[7:6] == 2'b00 && return_data[3:0] == 4'd0 && return_data[5:4] == 2'd1;
        3'd1:    enable_candidate <= enable_candidate && return_data == 8'h00;
        3'd2:    enable_candidate <= enable_candidate && return_data[0];
        default: enable_candidate <= enable_candidate;
      endcase
    end
  end

  assign enable_returned = return_valid && return_position == 3'd5 && enable_candidate;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

  // Record the CTRL clears of the last eight edges.
  // A set returns nine edges after it entered, so a clear in the record entered behind it.
  assign ctrl_clear = ctrl_write && !frame_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      clear_record <= '0;
    end else begin
      clear_record <= {clear_record[6:0], ctrl_clear};
    end
  end

  // Clear TX_ENABLE on entry and set it on return; a later clear wins
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      tx_enable <= 1'b0;
    end else if (ctrl_clear) begin
      tx_enable <= 1'b0;
    end else if (enable_returned && clear_record == '0) begin
      tx_enable <= 1'b1;
    end
  end

  // Update sticky status flags; a set beats a clear
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      write_dropped <= 1'b0;
      table_overrun <= 1'b0;
      table_lost    <= 1'b0;
      clip_flag     <= 1'b0;
      table_done    <= 1'b0;
    end else begin
      write_dropped <= (table_arrival && tx_enable)
                    || (write_dropped && !(status_write && frame_data[8]));
      table_overrun <= (table_arrival && table_busy)
                    || (table_overrun && !(status_write && frame_data[9]));
      table_lost    <= (core_in_reset && (table_arrival || table_busy))
                    || (table_lost && !(status_write && frame_data[10]));
      clip_flag     <= clip_event
                    || (clip_flag && !(status_write && frame_data[11]));
      table_done    <= table_applied
                    || (table_done && !(status_write && frame_data[12]));
    end
  end

  // Report clipped beats to ring_clk; both ends follow the ring reset alone
  status_event_send clip_send (
    .clk                (core_clk),
    .rst_n              (core_event_rst_n),
    .event_pulse        (clipped),
    .acknowledge_toggle (clip_acknowledge),
    .request_toggle     (clip_request)
  );

  handshake_receive clip_receive (
    .clk        (ring_clk),
    .rst_n      (ring_reset_n),
    .req_toggle (clip_request),
    .done       (1'b1),
    .pending    (clip_event),
    .ack_toggle (clip_acknowledge)
  );

  // Track the table write in flight.
  // The handshake's busy flag can rise for a cycle while the core end resets, so it only ends a write.
  // A write that ends outside a core reset was applied, because a core reset ends it as lost.
  assign table_applied = table_busy && !table_send_busy && !core_in_reset;

  always_ff @(posedge ring_clk) begin
    if (!sender_rst_n) begin
      table_busy <= 1'b0;
    end else begin
      table_busy <= table_accept || (table_busy && table_send_busy);
    end
  end

  handshake_send #(
    .WIDTH (36)
  ) table_send (
    .clk        (ring_clk),
    .rst_n      (sender_rst_n),
    .start      (table_accept),
    .data_in    ({frame_address, ring_in_data[3:0], frame_data}),
    .ack_toggle (table_ack),
    .busy       (table_send_busy),
    .req_toggle (table_req),
    .data_held  (table_held)
  );

  // Send the enable when it changes and after reset.
  // A clear may pass a table write in flight, because that write waits for the core's copy to clear.
  assign config_start = (config_resend || tx_enable != config_word) && !(tx_enable && table_busy);

  always_ff @(posedge ring_clk) begin
    if (!sender_rst_n) begin
      config_resend <= 1'b1;
    end else if (config_start && !config_busy) begin
      config_resend <= 1'b0;
    end
  end

  handshake_send #(
    .WIDTH (1)
  ) config_send (
    .clk        (ring_clk),
    .rst_n      (sender_rst_n),
    .start      (config_start),
    .data_in    (tx_enable),
    .ack_toggle (config_ack),
    .busy       (config_busy),
    .req_toggle (config_req),
    .data_held  (config_word)
  );

  always_ff @(posedge ring_clk) begin
    if (!sender_rst_n) begin
      tx_active <= 1'b0;
    end else if (!config_busy) begin
      tx_active <= config_word;
    end
  end

  // Take the enable into the core
  handshake_receive config_receive (
    .clk        (core_clk),
    .rst_n      (core_handshake_rst_n),
    .req_toggle (config_req),
    .done       (1'b1),
    .pending    (config_pending),
    .ack_toggle (config_ack)
  );

  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      core_tx_enable <= 1'b0;
    end else if (config_pending) begin
      core_tx_enable <= config_word;
    end
  end

  // Write the table once no transmitting sample needs the SRAMs
  assign table_slot = !sample_tx_valid && !core_tx_enable;

  handshake_receive table_receive (
    .clk        (core_clk),
    .rst_n      (core_handshake_rst_n),
    .req_toggle (table_req),
    .done       (table_slot),
    .pending    (table_pending),
    .ack_toggle (table_ack)
  );

  assign table_write = table_pending && table_slot;
  assign table_node  = table_held[35:28];
  assign table_word  = table_held[27:0];

endmodule
