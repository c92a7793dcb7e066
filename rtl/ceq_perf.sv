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

  // two windows, each following one slot whose weights are not yet complete
  logic        open [2];
  logic [20:0] elapsed [2];
  logic [11:0] offset [2];
  logic [27:0] target [2];
  logic [27:0] count [2];
  logic [20:0] first_done [2];
  logic [20:0] last_done [2];
  logic        oldest;

  logic        newest;
  logic [3:0]  to_oldest;
  logic [3:0]  to_newest;
  logic [3:0]  taken [2];
  logic        complete;
  logic        still_open [2];
  logic        oldest_next;
  logic [1:0]  start;
  logic [11:0] fresh_offset;
  logic [27:0] fresh_target;
  logic [20:0] late;
  logic [20:0] spread;

  // pulse attribution
  // a partition completes its PRBs in slot order, and its weight pulses
  // count for the oldest open slot until that slot has all of its PRBs
  assign newest = !oldest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      to_oldest[p] = done[p] && open[oldest] && count[oldest][7*p +: 7] != target[oldest][7*p +: 7];
      to_newest[p] = done[p] && !to_oldest[p] && open[newest] && count[newest][7*p +: 7] != target[newest][7*p +: 7];
    end
  end

  assign taken[0] = oldest ? to_newest : to_oldest;
  assign taken[1] = oldest ? to_oldest : to_newest;
  assign complete = open[oldest] && count[oldest] == target[oldest];

  // window allocation
  // a third open slot drops the oldest, and a restart of the register port
  // drops both, which keeps figures of older slots out of the reset registers
  always_comb begin
    for (int w = 0; w < 2; w++)
      still_open[w] = open[w] && !(complete && 1'(w) == oldest) && !restart;

    oldest_next = complete ? newest : oldest;
    start = 2'b00;
    if (slot_begin) begin
      if (!still_open[oldest_next]) begin
        start[oldest_next] = 1'b1;
      end else if (!still_open[!oldest_next]) begin
        start[!oldest_next] = 1'b1;
      end else begin
        start[oldest_next] = 1'b1;
        oldest_next = !oldest_next;
      end
    end
  end

  always_comb begin
    fresh_offset = 12'(12 * slot_prbs - 1);
    for (int p = 0; p < 4; p++)
      fresh_target[7*p +: 7] = 7'((slot_prbs + 9'd3 - 9'(p)) >> 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open[0] <= 1'b0;
      open[1] <= 1'b0;
      oldest <= 1'b0;
    end else begin
      open[0] <= still_open[0] || start[0];
      open[1] <= still_open[1] || start[1];
      oldest <= oldest_next;
    end
  end

  // window contents
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (start[w]) begin
        elapsed[w] <= 21'd0;
        offset[w] <= fresh_offset;
        target[w] <= fresh_target;
        count[w] <= 28'd0;
      end else begin
        if (elapsed[w] != '1)
          elapsed[w] <= elapsed[w] + 21'd1;
        for (int p = 0; p < 4; p++)
          count[w][7*p +: 7] <= count[w][7*p +: 7] + 7'(taken[w][p]);
        if (taken[w][0] && count[w][6:0] == 7'd0)
          first_done[w] <= elapsed[w];
        if (taken[w][0])
          last_done[w] <= elapsed[w];
      end
    end
  end

  // figures of the completed slot
  // the last counted pulse came one cycle before completion is seen
  assign late = elapsed[oldest] - 21'(offset[oldest]) - 21'd1;
  assign spread = last_done[oldest] - first_done[oldest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 20'd0;
      span <= 20'd0;
      span_prbs <= 8'd0;
      measure <= 2'd0;
    end else if (complete) begin
      if (elapsed[oldest] <= 21'(offset[oldest]))
        latency <= 20'd0;
      else if (late[20] || elapsed[oldest] == '1)
        latency <= '1;
      else
        latency <= late[19:0];
      if (spread[20])
        span <= '1;
      else
        span <= spread[19:0];
      span_prbs <= 8'(target[oldest][6:0]);
      measure <= measure == 2'd3 ? 2'd1 : measure + 2'd1;
    end
  end

endmodule
