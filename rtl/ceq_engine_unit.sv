module ceq_engine_unit
  import ceq_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // issue
  input  logic               issue,
  input  op_t                op,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic [63:0]        word,

  // accumulate stage
  output op_t                op_3,
  input  logic signed [47:0] bias_re,
  input  logic signed [47:0] bias_im,

  // result stage
  output op_t                op_4,
  output logic               valid_4,
  input  logic signed [6:0]  shift,
  output logic signed [47:0] raw_re,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im
);

  // operand registers
  op_t                op_1;
  op_t                op_2;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic signed [23:0] a_re_1;
  logic signed [23:0] a_im_1;
  logic signed [17:0] b_re_1;
  logic signed [17:0] b_im_1;
  logic [63:0]        word_1;
  logic [63:0]        word_2;
  logic [63:0]        word_3;

  always_ff @(posedge clk) begin
    op_1 <= op;
    op_2 <= op_1;
    op_3 <= op_2;
    op_4 <= op_3;
    a_re_1 <= a_re;
    a_im_1 <= a_im;
    b_re_1 <= b_re;
    b_im_1 <= b_im;
    word_1 <= word;
    word_2 <= word_1;
    word_3 <= word_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // multiplier
  logic signed [42:0] product_re;
  logic signed [42:0] product_im;

  ceq_engine_cmul u_cmul (
    .clk    (clk),
    .a_re   (a_re_1),
    .a_im   (a_im_1),
    .b_re   (b_re_1),
    .b_im   (b_im_1),
    .conj_b (op_1.b_conj),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // accumulate
  logic               scale_3;
  logic               adds_3;
  logic signed [47:0] term_re;
  logic signed [47:0] term_im;
  logic signed [47:0] start_re;
  logic signed [47:0] start_im;
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;
  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;
  logic signed [47:0] post_re;
  logic signed [47:0] post_im;

  assign scale_3 = op_3.kind == OP_G_SCALE || op_3.kind == OP_L_SCALE || op_3.kind == OP_Z_SCALE || op_3.kind == OP_V_SCALE || op_3.kind == OP_W_SCALE;
  assign adds_3 = op_3.kind == OP_DIAGONAL || op_3.kind == OP_GRAM || op_3.kind == OP_GAIN_SUM;

  // the word bias of a Gram sum is conj(R_st(j, i)) << 6
  always_comb begin
    if (op_3.kind == OP_GRAM) begin
      start_re = 48'($signed(word_3[63:32])) <<< 6;
      start_im = -(48'($signed(word_3[31:0])) <<< 6);
    end else begin
      start_re = bias_re;
      start_im = bias_im;
    end
  end

  always_comb begin
    if (!op_3.product) begin
      term_re = '0;
      term_im = '0;
    end else if (adds_3) begin
      term_re = 48'(product_re);
      term_im = 48'(product_im);
    end else begin
      term_re = -48'(product_re);
      term_im = -48'(product_im);
    end
  end

  assign sum_re = (op_3.first ? start_re : acc_re) + term_re;
  assign sum_im = (op_3.first ? start_im : acc_im) + term_im;

  always_ff @(posedge clk) begin
    if (valid_3 && !scale_3) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    // a weight is conj(V) F, so the imaginary part is negated before rounding
    if (op_3.kind == OP_W_SCALE) begin
      post_re <= 48'(product_re);
      post_im <= -48'(product_im);
    end else if (scale_3) begin
      post_re <= 48'(product_re);
      post_im <= 48'(product_im);
    end else begin
      post_re <= sum_re;
      post_im <= sum_im;
    end
  end

  // rounded shift and saturation
  logic [5:0]         offset;
  logic signed [64:0] wide_re;
  logic signed [64:0] wide_im;
  logic signed [64:0] rounded_re;
  logic signed [64:0] rounded_im;

  assign offset = 6'(shift + 7'sd16);
  assign wide_re = ($signed({post_re, 17'b0}) >>> offset) + 65'sd1;
  assign wide_im = ($signed({post_im, 17'b0}) >>> offset) + 65'sd1;
  assign rounded_re = wide_re >>> 1;
  assign rounded_im = wide_im >>> 1;
  assign raw_re = post_re;

  function automatic logic signed [23:0] saturate(input logic signed [64:0] value, input op_kind_t kind);
    logic signed [64:0] top;
    case (kind)
      OP_W_SCALE: top = 65'sd2047;
      OP_BACK_SUM,
      OP_V_SCALE: top = 65'sd8388607;
      default: top = 65'sd131071;
    endcase
    if (value > top) begin
      return 24'(top);
    end
    if (value < -top - 65'sd1) begin
      return 24'(-top - 65'sd1);
    end
    return 24'(value);
  endfunction

  assign result_re = saturate(rounded_re, op_4.kind);
  assign result_im = saturate(rounded_im, op_4.kind);

endmodule
