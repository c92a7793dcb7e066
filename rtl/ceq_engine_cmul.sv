module ceq_engine_cmul
  import ceq_engine_pkg::*;
(
  input  logic               clk,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic               conj_b,
  input  logic               negate_im,
  output logic signed [42:0] p_re,
  output logic signed [42:0] p_im
);

  // radix-4 Booth product of a and b as a carry row above a sum row: each digit of b selects
  // 0, +-a or +-2a, a negative digit inverts its row and adds its one in a correction row, and
  // a carry-save tree takes the 10 rows to 2 in five levels
  function automatic logic [85:0] product(input logic signed [23:0] a, input logic signed [17:0] b);
    logic [18:0] digits;
    logic [42:0] rows [10];
    logic [42:0] level_1 [7];
    logic [42:0] level_2 [5];
    logic [42:0] level_3 [4];
    logic [42:0] level_4 [3];

    digits = {b, 1'b0};
    rows[9] = '0;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  code;
      logic        negative;
      logic        single;
      logic        double;
      logic [24:0] multiple;

      code = digits[2 * i +: 3];
      negative = code[2] && !(code[1] && code[0]);
      single = code[1] ^ code[0];
      double = code == 3'b011 || code == 3'b100;
      multiple = ({25{single}} & 25'(a)) | ({25{double}} & {a, 1'b0});
      multiple = multiple ^ {25{negative}};
      rows[i] = 43'($signed(multiple)) << (2 * i);
      rows[9][2 * i] = negative;
    end

    {level_1[0], level_1[1]} = compress(rows[0], rows[1], rows[2]);
    {level_1[2], level_1[3]} = compress(rows[3], rows[4], rows[5]);
    {level_1[4], level_1[5]} = compress(rows[6], rows[7], rows[8]);
    level_1[6] = rows[9];

    {level_2[0], level_2[1]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[2], level_2[3]} = compress(level_1[3], level_1[4], level_1[5]);
    level_2[4] = level_1[6];

    {level_3[0], level_3[1]} = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];

    {level_4[0], level_4[1]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    return compress(level_4[0], level_4[1], level_4[2]);
  endfunction

  // stage one: the four real products in carry-save form
  logic [42:0] re_re_sum_1;
  logic [42:0] re_re_carry_1;
  logic [42:0] im_im_sum_1;
  logic [42:0] im_im_carry_1;
  logic [42:0] re_im_sum_1;
  logic [42:0] re_im_carry_1;
  logic [42:0] im_re_sum_1;
  logic [42:0] im_re_carry_1;
  logic        conj_1;
  logic        negate_1;

  always_ff @(posedge clk) begin
    {re_re_carry_1, re_re_sum_1} <= product(a_re, b_re);
    {im_im_carry_1, im_im_sum_1} <= product(a_im, b_im);
    {re_im_carry_1, re_im_sum_1} <= product(a_re, b_im);
    {im_re_carry_1, im_re_sum_1} <= product(a_im, b_re);
    conj_1 <= conj_b;
    negate_1 <= negate_im;
  end

  // stage two: x + y or x - y of two carry-save values; a subtraction inverts both rows of y
  // and puts its two ones into the free lowest bits of the carry rows
  function automatic logic [42:0] combine(
    input logic [42:0] x_sum,
    input logic [42:0] x_carry,
    input logic [42:0] y_sum,
    input logic [42:0] y_carry,
    input logic        subtract
  );
    logic [42:0] first_sum;
    logic [42:0] first_carry;
    logic [42:0] second_sum;
    logic [42:0] second_carry;
    {first_carry, first_sum} = compress(x_sum, x_carry, y_sum ^ {43{subtract}});
    first_carry[0] = subtract;
    {second_carry, second_sum} = compress(first_sum, first_carry, y_carry ^ {43{subtract}});
    second_carry[0] = subtract;
    return second_sum + second_carry;
  endfunction

  // with a real b, a_re b_im is zero and the negated imaginary part is a_re b_im - a_im b_re
  logic [42:0] imag_x_sum;
  logic [42:0] imag_x_carry;
  logic [42:0] imag_y_sum;
  logic [42:0] imag_y_carry;

  assign imag_x_sum = negate_1 ? re_im_sum_1 : im_re_sum_1;
  assign imag_x_carry = negate_1 ? re_im_carry_1 : im_re_carry_1;
  assign imag_y_sum = negate_1 ? im_re_sum_1 : re_im_sum_1;
  assign imag_y_carry = negate_1 ? im_re_carry_1 : re_im_carry_1;

  always_ff @(posedge clk) begin
    p_re <= combine(re_re_sum_1, re_re_carry_1, im_im_sum_1, im_im_carry_1, !conj_1);
    p_im <= combine(imag_x_sum, imag_x_carry, imag_y_sum, imag_y_carry, conj_1 || negate_1);
  end

endmodule
