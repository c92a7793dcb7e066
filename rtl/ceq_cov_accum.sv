module ceq_cov_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // front end
  input  logic         prb_ready,
  input  logic [6:0]   prb_index,
  input  logic [1:0]   prb_layers,
  input  logic [15:0]  prb_beta,
  input  logic         prb_tag,
  output logic         prb_taken,
  output logic         ring_rotate,
  output logic [2:0]   residual_port_a,
  output logic [2:0]   residual_port_b,
  input  logic [39:0]  residual_a,
  input  logic [39:0]  residual_b,
  output logic [2:0]   estimate_port,
  input  logic [83:0]  estimate_halves,

  // covariance RAM write port
  output logic         cov_write,
  output logic [6:0]   cov_waddr,
  output logic [63:0]  cov_wdata,

  // weight engine
  output logic         bank_ready,
  output logic         bank_index,
  output logic [6:0]   bank_prb,
  output logic [1:0]   bank_layers,
  output logic [15:0]  bank_beta,
  output logic         bank_tag,
  input  logic         bank_release
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam int ENTRIES = 36;
  localparam int ESTIMATE_WORDS = 16;
  localparam int INFO_BITS = 7 + 2 + 16 + 1;
  localparam int WIDTH = 41;
  localparam int DIGITS = 10;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int LEVELS = 7;

  // each booth row keeps 21 bits with its sign bit inverted, which adds 2^20 per row.
  // the constant takes this off again for the 20 rows of two products, modulo 2^41
  localparam longint ROW_BIAS = ((longint'(1) << 40) - (longint'(1) << 20)) / 3;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-2 * ROW_BIAS);

  logic                 start;
  logic                 busy;
  logic                 issuing;
  logic                 last_issue;
  logic [5:0]           entry;
  logic [1:0]           step;
  logic [2:0]           row;
  logic [2:0]           column;

  logic                 write_bank;
  logic                 read_bank;
  logic [1:0]           full;
  logic [INFO_BITS-1:0] info [2];

  logic                 operand_first;
  logic                 operand_last;
  logic                 product_first;
  logic                 product_last;
  logic                 total_last;
  logic                 result_last;
  logic [5:0]           result_entry;
  logic                 estimate_issue;
  logic                 estimate_round;
  logic                 estimate_ready;
  logic [3:0]           estimate_entry;

  logic                 datapath_clk;
  logic signed [19:0]   a_i;
  logic signed [19:0]   a_q;
  logic [19:0]          b_i;
  logic [19:0]          b_q;
  logic [DIGITS-1:0]    one_i;
  logic [DIGITS-1:0]    two_i;
  logic [DIGITS-1:0]    negative_i;
  logic [DIGITS-1:0]    one_q;
  logic [DIGITS-1:0]    two_q;
  logic [DIGITS-1:0]    negative_q;
  logic [WIDTH-1:0]     product_sum [2];
  logic [WIDTH-1:0]     product_carry [2];
  logic [WIDTH-1:0]     total_sum [2];
  logic [WIDTH-1:0]     total_carry [2];
  logic [WIDTH-1:0]     result [2];

  logic signed [20:0]   first_i;
  logic signed [20:0]   first_q;
  logic signed [20:0]   second_i;
  logic signed [20:0]   second_q;
  logic signed [17:0]   rounded [4];
  logic [63:0]          estimate_word;
  logic [63:0]          covariance_word;

  // booth row of x for digit k, sign bit inverted
  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [19:0] x,
    input logic               one,
    input logic               two,
    input logic               negative,
    input int                 k
  );
    logic [20:0] multiple;
    multiple = two ? {x, 1'b0} : (one ? {x[19], x} : '0);
    if (negative)
      multiple = ~multiple;
    return WIDTH'({~multiple[20], multiple[19:0]}) << (2 * k);
  endfunction

  function automatic logic [WIDTH-1:0] digit_bits(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] spread;
    spread = '0;
    for (int k = 0; k < DIGITS; k++)
      spread[2*k] = bits[k];
    return spread;
  endfunction

  function automatic int level_size(input int level);
    int size;
    size = ROWS;
    for (int l = 0; l < level; l++)
      size = 2 * (size / 3) + size % 3;
    return size;
  endfunction

  // sat_16(rnd(first + second, 5)) or sat_16(rnd(first - second, 5))
  function automatic logic signed [17:0] estimate_rounded(
    input logic signed [20:0] first,
    input logic signed [20:0] second,
    input logic               difference
  );
    logic [22:0] x;
    logic [22:0] y;
    logic [22:0] sum;
    logic [21:0] carry;
    logic [22:0] total;
    x = 23'(first);
    y = difference ? ~23'(second) : 23'(second);
    sum = x ^ y ^ 23'd16;
    carry = (x[21:0] & y[21:0]) | ((x[21:0] | y[21:0]) & 22'd16);
    total = sum + {carry, difference};
    return 18'(total >> 5);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    if (value < -18'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // sequencer: entry e of the upper triangle takes steps s = 0 to 3
  assign start = prb_ready && !busy && !full[write_bank];
  assign last_issue = issuing && entry == 6'(ENTRIES - 1) && step == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      entry <= '0;
      step <= '0;
      row <= '0;
      column <= '0;
      prb_taken <= 1'b0;
    end else begin
      if (start)
        issuing <= 1'b1;
      else if (last_issue)
        issuing <= 1'b0;
      if (start) begin
        entry <= '0;
        step <= '0;
        row <= '0;
        column <= '0;
      end else if (issuing) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          entry <= entry + 6'd1;
          if (column == 3'd7) begin
            row <= row + 3'd1;
            column <= row + 3'd1;
          end else begin
            column <= column + 3'd1;
          end
        end
      end
      prb_taken <= last_issue;
    end
  end

  assign ring_rotate = issuing;
  assign residual_port_a = row;
  assign residual_port_b = column;
  assign estimate_port = entry[3:1];

  // estimate word e is read in step 2 + (e & 1), when the rotation has brought its two residues
  // to slots 2 and 0. estimate words then reach the write port in steps 1 and 2, covariance words in step 3
  assign estimate_issue = issuing && step == {1'b1, entry[0]} && entry < 6'(ESTIMATE_WORDS);

  // banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      full <= '0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (cov_write && result_last)
        busy <= 1'b0;
      if (cov_write && result_last)
        write_bank <= !write_bank;
      if (bank_release)
        read_bank <= !read_bank;
      for (int b = 0; b < 2; b++) begin
        if (cov_write && result_last && write_bank == b[0])
          full[b] <= 1'b1;
        else if (bank_release && read_bank == b[0])
          full[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      info[write_bank] <= {prb_index, prb_layers, prb_beta, prb_tag};
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking)
      assert (!(bank_release && !bank_ready));
  end

  assign bank_ready = full[read_bank];
  assign bank_index = read_bank;
  assign {bank_prb, bank_layers, bank_beta, bank_tag} = info[read_bank];

  // step flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      total_last <= 1'b0;
      estimate_round <= 1'b0;
      estimate_ready <= 1'b0;
    end else begin
      operand_first <= issuing && step == 2'd0;
      operand_last <= issuing && step == 2'd3;
      product_first <= operand_first;
      product_last <= operand_last;
      total_last <= product_last;
      estimate_round <= estimate_issue;
      estimate_ready <= estimate_round;
    end
  end

  ceq_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // operands c_s(row) and the radix-4 booth digits of c_s(column)
  assign b_i = residual_b[39:20];
  assign b_q = residual_b[19:0];

  for (genvar k = 0; k < DIGITS; k++) begin : g_booth
    logic low_i;
    logic low_q;

    if (k == 0) begin : g_first
      assign low_i = 1'b0;
      assign low_q = 1'b0;
    end else begin : g_next
      assign low_i = b_i[2*k-1];
      assign low_q = b_q[2*k-1];
    end

    always_ff @(posedge datapath_clk) begin
      one_i[k] <= b_i[2*k] ^ low_i;
      two_i[k] <= (b_i[2*k+1] && !b_i[2*k] && !low_i) || (!b_i[2*k+1] && b_i[2*k] && low_i);
      negative_i[k] <= b_i[2*k+1];
      one_q[k] <= b_q[2*k] ^ low_q;
      two_q[k] <= (b_q[2*k+1] && !b_q[2*k] && !low_q) || (!b_q[2*k+1] && b_q[2*k] && low_q);
      negative_q[k] <= b_q[2*k+1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    a_i <= residual_a[39:20];
    a_q <= residual_a[19:0];
  end

  // part 0 sums a_i b_i + a_q b_q and part 1 sums a_q b_i - a_i b_q, each in one carry-save tree
  // over the booth rows of both products. the subtraction negates the digits of b_q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [19:0] first_x;
    logic signed [19:0] second_x;
    logic [DIGITS-1:0]  second_negative;
    logic [WIDTH-1:0]   rows [ROWS];
    logic [WIDTH-1:0]   base_sum;
    logic [WIDTH-1:0]   base_carry;
    logic [WIDTH-1:0]   partial_sum;
    logic [WIDTH-1:0]   partial_carry;

    assign first_x = part == 0 ? a_i : a_q;
    assign second_x = part == 0 ? a_q : a_i;
    assign second_negative = part == 0 ? negative_q : ~negative_q;

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      assign rows[k] = booth_row(first_x, one_i[k], two_i[k], negative_i[k], k);
      assign rows[DIGITS+k] = booth_row(second_x, one_q[k], two_q[k], second_negative[k], k);
    end

    assign rows[2*DIGITS] = digit_bits(negative_i) | SIGN_CONSTANT;
    assign rows[2*DIGITS+1] = digit_bits(second_negative);

    // 3:2 compression, 22 rows down to 2 in 7 levels
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = level_size(l);
      logic [WIDTH-1:0] source [COUNT];
      logic [WIDTH-1:0] reduced [level_size(l+1)];

      if (l == 0) begin : g_rows
        assign source = rows;
      end else begin : g_reduced
        assign source = g_level[l-1].reduced;
      end

      for (genvar g = 0; g < COUNT / 3; g++) begin : g_adder
        assign reduced[2*g] = source[3*g] ^ source[3*g+1] ^ source[3*g+2];
        assign reduced[2*g+1] = ((source[3*g] & source[3*g+1]) | (source[3*g] & source[3*g+2]) |
                                 (source[3*g+1] & source[3*g+2])) << 1;
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign reduced[2*(COUNT/3)+r] = source[3*(COUNT/3)+r];
      end
    end

    always_ff @(posedge datapath_clk) begin
      product_sum[part] <= g_level[LEVELS-1].reduced[0];
      product_carry[part] <= g_level[LEVELS-1].reduced[1];
    end

    // carry-save accumulation over the four steps, seeded with the rounding constant of rnd(x, 10)
    assign base_sum = product_first ? WIDTH'(512) : total_sum[part];
    assign base_carry = product_first ? '0 : total_carry[part];
    assign partial_sum = base_sum ^ base_carry ^ product_sum[part];
    assign partial_carry = ((base_sum & base_carry) | (base_sum & product_sum[part]) |
                            (base_carry & product_sum[part])) << 1;

    always_ff @(posedge datapath_clk) begin
      total_sum[part] <= partial_sum ^ partial_carry ^ product_carry[part];
      total_carry[part] <= ((partial_sum & partial_carry) | (partial_sum & product_carry[part]) |
                            (partial_carry & product_carry[part])) << 1;
    end

    assign result[part] = total_sum[part] + total_carry[part];
  end

  // channel estimate words
  always_ff @(posedge datapath_clk) begin
    first_i <= estimate_halves[83:63];
    first_q <= estimate_halves[62:42];
    second_i <= estimate_halves[41:21];
    second_q <= estimate_halves[20:0];
  end

  always_ff @(posedge datapath_clk) begin
    rounded[0] <= estimate_rounded(first_q, second_q, 1'b0);
    rounded[1] <= estimate_rounded(first_i, second_i, 1'b0);
    rounded[2] <= estimate_rounded(first_q, second_q, 1'b1);
    rounded[3] <= estimate_rounded(first_i, second_i, 1'b1);
  end

  assign estimate_word = {saturate(rounded[3]), saturate(rounded[2]), saturate(rounded[1]), saturate(rounded[0])};

  // write port
  assign covariance_word = {result[0][40], result[0][40:10], result[1][40], result[1][40:10]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_write <= 1'b0;
      result_last <= 1'b0;
    end else begin
      cov_write <= total_last || estimate_ready;
      result_last <= total_last && result_entry == 6'(ENTRIES - 1);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (total_last) begin
      cov_waddr <= {write_bank, result_entry};
      cov_wdata <= covariance_word;
    end else begin
      // channel estimate word 36 + 2p + l / 2
      cov_waddr <= {write_bank, 6'(ENTRIES) + 6'(estimate_entry)};
      cov_wdata <= estimate_word;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      result_entry <= '0;
      estimate_entry <= '0;
    end else begin
      if (total_last)
        result_entry <= result_entry + 6'd1;
      if (estimate_ready)
        estimate_entry <= estimate_entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking)
      assert (!(total_last && estimate_ready));
  end

endmodule
