module ceq_cfg_xfer
  import ceq_cfg_pkg::*;
(
  input  logic      cfg_clk,
  input  logic      cfg_rst_n,
  input  logic      core_clk,
  input  logic      core_rst_n,

  // register port side
  input  logic      copy_send,
  input  copy_t     copy_data,
  output logic      copy_launch,
  output logic      copy_busy,
  output status_t   report,
  output logic      report_strobe,

  // core side
  input  logic      copy_allow,
  output logic      copy_waiting,
  output copy_t     copy,
  output logic      copy_strobe,
  input  status_t   status
);

  logic      copy_req;
  logic      copy_req_sync;
  logic      copy_ack;
  logic      copy_ack_sync;
  logic      copy_armed;
  logic      copy_take;
  copy_t     copy_held;

  logic      status_req;
  logic      status_req_sync;
  logic      status_ack;
  logic      status_ack_sync;
  logic      status_armed;
  logic      status_force;
  logic      status_launch;
  logic      status_take;
  status_t   status_held;

  ceq_sync u_copy_req_sync (
    .clk (core_clk),
    .d   (copy_req),
    .q   (copy_req_sync)
  );

  ceq_sync u_copy_ack_sync (
    .clk (cfg_clk),
    .d   (copy_ack),
    .q   (copy_ack_sync)
  );

  ceq_sync u_status_req_sync (
    .clk (cfg_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  ceq_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // settings sender, cfg_clk
  assign copy_launch = cfg_rst_n && copy_send && !copy_req && !copy_ack_sync;
  assign copy_busy = copy_req || copy_ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      copy_req <= 1'b0;
    else if (copy_launch)
      copy_req <= 1'b1;
    else if (copy_ack_sync)
      copy_req <= 1'b0;
  end

  // held unchanged from launch to acknowledge, and through a reset
  always_ff @(posedge cfg_clk) begin
    if (copy_launch)
      copy_held <= copy_data;
  end

  // settings receiver, core_clk
  // a request already high when the reset ends is acknowledged and dropped,
  // because the reset may have cut its copy short
  assign copy_waiting = copy_req_sync && !copy_ack && copy_armed;
  assign copy_take = copy_waiting && copy_allow;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_armed <= 1'b0;
      copy_ack <= 1'b0;
      copy_strobe <= 1'b0;
    end else begin
      copy_strobe <= copy_take;
      if (!copy_req_sync)
        copy_armed <= 1'b1;
      if (!copy_req_sync)
        copy_ack <= 1'b0;
      else if (copy_take || !copy_armed)
        copy_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy <= '0;
      copy.settings <= SETTINGS_RESET;
    end else if (copy_take) begin
      copy <= copy_held;
    end
  end

  // status sender, core_clk
  // a core reset does not cut a transfer short, because a 4-cycle pulse ends
  // before the receiver's synchronizer has settled, and a new launch would
  // change the held word while it may be taken. The request has no reset: at
  // power-up the receiver, unarmed by its own reset, acknowledges and drops it.
  // No report starts while a settings copy is being acknowledged, and one is
  // forced when that handshake ends, so the register port can tell a report
  // that follows its copy from one that crossed before it.
  assign status_launch = core_rst_n && !status_req && !status_ack_sync && !copy_ack && (status_force || status != status_held);

  always_ff @(posedge core_clk) begin
    if (status_launch)
      status_req <= 1'b1;
    else if (status_ack_sync)
      status_req <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      status_force <= 1'b1;
    else if (status_launch)
      status_force <= 1'b0;
    else if (copy_ack && !copy_req_sync)
      status_force <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (status_launch)
      status_held <= status;
  end

  // status receiver, cfg_clk
  assign status_take = status_req_sync && !status_ack && status_armed;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_armed <= 1'b0;
      status_ack <= 1'b0;
      report_strobe <= 1'b0;
    end else begin
      report_strobe <= status_take;
      if (!status_req_sync)
        status_armed <= 1'b1;
      if (!status_req_sync)
        status_ack <= 1'b0;
      else if (status_take || !status_armed)
        status_ack <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      report <= '0;
    else if (status_take)
      report <= status_held;
  end

  // held data must be unchanged for a receiving cycle before it is taken,
  // since the crossing is bounded to one core_clk period and has no hold check
  copy_t     copy_before;
  status_t   status_before;

  always_ff @(posedge core_clk) begin
    copy_before <= copy_held;
    if (core_rst_n && copy_take)
      assert (copy_held == copy_before);
  end

  always_ff @(posedge cfg_clk) begin
    status_before <= status_held;
    if (cfg_rst_n && status_take)
      assert (status_held == status_before);
  end

endmodule
