module ceq_engine_issue
  import ceq_engine_pkg::*;
#(
  parameter logic UNIT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_cycle,
  input  logic [1:0] layers_m1,

  // operand state
  input  z_state_t   z_state [32],
  input  l_state_t   l_state [32],
  input  logic [7:0] r_diagonal_valid,
  input  logic [7:0] a_diagonal_valid,
  input  logic       shift_valid,
  input  logic [7:0] pivot_shift_valid,
  input  logic [7:0] pivot_valid,
  input  logic [3:0] exponent_valid,
  input  logic [5:0] word_number [3],

  output logic       issue,
  output op_t        op,

  // one-hot operand selects
  output logic [31:0] a_select,
  output logic [15:0] a_lower_select,
  output logic [31:0] b_select
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_FRONT,
    PH_LOADING,
    PH_GRAM,
    PH_CHOLESKY,
    PH_BACK,
    PH_FINAL
  } phase_t;

  // back substitution steps within a row
  localparam logic [2:0] B_FIRST_A = 3'd0;
  localparam logic [2:0] B_FIRST_B = 3'd1;
  localparam logic [2:0] B_SCALE_A = 3'd2;
  localparam logic [2:0] B_AHEAD_A = 3'd3;
  localparam logic [2:0] B_SCALE_B = 3'd4;
  localparam logic [2:0] B_CLOSE_A = 3'd5;
  localparam logic [2:0] B_SUM_B = 3'd6;

  typedef struct packed {
    phase_t     phase;
    logic [3:0] p;
    logic [2:0] step;
    logic [3:0] r;
    logic [3:0] k;
    logic [4:0] e;
  } cursor_t;

  cursor_t    cursor;
  cursor_t    next;
  logic [2:0] layers;
  logic [3:0] last_row;
  logic       has_a;
  logic       has_b;

  localparam logic [1:0] LAYER_A = {1'b0, UNIT};
  localparam logic [1:0] LAYER_B = {1'b1, UNIT};

  assign layers = 3'(layers_m1) + 3'd1;
  assign last_row = 4'd7 + 4'(layers);
  assign has_a = 3'(LAYER_A) < layers;
  assign has_b = 3'(LAYER_B) < layers;

  // first row at or after r with this unit's parity, last_row + 1 when there is none
  function automatic logic [3:0] own_row(input logic [3:0] r, input logic [3:0] limit);
    logic [3:0] row;
    row = r + 4'(r[0] != UNIT);
    return (row > limit) ? limit + 4'd1 : row;
  endfunction

  // reads of a PRB: per port its R diagonal word and its H16 words, then the 28 R words
  function automatic logic [5:0] h_read(input logic [3:0] p, input logic [1:0] h, input logic [1:0] count);
    return 6'(p) * (6'd1 + 6'(count)) + 6'd1 + 6'(h);
  endfunction

  function automatic logic [1:0] entry_of(input logic [5:0] number);
    return 2'(number % 6'd3);
  endfunction

  // channel words, diagonal sums one port behind
  function automatic logic front_valid(input logic [3:0] p, input logic [1:0] s, input logic a_used, input logic b_used);
    logic valid;
    case (s)
      2'd0: valid = (p <= 4'd7) && a_used;
      2'd1: valid = (p <= 4'd7) && b_used;
      default: valid = (p >= 4'd1) && (p <= 4'd8) && (p[0] != UNIT);
    endcase
    return valid;
  endfunction

  function automatic cursor_t front_seek(input logic [3:0] p, input logic [1:0] s, input logic a_used, input logic b_used);
    cursor_t    found;
    logic [5:0] position;
    logic [3:0] port;
    logic [1:0] slot;
    logic       done;
    found = '0;
    if (UNIT) begin
      found.phase = PH_GRAM;
    end else begin
      found.phase = PH_LOADING;
    end
    found.p = 4'd0;
    found.r = 4'd1 + 4'(UNIT);
    found.e = 5'(UNIT);
    done = 1'b0;
    for (int n = 0; n < 9; n++) begin
      position = 6'(p) * 6'd3 + 6'(s) + 6'(n);
      port = 4'(position / 6'd3);
      slot = 2'(position % 6'd3);
      if (!done && port <= 4'd8 && front_valid(port, slot, a_used, b_used)) begin
        found = '0;
        found.phase = PH_FRONT;
        found.p = port;
        found.step = 3'(slot);
        done = 1'b1;
      end
    end
    return found;
  endfunction

  // cholesky steps per column: 0 first products of D_j, 1 scales of column j - 1,
  // 2 last product of D_j, 3 sums of column j
  logic [3:0] chol_step [9];

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      chol_step[j][0] = (j <= 7) && (1'(j) == UNIT) && (j >= 2);
      chol_step[j][1] = (j >= 1) && (own_row(4'(j), last_row) <= last_row);
      chol_step[j][2] = (j <= 7) && (1'(j) == UNIT);
      chol_step[j][3] = own_row((j == 8) ? 4'd8 : 4'(j + 1), last_row) <= last_row;
    end
  end

  function automatic cursor_t back_first();
    cursor_t found;
    found = '0;
    if (has_a) begin
      found.phase = PH_BACK;
      found.p = 4'd7;
      found.step = B_FIRST_A;
    end else begin
      found.phase = PH_IDLE;
    end
    return found;
  endfunction

  function automatic cursor_t chol_seek(input logic [3:0] j, input logic [1:0] s);
    cursor_t    found;
    logic [3:0] column;
    logic [1:0] slot;
    logic       done;
    found = back_first();
    done = 1'b0;
    for (int n = 0; n < 5; n++) begin
      column = j + 4'((4'(s) + 4'(n)) >> 2);
      slot = 2'(s + 2'(n));
      if (!done && column <= 4'd8 && chol_step[column][slot]) begin
        found = '0;
        found.phase = PH_CHOLESKY;
        found.p = column;
        found.step = 3'(slot);
        found.k = 4'd0;
        case (slot)
          2'd1: found.r = own_row(column, last_row);
          2'd3: found.r = own_row((column == 4'd8) ? 4'd8 : column + 4'd1, last_row);
          default: found.r = column;
        endcase
        done = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic back_valid(input logic [3:0] p, input logic [2:0] s);
    logic valid;
    case (s)
      B_FIRST_A: valid = has_a;
      B_FIRST_B: valid = has_b;
      B_SCALE_A: valid = has_a;
      B_AHEAD_A: valid = has_a && (p >= 4'd1) && (p <= 4'd6);
      B_SCALE_B: valid = has_b;
      B_CLOSE_A: valid = has_a && (p >= 4'd1);
      default: valid = has_b && (p >= 4'd1);
    endcase
    return valid;
  endfunction

  function automatic cursor_t final_first();
    cursor_t found;
    found = '0;
    if (has_a) begin
      found.phase = PH_FINAL;
    end else begin
      found.phase = PH_IDLE;
    end
    return found;
  endfunction

  function automatic cursor_t back_seek(input logic [3:0] p, input logic [2:0] s);
    cursor_t found;
    logic    done;
    found = final_first();
    done = 1'b0;
    for (int n = 0; n < 7; n++) begin
      if (!done && 4'(s) + 4'(n) <= 4'(B_SUM_B) && back_valid(p, 3'(s + 3'(n)))) begin
        found = '0;
        found.phase = PH_BACK;
        found.p = p;
        found.step = 3'(s + 3'(n));
        found.k = (found.step == B_CLOSE_A) ? p : 4'd7;
        done = 1'b1;
      end
    end
    if (!done && s >= B_SCALE_A && p >= 4'd1) begin
      found = '0;
      found.phase = PH_BACK;
      found.p = p - 4'd1;
      found.step = B_SCALE_A;
    end
    return found;
  endfunction

  // readiness of the decoded operation
  logic ready;

  logic all_a;
  logic [3:0] layer_rows_z;

  always_comb begin
    all_a = &a_diagonal_valid;
    for (int n = 0; n < 32; n++) begin
      if (lower_used(n)) begin
        all_a = all_a && (l_state[n] != L_EMPTY);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      layer_rows_z[l] = 1'b1;
      for (int p = 0; p < 8; p++) begin
        layer_rows_z[l] = layer_rows_z[l] && (z_state[4 * p + l] >= Z_Z);
      end
    end
  end

  logic [3:0] j;

  assign j = cursor.p;

  // operation at a cursor, decoded one cycle ahead of its issue
  typedef struct packed {
    phase_t     phase;
    logic [2:0] step;
    logic [5:0] number;
    op_t        op;
  } decoded_t;

  function automatic decoded_t decode(input cursor_t c, input logic [1:0] lm1);
    decoded_t   d;
    logic [1:0] lw;
    logic [3:0] cj;
    logic [3:0] crow;
    logic [1:0] crow_layer;
    logic [1:0] cback;
    lw = lm1[1] ? 2'd2 : 2'd1;
    cj = c.p;
    crow = c.r;
    crow_layer = 2'(c.r - 4'd8);
    cback = (c.step == B_FIRST_B || c.step == B_SCALE_B || c.step == B_SUM_B) ? LAYER_B : LAYER_A;
    d = '0;
    d.phase = c.phase;
    d.step = c.step;
    case (c.phase)
      PH_FRONT: begin
        if (c.step[1]) begin
          d.op.kind = OP_DIAGONAL;
          d.op.product = 1'b1;
          d.op.first = c.k == 4'd0;
          d.op.last = c.k == 4'(lm1);
          d.op.a_from_z = 1'b1;
          d.op.a_index = channel_index(c.p - 4'd1, c.k[1:0]);
          d.op.b_from_z = 1'b1;
          d.op.b_index = d.op.a_index;
          d.op.b_conj = 1'b1;
          d.op.row = c.p - 4'd1;
          d.op.layer = c.k[1:0];
        end else begin
          d.number = h_read(c.p, c.step[1:0], lw);
          d.op.kind = OP_G_SCALE;
          d.op.product = 1'b1;
          d.op.first = 1'b1;
          d.op.last = 1'b1;
          d.op.a_from_word = 1'b1;
          d.op.b_scalar = 1'b1;
          d.op.word_entry = entry_of(d.number);
          d.op.word_half = UNIT;
          d.op.take = 1'b1;
          d.op.row = c.p;
          d.op.layer = {c.step[0], UNIT};
        end
      end

      PH_LOADING: begin
        d.op.kind = OP_LOADING;
      end

      PH_GRAM: begin
        d.number = 6'd8 * (6'd1 + 6'(lw)) + 6'(c.e);
        d.op.kind = OP_GRAM;
        d.op.product = 1'b1;
        d.op.first = c.k == 4'd0;
        d.op.last = c.k == 4'(lm1);
        d.op.a_from_z = 1'b1;
        d.op.a_index = channel_index(c.r, c.k[1:0]);
        d.op.b_from_z = 1'b1;
        d.op.b_index = channel_index(c.p, c.k[1:0]);
        d.op.b_conj = 1'b1;
        d.op.word_entry = entry_of(d.number);
        d.op.take = d.op.first;
        d.op.row = c.r;
        d.op.col = c.p;
        d.op.layer = c.k[1:0];
      end

      PH_CHOLESKY: begin
        d.op.col = cj;
        d.op.row = crow;
        d.op.layer = crow_layer;
        case (c.step[1:0])
          2'd0: begin
            d.op.kind = OP_PIVOT;
            d.op.product = 1'b1;
            d.op.first = c.k == 4'd0;
            d.op.a_index = lower_index(cj, c.k);
            d.op.b_index = d.op.a_index;
            d.op.b_conj = 1'b1;
            d.op.row = cj;
          end
          2'd1: begin
            d.op.col = cj - 4'd1;
            d.op.product = 1'b1;
            d.op.first = 1'b1;
            d.op.last = 1'b1;
            d.op.b_scalar = 1'b1;
            if (crow <= 4'd7) begin
              d.op.kind = OP_L_SCALE;
              d.op.a_index = lower_index(crow, cj - 4'd1);
            end else begin
              d.op.kind = OP_Z_SCALE;
              d.op.a_from_z = 1'b1;
              d.op.a_index = channel_index(cj - 4'd1, crow_layer);
            end
          end
          2'd2: begin
            d.op.kind = OP_PIVOT;
            d.op.row = cj;
            d.op.last = 1'b1;
            if (cj == 4'd0) begin
              d.op.first = 1'b1;
            end else begin
              d.op.product = 1'b1;
              d.op.first = cj == 4'd1;
              d.op.a_index = lower_index(cj, cj - 4'd1);
              d.op.b_index = d.op.a_index;
              d.op.b_conj = 1'b1;
            end
          end
          default: begin
            if (cj == 4'd8) begin
              d.op.kind = OP_GAIN_SUM;
              d.op.product = 1'b1;
              d.op.first = c.k == 4'd0;
              d.op.last = c.k == 4'd7;
              d.op.a_from_z = 1'b1;
              d.op.a_index = channel_index(c.k, crow_layer);
              d.op.b_from_z = 1'b1;
              d.op.b_index = d.op.a_index;
              d.op.b_conj = 1'b1;
            end else if (cj == 4'd0) begin
              if (crow <= 4'd7) begin
                d.op.kind = OP_LOWER_SUM;
              end else begin
                d.op.kind = OP_FORWARD_SUM;
              end
              d.op.first = 1'b1;
              d.op.last = 1'b1;
            end else if (crow <= 4'd7) begin
              d.op.kind = OP_LOWER_SUM;
              d.op.product = 1'b1;
              d.op.first = c.k == 4'd0;
              d.op.last = c.k == cj - 4'd1;
              d.op.a_index = lower_index(crow, c.k);
              d.op.b_index = lower_index(cj, c.k);
              d.op.b_conj = 1'b1;
            end else begin
              d.op.kind = OP_FORWARD_SUM;
              d.op.product = 1'b1;
              d.op.first = c.k == 4'd0;
              d.op.last = c.k == cj - 4'd1;
              d.op.a_from_z = 1'b1;
              d.op.a_index = channel_index(c.k, crow_layer);
              d.op.b_index = lower_index(cj, c.k);
            end
          end
        endcase
      end

      PH_BACK: begin
        d.op.layer = cback;
        case (c.step)
          B_FIRST_A,
          B_FIRST_B: begin
            d.op.kind = OP_BACK_SUM;
            d.op.first = 1'b1;
            d.op.last = 1'b1;
            d.op.row = 4'd7;
          end
          B_SCALE_A,
          B_SCALE_B: begin
            d.op.kind = OP_V_SCALE;
            d.op.product = 1'b1;
            d.op.first = 1'b1;
            d.op.last = 1'b1;
            d.op.a_from_z = 1'b1;
            d.op.a_index = channel_index(c.p, cback);
            d.op.b_scalar = 1'b1;
            d.op.row = c.p;
          end
          default: begin
            d.op.kind = OP_BACK_SUM;
            d.op.product = 1'b1;
            d.op.first = c.k == 4'd7;
            d.op.last = c.k == c.p;
            d.op.a_from_z = 1'b1;
            d.op.a_index = channel_index(c.k, cback);
            d.op.b_index = lower_index(c.k, c.p - 4'd1);
            d.op.b_conj = 1'b1;
            d.op.row = c.p - 4'd1;
          end
        endcase
      end

      PH_FINAL: begin
        d.op.kind = OP_W_SCALE;
        d.op.product = 1'b1;
        d.op.first = 1'b1;
        d.op.last = 1'b1;
        d.op.a_from_z = 1'b1;
        d.op.layer = c.step[0] ? LAYER_B : LAYER_A;
        d.op.a_index = channel_index(c.p, d.op.layer);
        d.op.b_scalar = 1'b1;
        d.op.row = c.p;
      end

      default: begin
      end
    endcase
    return d;
  endfunction

  decoded_t decoded;
  decoded_t cursor_decoded;
  decoded_t next_decoded;
  op_t      now;

  assign now = decoded.op;
  assign cursor_decoded = decode(cursor, layers_m1);
  assign next_decoded = decode(next, layers_m1);

  always_comb begin
    ready = 1'b0;
    case (decoded.phase)
      PH_FRONT: begin
        if (decoded.step[1]) begin
          ready = z_state[now.a_index] >= Z_G && (!now.first || r_diagonal_valid[now.row[2:0]]);
        end else begin
          ready = word_number[now.word_entry] == decoded.number;
        end
      end

      PH_LOADING: begin
        ready = &a_diagonal_valid;
      end

      PH_GRAM: begin
        ready = z_state[now.a_index] >= Z_G && z_state[now.b_index] >= Z_G
          && (!now.first || word_number[now.word_entry] == decoded.number) && (!now.last || shift_valid);
      end

      PH_CHOLESKY: begin
        case (decoded.step[1:0])
          2'd0: ready = l_state[now.a_index] >= L_L;
          2'd1: begin
            if (now.kind == OP_L_SCALE) begin
              ready = l_state[now.a_index] >= L_N && pivot_valid[now.col[2:0]];
            end else begin
              ready = z_state[now.a_index] >= Z_M && pivot_valid[now.col[2:0]];
            end
          end
          2'd2: ready = now.product ? l_state[now.a_index] >= L_L : all_a;
          default: begin
            if (now.kind == OP_GAIN_SUM) begin
              ready = z_state[now.a_index] >= Z_Z;
            end else if (!now.product) begin
              ready = pivot_shift_valid[0] && all_a;
            end else if (now.kind == OP_LOWER_SUM) begin
              ready = l_state[now.a_index] >= L_L && l_state[now.b_index] >= L_L && (!now.last || pivot_shift_valid[now.col[2:0]]);
            end else begin
              ready = z_state[now.a_index] >= Z_Z && l_state[now.b_index] >= L_L && (!now.last || pivot_shift_valid[now.col[2:0]]);
            end
          end
        endcase
      end

      PH_BACK: begin
        case (decoded.step)
          B_FIRST_A,
          B_FIRST_B: ready = layer_rows_z[now.layer];
          B_SCALE_A,
          B_SCALE_B: ready = z_state[now.a_index] >= Z_P && pivot_valid[now.row[2:0]];
          default: ready = l_state[now.b_index] >= L_L && z_state[now.a_index] >= Z_V
            && (!now.first || z_state[channel_index(now.row, now.layer)] >= Z_Z);
        endcase
      end

      PH_FINAL: begin
        ready = z_state[now.a_index] >= Z_V && exponent_valid[now.layer];
      end

      default: begin
        ready = 1'b0;
      end
    endcase
  end

  assign issue = ready && (decoded.phase != PH_IDLE);
  assign op = now;

  // next operation
  always_comb begin
    next = cursor;
    case (cursor.phase)
      PH_FRONT: begin
        if (cursor.step[1] && cursor.k != 4'(layers_m1)) begin
          next.k = cursor.k + 4'd1;
        end else if (cursor.step == 3'd2) begin
          next = front_seek(cursor.p + 4'd1, 2'd0, has_a, has_b);
        end else begin
          next = front_seek(cursor.p, 2'(cursor.step) + 2'd1, has_a, has_b);
        end
      end

      PH_LOADING: begin
        next = '0;
        next.phase = PH_GRAM;
        next.p = 4'd0;
        next.r = 4'd1;
        next.e = 5'd0;
      end

      PH_GRAM: begin
        if (cursor.k != 4'(layers_m1)) begin
          next.k = cursor.k + 4'd1;
        end else if (cursor.e >= 5'd26) begin
          next = chol_seek(4'd0, 2'd0);
        end else begin
          next.k = 4'd0;
          next.e = cursor.e + 5'd2;
          if (cursor.r <= 4'd5) begin
            next.r = cursor.r + 4'd2;
          end else if (cursor.r == 4'd6) begin
            next.p = cursor.p + 4'd1;
            next.r = cursor.p + 4'd2;
          end else begin
            next.p = cursor.p + 4'd1;
            next.r = cursor.p + 4'd3;
          end
        end
      end

      PH_CHOLESKY: begin
        case (cursor.step[1:0])
          2'd0: begin
            if (cursor.k + 4'd2 < j) begin
              next.k = cursor.k + 4'd1;
            end else begin
              next = chol_seek(j, 2'd1);
            end
          end
          2'd1: begin
            if (cursor.r + 4'd2 <= last_row) begin
              next.r = cursor.r + 4'd2;
            end else begin
              next = chol_seek(j, 2'd2);
            end
          end
          2'd2: begin
            next = chol_seek(j, 2'd3);
          end
          default: begin
            if (j != 4'd0 && cursor.k != ((j == 4'd8) ? 4'd7 : j - 4'd1)) begin
              next.k = cursor.k + 4'd1;
            end else if (cursor.r + 4'd2 <= last_row) begin
              next.r = cursor.r + 4'd2;
              next.k = 4'd0;
            end else if (j == 4'd8) begin
              next = back_first();
            end else begin
              next = chol_seek(j + 4'd1, 2'd0);
            end
          end
        endcase
      end

      PH_BACK: begin
        if (cursor.step == B_AHEAD_A && cursor.k > cursor.p + 4'd1) begin
          next.k = cursor.k - 4'd1;
        end else if (cursor.step == B_SUM_B && cursor.k > cursor.p) begin
          next.k = cursor.k - 4'd1;
        end else if (cursor.step == B_FIRST_A || cursor.step == B_FIRST_B) begin
          next = back_seek(4'd7, cursor.step + 3'd1);
        end else begin
          next = back_seek(cursor.p, cursor.step + 3'd1);
        end
      end

      PH_FINAL: begin
        if (cursor.p != 4'd7) begin
          next.p = cursor.p + 4'd1;
        end else if (!cursor.step[0] && has_b) begin
          next.p = 4'd0;
          next.step = 3'd1;
        end else begin
          next = '0;
          next.phase = PH_IDLE;
        end
      end

      default: begin
        next = cursor;
      end
    endcase
  end

  // The first operation of a PRB depends only on the layer count. Its cursor is loaded in the
  // cycle after start and decoded in the cycle after that, from registers. No first operation is
  // ready before the bank's first channel word is buffered, four cycles after start, so the late
  // load costs no cycle, and start with its fanout stays off the decode.
  logic second_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_cycle <= 1'b0;
    else
      second_cycle <= first_cycle;
  end

  // The operand indices are also registered one-hot, one bit per store entry, for the weight engine's
  // operand multiplexers, because a binary index bit fans out to about 500 loads there and missed setup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
      decoded <= '0;
      a_select <= '0;
      a_lower_select <= '0;
      b_select <= '0;
    end else if (first_cycle) begin
      cursor <= front_seek(4'd0, 2'd0, 3'(LAYER_A) < layers, 3'(LAYER_B) < layers);
    end else if (second_cycle) begin
      decoded <= cursor_decoded;
      a_select <= 32'd1 << cursor_decoded.op.a_index;
      a_lower_select <= 16'd1 << cursor_decoded.op.a_index[3:0];
      b_select <= 32'd1 << cursor_decoded.op.b_index;
    end else if (issue) begin
      cursor <= next;
      decoded <= next_decoded;
      a_select <= 32'd1 << next_decoded.op.a_index;
      a_lower_select <= 16'd1 << next_decoded.op.a_index[3:0];
      b_select <= 32'd1 << next_decoded.op.b_index;
    end
  end

  // the previous PRB has issued its last operation when the next one starts
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(first_cycle || second_cycle) || decoded.phase == PH_IDLE);
    end
  end

  // the one-hot selects match the op's indices
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (decoded.phase == PH_IDLE || a_select == (32'd1 << now.a_index));
      assert (decoded.phase == PH_IDLE || a_lower_select == (16'd1 << now.a_index[3:0]));
      assert (decoded.phase == PH_IDLE || b_select == (32'd1 << now.b_index));
    end
  end

endmodule
