module ceq_lanes #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // input buffer head
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [3:0]   head_sc,
  input  logic [6:0]   head_prb,
  input  logic         head_dmrs,
  input  logic         head_first_prb,
  input  logic         head_last_prb,
  input  logic         head_first_sym,
  input  logic [1:0]   head_layers,
  input  logic         head_tag,
  output logic         pop,

  // weight engine
  input  logic         eng_tag,
  input  logic [6:0]   eng_done,
  output logic         lanes_busy,
  output logic         lanes_tag,

  // weight RAMs
  input  logic         wt_write,
  input  logic [7:0]   wt_addr,
  output logic         wt_read,
  output logic [3:0]   wt_read_mask,
  output logic [7:0]   wt_read_addr,
  input  logic [255:0] wt_rdata,

  // return
  input  logic         credit_ready,
  output logic         credit_take,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [159:0] rec_data,
  output logic [1:0]   rec_layers,
  output logic         rec_first_prb,
  output logic         rec_last_prb,
  output logic         rec_first_sym
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam logic [7:0] SIDE_BASE = 8'd207;

  logic             active;
  logic [1:0]       layer;
  logic [2:0]       port;
  logic             last_issue;
  logic             issue_free;

  logic [LANES-1:0] pending;
  wire  [LANES-1:0] fill;
  logic [LANES-1:0] job_lanes;
  logic [LANES-1:0] next_lanes;
  logic             start;

  logic [6:0]       ctx_prb;
  logic             ctx_tag;
  logic [3:0]       ctx_sc;
  logic [1:0]       ctx_layers;
  logic             ctx_first_prb;
  logic             ctx_last_prb;
  logic             ctx_first_sym;

  logic             loading;
  logic [1:0]       load_step;
  logic             load_start;
  logic [7:0]       load_base;
  logic             capture;
  logic [1:0]       capture_step;
  logic             side_capture;
  logic             loaded_valid;
  logic [6:0]       loaded_prb;
  logic             loaded_tag;
  logic [7:0]       write_offset;
  logic             stale;

  logic             head_ready;
  logic [6:0]       next_prb;
  logic             next_tag;
  logic [3:0]       next_sc;
  logic             set_complete;
  logic             weights_ok;

  // data beat ready in the input buffer
  assign head_ready = head_valid && !head_dmrs && head_tag == eng_tag && eng_done > head_prb;

  assign last_issue = active && port == 3'd7 && layer == ctx_layers;
  assign issue_free = !active || last_issue;

  // lane 0 takes a beat once the running job has read its inputs
  assign fill[0] = head_ready && !pending[0] && issue_free;

  assign next_prb = pending[0] ? ctx_prb : head_prb;
  assign next_tag = pending[0] ? ctx_tag : head_tag;
  assign next_sc = pending[0] ? ctx_sc : head_sc;

  if (LANES == 2) begin : g_pair
    logic partner;

    // lane 1 takes the odd subcarrier that follows lane 0's even one
    assign partner = pending[0] && !ctx_sc[0] && head_valid && !head_dmrs && head_tag == ctx_tag && head_prb == ctx_prb && head_sc == ctx_sc + 4'd1;
    assign fill[1] = partner && !pending[1] && !active;

    // a job runs without lane 1 when no partner can follow
    assign set_complete = pending[1] || fill[1] || next_sc[0] || (pending[0] && head_valid && !partner);
    assign next_lanes = {pending[1] || fill[1], 1'b1};
  end else begin : g_single
    assign set_complete = 1'b1;
    assign next_lanes = 1'b1;
  end

  assign pop = |fill;

  assign weights_ok = (loaded_valid && loaded_prb == next_prb && loaded_tag == next_tag) || (pending[0] && side_capture);
  assign start = (pending[0] || fill[0]) && set_complete && weights_ok && (next_sc != 4'd0 || credit_ready);
  assign credit_take = start && next_sc == 4'd0;

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      active <= 1'b0;
    end else begin
      pending <= (pending | fill) & {LANES{!start}};
      if (start) begin
        active <= 1'b1;
      end else if (last_issue) begin
        active <= 1'b0;
      end
    end
  end

  // Reset, because with one lane the register only ever loads 1, and synthesis would take its unknown start as 1
  // and leave no flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_lanes <= '0;
    end else if (start) begin
      job_lanes <= next_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      layer <= 2'd0;
      port <= 3'd0;
    end else if (active) begin
      port <= port + 3'd1;
      if (port == 3'd7) begin
        layer <= layer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill[0]) begin
      ctx_prb <= head_prb;
      ctx_tag <= head_tag;
      ctx_sc <= head_sc;
      ctx_layers <= head_layers;
      ctx_first_prb <= head_first_prb;
      ctx_last_prb <= head_last_prb;
      ctx_first_sym <= head_first_sym;
    end
  end

  // weight load
  assign load_start = pending[0] && !loading && !capture && !(loaded_valid && loaded_prb == ctx_prb && loaded_tag == ctx_tag);
  assign side_capture = capture && capture_step == 2'd3;

  // the engine's write owns the RAM port, so a read step waits for a free cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      capture <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (!wt_write && load_step == 2'd3) begin
        loading <= 1'b0;
      end
      capture <= loading && !wt_write;
    end
  end

  always_ff @(posedge clk) begin
    capture_step <= load_step;
    if (load_start) begin
      load_step <= 2'd0;
      load_base <= {1'b0, ctx_prb} + {ctx_prb, 1'b0};
      wt_read_addr <= {1'b0, ctx_prb} + {ctx_prb, 1'b0};
      wt_read_mask <= {ctx_layers == 2'd3, ctx_layers >= 2'd2, ctx_layers != 2'd0, 1'b1};
    end else if (loading && !wt_write) begin
      load_step <= load_step + 2'd1;
      if (load_step == 2'd2) begin
        wt_read_addr <= SIDE_BASE + {3'd0, ctx_prb[6:2]};
        wt_read_mask <= 4'b0001 << ctx_prb[1:0];
      end else begin
        wt_read_addr <= wt_read_addr + 8'd1;
      end
    end
  end

  assign wt_read = loading;

  // a write into the loaded PRB's words makes the copy stale
  assign write_offset = wt_addr - load_base;
  assign stale = wt_write && write_offset < 8'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else if (load_start || stale) begin
      loaded_valid <= 1'b0;
    end else if (side_capture) begin
      loaded_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_capture) begin
      loaded_prb <= ctx_prb;
      loaded_tag <= ctx_tag;
    end
  end

  // weight register
  wire [767:0] word_reg;
  wire [15:0]  exponent;
  wire [31:0]  noise;
  wire [767:0] weight;

  for (genvar i = 0; i < 3; i++) begin : g_word
    logic         word_enable;
    logic         word_clk;
    logic [255:0] words;

    assign word_enable = capture && capture_step == i;

    ceq_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      words <= wt_rdata;
    end

    assign word_reg[256 * i +: 256] = words;
  end

  logic side_clk;

  ceq_clock_gate u_side_gate (
    .clk     (clk),
    .enable  (side_capture),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic [3:0]   layer_exponent;
    logic [7:0]   layer_noise;

    always_ff @(posedge side_clk) begin
      layer_exponent <= wt_rdata[64 * ctx_prb[1:0] + 16 * l + 8 +: 4];
      layer_noise <= wt_rdata[64 * ctx_prb[1:0] + 16 * l +: 8];
    end

    assign exponent[4 * l +: 4] = layer_exponent;
    assign noise[8 * l +: 8] = layer_noise;

    assign weight[192 * l +: 192] = {word_reg[512 + 64 * l +: 64], word_reg[256 + 64 * l +: 64], word_reg[64 * l +: 64]};
  end

  // issue stage
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [23:0] issue_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= port == 3'd0;
    issue_last <= port == 3'd7;
    issue_weight <= weight[24 * {layer, port} +: 24];
  end

  // Per-layer context is taken at a layer's last issue. The 7 cycles from issue to
  // result are fewer than the 8 issues of the next layer, so one copy serves.
  logic [1:0]       result_layer;
  logic             result_final;
  logic [LANES-1:0] result_lanes;
  logic [3:0]       result_exponent;
  logic [7:0]       result_noise;
  logic             result_first_prb;
  logic             result_last_prb;
  logic             result_first_sym;

  always_ff @(posedge clk) begin
    if (active && port == 3'd7) begin
      result_layer <= layer;
      result_final <= layer == ctx_layers;
      result_lanes <= job_lanes;
      result_exponent <= exponent[4 * layer +: 4];
      result_noise <= noise[8 * layer +: 8];
      result_first_prb <= ctx_first_prb;
      result_last_prb <= ctx_last_prb;
      result_first_sym <= ctx_first_sym;
    end
  end

  // control pipeline
  logic product_valid;
  logic product_first;
  logic product_last;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic sum_done;
  logic round_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_done <= 1'b0;
      round_done <= 1'b0;
    end else begin
      partial_valid <= issue_valid;
      product_valid <= partial_valid;
      term_valid <= product_valid;
      sum_done <= term_valid && term_last;
      round_done <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= issue_first;
    partial_last <= issue_last;
    product_first <= partial_first;
    product_last <= partial_last;
    term_first <= product_first;
    term_last <= product_last;
  end

  logic [31:0] round_bias;

  assign round_bias = result_exponent == 4'd0 ? 32'd0 : 32'd1 << (result_exponent - 4'd1);

  // lanes
  wire  [160*LANES-1:0] result;
  wire  [LANES-1:0] full;
  logic [LANES-1:0] handoff;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic               y_clk;
    logic [255:0]       y;
    logic [31:0]        issue_y;
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [19:0] ii_high;
    logic signed [19:0] ii_low;
    logic signed [19:0] qq_high;
    logic signed [19:0] qq_low;
    logic signed [19:0] iq_high;
    logic signed [19:0] iq_low;
    logic signed [19:0] qi_high;
    logic signed [19:0] qi_low;
    logic signed [27:0] ii;
    logic signed [27:0] qq;
    logic signed [27:0] iq;
    logic signed [27:0] qi;
    logic signed [28:0] term_i;
    logic signed [28:0] term_q;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    logic signed [31:0] rounded_i;
    logic signed [31:0] rounded_q;
    logic signed [31:0] shifted_i;
    logic signed [31:0] shifted_q;
    logic [15:0]        x_i;
    logic [15:0]        x_q;
    logic [159:0]       record;
    logic               record_full;

    // subcarrier input
    ceq_clock_gate u_y_gate (
      .clk     (clk),
      .enable  (fill[k]),
      .scan_en (scan_en),
      .gclk    (y_clk)
    );

    always_ff @(posedge y_clk) begin
      y <= head_data;
    end

    always_ff @(posedge clk) begin
      issue_y <= y[32 * port +: 32];
    end

    assign weight_i = issue_weight[23:12];
    assign weight_q = issue_weight[11:0];
    assign y_i = issue_y[31:16];
    assign y_q = issue_y[15:0];

    // multiplier, first stage: 12 x 8 partial products
    always_ff @(posedge clk) begin
      ii_high <= weight_i * $signed(y_i[15:8]);
      ii_low <= weight_i * $signed({1'b0, y_i[7:0]});
      qq_high <= weight_q * $signed(y_q[15:8]);
      qq_low <= weight_q * $signed({1'b0, y_q[7:0]});
      iq_high <= weight_i * $signed(y_q[15:8]);
      iq_low <= weight_i * $signed({1'b0, y_q[7:0]});
      qi_high <= weight_q * $signed(y_i[15:8]);
      qi_low <= weight_q * $signed({1'b0, y_i[7:0]});
    end

    // multiplier, second stage
    always_ff @(posedge clk) begin
      ii <= (28'(ii_high) <<< 8) + 28'(ii_low);
      qq <= (28'(qq_high) <<< 8) + 28'(qq_low);
      iq <= (28'(iq_high) <<< 8) + 28'(iq_low);
      qi <= (28'(qi_high) <<< 8) + 28'(qi_low);
    end

    // complex product
    always_ff @(posedge clk) begin
      term_i <= 29'(ii) - 29'(qq);
      term_q <= 29'(iq) + 29'(qi);
    end

    // accumulate over the beam ports
    always_ff @(posedge clk) begin
      if (term_first) begin
        sum_i <= 32'(term_i);
        sum_q <= 32'(term_q);
      end else begin
        sum_i <= sum_i + 32'(term_i);
        sum_q <= sum_q + 32'(term_q);
      end
    end

    // round and saturate
    always_ff @(posedge clk) begin
      rounded_i <= sum_i + round_bias;
      rounded_q <= sum_q + round_bias;
    end

    assign shifted_i = rounded_i >>> result_exponent;
    assign shifted_q = rounded_q >>> result_exponent;

    always_comb begin
      if (shifted_i > 32'sd32767) begin
        x_i = 16'h7fff;
      end else if (shifted_i < -32'sd32768) begin
        x_i = 16'h8000;
      end else begin
        x_i = shifted_i[15:0];
      end
      if (shifted_q > 32'sd32767) begin
        x_q = 16'h7fff;
      end else if (shifted_q < -32'sd32768) begin
        x_q = 16'h8000;
      end else begin
        x_q = shifted_q[15:0];
      end
    end

    // result record
    // each layer field has its own decoded enable, because a variable part-select
    // target becomes a negative-offset shift in the Yosys netlist, which Verilator
    // evaluates as zero above layer 0
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        if (round_done && result_lanes[k] && result_layer == l) begin
          record[40 * l +: 40] <= {result_noise, x_i, x_q};
        end
      end
    end

    // a record leaves within 8 cycles of its last layer, before the lane's next result arrives
    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!(round_done && result_lanes[k] && record_full && !handoff[k]));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_full <= 1'b0;
      end else if (round_done && result_final && result_lanes[k]) begin
        record_full <= 1'b1;
      end else if (handoff[k]) begin
        record_full <= 1'b0;
      end
    end

    assign result[160 * k +: 160] = record;
    assign full[k] = record_full;
  end

  always_ff @(posedge clk) begin
    if (round_done && result_final) begin
      rec_layers <= result_layer;
      rec_first_prb <= result_first_prb;
      rec_last_prb <= result_last_prb;
      rec_first_sym <= result_first_sym;
    end
  end

  // records leave in subcarrier order, lane 0 first
  assign rec_valid = |full;

  if (LANES == 2) begin : g_order
    assign rec_data = full[0] ? result[159:0] : result[319:160];
    assign handoff = {rec_ready && !full[0] && full[1], rec_ready && full[0]};
  end else begin : g_one
    assign rec_data = result;
    assign handoff = rec_ready && full[0];
  end

  // subcarriers held from pop to handoff
  logic [3:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= held + 4'(pop) - 4'(|handoff);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_tag <= 1'b0;
    end else if (pop) begin
      lanes_tag <= head_tag;
    end
  end

  assign lanes_busy = held != 4'd0;

endmodule
