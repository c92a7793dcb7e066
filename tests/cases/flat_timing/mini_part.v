module mini_part (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;

  wire q_in;
  wire q_out;

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(core_clk), .D(din), .QN(q_in));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(core_clk), .D(q_in), .QN(q_out));
  BUFx2_ASAP7_75t_R clkload0 (.A(core_clk));
  BUFx2_ASAP7_75t_R b_out (.A(q_out), .Y(dout));
endmodule
