module ceq_engine_cmul (
  input  logic               clk,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic               conj_b,
  output logic signed [42:0] p_re,
  output logic signed [42:0] p_im
);

  // the 18-bit operand is split into a signed upper and an unsigned lower half, so each
  // stage-one product is 24 x 9
  logic signed [8:0]  b_re_high;
  logic signed [9:0]  b_re_low;
  logic signed [8:0]  b_im_high;
  logic signed [9:0]  b_im_low;

  assign b_re_high = b_re[17:9];
  assign b_re_low = {1'b0, b_re[8:0]};
  assign b_im_high = b_im[17:9];
  assign b_im_low = {1'b0, b_im[8:0]};

  // stage one: partial products
  logic signed [32:0] re_re_high;
  logic signed [33:0] re_re_low;
  logic signed [32:0] im_im_high;
  logic signed [33:0] im_im_low;
  logic signed [32:0] re_im_high;
  logic signed [33:0] re_im_low;
  logic signed [32:0] im_re_high;
  logic signed [33:0] im_re_low;
  logic               conj_1;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    re_re_low <= a_re * b_re_low;
    im_im_high <= a_im * b_im_high;
    im_im_low <= a_im * b_im_low;
    re_im_high <= a_re * b_im_high;
    re_im_low <= a_re * b_im_low;
    im_re_high <= a_im * b_re_high;
    im_re_low <= a_im * b_re_low;
    conj_1 <= conj_b;
  end

  // stage two: real products and the complex sum
  logic signed [42:0] re_re;
  logic signed [42:0] im_im;
  logic signed [42:0] re_im;
  logic signed [42:0] im_re;

  assign re_re = (43'(re_re_high) <<< 9) + 43'(re_re_low);
  assign im_im = (43'(im_im_high) <<< 9) + 43'(im_im_low);
  assign re_im = (43'(re_im_high) <<< 9) + 43'(re_im_low);
  assign im_re = (43'(im_re_high) <<< 9) + 43'(im_re_low);

  always_ff @(posedge clk) begin
    if (conj_1) begin
      p_re <= re_re + im_im;
      p_im <= im_re - re_im;
    end else begin
      p_re <= re_re - im_im;
      p_im <= re_im + im_re;
    end
  end

endmodule
