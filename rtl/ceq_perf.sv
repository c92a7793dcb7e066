module ceq_perf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart,
  input  logic        slot_begin,
  input  logic [8:0]  slot_prbs,
  input  logic [3:0]  done,

  output logic [19:0] latency,
  output logic [19:0] span,
  output logic [7:0]  span_prbs,
  output logic [1:0]  measure
);

  // three windows in a ring from oldest, each following one slot whose weights are not yet complete
  // clock counts from the slot's reference cycle (first DMRS beat plus 12 N_PRB - 1), so it starts negative
  logic        open [3];
  logic        silent [3];
  logic [20:0] clock [3];
  logic [27:0] remaining [3];
  logic [6:0]  prbs [3];
  logic [20:0] first_done [3];
  logic [20:0] last_done [3];
  logic [20:0] finish [3];
  logic [1:0]  oldest;

  // weight pulses still owed by each partition to a slot whose window was taken by a newer one
  logic [9:0]  skip [4];

  logic [1:0]  position [3];
  logic [3:0]  need [3];
  logic [3:0]  taken [3];
  logic [3:0]  to_skip;
  logic        empty [3];
  logic        complete;
  logic        still_open [3];
  logic [1:0]  open_count;
  logic        full;
  logic [1:0]  base;
  logic [1:0]  fresh;
  logic [1:0]  oldest_next;
  logic [2:0]  start;
  logic [27:0] fresh_remaining;
  logic [20:0] fresh_clock;
  logic [20:0] spread;

  function automatic logic [1:0] ring(input logic [1:0] from, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(from) + 3'(step);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // pulse attribution
  // a partition completes its PRBs in slot order, so its weight pulses first pay what it owes to a dropped slot,
  // then count for the oldest open window that still needs PRBs from it
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      position[w] = ring(2'(w), 2'd3 - oldest);
      for (int p = 0; p < 4; p++)
        need[w][p] = open[w] && remaining[w][7*p +: 7] != 7'd0;
      empty[w] = remaining[w] == 28'd0;
    end

    for (int p = 0; p < 4; p++)
      to_skip[p] = done[p] && skip[p] != 10'd0;

    for (int w = 0; w < 3; w++) begin
      for (int p = 0; p < 4; p++) begin
        taken[w][p] = done[p] && skip[p] == 10'd0 && need[w][p];
        for (int v = 0; v < 3; v++) begin
          if (v != w && position[v] < position[w] && need[v][p])
            taken[w][p] = 1'b0;
        end
      end
    end
  end

  assign complete = open[oldest] && empty[oldest];

  // window allocation
  // A fourth open slot takes the oldest window, and what that slot still expects goes to skip. A restart of the
  // register port silences the open windows, which keeps figures of older slots out of the reset registers.
  always_comb begin
    open_count = 2'd0;
    for (int w = 0; w < 3; w++) begin
      still_open[w] = open[w] && !(complete && 2'(w) == oldest);
      open_count = open_count + 2'(still_open[w]);
    end

    full = open[0] && open[1] && open[2] && !complete;
    base = complete ? ring(oldest, 2'd1) : oldest;
    fresh = full ? base : ring(base, open_count);
    oldest_next = slot_begin && full ? ring(base, 2'd1) : base;

    for (int w = 0; w < 3; w++)
      start[w] = slot_begin && fresh == 2'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 3; w++)
        open[w] <= 1'b0;
      for (int p = 0; p < 4; p++)
        skip[p] <= 10'd0;
      oldest <= 2'd0;
    end else begin
      for (int w = 0; w < 3; w++)
        open[w] <= still_open[w] || start[w];
      for (int p = 0; p < 4; p++) begin
        if (slot_begin && full)
          skip[p] <= skip[p] - 10'(to_skip[p]) + 10'(remaining[base][7*p +: 7]) - 10'(taken[base][p]);
        else
          skip[p] <= skip[p] - 10'(to_skip[p]);
      end
      oldest <= oldest_next;
    end
  end

  always_comb begin
    fresh_clock = 21'd1 - 21'(12 * slot_prbs);
    for (int p = 0; p < 4; p++)
      fresh_remaining[7*p +: 7] = 7'((slot_prbs + 9'd3 - 9'(p)) >> 2);
  end

  // window contents
  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (start[w]) begin
        silent[w] <= 1'b0;
        clock[w] <= fresh_clock;
        remaining[w] <= fresh_remaining;
        prbs[w] <= fresh_remaining[6:0];
        finish[w] <= 21'd0;
      end else begin
        if (restart)
          silent[w] <= 1'b1;
        if (clock[w] != 21'h0fffff)
          clock[w] <= clock[w] + 21'd1;
        for (int p = 0; p < 4; p++)
          remaining[w][7*p +: 7] <= remaining[w][7*p +: 7] - 7'(taken[w][p]);
        if (taken[w] != 4'b0000)
          finish[w] <= clock[w];
        if (taken[w][0] && remaining[w][6:0] == prbs[w])
          first_done[w] <= clock[w];
        if (taken[w][0])
          last_done[w] <= clock[w];
      end
    end
  end

  // figures of the completed slot
  // a younger window can complete while the oldest waits, so the latency comes from its own last pulse
  assign spread = last_done[oldest] - first_done[oldest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 20'd0;
      span <= 20'd0;
      span_prbs <= 8'd0;
      measure <= 2'd0;
    end else if (complete && !silent[oldest] && !restart) begin
      if (finish[oldest][20] || finish[oldest] == 21'd0)
        latency <= 20'd0;
      else
        latency <= finish[oldest][19:0];
      if (spread[20])
        span <= '1;
      else
        span <= spread[19:0];
      span_prbs <= 8'(prbs[oldest]);
      measure <= measure == 2'd3 ? 2'd1 : measure + 2'd1;
    end
  end

endmodule
