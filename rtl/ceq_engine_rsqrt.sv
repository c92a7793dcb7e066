module ceq_engine_rsqrt
  import ceq_engine_pkg::*;
(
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

  always_comb begin
    half_zeros = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (clamped[2 * n +: 2] != 2'b00) begin
        half_zeros = 4'(15 - n);
      end
    end
  end

  // stage one: q and the clamped value
  logic [31:0] clamped_1;
  logic [3:0]  half_zeros_1;
  logic [3:0]  tag_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    clamped_1 <= clamped;
    half_zeros_1 <= half_zeros;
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

  // stage two: mantissa and seed
  logic [31:0] normalized;
  logic [15:0] mantissa;
  logic [12:0] seed;
  logic [22:0] cube;
  logic [12:0] seed_2;
  logic [22:0] cube_2;
  logic [15:0] mantissa_2;
  logic [3:0]  tag_2;
  logic        valid_2;

  assign normalized = clamped_1 << (2 * half_zeros_1);
  assign mantissa = normalized[31:16];

  ceq_engine_rsqrt_table u_table (
    .index (mantissa[15:10]),
    .seed  (seed),
    .cube  (cube)
  );

  always_ff @(posedge clk) begin
    seed_2 <= seed;
    cube_2 <= cube;
    mantissa_2 <= mantissa;
    tag_2 <= tag_1;
  end

  // stage three: m times the cube as a carry row and a sum row, one row per bit of m reduced
  // in six carry-save levels, and three times the seed
  function automatic logic [85:0] product_rows(input logic [22:0] a, input logic [15:0] b);
    logic [42:0] rows [16];
    logic [42:0] level_1 [11];
    logic [42:0] level_2 [8];
    logic [42:0] level_3 [6];
    logic [42:0] level_4 [4];
    logic [42:0] level_5 [3];

    for (int i = 0; i < 16; i++) begin
      rows[i] = b[i] ? 43'(a) << i : '0;
    end

    for (int g = 0; g < 5; g++) begin
      {level_1[2 * g], level_1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level_1[10] = rows[15];

    for (int g = 0; g < 3; g++) begin
      {level_2[2 * g], level_2[2 * g + 1]} = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];

    for (int g = 0; g < 2; g++) begin
      {level_3[2 * g], level_3[2 * g + 1]} = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int g = 0; g < 2; g++) begin
      {level_4[2 * g], level_4[2 * g + 1]} = compress(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
    end

    {level_5[0], level_5[1]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    return compress(level_5[0], level_5[1], level_5[2]);
  endfunction

  logic [42:0] carry_3;
  logic [42:0] sum_3;
  logic [14:0] triple_3;
  logic [3:0]  tag_3;
  logic        valid_3;

  always_ff @(posedge clk) begin
    {carry_3, sum_3} <= product_rows(cube_2, mantissa_2);
    triple_3 <= 15'(seed_2) * 15'd3;
    tag_3 <= tag_2;
  end

  // stage four: Newton step r0 (3 - m r0^2) / 2 from three rows, with the rounding constant
  // in the zero bits below the triple seed
  logic signed [41:0] newton_4;
  logic [3:0]         tag_4;
  logic               valid_4;
  logic signed [41:0] rounded;

  always_ff @(posedge clk) begin
    newton_4 <= $signed({3'b000, triple_3, 24'd2097152}) - $signed(42'(carry_3)) - $signed(42'(sum_3));
    tag_4 <= tag_3;
  end

  assign rounded = newton_4 >>> 22;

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
