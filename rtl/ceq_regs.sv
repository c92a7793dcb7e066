module ceq_regs
  import ceq_cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // crossing
  output logic        copy_send,
  output copy_t       copy_data,
  input  logic        copy_launch,
  input  logic        copy_busy,
  input  status_t     report,
  input  logic        report_strobe
);

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_N_PRB = 14'h0001;
  localparam logic [13:0] ADDR_LAYERS = 14'h0002;
  localparam logic [13:0] ADDR_N_ID = 14'h0003;
  localparam logic [13:0] ADDR_DMRS = 14'h0004;
  localparam logic [13:0] ADDR_BETA = 14'h0005;
  localparam logic [13:0] ADDR_SLOT_START = 14'h0006;
  localparam logic [13:0] ADDR_COMMIT = 14'h0007;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_WEIGHT_LATENCY = 14'h0009;
  localparam logic [13:0] ADDR_WEIGHT_SPAN = 14'h000A;
  localparam logic [13:0] ADDR_FIRST_CRB = 14'h000B;

  localparam logic [31:0] ID_VALUE = 32'h43455102;

  logic        req_sample;
  logic        we_sample;
  logic [13:0] addr_sample;
  logic [31:0] wdata_sample;
  logic        req_seen;
  logic        access;
  logic        write;

  settings_t   settings;
  settings_t   snapshot;
  logic        send_load;
  logic        send_new;
  logic        send_restart;
  logic [2:0]  seq;
  logic        busy;
  logic        answer;
  logic        done;
  logic        applied_since;
  logic        shown_applied;
  logic [4:0]  shown_slot;

  logic        report_seen;
  logic [1:0]  measure_seen;
  logic [19:0] latency;
  logic [19:0] span;
  logic [7:0]  span_prbs;

  logic [8:0]  n_prb_field;
  logic [2:0]  layers_field;
  logic [3:0]  symbol_field;
  logic [4:0]  slot_field;
  logic [31:0] read_value;

  // request pipeline
  // cfg_req is sampled at one edge and seen at the next, and cfg_ack follows
  // on the edge after that
  always_ff @(posedge clk) begin
    req_sample <= cfg_req;
    we_sample <= cfg_we;
    addr_sample <= cfg_addr[15:2];
    wdata_sample <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req_sample;
      ack <= req_seen;
    end
  end

  assign access = req_seen && !ack;
  assign write = access && we_sample;

  // write fields with clamping
  assign n_prb_field = wdata_sample[8:0];
  assign layers_field = wdata_sample[2:0];
  assign symbol_field = wdata_sample[11:8];
  assign slot_field = wdata_sample[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings <= SETTINGS_RESET;
    end else if (write) begin
      case (addr_sample)
        ADDR_N_PRB: begin
          if (n_prb_field == 9'd0)
            settings.n_prb <= 9'd1;
          else if (n_prb_field > 9'd273)
            settings.n_prb <= 9'd273;
          else
            settings.n_prb <= n_prb_field;
        end
        ADDR_LAYERS: begin
          if (layers_field == 3'd0)
            settings.layers <= 3'd1;
          else if (layers_field > 3'd4)
            settings.layers <= 3'd4;
          else
            settings.layers <= layers_field;
        end
        ADDR_N_ID: begin
          settings.n_id <= wdata_sample[15:0];
        end
        ADDR_DMRS: begin
          settings.scid <= wdata_sample[0];
          if (symbol_field > 4'd13)
            settings.dmrs_symbol <= 4'd13;
          else
            settings.dmrs_symbol <= symbol_field;
        end
        ADDR_BETA: begin
          settings.beta <= wdata_sample[15:0];
        end
        ADDR_SLOT_START: begin
          if (slot_field > 5'd19)
            settings.slot_start <= 5'd19;
          else
            settings.slot_start <= slot_field;
        end
        ADDR_FIRST_CRB: begin
          settings.first_crb <= wdata_sample[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // commit and copy queue
  // a cfg_clk reset sends the reset values as a commit marked as a restart,
  // and a report that the core lost its copy sends the snapshot again as a
  // resend, which keeps its number and does not count as a new commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= SETTINGS_RESET;
      send_load <= 1'b0;
      send_new <= 1'b1;
      send_restart <= 1'b1;
      copy_send <= 1'b1;
      seq <= 3'd0;
    end else begin
      if (copy_launch) begin
        if (send_new)
          seq <= seq + 3'd1;
        send_load <= 1'b0;
        send_new <= 1'b0;
        send_restart <= 1'b0;
        copy_send <= 1'b0;
      end
      if (report_strobe && report.need_copy)
        copy_send <= 1'b1;
      if (write && addr_sample == ADDR_COMMIT && wdata_sample[0]) begin
        snapshot <= settings;
        send_load <= wdata_sample[1];
        send_new <= 1'b1;
        copy_send <= 1'b1;
      end
    end
  end

  // status
  // only a report taken after the last copy's handshake has ended acts on
  // STATUS, since the core starts no report during that handshake and forces
  // one after it. Earlier reports may describe the core before the copy,
  // even from before a cfg_clk reset, when copy numbers start again. The
  // three fields change at one edge, so a read never mixes two reports.
  assign answer = report_strobe && !copy_send && !copy_busy;
  assign done = answer && report.arrived_seq == seq && !report.pending && !report.need_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      applied_since <= 1'b0;
      shown_applied <= 1'b0;
      shown_slot <= 5'd0;
    end else begin
      if (done) begin
        busy <= 1'b0;
        applied_since <= 1'b1;
      end
      if (answer) begin
        shown_applied <= report.applied && (applied_since || done);
        shown_slot <= (applied_since || done) ? report.applied_slot : 5'd0;
      end
      if (write && addr_sample == ADDR_COMMIT && wdata_sample[0])
        busy <= 1'b1;
    end
  end

  always_comb begin
    copy_data.seq = send_new ? seq + 3'd1 : seq;
    copy_data.restart = send_restart;
    copy_data.resend = !send_new;
    copy_data.load = send_load;
    copy_data.settings = snapshot;
  end

  // weight figures
  // the first report after a cfg_clk reset only marks the core's last
  // measurement as seen, and the registers keep their reset values until a
  // later slot completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_seen <= 1'b0;
      measure_seen <= 2'd0;
      latency <= 20'd0;
      span <= 20'd0;
      span_prbs <= 8'd0;
    end else if (report_strobe) begin
      report_seen <= 1'b1;
      measure_seen <= report.measure;
      if (report_seen && report.measure != 2'd0 && report.measure != measure_seen) begin
        latency <= report.latency;
        span <= report.span;
        span_prbs <= report.span_prbs;
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (addr_sample)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_N_PRB: read_value[8:0] = settings.n_prb;
      ADDR_LAYERS: read_value[2:0] = settings.layers;
      ADDR_N_ID: read_value[15:0] = settings.n_id;
      ADDR_DMRS: read_value = {20'd0, settings.dmrs_symbol, 7'd0, settings.scid};
      ADDR_BETA: read_value[15:0] = settings.beta;
      ADDR_SLOT_START: read_value[4:0] = settings.slot_start;
      ADDR_STATUS: read_value = {15'd0, shown_applied, 3'd0, shown_slot, 7'd0, busy};
      ADDR_WEIGHT_LATENCY: read_value[19:0] = latency;
      ADDR_WEIGHT_SPAN: read_value[27:0] = {span_prbs, span};
      ADDR_FIRST_CRB: read_value[11:0] = settings.first_crb;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      rdata <= we_sample ? 32'd0 : read_value;
  end

endmodule
