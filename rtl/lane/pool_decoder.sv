// Pool split of the FIFO word

module pool_decoder (
  input  logic            seg_clock,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            read,
  input  logic            skip,
  input  logic [31:0]     word_current,
  input  logic [31:0]     word_next,
  output logic            valid,
  output logic [1:0][5:0] i_count,
  output logic [1:0][5:0] q_count,
  output logic [1:0][6:0] shared_i_count,
  output logic [1:0][6:0] shared_count,
  output logic [1:0]      i_sign,
  output logic [1:0]      q_sign
);

  typedef struct packed {
    logic [1:0][5:0] i_count;
    logic [1:0][5:0] q_count;
    logic [1:0][6:0] shared_i_count;
    logic [1:0][6:0] shared_count;
    logic [1:0]      i_sign;
    logic [1:0]      q_sign;
  } split_t;

  split_t split_current;
  split_t split_next;
  split_t split_chosen;
  logic   stage_clock;

  // Split the counts of both samples over the three pools
  function automatic split_t split_word(input logic [31:0] word);
    logic [6:0] count_i;
    logic [6:0] count_q;
    logic [6:0] extra_i;
    logic [6:0] extra_q;
    split_t     result;

    for (int sample = 0; sample < 2; sample++) begin
      count_i = word[16*sample +: 7];
      count_q = word[16*sample + 8 +: 7];
      extra_i = (count_i >= 7'd32) ? count_i - 7'd32 : 7'd0;
      extra_q = (count_q >= 7'd32) ? count_q - 7'd32 : 7'd0;

      result.i_count[sample]        = (count_i >= 7'd32) ? 6'd32 : 6'(count_i);
      result.q_count[sample]        = (count_q >= 7'd32) ? 6'd32 : 6'(count_q);
      result.shared_i_count[sample] = extra_i;
      result.shared_count[sample]   = extra_i + extra_q;
      result.i_sign[sample]         = word[16*sample + 7];
      result.q_sign[sample]         = word[16*sample + 15];
    end

    return result;
  endfunction

  // Split both candidate words so that the late skip select comes last
  assign split_current = split_word(word_current);
  assign split_next    = split_word(word_next);
  assign split_chosen  = skip ? split_next : split_current;

  // Load the stage only on a read
  clock_gate stage_gate (
    .clk         (seg_clock),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    i_count        <= split_chosen.i_count;
    q_count        <= split_chosen.q_count;
    shared_i_count <= split_chosen.shared_i_count;
    shared_count   <= split_chosen.shared_count;
    i_sign         <= split_chosen.i_sign;
    q_sign         <= split_chosen.q_sign;
  end

  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= read;
    end
  end

endmodule
