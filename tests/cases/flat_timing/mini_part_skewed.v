module mini_part (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;

  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire q_in;
  wire q_out;

  BUFx2_ASAP7_75t_R b_clock_1 (.A(core_clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R b_clock_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R b_clock_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R b_clock_4 (.A(clock_3), .Y(clock_4));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clock_4), .D(din), .QN(q_in));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clock_4), .D(q_in), .QN(q_out));
  BUFx2_ASAP7_75t_R clkload0 (.A(clock_4));
  BUFx2_ASAP7_75t_R b_out (.A(q_out), .Y(dout));
endmodule
