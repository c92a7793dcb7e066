module ceq_top
  import ceq_pkg::*;
(
  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // core clock
  input  logic         core_rst_n,
  input  logic         core_clk,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sym,
  input  logic         in_slot,
  input  logic [255:0] in_data,

  // egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sym,
  output logic         out_slot,
  output logic [127:0] out_data,
  output logic [31:0]  out_noise_var
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
