// Grid index and table banks

module table_lookup (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [47:0]          sample_data,
  input  logic                 sample_tx_valid,
  input  logic                 write_now,
  input  logic [7:0]           write_node,
  input  logic [27:0]          write_word,
  output logic [7:0][27:0]     bank_data,
  output logic [1:0][1:0]      parity,
  output logic [1:0][7:0]      frac_x,
  output logic [1:0][7:0]      frac_y,
  output logic                 lookup_tx_valid
);

  logic [7:0][5:0]   read_address;
  logic [1:0][3:0]   row;
  logic [1:0][3:0]   column;
  logic [1:0][7:0]   next_frac_x;
  logic [1:0][7:0]   next_frac_y;
  logic [1:0]        write_bank;
  logic [5:0]        write_address;

  for (genvar s = 0; s < 2; s++) begin : sample_slot
    logic [11:0] offset_i;
    logic [11:0] offset_q;
    logic [15:0] scaled_i;
    logic [15:0] scaled_q;
    logic [2:0]  row_up_half;
    logic [2:0]  column_up_half;

    // Offset to 0..4095 and scale onto the 15 grid intervals
    assign offset_i = {~sample_data[24*s+11], sample_data[24*s+10 -: 11]};
    assign offset_q = {~sample_data[24*s+23], sample_data[24*s+22 -: 11]};
    assign scaled_i = 16'd15 * 16'(offset_i);
    assign scaled_q = 16'd15 * 16'(offset_q);

    assign {row[s], next_frac_x[s]}    = 12'(scaled_i >> 4);
    assign {column[s], next_frac_y[s]} = 12'(scaled_q >> 4);

    // Form i + 1 and j + 1 beside i and j, so that no increment follows the scaling
    assign row_up_half    = 3'((scaled_i + 16'd4096) >> 13);
    assign column_up_half = 3'((scaled_q + 16'd4096) >> 13);

    // Address each bank at the corner of matching row and column parity
    for (genvar b = 0; b < 4; b++) begin : bank_slot
      localparam logic ROW_PARITY    = 1'(b >> 1);
      localparam logic COLUMN_PARITY = 1'(b & 1);

      logic [2:0] row_half;
      logic [2:0] column_half;

      assign row_half    = ROW_PARITY ? row[s][3:1] : row_up_half;
      assign column_half = COLUMN_PARITY ? column[s][3:1] : column_up_half;
      assign read_address[4*s+b] = {row_half, column_half};
    end
  end

  // Place node (i, j) in bank 2 * (i mod 2) + (j mod 2)
  assign write_bank    = {write_node[4], write_node[0]};
  assign write_address = {write_node[7:5], write_node[3:1]};

  // Give the SRAM inputs to the write port for its two banks
  for (genvar n = 0; n < 8; n++) begin : sram_slot
    logic bank_write;

    assign bank_write = write_now && write_bank == 2'(n % 4);

    sram_64x28 sram (
      .clk          (clk),
      .chip_enable  (1'b1),
      .write_enable (bank_write),
      .address      (bank_write ? write_address : read_address[n]),
      .write_data   (write_word),
      .read_data    (bank_data[n])
    );
  end

  // Register fractions and parities, with a gate for each sample
  for (genvar s = 0; s < 2; s++) begin : gate_slot
    logic       grid_clk;
    logic [7:0] held_frac_x;
    logic [7:0] held_frac_y;
    logic [1:0] held_parity;

    clock_gate grid_gate (
      .clk         (clk),
      .enable      (sample_tx_valid),
      .test_enable (scan_en),
      .gated_clk   (grid_clk)
    );

    always_ff @(posedge grid_clk) begin
      held_frac_x <= next_frac_x[s];
      held_frac_y <= next_frac_y[s];
      held_parity <= {row[s][0], column[s][0]};
    end

    assign frac_x[s] = held_frac_x;
    assign frac_y[s] = held_frac_y;
    assign parity[s] = held_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_tx_valid <= 1'b0;
    end else begin
      lookup_tx_valid <= sample_tx_valid;
    end
  end

endmodule
