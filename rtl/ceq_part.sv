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

  // pin registers
  logic rst_n;
  logic ret_credit_pin;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    ret_credit_pin <= ret_credit;
  end

  // input buffer
  logic         head_valid;
  logic [1:0]   head_take;
  logic [255:0] head_data;
  logic [3:0]   head_sc;
  logic [6:0]   head_prb;
  logic         head_dmrs;
  logic [1:0]   head_qpsk;
  logic         head_first_prb;
  logic         head_last_prb;
  logic         head_first_sym;
  logic [1:0]   head_layers;
  logic [15:0]  head_beta;
  logic         head_tag;
  logic         dmrs_pop;
  logic         lanes_pop;

  ceq_inbuf u_inbuf (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dist_take      (dist_take),
    .dist_data      (dist_data),
    .dist_sc        (dist_sc),
    .dist_prb       (dist_prb),
    .dist_dmrs      (dist_dmrs),
    .dist_qpsk      (dist_qpsk),
    .dist_first_prb (dist_first_prb),
    .dist_last_prb  (dist_last_prb),
    .dist_first_sym (dist_first_sym),
    .dist_layers    (dist_layers),
    .dist_beta      (dist_beta),
    .dist_tag       (dist_tag),
    .head_valid     (head_valid),
    .head_take      (head_take),
    .head_data      (head_data),
    .head_sc        (head_sc),
    .head_prb       (head_prb),
    .head_dmrs      (head_dmrs),
    .head_qpsk      (head_qpsk),
    .head_first_prb (head_first_prb),
    .head_last_prb  (head_last_prb),
    .head_first_sym (head_first_sym),
    .head_layers    (head_layers),
    .head_beta      (head_beta),
    .head_tag       (head_tag),
    .pop            (dmrs_pop || lanes_pop),
    .credit         (credit)
  );

  // DMRS front end
  logic         prb_ready;
  logic [6:0]   prb_index;
  logic [1:0]   prb_layers;
  logic [15:0]  prb_beta;
  logic         prb_tag;
  logic         prb_taken;
  logic         ring_rotate;
  logic [2:0]   residual_port_a;
  logic [2:0]   residual_port_b;
  logic [39:0]  residual_a;
  logic [39:0]  residual_b;
  logic [2:0]   estimate_port;
  logic [83:0]  estimate_halves;

  ceq_frontend u_frontend (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_take       (head_take),
    .head_data       (head_data),
    .head_sc         (head_sc),
    .head_prb        (head_prb),
    .head_dmrs       (head_dmrs),
    .head_qpsk       (head_qpsk),
    .head_first_prb  (head_first_prb),
    .head_last_prb   (head_last_prb),
    .head_layers     (head_layers),
    .head_beta       (head_beta),
    .head_tag        (head_tag),
    .dmrs_pop        (dmrs_pop),
    .prb_ready       (prb_ready),
    .prb_index       (prb_index),
    .prb_layers      (prb_layers),
    .prb_beta        (prb_beta),
    .prb_tag         (prb_tag),
    .prb_taken       (prb_taken),
    .ring_rotate     (ring_rotate),
    .residual_port_a (residual_port_a),
    .residual_port_b (residual_port_b),
    .residual_a      (residual_a),
    .residual_b      (residual_b),
    .estimate_port   (estimate_port),
    .estimate_halves (estimate_halves)
  );

  // covariance accumulator and RAM
  logic         cov_write;
  logic [6:0]   cov_waddr;
  logic [63:0]  cov_wdata;
  logic         cov_read;
  logic [6:0]   cov_raddr;
  logic [63:0]  cov_rdata;
  logic         bank_ready;
  logic         bank_index;
  logic [6:0]   bank_prb;
  logic [1:0]   bank_layers;
  logic [15:0]  bank_beta;
  logic         bank_tag;
  logic         bank_release;

  ceq_cov_accum u_cov_accum (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .prb_ready       (prb_ready),
    .prb_index       (prb_index),
    .prb_layers      (prb_layers),
    .prb_beta        (prb_beta),
    .prb_tag         (prb_tag),
    .prb_taken       (prb_taken),
    .ring_rotate     (ring_rotate),
    .residual_port_a (residual_port_a),
    .residual_port_b (residual_port_b),
    .residual_a      (residual_a),
    .residual_b      (residual_b),
    .estimate_port   (estimate_port),
    .estimate_halves (estimate_halves),
    .cov_write       (cov_write),
    .cov_waddr       (cov_waddr),
    .cov_wdata       (cov_wdata),
    .bank_ready      (bank_ready),
    .bank_index      (bank_index),
    .bank_prb        (bank_prb),
    .bank_layers     (bank_layers),
    .bank_beta       (bank_beta),
    .bank_tag        (bank_tag),
    .bank_release    (bank_release)
  );

  ceq_cov_ram u_cov_ram (
    .clk   (core_clk),
    .write (cov_write),
    .waddr (cov_waddr),
    .wdata (cov_wdata),
    .read  (cov_read),
    .raddr (cov_raddr),
    .rdata (cov_rdata)
  );

  // weight engine
  logic         wt_write;
  logic [3:0]   wt_mask;
  logic [7:0]   wt_addr;
  logic [255:0] wt_wdata;
  logic         eng_tag;
  logic [6:0]   eng_done;
  logic         lanes_busy;
  logic         lanes_tag;

  ceq_weight_engine u_engine (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_ready   (bank_ready),
    .bank_index   (bank_index),
    .bank_prb     (bank_prb),
    .bank_layers  (bank_layers),
    .bank_beta    (bank_beta),
    .bank_tag     (bank_tag),
    .bank_release (bank_release),
    .cov_read     (cov_read),
    .cov_raddr    (cov_raddr),
    .cov_rdata    (cov_rdata),
    .wt_write     (wt_write),
    .wt_mask      (wt_mask),
    .wt_addr      (wt_addr),
    .wt_wdata     (wt_wdata),
    .eng_tag      (eng_tag),
    .eng_done     (eng_done),
    .wt_done      (wt_done),
    .lanes_busy   (lanes_busy),
    .lanes_tag    (lanes_tag)
  );

  // weight RAMs: the engine's write wins, and the lanes read in the other cycles
  logic         wt_read;
  logic [3:0]   wt_read_mask;
  logic [7:0]   wt_read_addr;
  logic [3:0]   wt_enable;
  logic [7:0]   wt_ram_addr;
  logic [255:0] wt_rdata;

  assign wt_enable = wt_write ? wt_mask : wt_read_mask & {4{wt_read}};
  assign wt_ram_addr = wt_write ? wt_addr : wt_read_addr;

  ceq_wt_ram u_wt_ram0 (
    .clk    (core_clk),
    .enable (wt_enable[0]),
    .write  (wt_write),
    .addr   (wt_ram_addr),
    .wdata  (wt_wdata[63:0]),
    .rdata  (wt_rdata[63:0])
  );

  ceq_wt_ram u_wt_ram1 (
    .clk    (core_clk),
    .enable (wt_enable[1]),
    .write  (wt_write),
    .addr   (wt_ram_addr),
    .wdata  (wt_wdata[127:64]),
    .rdata  (wt_rdata[127:64])
  );

  ceq_wt_ram u_wt_ram2 (
    .clk    (core_clk),
    .enable (wt_enable[2]),
    .write  (wt_write),
    .addr   (wt_ram_addr),
    .wdata  (wt_wdata[191:128]),
    .rdata  (wt_rdata[191:128])
  );

  ceq_wt_ram u_wt_ram3 (
    .clk    (core_clk),
    .enable (wt_enable[3]),
    .write  (wt_write),
    .addr   (wt_ram_addr),
    .wdata  (wt_wdata[255:192]),
    .rdata  (wt_rdata[255:192])
  );

  // equalizer lanes
  logic         credit_ready;
  logic         credit_take;
  logic         rec_valid;
  logic         rec_ready;
  logic [159:0] rec_data;
  logic [1:0]   rec_layers;
  logic         rec_first_prb;
  logic         rec_last_prb;
  logic         rec_first_sym;

  ceq_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sc        (head_sc),
    .head_prb       (head_prb),
    .head_dmrs      (head_dmrs),
    .head_first_prb (head_first_prb),
    .head_last_prb  (head_last_prb),
    .head_first_sym (head_first_sym),
    .head_layers    (head_layers),
    .head_tag       (head_tag),
    .pop            (lanes_pop),
    .eng_tag        (eng_tag),
    .eng_done       (eng_done),
    .lanes_busy     (lanes_busy),
    .lanes_tag      (lanes_tag),
    .wt_write       (wt_write),
    .wt_addr        (wt_addr),
    .wt_read        (wt_read),
    .wt_read_mask   (wt_read_mask),
    .wt_read_addr   (wt_read_addr),
    .wt_rdata       (wt_rdata),
    .credit_ready   (credit_ready),
    .credit_take    (credit_take),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_layers     (rec_layers),
    .rec_first_prb  (rec_first_prb),
    .rec_last_prb   (rec_last_prb),
    .rec_first_sym  (rec_first_sym)
  );

  // return serializer
  ceq_return u_return (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_layers    (rec_layers),
    .rec_first_prb (rec_first_prb),
    .rec_last_prb  (rec_last_prb),
    .rec_first_sym (rec_first_sym),
    .credit_in     (ret_credit_pin),
    .credit_take   (credit_take),
    .credit_ready  (credit_ready),
    .ret_valid     (ret_valid),
    .ret_layer     (ret_layer),
    .ret_data      (ret_data),
    .ret_first_prb (ret_first_prb),
    .ret_last_prb  (ret_last_prb),
    .ret_first_sym (ret_first_sym)
  );

endmodule
