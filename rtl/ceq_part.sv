module ceq_part
  import ceq_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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
  output logic         credit,

  // return
  output logic         ret_valid,
  output logic [1:0]   ret_layer,
  output logic [39:0]  ret_data,
  output logic         ret_first_prb,
  output logic         ret_last_prb,
  output logic         ret_first_sym,
  input  logic         ret_credit,

  // weight completion, one pulse per PRB
  output logic         wt_done
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
