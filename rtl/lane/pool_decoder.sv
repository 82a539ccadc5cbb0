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
    logic [5:0] i_count;
    logic [5:0] q_count;
    logic [6:0] shared_i_count;
    logic [6:0] shared_count;
    logic       i_sign;
    logic       q_sign;
  } split_t;

  split_t [1:0] split_current;
  split_t [1:0] split_next;
  split_t [1:0] split_chosen;
  logic         stage_clock;

  // Split the counts of one sample over the three pools
  function automatic split_t split_sample(input logic [15:0] sample);
    logic [6:0] count_i;
    logic [6:0] count_q;
    logic [6:0] extra_i;
    logic [6:0] extra_q;
    split_t     result;

    count_i = sample[6:0];
    count_q = sample[14:8];
    extra_i = (count_i >= 7'd32) ? count_i - 7'd32 : 7'd0;
    extra_q = (count_q >= 7'd32) ? count_q - 7'd32 : 7'd0;

    result.i_count        = (count_i >= 7'd32) ? 6'd32 : 6'(count_i);
    result.q_count        = (count_q >= 7'd32) ? 6'd32 : 6'(count_q);
    result.shared_i_count = extra_i;
    result.shared_count   = extra_i + extra_q;
    result.i_sign         = sample[7];
    result.q_sign         = sample[15];
    return result;
  endfunction

  // Split both candidate words so that the late skip select comes last
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    assign split_current[sample] = split_sample(word_current[16*sample +: 16]);
    assign split_next[sample]    = split_sample(word_next[16*sample +: 16]);
    assign split_chosen[sample]  = skip ? split_next[sample] : split_current[sample];
  end

  // Load the stage only on a read
  clock_gate stage_gate (
    .clk         (seg_clock),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      i_count[sample]        <= split_chosen[sample].i_count;
      q_count[sample]        <= split_chosen[sample].q_count;
      shared_i_count[sample] <= split_chosen[sample].shared_i_count;
      shared_count[sample]   <= split_chosen[sample].shared_count;
      i_sign[sample]         <= split_chosen[sample].i_sign;
      q_sign[sample]         <= split_chosen[sample].q_sign;
    end
  end

  always_ff @(posedge seg_clock) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= read;
    end
  end

endmodule
