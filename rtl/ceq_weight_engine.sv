module ceq_weight_engine
  import ceq_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // covariance bank handshake
  input  logic         bank_ready,
  input  logic         bank_index,
  input  logic [6:0]   bank_prb,
  input  logic [1:0]   bank_layers,
  input  logic [15:0]  bank_beta,
  input  logic         bank_tag,
  output logic         bank_release,

  // covariance RAM read port
  output logic         cov_read,
  output logic [6:0]   cov_raddr,
  input  logic [63:0]  cov_rdata,

  // weight RAM writes
  output logic         wt_write,
  output logic [3:0]   wt_mask,
  output logic [7:0]   wt_addr,
  output logic [255:0] wt_wdata,

  // ordering with the lanes
  output logic         eng_tag,
  output logic [6:0]   eng_done,
  output logic         wt_done,
  input  logic         lanes_busy,
  input  logic         lanes_tag
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam int LOAD = 2;
  localparam int LOAD_FLOOR = 10;
  localparam logic [14:0] GAIN = 15'd20066;

  // PRB control
  logic       busy;
  logic       start;
  logic       finish;
  logic       prb_bank;
  logic [6:0] prb;
  logic [1:0] layers_m1;
  logic [2:0] layers;
  logic [1:0] words;
  logic [15:0] beta;
  logic       prb_tag;
  logic       first_cycle;

  assign start = rst_n && bank_ready && (!busy || finish);
  assign layers = 3'(layers_m1) + 3'd1;
  assign words = layers_m1[1] ? 2'd2 : 2'd1;

  // the bank and PRB reset, so no RAM address is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_bank <= 1'b0;
      prb <= 7'd0;
    end else if (start) begin
      prb_bank <= bank_index;
      prb <= bank_prb;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      layers_m1 <= bank_layers;
      beta <= bank_beta;
      prb_tag <= bank_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      busy <= start || (busy && !finish);
      first_cycle <= start;
    end
  end

  // channel gain GK = rnd(BETA x 20066, 15), as one sum of the shifted BETA rows
  logic [31:0] gain_sum;
  logic [16:0] gain;

  always_comb begin
    gain_sum = 32'd16384;
    for (int n = 0; n < 15; n++) begin
      if (GAIN[n]) begin
        gain_sum = gain_sum + (32'(beta) << n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      gain <= 17'(gain_sum >> 15);
    end
  end

  // covariance reads through a three-word buffer
  logic [5:0]  read_number;
  logic [3:0]  read_port;
  logic [1:0]  read_word;
  logic [2:0]  read_column;
  logic [2:0]  read_row;
  logic        reads_done;
  logic        front_reads;
  logic [5:0]  read_offset;
  logic [1:0]  read_users;
  logic [1:0]  read_entry;
  logic [1:0]  pending [3];
  logic [63:0] buffer [3];
  logic [5:0]  word_number [3];
  logic        read_go;

  assign front_reads = read_port <= 4'd7;
  assign read_entry = 2'(read_number % 6'd3);
  assign read_go = busy && !reads_done && pending[read_entry] == 2'b00;

  always_comb begin
    if (front_reads && read_word == 2'd0) begin
      read_offset = 6'd8 * 6'(read_port) - ((6'(read_port) * (6'(read_port) - 6'd1)) >> 1);
      read_users = 2'b00;
    end else if (front_reads) begin
      read_offset = 6'd36 + 6'd2 * 6'(read_port) + 6'(read_word - 2'd1);
      read_users = {3'(2 * read_word - 2'd1) < layers, 1'b1};
    end else begin
      read_offset = 6'd8 * 6'(read_column) - ((6'(read_column) * (6'(read_column) - 6'd1)) >> 1) + 6'(read_row - read_column);
      read_users = (read_number - 6'd8 * (6'd1 + 6'(words))) % 2 == 0 ? 2'b01 : 2'b10;
    end
  end

  assign cov_read = read_go;
  assign cov_raddr = {prb_bank, read_offset};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_number <= 6'd0;
      read_port <= 4'd0;
      read_word <= 2'd0;
      read_column <= 3'd0;
      read_row <= 3'd1;
      reads_done <= 1'b0;
    end else if (read_go) begin
      read_number <= read_number + 6'd1;
      if (front_reads && read_word != 2'(words)) begin
        read_word <= read_word + 2'd1;
      end else if (front_reads) begin
        read_word <= 2'd0;
        read_port <= read_port + 4'd1;
      end else if (read_row != 3'd7) begin
        read_row <= read_row + 3'd1;
      end else if (read_column != 3'd6) begin
        read_column <= read_column + 3'd1;
        read_row <= read_column + 3'd2;
      end else begin
        reads_done <= 1'b1;
      end
    end
  end

  // arriving words
  logic       arrive;
  logic       arrive_diagonal;
  logic [2:0] arrive_port;
  logic [1:0] arrive_entry;
  logic [5:0] arrive_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    arrive_diagonal <= front_reads && read_word == 2'd0;
    arrive_port <= read_port[2:0];
    arrive_entry <= read_entry;
    arrive_number <= read_number;
  end

  // units and their operations
  op_t [1:0]          op;
  logic [1:0]         issue;
  op_t [1:0]          op_1;
  op_t [1:0]          op_3;
  op_t [1:0]          op_4;
  op_t [1:0]          op_5;
  logic [1:0]         valid_4;
  logic [1:0]         valid_5;
  logic signed [47:0] bias_re [2];
  logic signed [47:0] bias_im [2];
  logic signed [6:0]  result_shift [2];
  logic signed [47:0] raw_re [2];
  logic signed [23:0] result_re [2];
  logic signed [23:0] result_im [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (start) begin
        pending[e] <= 2'b00;
      end else begin
        if (read_go && read_entry == 2'(e)) begin
          pending[e] <= read_users;
        end
        for (int u = 0; u < 2; u++) begin
          if (issue[u] && op[u].take && op[u].word_entry == 2'(e)) begin
            pending[e][u] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (start) begin
        word_number[e] <= 6'h3F;
      end else if (arrive && !arrive_diagonal && arrive_entry == 2'(e)) begin
        word_number[e] <= arrive_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && !arrive_diagonal) begin
      buffer[arrive_entry] <= cov_rdata;
    end
  end

  logic released;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      bank_release <= 1'b0;
      released <= 1'b0;
    end else begin
      bank_release <= busy && reads_done && pending[0] == 2'b00 && pending[1] == 2'b00 && pending[2] == 2'b00 && !released;
      released <= released || (busy && reads_done && pending[0] == 2'b00 && pending[1] == 2'b00 && pending[2] == 2'b00);
    end
  end

  // diagonal of A, loading and normalization
  logic signed [39:0] diagonal [8];
  logic [7:0]         r_diagonal_valid;
  logic [7:0]         a_diagonal_valid;
  logic signed [31:0] least;
  logic signed [39:0] least_loading;
  logic [39:0]        largest_diagonal;
  logic [39:0]        loading_choice;
  logic [39:0]        loading;
  logic               loading_go;
  logic               shift_valid;
  logic               shift_go;
  logic signed [6:0]  shift;
  logic signed [4:0]  half_shift;
  logic [3:0]         normalize_count;
  logic               normalizing;
  logic [5:0]         loaded_size;
  logic [39:0]        loaded;

  assign loading_go = issue[0] && op[0].kind == OP_LOADING;
  assign least_loading = (40'(least) * 40'(LOAD)) <<< 6;
  assign loading_choice = (least_loading > $signed(largest_diagonal >> LOAD_FLOOR)) ? least_loading : largest_diagonal >> LOAD_FLOOR;

  always_comb begin
    loaded_size = 6'd0;
    for (int n = 0; n < 40; n++) begin
      if (loaded[n]) begin
        loaded_size = 6'(n + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      largest_diagonal <= '0;
    end else begin
      if (arrive && arrive_diagonal && (arrive_port == 3'd0 || $signed(cov_rdata[63:32]) < least)) begin
        least <= $signed(cov_rdata[63:32]);
      end
      for (int u = 0; u < 2; u++) begin
        if (valid_4[u] && op_4[u].kind == OP_DIAGONAL && op_4[u].last && raw_re[u][39:0] > largest_diagonal) begin
          largest_diagonal <= raw_re[u][39:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading_go) begin
      loading <= loading_choice;
      loaded <= largest_diagonal + loading_choice;
    end
    if (shift_go) begin
      shift <= 7'(loaded_size) - 7'sd16 + 7'(loaded_size[0]);
      half_shift <= 5'((7'(loaded_size) - 7'sd16 + 7'(loaded_size[0])) >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      shift_go <= 1'b0;
      shift_valid <= 1'b0;
      normalizing <= 1'b0;
      normalize_count <= 4'd0;
    end else begin
      shift_go <= loading_go;
      if (shift_go) begin
        shift_valid <= 1'b1;
        normalizing <= 1'b1;
      end
      if (normalizing) begin
        normalize_count <= normalize_count + 4'd1;
        normalizing <= normalize_count != 4'd7;
      end
    end
  end

  // an entry holds R_st(i, i) << 6, then A(i, i), then the loaded and normalized A_n(i, i).
  // The loading, the shift and the rounding take one cycle each, and the rounded value needs
  // only the low 41 bits of the shifted one.
  logic               loaded_valid;
  logic [2:0]         loaded_index;
  logic signed [39:0] loaded_entry;
  logic [5:0]         normalize_offset;
  logic               shifted_valid;
  logic [2:0]         shifted_index;
  logic [40:0]        shifted_entry;
  logic signed [64:0] shifted_wide;
  logic signed [39:0] normalized;
  logic [7:0]         diagonal_write;
  logic signed [39:0] diagonal_data [8];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      loaded_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      loaded_valid <= normalizing;
      shifted_valid <= loaded_valid;
    end
  end

  assign shifted_wide = 65'($signed({loaded_entry, 17'b0})) >>> normalize_offset;

  always_ff @(posedge clk) begin
    loaded_index <= normalize_count[2:0];
    loaded_entry <= diagonal[normalize_count[2:0]] + $signed(loading);
    normalize_offset <= 6'(shift + 7'sd16);
    shifted_index <= loaded_index;
    shifted_entry <= shifted_wide[40:0];
  end

  assign normalized = 40'((shifted_entry + 41'd1) >> 1);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      diagonal_write[i] = 1'b0;
      diagonal_data[i] = normalized;
      if (shifted_valid && shifted_index == 3'(i)) begin
        diagonal_write[i] = 1'b1;
      end
      if (arrive && arrive_diagonal && arrive_port == 3'(i)) begin
        diagonal_write[i] = 1'b1;
        diagonal_data[i] = 40'($signed(cov_rdata[63:32])) <<< 6;
      end
      for (int u = 0; u < 2; u++) begin
        if (valid_4[u] && op_4[u].kind == OP_DIAGONAL && op_4[u].last && op_4[u].row == 4'(i)) begin
          diagonal_write[i] = 1'b1;
          diagonal_data[i] = raw_re[u][39:0];
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_diagonal
    logic diagonal_clock;

    ceq_clock_gate u_gate (
      .clk     (clk),
      .enable  (diagonal_write[i]),
      .scan_en (scan_en),
      .gclk    (diagonal_clock)
    );

    logic signed [39:0] value;

    always_ff @(posedge diagonal_clock) begin
      value <= diagonal_data[i];
    end

    assign diagonal[i] = value;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      r_diagonal_valid <= '0;
      a_diagonal_valid <= '0;
    end else begin
      if (arrive && arrive_diagonal) begin
        r_diagonal_valid[arrive_port] <= 1'b1;
      end
      for (int u = 0; u < 2; u++) begin
        if (valid_4[u] && op_4[u].kind == OP_DIAGONAL && op_4[u].last) begin
          a_diagonal_valid[op_4[u].row[2:0]] <= 1'b1;
        end
      end
    end
  end

  // working store, written in place by at most one unit per entry and cycle; channel entry
  // (p, l) is written only by the unit of layer l, lower entries by either unit
  logic signed [23:0] z_re [32];
  logic signed [23:0] z_im [32];
  z_state_t           z_state [32];
  logic signed [17:0] l_re [32];
  logic signed [17:0] l_im [32];
  l_state_t           l_state [32];

  logic               z_hit [2];
  logic [4:0]         z_target [2];
  z_state_t           z_next [2];
  logic               l_hit [2];
  logic [4:0]         l_target [2];
  l_state_t           l_next [2];
  logic [31:0]        weight_next;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      z_hit[u] = 1'b0;
      z_target[u] = channel_index(op_5[u].row, op_5[u].layer);
      z_next[u] = Z_EMPTY;
      l_hit[u] = 1'b0;
      l_target[u] = lower_index(op_5[u].row, op_5[u].col);
      l_next[u] = L_EMPTY;
      if (valid_5[u] && op_5[u].last) begin
        case (op_5[u].kind)
          OP_G_SCALE: begin
            z_hit[u] = 1'b1;
            z_next[u] = Z_G;
          end
          OP_FORWARD_SUM: begin
            z_hit[u] = 1'b1;
            z_target[u] = channel_index(op_5[u].col, op_5[u].layer);
            z_next[u] = Z_M;
          end
          OP_Z_SCALE: begin
            z_hit[u] = 1'b1;
            z_target[u] = channel_index(op_5[u].col, op_5[u].layer);
            z_next[u] = Z_Z;
          end
          OP_BACK_SUM: begin
            z_hit[u] = 1'b1;
            z_next[u] = Z_P;
          end
          OP_V_SCALE: begin
            z_hit[u] = 1'b1;
            z_next[u] = Z_V;
          end
          OP_W_SCALE: begin
            z_hit[u] = 1'b1;
            z_next[u] = Z_W;
          end
          OP_GRAM: begin
            l_hit[u] = 1'b1;
            l_next[u] = L_A;
          end
          OP_LOWER_SUM: begin
            l_hit[u] = 1'b1;
            l_next[u] = L_N;
          end
          OP_L_SCALE: begin
            l_hit[u] = 1'b1;
            l_next[u] = L_L;
          end
          default: begin
          end
        endcase
      end
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_channel
    localparam int U = n % 2;

    logic write;
    logic entry_clock;

    assign write = z_hit[U] && z_target[U] == 5'(n);

    ceq_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic signed [23:0] value_re;
    logic signed [23:0] value_im;

    always_ff @(posedge entry_clock) begin
      value_re <= result_re[U];
      value_im <= result_im[U];
    end

    assign z_re[n] = value_re;
    assign z_im[n] = value_im;

    always_ff @(posedge clk) begin
      if (start) begin
        z_state[n] <= Z_EMPTY;
      end else if (write) begin
        z_state[n] <= z_next[U];
      end
    end

    assign weight_next[n] = write ? z_next[U] == Z_W : z_state[n] == Z_W;
  end

  for (genvar n = 0; n < 32; n++) begin : g_lower
    if (lower_used(n)) begin : g_entry
      logic write;
      logic from_y;
      logic entry_clock;

      assign from_y = l_hit[1] && l_target[1] == 5'(n);
      assign write = from_y || (l_hit[0] && l_target[0] == 5'(n));

      ceq_clock_gate u_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      logic signed [17:0] value_re;
      logic signed [17:0] value_im;

      always_ff @(posedge entry_clock) begin
        value_re <= 18'(from_y ? result_re[1] : result_re[0]);
        value_im <= 18'(from_y ? result_im[1] : result_im[0]);
      end

      assign l_re[n] = value_re;
      assign l_im[n] = value_im;

      l_state_t state;

      always_ff @(posedge clk) begin
        if (start) begin
          state <= L_EMPTY;
        end else if (write && from_y) begin
          state <= l_next[1];
        end else if (write) begin
          state <= l_next[0];
        end
      end

      assign l_state[n] = state;
    end else begin : g_unused
      assign l_re[n] = '0;
      assign l_im[n] = '0;
      assign l_state[n] = L_EMPTY;
    end
  end

  // pivots
  // q_j counts as ready one cycle after the closing product of D_j has issued, because it is
  // stored before any other sum of the column takes its result shift at stage 3
  logic [7:0]  pivot_closing;
  logic [7:0]  pivot_shift_valid;
  logic [7:0]  pivot_valid;
  logic [3:0]  pivot_shift [8];
  logic [15:0] pivot [8];
  logic        rsqrt_start;
  logic [3:0]  rsqrt_tag;
  logic signed [47:0] rsqrt_value;
  logic        root_shift_valid;
  logic [3:0]  root_shift_tag;
  logic [3:0]  root_shift;
  logic        root_valid;
  logic [3:0]  root_tag;
  logic [15:0] root;
  logic        gain_root_start;
  logic [1:0]  gain_root_layer;
  logic [31:0] gain_root_value;

  always_comb begin
    rsqrt_start = gain_root_start;
    rsqrt_tag = {2'b10, gain_root_layer};
    rsqrt_value = 48'(gain_root_value);
    for (int u = 0; u < 2; u++) begin
      if (valid_4[u] && op_4[u].kind == OP_PIVOT && op_4[u].last) begin
        rsqrt_start = 1'b1;
        rsqrt_tag = op_4[u].row;
        rsqrt_value = raw_re[u];
      end
    end
  end

  ceq_engine_rsqrt u_rsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (rsqrt_start),
    .start_tag   (rsqrt_tag),
    .value       (rsqrt_value),
    .shift_valid (root_shift_valid),
    .shift_tag   (root_shift_tag),
    .shift       (root_shift),
    .root_valid  (root_valid),
    .root_tag    (root_tag),
    .root        (root)
  );

  always_ff @(posedge clk) begin
    if (root_shift_valid && !root_shift_tag[3]) begin
      pivot_shift[root_shift_tag[2:0]] <= root_shift;
    end
    if (root_valid && !root_tag[3]) begin
      pivot[root_tag[2:0]] <= root;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_closing <= '0;
      pivot_shift_valid <= '0;
      pivot_valid <= '0;
    end else begin
      pivot_closing <= '0;
      for (int u = 0; u < 2; u++) begin
        if (issue[u] && op[u].kind == OP_PIVOT && op[u].last) begin
          pivot_closing[op[u].row[2:0]] <= 1'b1;
        end
      end
      pivot_shift_valid <= pivot_shift_valid | pivot_closing;
      if (root_valid && !root_tag[3]) begin
        pivot_valid[root_tag[2:0]] <= 1'b1;
      end
    end
  end

  // gains
  logic [31:0] mu [4];
  logic [3:0]  mu_valid;
  logic [23:0] largest [4];
  logic [3:0]  last_row_valid;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (valid_4[u] && op_4[u].kind == OP_GAIN_SUM && op_4[u].last) begin
        if (raw_re[u] < 48'sd65536) begin
          mu[op_4[u].layer] <= 32'd65536;
        end else if (raw_re[u] > 48'sd4294967295) begin
          mu[op_4[u].layer] <= 32'hFFFF_FFFF;
        end else begin
          mu[op_4[u].layer] <= raw_re[u][31:0];
        end
      end
    end
  end

  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      mu_valid <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (valid_4[u] && op_4[u].kind == OP_GAIN_SUM && op_4[u].last) begin
          mu_valid[op_4[u].layer] <= 1'b1;
        end
      end
    end
  end

  // the largest component of V trails the results by two stages, and so does the last row's
  // state that lets the exponent read it
  logic [1:0]         peak_valid_6;
  logic [1:0]         peak_layer_6 [2];
  logic signed [23:0] peak_re_6 [2];
  logic signed [23:0] peak_im_6 [2];
  logic [1:0]         peak_valid_7;
  logic [1:0]         peak_layer_7 [2];
  logic [23:0]        peak_re_7 [2];
  logic [23:0]        peak_im_7 [2];
  logic [3:0]         last_row_6;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      peak_layer_6[u] <= op_5[u].layer;
      peak_re_6[u] <= result_re[u];
      peak_im_6[u] <= result_im[u];
      peak_layer_7[u] <= peak_layer_6[u];
      peak_re_7[u] <= magnitude(peak_re_6[u]);
      peak_im_7[u] <= magnitude(peak_im_6[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      peak_valid_6 <= '0;
      peak_valid_7 <= '0;
      last_row_6 <= '0;
      last_row_valid <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        peak_valid_6[u] <= valid_5[u] && op_5[u].kind == OP_V_SCALE;
        peak_valid_7[u] <= peak_valid_6[u];
      end
      for (int l = 0; l < 4; l++) begin
        last_row_6[l] <= z_state[l] >= Z_V;
      end
      last_row_valid <= last_row_6;
    end
  end

  // the three comparisons of the larger component with the running largest run in parallel
  always_ff @(posedge clk) begin
    if (start) begin
      for (int l = 0; l < 4; l++) begin
        largest[l] <= '0;
      end
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (peak_valid_7[u]) begin
          if (peak_re_7[u] > largest[peak_layer_7[u]] && peak_re_7[u] >= peak_im_7[u]) begin
            largest[peak_layer_7[u]] <= peak_re_7[u];
          end else if (peak_im_7[u] > largest[peak_layer_7[u]] && peak_im_7[u] > peak_re_7[u]) begin
            largest[peak_layer_7[u]] <= peak_im_7[u];
          end
        end
      end
    end
  end

  // per-layer factors, exponents and noise codes
  logic [16:0]       factor [4];
  logic signed [6:0] weight_shift [4];
  logic [3:0]        exponent [4];
  logic [3:0]        exponent_valid;
  logic [7:0]        noise [4];
  logic              noise_done;

  ceq_engine_factor u_factor (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .layers_m1        (layers_m1),
    .half_shift       (half_shift),
    .mu               (mu),
    .mu_valid         (mu_valid),
    .largest          (largest),
    .last_row_valid   (last_row_valid),
    .root_start       (gain_root_start),
    .root_layer       (gain_root_layer),
    .root_value       (gain_root_value),
    .root_shift_valid (root_shift_valid),
    .root_shift_tag   (root_shift_tag),
    .root_shift       (root_shift),
    .root_valid       (root_valid),
    .root_tag         (root_tag),
    .root             (root),
    .factor           (factor),
    .weight_shift     (weight_shift),
    .exponent         (exponent),
    .exponent_valid   (exponent_valid),
    .noise            (noise),
    .noise_done       (noise_done)
  );

  // operand fetch at issue, bias at the accumulate stage, shift at the result stage
  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;
    logic signed [17:0] b_re;
    logic signed [17:0] b_im;
    logic [63:0]        word;
    logic [31:0]        half;
    op_t                issued;
    op_t                at_1;
    op_t                at_3;
    logic [31:0]        a_select;
    logic [15:0]        a_lower_select;
    logic [31:0]        b_select;

    assign issued = op[u];
    assign at_1 = op_1[u];
    assign at_3 = op_3[u];

    ceq_engine_issue #(
      .UNIT (u)
    ) u_issue (
      .clk               (clk),
      .rst_n             (rst_n),
      .first_cycle       (first_cycle),
      .layers_m1         (layers_m1),
      .z_state           (z_state),
      .l_state           (l_state),
      .r_diagonal_valid  (r_diagonal_valid),
      .a_diagonal_valid  (a_diagonal_valid),
      .shift_valid       (shift_valid),
      .pivot_shift_valid (pivot_shift_valid),
      .pivot_valid       (pivot_valid),
      .exponent_valid    (exponent_valid),
      .word_number       (word_number),
      .issue             (issue[u]),
      .op                (op[u]),
      .a_select          (a_select),
      .a_lower_select    (a_lower_select),
      .b_select          (b_select)
    );

    assign word = buffer[issued.word_entry];
    assign half = issued.word_half ? word[63:32] : word[31:0];

    // only this unit's layers of the channel store hold 24-bit values (P, V); G, M and Z fit
    // 18 bits, and this unit reads lower entries of its own rows alone
    logic signed [17:0] channel_re;
    logic signed [17:0] channel_im;
    logic [5:0]         own_top_re;
    logic [5:0]         own_top_im;
    logic [5:0]         channel_top_re;
    logic [5:0]         channel_top_im;
    logic signed [17:0] lower_re;
    logic signed [17:0] lower_im;

    // one-hot operand multiplexers
    always_comb begin
      channel_re = '0;
      channel_im = '0;
      own_top_re = '0;
      own_top_im = '0;
      lower_re = '0;
      lower_im = '0;
      for (int n = 0; n < 32; n++) begin
        channel_re = channel_re | ({18{a_select[n]}} & z_re[n][17:0]);
        channel_im = channel_im | ({18{a_select[n]}} & z_im[n][17:0]);
      end
      for (int n = 0; n < 16; n++) begin
        own_top_re = own_top_re | ({6{a_select[2 * n + u]}} & z_re[2 * n + u][23:18]);
        own_top_im = own_top_im | ({6{a_select[2 * n + u]}} & z_im[2 * n + u][23:18]);
        lower_re = lower_re | ({18{a_lower_select[n]}} & l_re[16 * u + n]);
        lower_im = lower_im | ({18{a_lower_select[n]}} & l_im[16 * u + n]);
      end
    end

    assign channel_top_re = issued.a_index[0] == 1'(u) ? own_top_re : {6{channel_re[17]}};
    assign channel_top_im = issued.a_index[0] == 1'(u) ? own_top_im : {6{channel_im[17]}};

    always_comb begin
      if (issued.a_from_word) begin
        a_re = 24'($signed(half[31:16]));
        a_im = 24'($signed(half[15:0]));
      end else if (issued.a_from_z) begin
        a_re = {channel_top_re, channel_re};
        a_im = {channel_top_im, channel_im};
      end else begin
        a_re = 24'(lower_re);
        a_im = 24'(lower_im);
      end
    end

    logic [2:0] pivot_index;

    assign pivot_index = (issued.kind == OP_V_SCALE) ? issued.row[2:0] : issued.col[2:0];

    logic signed [17:0] b_channel_re;
    logic signed [17:0] b_channel_im;
    logic signed [17:0] b_lower_re;
    logic signed [17:0] b_lower_im;

    always_comb begin
      b_channel_re = '0;
      b_channel_im = '0;
      b_lower_re = '0;
      b_lower_im = '0;
      for (int n = 0; n < 32; n++) begin
        b_channel_re = b_channel_re | ({18{b_select[n]}} & z_re[n][17:0]);
        b_channel_im = b_channel_im | ({18{b_select[n]}} & z_im[n][17:0]);
        b_lower_re = b_lower_re | ({18{b_select[n]}} & l_re[n]);
        b_lower_im = b_lower_im | ({18{b_select[n]}} & l_im[n]);
      end
    end

    always_comb begin
      b_im = '0;
      if (issued.b_scalar) begin
        case (issued.kind)
          OP_G_SCALE: b_re = 18'(gain);
          OP_L_SCALE,
          OP_Z_SCALE,
          OP_V_SCALE: b_re = 18'(pivot[pivot_index]);
          default: b_re = 18'(factor[issued.layer]);
        endcase
      end else if (issued.b_from_z) begin
        b_re = b_channel_re;
        b_im = b_channel_im;
      end else begin
        b_re = b_lower_re;
        b_im = b_lower_im;
      end
    end

    ceq_engine_unit u_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .issue     (issue[u]),
      .op        (op[u]),
      .a_re      (a_re),
      .a_im      (a_im),
      .b_re      (b_re),
      .b_im      (b_im),
      .word      (word),
      .op_1      (op_1[u]),
      .bias_re   (bias_re[u]),
      .bias_im   (bias_im[u]),
      .op_3      (op_3[u]),
      .shift     (result_shift[u]),
      .op_4      (op_4[u]),
      .valid_4   (valid_4[u]),
      .raw_re    (raw_re[u]),
      .op_5      (op_5[u]),
      .valid_5   (valid_5[u]),
      .result_re (result_re[u]),
      .result_im (result_im[u])
    );

    // starting value of a sum at stage 2, always from this unit's rows or layers, where the
    // channel entry holds G or Z, both 18 bits. Its entry and source are registered from stage 1,
    // so that the store is read at stage 2 from registered indices.
    logic [4:0]         bias_lower;
    logic [4:0]         bias_channel;
    logic [2:0]         bias_diagonal;
    logic               from_diagonal;
    logic               from_pivot;
    logic               from_lower;
    logic               from_forward;
    logic               from_back;
    logic signed [17:0] bias_channel_re;
    logic signed [17:0] bias_channel_im;
    logic [5:0]         forward_shift;

    always_ff @(posedge clk) begin
      bias_lower <= {1'(u), 4'(lower_index(at_1.row, at_1.col))};
      bias_channel <= {(at_1.kind == OP_FORWARD_SUM) ? at_1.col[2:0] : at_1.row[2:0], at_1.layer[1], 1'(u)};
      bias_diagonal <= {at_1.row[2:1], 1'(u)};
      from_diagonal <= at_1.kind == OP_DIAGONAL;
      from_pivot <= at_1.kind == OP_PIVOT;
      from_lower <= at_1.kind == OP_LOWER_SUM;
      from_forward <= at_1.kind == OP_FORWARD_SUM;
      from_back <= at_1.kind == OP_BACK_SUM;
      forward_shift <= 6'(7'sd24 - 7'(half_shift));
    end

    assign bias_channel_re = z_re[bias_channel][17:0];
    assign bias_channel_im = z_im[bias_channel][17:0];

    always_comb begin
      bias_re[u] = ({48{from_diagonal}} & 48'(diagonal[bias_diagonal]))
        | ({48{from_pivot}} & (48'(diagonal[bias_diagonal]) <<< 16))
        | ({48{from_lower}} & (48'(l_re[bias_lower]) <<< 16))
        | ({48{from_forward}} & (48'(bias_channel_re) <<< forward_shift))
        | ({48{from_back}} & (48'(bias_channel_re) <<< 16));
      bias_im[u] = ({48{from_lower}} & (48'(l_im[bias_lower]) <<< 16))
        | ({48{from_forward}} & (48'(bias_channel_im) <<< forward_shift))
        | ({48{from_back}} & (48'(bias_channel_im) <<< 16));
    end

    always_comb begin
      case (at_3.kind)
        OP_G_SCALE: result_shift[u] = 7'sd13;
        OP_GRAM: result_shift[u] = shift;
        OP_LOWER_SUM,
        OP_FORWARD_SUM: result_shift[u] = 7'sd16 - 7'(pivot_shift[at_3.col[2:0]]);
        OP_BACK_SUM: result_shift[u] = 7'sd16 - 7'(pivot_shift[at_3.row[2:0]]);
        OP_W_SCALE: result_shift[u] = weight_shift[at_3.layer];
        default: result_shift[u] = 7'sd15;
      endcase
    end
  end

  // weight words of each layer, then the side word
  logic [191:0] vector [4];
  logic [63:0]  side;
  logic         complete_next;
  logic         complete;
  logic         lanes_clear;
  logic [1:0]   write_count;
  logic         write_go;
  logic         side_next;

  always_comb begin
    complete_next = 1'b1;
    side = '0;
    for (int l = 0; l < 4; l++) begin
      vector[l] = '0;
      for (int p = 0; p < 8; p++) begin
        if (3'(l) < layers) begin
          vector[l][24 * p +: 24] = {z_re[4 * p + l][11:0], z_im[4 * p + l][11:0]};
          complete_next = complete_next && weight_next[4 * p + l];
        end
      end
      if (3'(l) < layers) begin
        side[16 * l +: 16] = {4'd0, exponent[l], noise[l]};
      end
    end
  end

  // The completion is registered from the entries' next state, so it is exact in every cycle.
  // Start clears it, because in the start cycle the store still holds the last PRB's weights.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      complete <= 1'b0;
    end else begin
      complete <= complete_next;
    end
  end

  assign lanes_clear = !(lanes_busy && lanes_tag != prb_tag);
  assign write_go = busy && complete && noise_done && (write_count != 2'd0 || lanes_clear);

  // the side word follows the third weight word without a wait, so its write is known a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_count <= 2'd0;
      side_next <= 1'b0;
    end else begin
      side_next <= write_go && write_count == 2'd2;
      if (write_go) begin
        write_count <= write_count + 2'd1;
      end
    end
  end

  assign finish = side_next;

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!finish || (write_go && write_count == 2'd3));
    end
  end

  assign wt_write = write_go;
  assign wt_mask = (write_count == 2'd3) ? 4'(1 << prb[1:0]) : 4'hF;
  assign wt_addr = (write_count == 2'd3) ? 8'd207 + 8'(prb[6:2]) : 8'(3 * prb) + 8'(write_count);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      wt_wdata[64 * l +: 64] = (write_count == 2'd3) ? side : vector[l][64 * write_count +: 64];
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_tag <= 1'b0;
      eng_done <= 7'd0;
      wt_done <= 1'b0;
    end else begin
      wt_done <= finish;
      // A slot restarts the count at its first PRB, not at a change of tag, because a
      // partition that owns no PRB in a slot sees the same tag twice in a row.
      if (start && bank_prb == 7'd0) begin
        eng_tag <= bank_tag;
        eng_done <= 7'd0;
      end else if (finish) begin
        eng_done <= eng_done + 7'd1;
      end
    end
  end

endmodule
