// Pipelined 12 x 12 complex multiplier with carry-save results
//
// The operand register takes the symbol and the radix-4 Booth digits of the
// coefficient. The first stage forms the partial products of both real
// products of each output (ac - bd and ad + bc) and compresses their 14 rows to
// 4, and the second stage compresses those to a sum and a carry row. No
// carry-propagate add is made here, and the precoder's accumulator takes the
// two rows as they are.
module psc_complex_multiplier (
  input  logic        clk,
  input  logic [23:0] x,
  input  logic [23:0] h,
  output logic [25:0] in_phase_sum,
  output logic [25:0] in_phase_carry,
  output logic [25:0] quadrature_sum,
  output logic [25:0] quadrature_carry
);

  typedef logic [25:0] row_t;

  function automatic logic [51:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Booth digits: one, two and negative for each pair of bits
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] extended;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  negative;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      one[digit] = extended[2*digit + 1] ^ extended[2*digit];
      two[digit] = (extended[2*digit + 2] & ~extended[2*digit + 1] & ~extended[2*digit])
                 | (~extended[2*digit + 2] & extended[2*digit + 1] & extended[2*digit]);
      negative[digit] = extended[2*digit + 2];
    end
    return {negative, two, one};
  endfunction

  // Row k of a product, placed at bit 2k. Its sign bit is inverted so that the
  // row needs no sign extension, which adds 2^(12+2k) to every row. The
  // accumulator's start value takes these offsets out again.
  function automatic row_t booth_row(input logic [11:0] multiplicand, input logic one,
                                     input logic two, input logic negative, input int digit);
    logic [13:0] extended;
    logic [12:0] partial;
    extended = {multiplicand[11], multiplicand, 1'b0};
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      partial[bit_index] = ((one & extended[bit_index + 1]) | (two & extended[bit_index])) ^ negative;
    end
    partial[12] = ~partial[12];
    return row_t'(partial) << (2 * digit);
  endfunction

  // Rows of one output: two products and their negation bits
  function automatic logic [363:0] product_rows(input logic [11:0] first_x, input logic [17:0] first_h,
                                                input logic [11:0] second_x, input logic [17:0] second_h,
                                                input logic subtract);
    row_t rows [14];
    row_t first_negation;
    row_t second_negation;
    logic second_negative;
    first_negation = '0;
    second_negation = '0;
    for (int digit = 0; digit < 6; digit++) begin
      second_negative = second_h[12 + digit] ^ subtract;
      rows[digit] = booth_row(first_x, first_h[digit], first_h[6 + digit], first_h[12 + digit], digit);
      rows[6 + digit] = booth_row(second_x, second_h[digit], second_h[6 + digit], second_negative, digit);
      first_negation[2*digit] = first_h[12 + digit];
      second_negation[2*digit] = second_negative;
    end
    rows[12] = first_negation;
    rows[13] = second_negation;
    return {rows[13], rows[12], rows[11], rows[10], rows[9], rows[8], rows[7],
            rows[6], rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // Fourteen rows to four: 14, 10, 7, 5, 4
  function automatic logic [103:0] compress_14_to_4(input logic [363:0] packed_rows);
    row_t rows [14];
    row_t level1 [10];
    row_t level2 [7];
    row_t level3 [5];
    row_t level4 [4];
    for (int index = 0; index < 14; index++) begin
      rows[index] = packed_rows[26*index +: 26];
    end
    for (int group = 0; group < 4; group++) begin
      {level1[2*group + 1], level1[2*group]} = compress(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];
    for (int group = 0; group < 3; group++) begin
      {level2[2*group + 1], level2[2*group]} = compress(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end
    level2[6] = level1[9];
    for (int group = 0; group < 2; group++) begin
      {level3[2*group + 1], level3[2*group]} = compress(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
    end
    level3[4] = level2[6];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    return {level4[3], level4[2], level4[1], level4[0]};
  endfunction

  // Operand register
  logic [11:0] x_in_phase;
  logic [11:0] x_quadrature;
  logic [17:0] h_in_phase_digits;
  logic [17:0] h_quadrature_digits;

  always_ff @(posedge clk) begin
    x_in_phase <= x[11:0];
    x_quadrature <= x[23:12];
    h_in_phase_digits <= booth_digits(h[11:0]);
    h_quadrature_digits <= booth_digits(h[23:12]);
  end

  // First stage: partial products, 14 rows to 4
  logic [103:0] in_phase_rows;
  logic [103:0] quadrature_rows;

  always_ff @(posedge clk) begin
    in_phase_rows <= compress_14_to_4(product_rows(x_in_phase, h_in_phase_digits,
                                                   x_quadrature, h_quadrature_digits, 1'b1));
    quadrature_rows <= compress_14_to_4(product_rows(x_in_phase, h_quadrature_digits,
                                                     x_quadrature, h_in_phase_digits, 1'b0));
  end

  // Second stage: 4 rows to 2
  row_t in_phase_partial [2];
  row_t quadrature_partial [2];

  always_comb begin
    {in_phase_partial[1], in_phase_partial[0]} = compress(in_phase_rows[0 +: 26], in_phase_rows[26 +: 26],
                                                          in_phase_rows[52 +: 26]);
    {quadrature_partial[1], quadrature_partial[0]} = compress(quadrature_rows[0 +: 26], quadrature_rows[26 +: 26],
                                                              quadrature_rows[52 +: 26]);
  end

  always_ff @(posedge clk) begin
    {in_phase_carry, in_phase_sum} <= compress(in_phase_partial[0], in_phase_partial[1], in_phase_rows[78 +: 26]);
    {quadrature_carry, quadrature_sum} <= compress(quadrature_partial[0], quadrature_partial[1],
                                                   quadrature_rows[78 +: 26]);
  end

endmodule
