package ceq_pkg;

  // sizes
  localparam int PRB_MAX = 273;
  localparam int PART_PRB_MAX = 69;
  localparam int INBUF_DEPTH = 24;
  localparam int ROB_SLOTS = 21;

  // distributor take codes
  localparam logic [1:0] TAKE_NONE = 2'd0;
  localparam logic [1:0] TAKE_OWN = 2'd1;
  localparam logic [1:0] TAKE_BELOW = 2'd2;
  localparam logic [1:0] TAKE_ABOVE = 2'd3;

endpackage
