module ceq_engine_issue
  import ceq_engine_pkg::*;
#(
  parameter logic UNIT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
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
  output op_t        op
);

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
  logic [1:0] words;
  logic [3:0] last_row;
  logic [1:0] layer_a;
  logic [1:0] layer_b;
  logic       has_a;
  logic       has_b;

  assign layers = 3'(layers_m1) + 3'd1;
  assign words = layers_m1[1] ? 2'd2 : 2'd1;
  assign last_row = 4'd7 + 4'(layers);
  assign layer_a = {1'b0, UNIT};
  assign layer_b = {1'b1, UNIT};
  assign has_a = 3'(layer_a) < layers;
  assign has_b = 3'(layer_b) < layers;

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
  function automatic logic front_valid(input logic [3:0] p, input logic [1:0] s);
    logic valid;
    case (s)
      2'd0: valid = (p <= 4'd7) && has_a;
      2'd1: valid = (p <= 4'd7) && has_b;
      default: valid = (p >= 4'd1) && (p <= 4'd8) && (p[0] != UNIT);
    endcase
    return valid;
  endfunction

  function automatic cursor_t front_seek(input logic [3:0] p, input logic [1:0] s);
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
      if (!done && port <= 4'd8 && front_valid(port, slot)) begin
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

  // operation at the cursor
  logic ready;

  function automatic logic z_at_least(input logic [3:0] p, input logic [1:0] l, input z_state_t state);
    return z_state[channel_index(p, l)] >= state;
  endfunction

  function automatic logic l_is(input logic [3:0] i, input logic [3:0] j, input l_state_t state);
    return l_state[lower_index(i, j)] >= state;
  endfunction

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
  logic [3:0] row;
  logic [1:0] row_layer;
  logic [5:0] number;
  logic [1:0] back_layer;

  assign j = cursor.p;
  assign row = cursor.r;
  assign row_layer = 2'(cursor.r - 4'd8);
  assign back_layer = (cursor.step == B_FIRST_B || cursor.step == B_SCALE_B || cursor.step == B_SUM_B) ? layer_b : layer_a;

  always_comb begin
    op = '0;
    ready = 1'b0;
    number = '0;
    case (cursor.phase)
      PH_FRONT: begin
        if (cursor.step[1]) begin
          op.kind = OP_DIAGONAL;
          op.product = 1'b1;
          op.first = cursor.k == 4'd0;
          op.last = cursor.k == 4'(layers_m1);
          op.a_from_z = 1'b1;
          op.a_index = channel_index(cursor.p - 4'd1, cursor.k[1:0]);
          op.b_from_z = 1'b1;
          op.b_index = op.a_index;
          op.b_conj = 1'b1;
          op.row = cursor.p - 4'd1;
          op.layer = cursor.k[1:0];
          ready = z_at_least(cursor.p - 4'd1, cursor.k[1:0], Z_G) && (!op.first || r_diagonal_valid[3'(cursor.p - 4'd1)]);
        end else begin
          number = h_read(cursor.p, cursor.step[1:0], words);
          op.kind = OP_G_SCALE;
          op.product = 1'b1;
          op.first = 1'b1;
          op.last = 1'b1;
          op.a_from_word = 1'b1;
          op.b_scalar = 1'b1;
          op.word_entry = entry_of(number);
          op.word_half = UNIT;
          op.take = 1'b1;
          op.row = cursor.p;
          op.layer = {cursor.step[0], UNIT};
          ready = word_number[entry_of(number)] == number;
        end
      end

      PH_LOADING: begin
        op.kind = OP_LOADING;
        ready = &a_diagonal_valid;
      end

      PH_GRAM: begin
        number = 6'd8 * (6'd1 + 6'(words)) + 6'(cursor.e);
        op.kind = OP_GRAM;
        op.product = 1'b1;
        op.first = cursor.k == 4'd0;
        op.last = cursor.k == 4'(layers_m1);
        op.a_from_z = 1'b1;
        op.a_index = channel_index(cursor.r, cursor.k[1:0]);
        op.b_from_z = 1'b1;
        op.b_index = channel_index(cursor.p, cursor.k[1:0]);
        op.b_conj = 1'b1;
        op.word_entry = entry_of(number);
        op.take = op.first;
        op.row = cursor.r;
        op.col = cursor.p;
        op.layer = cursor.k[1:0];
        ready = z_at_least(cursor.r, cursor.k[1:0], Z_G) && z_at_least(cursor.p, cursor.k[1:0], Z_G)
          && (!op.first || word_number[entry_of(number)] == number) && (!op.last || shift_valid);
      end

      PH_CHOLESKY: begin
        op.col = j;
        op.row = row;
        op.layer = row_layer;
        case (cursor.step[1:0])
          2'd0: begin
            op.kind = OP_PIVOT;
            op.product = 1'b1;
            op.first = cursor.k == 4'd0;
            op.a_index = lower_index(j, cursor.k);
            op.b_index = op.a_index;
            op.b_conj = 1'b1;
            op.row = j;
            ready = l_is(j, cursor.k, L_L);
          end
          2'd1: begin
            op.col = j - 4'd1;
            op.product = 1'b1;
            op.first = 1'b1;
            op.last = 1'b1;
            op.b_scalar = 1'b1;
            if (row <= 4'd7) begin
              op.kind = OP_L_SCALE;
              op.a_index = lower_index(row, j - 4'd1);
              ready = l_is(row, j - 4'd1, L_N) && pivot_valid[3'(j - 4'd1)];
            end else begin
              op.kind = OP_Z_SCALE;
              op.a_from_z = 1'b1;
              op.a_index = channel_index(j - 4'd1, row_layer);
              ready = z_at_least(j - 4'd1, row_layer, Z_M) && pivot_valid[3'(j - 4'd1)];
            end
          end
          2'd2: begin
            op.kind = OP_PIVOT;
            op.row = j;
            op.last = 1'b1;
            if (j == 4'd0) begin
              op.first = 1'b1;
              ready = all_a;
            end else begin
              op.product = 1'b1;
              op.first = j == 4'd1;
              op.a_index = lower_index(j, j - 4'd1);
              op.b_index = op.a_index;
              op.b_conj = 1'b1;
              ready = l_is(j, j - 4'd1, L_L);
            end
          end
          default: begin
            if (j == 4'd8) begin
              op.kind = OP_GAIN_SUM;
              op.product = 1'b1;
              op.first = cursor.k == 4'd0;
              op.last = cursor.k == 4'd7;
              op.a_from_z = 1'b1;
              op.a_index = channel_index(cursor.k, row_layer);
              op.b_from_z = 1'b1;
              op.b_index = op.a_index;
              op.b_conj = 1'b1;
              ready = z_at_least(cursor.k, row_layer, Z_Z);
            end else if (j == 4'd0) begin
              if (row <= 4'd7) begin
                op.kind = OP_LOWER_SUM;
              end else begin
                op.kind = OP_FORWARD_SUM;
              end
              op.first = 1'b1;
              op.last = 1'b1;
              ready = pivot_shift_valid[0] && all_a;
            end else if (row <= 4'd7) begin
              op.kind = OP_LOWER_SUM;
              op.product = 1'b1;
              op.first = cursor.k == 4'd0;
              op.last = cursor.k == j - 4'd1;
              op.a_index = lower_index(row, cursor.k);
              op.b_index = lower_index(j, cursor.k);
              op.b_conj = 1'b1;
              ready = l_is(row, cursor.k, L_L) && l_is(j, cursor.k, L_L) && (!op.last || pivot_shift_valid[j[2:0]]);
            end else begin
              op.kind = OP_FORWARD_SUM;
              op.product = 1'b1;
              op.first = cursor.k == 4'd0;
              op.last = cursor.k == j - 4'd1;
              op.a_from_z = 1'b1;
              op.a_index = channel_index(cursor.k, row_layer);
              op.b_index = lower_index(j, cursor.k);
              ready = z_at_least(cursor.k, row_layer, Z_Z) && l_is(j, cursor.k, L_L) && (!op.last || pivot_shift_valid[j[2:0]]);
            end
          end
        endcase
      end

      PH_BACK: begin
        op.layer = back_layer;
        case (cursor.step)
          B_FIRST_A,
          B_FIRST_B: begin
            op.kind = OP_BACK_SUM;
            op.first = 1'b1;
            op.last = 1'b1;
            op.row = 4'd7;
            ready = layer_rows_z[back_layer];
          end
          B_SCALE_A,
          B_SCALE_B: begin
            op.kind = OP_V_SCALE;
            op.product = 1'b1;
            op.first = 1'b1;
            op.last = 1'b1;
            op.a_from_z = 1'b1;
            op.a_index = channel_index(cursor.p, back_layer);
            op.b_scalar = 1'b1;
            op.row = cursor.p;
            ready = z_at_least(cursor.p, back_layer, Z_P) && pivot_valid[cursor.p[2:0]];
          end
          default: begin
            op.kind = OP_BACK_SUM;
            op.product = 1'b1;
            op.first = cursor.k == 4'd7;
            op.last = cursor.k == cursor.p;
            op.a_from_z = 1'b1;
            op.a_index = channel_index(cursor.k, back_layer);
            op.b_index = lower_index(cursor.k, cursor.p - 4'd1);
            op.b_conj = 1'b1;
            op.row = cursor.p - 4'd1;
            ready = l_is(cursor.k, cursor.p - 4'd1, L_L) && z_at_least(cursor.k, back_layer, Z_V)
              && (!op.first || z_at_least(cursor.p - 4'd1, back_layer, Z_Z));
          end
        endcase
      end

      PH_FINAL: begin
        op.kind = OP_W_SCALE;
        op.product = 1'b1;
        op.first = 1'b1;
        op.last = 1'b1;
        op.a_from_z = 1'b1;
        op.layer = cursor.step[0] ? layer_b : layer_a;
        op.a_index = channel_index(cursor.p, op.layer);
        op.b_scalar = 1'b1;
        op.row = cursor.p;
        ready = z_at_least(cursor.p, op.layer, Z_V) && exponent_valid[op.layer];
      end

      default: begin
        ready = 1'b0;
      end
    endcase
  end

  assign issue = ready && (cursor.phase != PH_IDLE);

  // next operation
  always_comb begin
    next = cursor;
    case (cursor.phase)
      PH_FRONT: begin
        if (cursor.step[1] && cursor.k != 4'(layers_m1)) begin
          next.k = cursor.k + 4'd1;
        end else if (cursor.step == 3'd2) begin
          next = front_seek(cursor.p + 4'd1, 2'd0);
        end else begin
          next = front_seek(cursor.p, 2'(cursor.step) + 2'd1);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
    end else if (start) begin
      cursor <= front_seek(4'd0, 2'd0);
    end else if (issue) begin
      cursor <= next;
    end
  end

endmodule
