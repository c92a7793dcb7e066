module ceq_frontend
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // input buffer head
  input  logic         head_valid,
  input  logic [1:0]   head_take,
  input  logic [255:0] head_data,
  input  logic [3:0]   head_sc,
  input  logic [6:0]   head_prb,
  input  logic         head_dmrs,
  input  logic [1:0]   head_qpsk,
  input  logic         head_first_prb,
  input  logic         head_last_prb,
  input  logic [1:0]   head_layers,
  input  logic [15:0]  head_beta,
  input  logic         head_tag,
  output logic         dmrs_pop,

  // completed prb
  output logic         prb_ready,
  output logic [6:0]   prb_index,
  output logic [1:0]   prb_layers,
  output logic [15:0]  prb_beta,
  output logic         prb_tag,
  input  logic         prb_taken,

  // read ports
  input  logic         ring_rotate,
  input  logic [2:0]   residual_port_a,
  input  logic [2:0]   residual_port_b,
  output logic [39:0]  residual_a,
  output logic [39:0]  residual_b,
  input  logic [2:0]   estimate_port,
  output logic [83:0]  estimate_halves
);

  // assertions count from the first reset, since a start from any state may break them before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam int PORTS = 8;

  logic               blocked;
  logic               final_beat;
  logic               beat_valid;
  logic               beat_clk;
  logic [1:0]         beat_take;
  logic [255:0]       beat_data;
  logic [1:0]         beat_pair;
  logic               beat_negate;
  logic               beat_same_sign;
  logic               beat_first_prb;
  logic               beat_last_prb;
  logic               beat_final;
  logic               beat_own;

  logic               z_valid;
  logic               z_clk;
  logic signed [16:0] z_i [PORTS];
  logic signed [16:0] z_q [PORTS];
  logic               z_final;
  logic               estimate_twice;
  logic               estimate_once;
  logic               estimate_negate_i;
  logic               estimate_negate_q;
  logic               estimate_load;
  logic               residual_update;
  logic               residual_twice;
  logic               residual_negate_i;
  logic               residual_negate_q;
  logic               residual_load;

  logic               estimate_enable;
  logic               estimate_clk;
  logic signed [20:0] estimate_i [PORTS][3];
  logic signed [20:0] estimate_q [PORTS][3];
  logic [20:0]        estimate_sum_i [PORTS];
  logic [20:0]        estimate_sum_q [PORTS];
  logic [19:0]        estimate_carry_i [PORTS];
  logic [19:0]        estimate_carry_q [PORTS];
  logic               estimate_pending_i;
  logic               estimate_pending_q;

  logic               residual_enable;
  logic               residual_clk;
  logic signed [19:0] residual_i [PORTS][3];
  logic signed [19:0] residual_q [PORTS][3];
  logic signed [19:0] residual_base_i [PORTS];
  logic signed [19:0] residual_base_q [PORTS];
  logic [17:0]        residual_term_i [PORTS];
  logic [17:0]        residual_term_q [PORTS];
  logic               residual_pending_i;
  logic               residual_pending_q;

  // pop control
  assign dmrs_pop = head_valid && head_dmrs && !blocked;
  assign final_beat = (head_take == TAKE_OWN && head_sc == 4'd11 && head_last_prb) ||
                      (head_take == TAKE_ABOVE && head_sc == 4'd3);

  // the next prb waits until the accumulator has read this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (dmrs_pop && final_beat)
        blocked <= 1'b1;
      else if (prb_taken)
        blocked <= 1'b0;
      beat_valid <= dmrs_pop;
    end
  end

  // beat register
  ceq_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (dmrs_pop),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_take <= head_take;
    beat_data <= head_data;
    beat_pair <= head_sc[3:2];
    beat_negate <= head_qpsk[0];
    beat_same_sign <= head_qpsk[0] == head_qpsk[1];
    beat_first_prb <= head_first_prb;
    beat_last_prb <= head_last_prb;
    beat_final <= final_beat;
  end

  always_ff @(posedge clk) begin
    if (dmrs_pop && head_take == TAKE_OWN) begin
      prb_index <= head_prb;
      prb_layers <= head_layers;
      prb_beta <= head_beta;
      prb_tag <= head_tag;
    end
  end

  // with a b = 1, z = a (y_i + y_q) - j a (y_i - y_q), otherwise z = a (y_i - y_q) + j a (y_i + y_q).
  // the sign a is applied when z is summed, so the qpsk bits only select after the adders
  always_ff @(posedge clk) begin
    if (!rst_n)
      z_valid <= 1'b0;
    else
      z_valid <= beat_valid;
  end

  ceq_clock_gate u_z_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (z_clk)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_descramble
    logic signed [16:0] y_i;
    logic signed [16:0] y_q;
    logic signed [16:0] sum;
    logic signed [16:0] difference;

    assign y_i = 17'($signed(beat_data[32*p+16 +: 16]));
    assign y_q = 17'($signed(beat_data[32*p +: 16]));
    assign sum = y_i + y_q;
    assign difference = y_i - y_q;

    always_ff @(posedge z_clk) begin
      z_i[p] <= beat_same_sign ? sum : difference;
      z_q[p] <= beat_same_sign ? difference : sum;
    end
  end

  always_ff @(posedge z_clk) begin
    z_final <= beat_final;
  end

  // weights of z. the pair at a band edge also stands for the missing neighbour pair, so it
  // weighs 3. all weights are zero without a beat, so that a rotation passes slot 0 unchanged
  assign beat_own = beat_take == TAKE_OWN;

  always_ff @(posedge clk) begin
    estimate_twice <= beat_valid && beat_own;
    estimate_once <= beat_valid && (!beat_own || (beat_pair == 2'd0 && beat_first_prb) ||
                                    (beat_pair == 2'd2 && beat_last_prb));
    estimate_negate_i <= beat_valid && beat_negate;
    estimate_negate_q <= beat_valid && (beat_negate ^ beat_same_sign);
    estimate_load <= beat_valid && (beat_take == TAKE_BELOW || (beat_own && beat_first_prb && beat_pair == 2'd0));
    residual_twice <= beat_valid && beat_own && beat_pair == 2'd1;
    residual_negate_i <= beat_valid && beat_own && (beat_negate ^ (beat_pair == 2'd1));
    residual_negate_q <= beat_valid && beat_own && (beat_negate ^ beat_same_sign ^ (beat_pair == 2'd1));
    residual_load <= beat_valid && beat_own && beat_pair == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      residual_update <= 1'b0;
    else
      residual_update <= beat_valid && beat_own;
  end

  // both rings take slot 0 and write slot 3 on every beat they count, and the accumulator
  // rotates them while it reads. the beats of a prb come in subcarrier order, so each residue
  // mod 4 keeps its place, and after the last beat of a prb (residue 3) slot r holds residue r.
  // slot 3 is kept in carry-save form and resolved on its way to slot 2

  // channel estimate ring: weighted sums of z per residue over all dmrs beats
  assign estimate_enable = z_valid || ring_rotate;

  ceq_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (estimate_enable),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_estimate
    logic [20:0] base_i;
    logic [20:0] base_q;
    logic [20:0] double_i;
    logic [20:0] double_q;
    logic [20:0] single_i;
    logic [20:0] single_q;

    assign base_i = estimate_load ? '0 : estimate_i[p][0];
    assign base_q = estimate_load ? '0 : estimate_q[p][0];
    assign double_i = (estimate_twice ? 21'(z_i[p]) <<< 1 : '0) ^ {21{estimate_negate_i}};
    assign double_q = (estimate_twice ? 21'(z_q[p]) <<< 1 : '0) ^ {21{estimate_negate_q}};
    assign single_i = (estimate_once ? 21'(z_i[p]) : '0) ^ {21{estimate_negate_i}};
    assign single_q = (estimate_once ? 21'(z_q[p]) : '0) ^ {21{estimate_negate_q}};

    always_ff @(posedge estimate_clk) begin
      estimate_i[p][0] <= estimate_i[p][1];
      estimate_q[p][0] <= estimate_q[p][1];
      estimate_i[p][1] <= estimate_i[p][2];
      estimate_q[p][1] <= estimate_q[p][2];
      estimate_i[p][2] <= estimate_sum_i[p] + {estimate_carry_i[p], estimate_pending_i} + 21'(estimate_pending_i);
      estimate_q[p][2] <= estimate_sum_q[p] + {estimate_carry_q[p], estimate_pending_q} + 21'(estimate_pending_q);
      estimate_sum_i[p] <= base_i ^ double_i ^ single_i;
      estimate_sum_q[p] <= base_q ^ double_q ^ single_q;
      estimate_carry_i[p] <= (base_i[19:0] & double_i[19:0]) | (base_i[19:0] & single_i[19:0]) |
                             (double_i[19:0] & single_i[19:0]);
      estimate_carry_q[p] <= (base_q[19:0] & double_q[19:0]) | (base_q[19:0] & single_q[19:0]) |
                             (double_q[19:0] & single_q[19:0]);
    end
  end

  // each negated term owes a 1, one in the carry word and one as carry-in
  always_ff @(posedge estimate_clk) begin
    estimate_pending_i <= estimate_negate_i;
    estimate_pending_q <= estimate_negate_q;
  end

  // residual ring: second differences over own beats
  assign residual_enable = residual_update || ring_rotate;

  ceq_clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (residual_enable),
    .scan_en (scan_en),
    .gclk    (residual_clk)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_residual
    logic [17:0] term_i;
    logic [17:0] term_q;

    assign term_i = residual_update ? (residual_twice ? 18'(z_i[p]) <<< 1 : 18'(z_i[p])) : '0;
    assign term_q = residual_update ? (residual_twice ? 18'(z_q[p]) <<< 1 : 18'(z_q[p])) : '0;

    always_ff @(posedge residual_clk) begin
      residual_i[p][0] <= residual_i[p][1];
      residual_q[p][0] <= residual_q[p][1];
      residual_i[p][1] <= residual_i[p][2];
      residual_q[p][1] <= residual_q[p][2];
      residual_i[p][2] <= residual_base_i[p] + 20'($signed(residual_term_i[p])) + 20'(residual_pending_i);
      residual_q[p][2] <= residual_base_q[p] + 20'($signed(residual_term_q[p])) + 20'(residual_pending_q);
      residual_base_i[p] <= residual_load ? '0 : residual_i[p][0];
      residual_base_q[p] <= residual_load ? '0 : residual_q[p][0];
      residual_term_i[p] <= term_i ^ {18{residual_negate_i}};
      residual_term_q[p] <= term_q ^ {18{residual_negate_q}};
    end
  end

  always_ff @(posedge residual_clk) begin
    residual_pending_i <= residual_negate_i;
    residual_pending_q <= residual_negate_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking)
      assert (!(residual_update && ring_rotate));
  end

  // prb complete once its last beat is summed
  always_ff @(posedge clk) begin
    if (!rst_n)
      prb_ready <= 1'b0;
    else if (z_valid && z_final)
      prb_ready <= 1'b1;
    else if (prb_taken)
      prb_ready <= 1'b0;
  end

  // read ports
  assign residual_a = {residual_i[residual_port_a][0], residual_q[residual_port_a][0]};
  assign residual_b = {residual_i[residual_port_b][0], residual_q[residual_port_b][0]};
  assign estimate_halves = {estimate_i[estimate_port][2], estimate_q[estimate_port][2],
                            estimate_i[estimate_port][0], estimate_q[estimate_port][0]};

endmodule
