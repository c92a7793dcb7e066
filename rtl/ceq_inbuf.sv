module ceq_inbuf
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // distributor bus
  input  logic [1:0]   dist_take,
  input  logic [255:0] dist_data,
  input  logic [3:0]   dist_sc,
  input  logic [6:0]   dist_prb,
  input  logic         dist_dmrs,
  input  logic [1:0]   dist_qpsk,
  input  logic         dist_first_prb,
  input  logic         dist_last_prb,
  input  logic         dist_first_sym,
  input  logic [1:0]   dist_layers,
  input  logic [15:0]  dist_beta,
  input  logic         dist_tag,

  // oldest beat
  output logic         head_valid,
  output logic [1:0]   head_take,
  output logic [255:0] head_data,
  output logic [3:0]   head_sc,
  output logic [6:0]   head_prb,
  output logic         head_dmrs,
  output logic [1:0]   head_qpsk,
  output logic         head_first_prb,
  output logic         head_last_prb,
  output logic         head_first_sym,
  output logic [1:0]   head_layers,
  output logic [15:0]  head_beta,
  output logic         head_tag,
  input  logic         pop,

  output logic         credit
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam int BEAT_BITS = 2 + 256 + 4 + 7 + 1 + 2 + 1 + 1 + 1 + 2 + 16 + 1;
  localparam int COUNT_BITS = $clog2(INBUF_DEPTH + 1);

  logic [1:0]              pin_take;
  logic [255:0]            pin_data;
  logic [3:0]              pin_sc;
  logic [6:0]              pin_prb;
  logic                    pin_dmrs;
  logic [1:0]              pin_qpsk;
  logic                    pin_first_prb;
  logic                    pin_last_prb;
  logic                    pin_first_sym;
  logic [1:0]              pin_layers;
  logic [15:0]             pin_beta;
  logic                    pin_tag;
  logic [BEAT_BITS-1:0]    pin_beat;
  logic                    push;

  logic [INBUF_DEPTH-1:0]  write_select;
  logic [INBUF_DEPTH-1:0]  read_select;
  logic [INBUF_DEPTH-1:0]  write_enable;
  logic [INBUF_DEPTH-1:0]  entry_clk;
  logic [BEAT_BITS-1:0]    selected [INBUF_DEPTH];
  logic [BEAT_BITS-1:0]    head;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;

  // pin registers, without reset so that no logic stands before them
  always_ff @(posedge clk) begin
    pin_take <= dist_take;
    pin_data <= dist_data;
    pin_sc <= dist_sc;
    pin_prb <= dist_prb;
    pin_dmrs <= dist_dmrs;
    pin_qpsk <= dist_qpsk;
    pin_first_prb <= dist_first_prb;
    pin_last_prb <= dist_last_prb;
    pin_first_sym <= dist_first_sym;
    pin_layers <= dist_layers;
    pin_beta <= dist_beta;
    pin_tag <= dist_tag;
  end

  assign push = pin_take != TAKE_NONE;
  assign pin_beat = {pin_take, pin_data, pin_sc, pin_prb, pin_dmrs, pin_qpsk, pin_first_prb, pin_last_prb,
                     pin_first_sym, pin_layers, pin_beta, pin_tag};

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= INBUF_DEPTH'(1);
      read_select <= INBUF_DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_select <= {write_select[INBUF_DEPTH-2:0], write_select[INBUF_DEPTH-1]};
      if (pop)
        read_select <= {read_select[INBUF_DEPTH-2:0], read_select[INBUF_DEPTH-1]};
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign full = count == COUNT_BITS'(INBUF_DEPTH);
  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

  // entries
  assign write_enable = push ? write_select : '0;

  for (genvar k = 0; k < INBUF_DEPTH; k++) begin : g_entry
    logic [BEAT_BITS-1:0] beat;

    ceq_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      beat <= pin_beat;
    end

    assign selected[k] = beat & {BEAT_BITS{read_select[k]}};
  end

  // head read mux, one-hot select
  always_comb begin
    head = '0;
    for (int k = 0; k < INBUF_DEPTH; k++)
      head = head | selected[k];
  end

  assign {head_take, head_data, head_sc, head_prb, head_dmrs, head_qpsk, head_first_prb, head_last_prb,
          head_first_sym, head_layers, head_beta, head_tag} = head;

  // one credit per beat taken out
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

endmodule
