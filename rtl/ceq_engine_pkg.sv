package ceq_engine_pkg;

  // operation kinds of the multiply-accumulate units
  typedef enum logic [3:0] {
    OP_G_SCALE,
    OP_DIAGONAL,
    OP_GRAM,
    OP_LOADING,
    OP_PIVOT,
    OP_LOWER_SUM,
    OP_FORWARD_SUM,
    OP_GAIN_SUM,
    OP_L_SCALE,
    OP_Z_SCALE,
    OP_BACK_SUM,
    OP_V_SCALE,
    OP_W_SCALE
  } op_kind_t;

  // contents of a channel entry (p, l), in the order they replace each other
  typedef enum logic [2:0] {
    Z_EMPTY,
    Z_G,
    Z_M,
    Z_Z,
    Z_P,
    Z_V,
    Z_W
  } z_state_t;

  // contents of a lower-triangle entry (i, j)
  typedef enum logic [1:0] {
    L_EMPTY,
    L_A,
    L_N,
    L_L
  } l_state_t;

  // issued operation, where row 8 + l of the factorization is layer l of Z
  typedef struct packed {
    op_kind_t   kind;
    logic       product;
    logic       first;
    logic       last;
    logic       a_from_z;
    logic       a_from_word;
    logic [4:0] a_index;
    logic       b_from_z;
    logic       b_scalar;
    logic [4:0] b_index;
    logic       b_conj;
    logic [1:0] word_entry;
    logic       word_half;
    logic       take;
    logic [3:0] row;
    logic [3:0] col;
    logic [1:0] layer;
  } op_t;

  // lower-triangle index of (i, j), i > j, with the row parity as the top bit, so that
  // the entries of one unit's rows form one half: even rows at 0 .. 11, odd rows at 16 .. 31
  function automatic logic [4:0] lower_index(input logic [3:0] i, input logic [3:0] j);
    logic [1:0] m;
    logic [3:0] base;
    m = i[2:1];
    base = i[0] ? 4'(m) * 4'(m) : 4'(m) * 4'(m - 2'd1);
    return {i[0], base + j};
  endfunction

  function automatic logic lower_used(input int n);
    return n < 12 || n >= 16;
  endfunction

  // channel index of port p and layer l
  function automatic logic [4:0] channel_index(input logic [3:0] p, input logic [1:0] l);
    return {p[2:0], l};
  endfunction

  // carry-save adder of three rows, carry row above the sum row; bit 0 of the carry row is 0
  function automatic logic [85:0] compress(input logic [42:0] x, input logic [42:0] y, input logic [42:0] z);
    return {43'((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

endpackage
