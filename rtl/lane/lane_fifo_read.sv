// Lane FIFO read side

module lane_fifo_read (
  input  logic             seg_clock,
  input  logic             rst_n,
  input  logic [3:0]       write_gray,
  input  logic [7:0][31:0] entries,
  output logic [3:0]       read_gray,
  output logic [3:0]       drop_gray,
  output logic             read,
  output logic             skip,
  output logic [31:0]      word_current,
  output logic [31:0]      word_next,
  output logic             slip
);

  logic [3:0] write_gray_seen;
  logic [3:0] write_gray_fall_synced;
  logic [3:0] write_gray_fall_seen;
  logic [3:0] write_pointer_seen;
  logic [3:0] read_pointer;
  logic [3:0] fill;
  logic       late;
  logic       empty;
  logic       started;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] drop_count;
  logic [3:0] drop_count_next;

  // Synchronize the Gray write pointer on both edges
  for (genvar index = 0; index < 4; index++) begin : g_write_gray_sync
    sync_bit sync (
      .clk      (seg_clock),
      .rst_n    (rst_n),
      .data_in  (write_gray[index]),
      .data_out (write_gray_seen[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_write_gray_fall_sync
    sync_bit_fall sync (
      .clk      (seg_clock),
      .rst_n    (rst_n),
      .data_in  (write_gray[index]),
      .data_out (write_gray_fall_synced[index])
    );
  end

  // Retime the falling-edge sample, which is then half a cycle older than the rising one
  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      write_gray_fall_seen <= '0;
    end else begin
      write_gray_fall_seen <= write_gray_fall_synced;
    end
  end

  // Convert the synchronized write pointer to binary
  for (genvar index = 0; index < 4; index++) begin : g_write_binary
    assign write_pointer_seen[index] = ^write_gray_seen[3:index];
  end

  // Decide between stall, read and drop from the fill and the late bit.
  // A write between the two samples puts entry r within half a cycle of the window's top, so
  // a fill of 2 is still read. Without it the entry is older and is dropped.
  assign fill  = write_pointer_seen - read_pointer;
  assign late  = write_gray_seen != write_gray_fall_seen;
  assign empty = fill == 4'd0;
  assign read  = rst_n && !empty;
  assign skip  = fill[3] || fill[2] || (fill[1] && (fill[0] || !late));

  // Offer entry r and entry r + 1, selected late by skip
  assign word_current = entries[read_pointer[2:0]];
  assign word_next    = entries[read_pointer[2:0] + 3'd1];

  // Advance the read pointer by one, or by two on a drop
  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + (skip ? 4'd2 : 4'd1);
    end
  end

  // Report reads and drops to the write side as two Gray counters, because a drop moves the
  // read pointer by two and would change two bits of a single Gray pointer at once.
  assign read_count_next = read_count + 4'd1;
  assign drop_count_next = drop_count + 4'd1;

  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
    end
  end

  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_gray  <= '0;
    end else if (read && skip) begin
      drop_count <= drop_count_next;
      drop_gray  <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // Count stalls as slips only once the first entry has been read
  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (read) begin
      started <= 1'b1;
    end
  end

  assign slip = rst_n && ((started && empty) || (read && skip));

endmodule
