module ceq_engine_rsqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [3:0]         start_tag,
  input  logic signed [47:0] value,
  output logic               shift_valid,
  output logic [3:0]         shift_tag,
  output logic [3:0]         shift,
  output logic               root_valid,
  output logic [3:0]         root_tag,
  output logic [15:0]        root
);

  // clamp to [1, 2^32 - 1]
  logic [31:0] clamped;

  always_comb begin
    if (value < 48'sd1) begin
      clamped = 32'd1;
    end else if (value > 48'sd4294967295) begin
      clamped = 32'hFFFF_FFFF;
    end else begin
      clamped = value[31:0];
    end
  end

  // even normalization from the leading one
  logic [3:0]  half_zeros;
  logic [31:0] normalized;

  always_comb begin
    half_zeros = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (clamped[2 * n +: 2] != 2'b00) begin
        half_zeros = 4'(15 - n);
      end
    end
  end

  assign normalized = clamped << (2 * half_zeros);

  // stage one: q and the mantissa
  logic [15:0] mantissa_1;
  logic [3:0]  tag_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= normalized[31:16];
    tag_1 <= start_tag;
  end

  // q leaves in the cycle of the request, so a sum closing in the next cycle can use it
  assign shift_valid = start;
  assign shift_tag = start_tag;
  assign shift = half_zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= start;
    end
  end

  // stage two: seed
  logic [12:0] seed;
  logic [22:0] cube;
  logic [12:0] seed_2;
  logic [22:0] cube_2;
  logic [15:0] mantissa_2;
  logic [3:0]  tag_2;
  logic        valid_2;

  ceq_engine_rsqrt_table u_table (
    .index (mantissa_1[15:10]),
    .seed  (seed),
    .cube  (cube)
  );

  always_ff @(posedge clk) begin
    seed_2 <= seed;
    cube_2 <= cube;
    mantissa_2 <= mantissa_1;
    tag_2 <= tag_1;
  end

  // stage three: m times the cube in two halves
  logic [30:0] cube_high_3;
  logic [30:0] cube_low_3;
  logic [12:0] seed_3;
  logic [3:0]  tag_3;
  logic        valid_3;

  always_ff @(posedge clk) begin
    cube_high_3 <= cube_2 * mantissa_2[15:8];
    cube_low_3 <= cube_2 * mantissa_2[7:0];
    seed_3 <= seed_2;
    tag_3 <= tag_2;
  end

  // stage four: product
  logic [38:0] product_4;
  logic [12:0] seed_4;
  logic [3:0]  tag_4;
  logic        valid_4;

  always_ff @(posedge clk) begin
    product_4 <= (39'(cube_high_3) << 8) + 39'(cube_low_3);
    seed_4 <= seed_3;
    tag_4 <= tag_3;
  end

  // stage five: Newton step r0 (3 - m r0^2) / 2
  logic [40:0]        triple;
  logic signed [41:0] newton;
  logic signed [41:0] rounded;

  assign triple = (41'(seed_4) * 41'd3) << 24;
  assign newton = $signed({1'b0, triple}) - $signed({3'b000, product_4});
  assign rounded = (newton + 42'sd2097152) >>> 22;

  // the result leaves unregistered and is stored by its user
  assign root = (rounded > 42'sd65535) ? 16'hFFFF : rounded[15:0];
  assign root_tag = tag_4;
  assign root_valid = valid_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

endmodule
