// Lane FIFO write side

module lane_fifo_write (
  input  logic             core_clock,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lane_valid,
  input  logic [31:0]      lane_data,
  input  logic [3:0]       read_gray,
  input  logic [3:0]       drop_gray,
  output logic [3:0]       write_gray,
  output logic [7:0][31:0] entries,
  output logic             overflow
);

  logic       write;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_seen;
  logic [3:0] drop_gray_seen;
  logic [3:0] read_count_seen;
  logic [3:0] drop_count_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] occupancy;

  assign write = rst_n && lane_valid;

  // Store each entry behind its own clock gate
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [31:0] entry_data;

    assign entry_enable = write && (write_pointer[2:0] == 3'(entry));

    clock_gate entry_gate (
      .clk         (core_clock),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= lane_data;
    end

    assign entries[entry] = entry_data;
  end

  // Advance the binary and Gray write pointers
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge core_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Synchronize the Gray read and drop counters
  for (genvar index = 0; index < 4; index++) begin : g_read_gray_sync
    sync_bit sync (
      .clk      (core_clock),
      .rst_n    (rst_n),
      .data_in  (read_gray[index]),
      .data_out (read_gray_seen[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_drop_gray_sync
    sync_bit sync (
      .clk      (core_clock),
      .rst_n    (rst_n),
      .data_in  (drop_gray[index]),
      .data_out (drop_gray_seen[index])
    );
  end

  // Rebuild the read pointer as reads plus drops
  for (genvar index = 0; index < 4; index++) begin : g_read_binary
    assign read_count_seen[index] = ^read_gray_seen[3:index];
    assign drop_count_seen[index] = ^drop_gray_seen[3:index];
  end

  assign read_pointer_seen = read_count_seen + drop_count_seen;

  // Flag a write that finds eight entries in use
  assign occupancy = write_pointer - read_pointer_seen;
  assign overflow  = write && occupancy >= 4'd8;

endmodule
