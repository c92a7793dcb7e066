// Bad input of the scan flush through a block: each chain runs through one flop of the top and then two
// instances of broken_block_part with two flops each. Chain 2 has an inverter between the top's flop and
// u_part0, and chain 5 is cut after the first flop of the block. The flush must fail on both and pass the rest.
module broken_block_part (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;
 wire chain3_q0;
 wire chain3_q1;
 wire chain4_q0;
 wire chain4_q1;
 wire chain5_q0;
 wire chain5_q1;
 wire chain6_q0;
 wire chain6_q1;
 wire chain7_q0;
 wire chain7_q1;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R \chain0_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R \chain0_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R \chain1_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R \chain1_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R \chain2_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R \chain2_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R \chain3_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R \chain3_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R \chain4_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 SDFHx1_ASAP7_75t_R \chain4_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 SDFHx1_ASAP7_75t_R \chain5_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 SDFHx1_ASAP7_75t_R \chain5_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(chain5_q1));
 SDFHx1_ASAP7_75t_R \chain6_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 SDFHx1_ASAP7_75t_R \chain6_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 SDFHx1_ASAP7_75t_R \chain7_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 SDFHx1_ASAP7_75t_R \chain7_flop1 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 assign scan_out[0] = chain0_q1;
 assign scan_out[1] = chain1_q1;
 assign scan_out[2] = chain2_q1;
 assign scan_out[3] = chain3_q1;
 assign scan_out[4] = chain4_q1;
 assign scan_out[5] = chain5_q1;
 assign scan_out[6] = chain6_q1;
 assign scan_out[7] = chain7_q1;
endmodule

module broken_block (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] top_q;
 wire [7:0] part0_in;
 wire [7:0] part0_out;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R \chain0_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(top_q[0]));
 SDFHx1_ASAP7_75t_R \chain1_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(top_q[1]));
 SDFHx1_ASAP7_75t_R \chain2_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(top_q[2]));
 SDFHx1_ASAP7_75t_R \chain3_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(top_q[3]));
 SDFHx1_ASAP7_75t_R \chain4_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(top_q[4]));
 SDFHx1_ASAP7_75t_R \chain5_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(top_q[5]));
 SDFHx1_ASAP7_75t_R \chain6_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(top_q[6]));
 SDFHx1_ASAP7_75t_R \chain7_flop0 (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(top_q[7]));
 INVx1_ASAP7_75t_R extra_inverter (.A(top_q[2]), .Y(part0_in[2]));
 assign part0_in[0] = top_q[0];
 assign part0_in[1] = top_q[1];
 assign part0_in[3] = top_q[3];
 assign part0_in[4] = top_q[4];
 assign part0_in[5] = top_q[5];
 assign part0_in[6] = top_q[6];
 assign part0_in[7] = top_q[7];
 broken_block_part u_part0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(part0_in), .scan_out(part0_out));
 broken_block_part u_part1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(part0_out), .scan_out(scan_out));
endmodule
