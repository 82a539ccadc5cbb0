// Carry-save product

module carry_save_product #(
  parameter int WIDTH        = 15,
  parameter int RESULT_WIDTH = 23
) (
  input  logic        [7:0]              weight,
  input  logic signed [WIDTH-1:0]        operand,
  output logic        [RESULT_WIDTH-1:0] sum,
  output logic        [RESULT_WIDTH-1:0] carry
);

  logic [7:0][RESULT_WIDTH-1:0] partial;
  logic [1:0][RESULT_WIDTH-1:0] first_sum;
  logic [1:0][RESULT_WIDTH-1:0] first_carry;
  logic [1:0][RESULT_WIDTH-1:0] second_sum;
  logic [1:0][RESULT_WIDTH-1:0] second_carry;
  logic      [RESULT_WIDTH-1:0] third_sum;
  logic      [RESULT_WIDTH-1:0] third_carry;

  // Form one sign-extended row per weight bit
  for (genvar k = 0; k < 8; k++) begin : row_slot
    assign partial[k] = weight[k] ? RESULT_WIDTH'(operand) << k : '0;
  end

  // Reduce eight rows to two with four levels of full adders, modulo 2^RESULT_WIDTH
  assign first_sum[0]   = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry[0] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign first_sum[1]   = partial[3] ^ partial[4] ^ partial[5];
  assign first_carry[1] = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign second_sum[0]   = first_sum[0] ^ first_carry[0] ^ first_sum[1];
  assign second_carry[0] = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1])
                            | (first_carry[0] & first_sum[1])) << 1;
  assign second_sum[1]   = first_carry[1] ^ partial[6] ^ partial[7];
  assign second_carry[1] = ((first_carry[1] & partial[6]) | (first_carry[1] & partial[7])
                            | (partial[6] & partial[7])) << 1;

  assign third_sum   = second_sum[0] ^ second_carry[0] ^ second_sum[1];
  assign third_carry = ((second_sum[0] & second_carry[0]) | (second_sum[0] & second_sum[1])
                        | (second_carry[0] & second_sum[1])) << 1;

  assign sum   = third_sum ^ third_carry ^ second_carry[1];
  assign carry = ((third_sum & third_carry) | (third_sum & second_carry[1])
                  | (third_carry & second_carry[1])) << 1;

endmodule
