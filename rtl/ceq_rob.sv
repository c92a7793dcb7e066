module ceq_rob
  import ceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition returns
  input  logic [3:0]   ret_valid,
  input  logic [1:0]   ret_layer [4],
  input  logic [39:0]  ret_data [4],
  input  logic [3:0]   ret_first_prb,
  input  logic [3:0]   ret_last_prb,
  input  logic [3:0]   ret_first_sym,
  output logic [3:0]   ret_credit,

  // egress reads
  input  logic         read,
  input  logic [1:0]   read_bank,
  input  logic         read_last,
  output logic [3:0]   word_ready,
  output logic [34:0]  read_side,

  // reorder RAMs
  output logic [3:0]   ram_enable,
  output logic [3:0]   ram_write,
  output logic [7:0]   ram_addr [4],
  output logic [127:0] ram_wdata [4]
);

  localparam int WORDS = ROB_SLOTS * 12;

  logic [34:0] bank_side [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         reading;
    logic         push;
    logic         pop;
    logic [2:0]   hold_enable;
    logic [2:0]   hold_clk;
    logic [95:0]  hold_data;
    logic [23:0]  hold_code;
    logic [127:0] word;
    logic [1:0]   queue_enable;
    logic [1:0]   queue_clk;
    logic [127:0] queue [2];
    logic         queue_head;
    logic [1:0]   queue_count;
    logic [4:0]   fill_slot;
    logic [3:0]   fill_word;
    logic [7:0]   write_addr;
    logic [7:0]   read_addr;
    logic [ROB_SLOTS-1:0] read_turn;
    logic [7:0]   stored;
    logic [ROB_SLOTS-1:0] side_enable;
    logic [ROB_SLOTS-1:0] side_clk;
    logic [34:0]  side_pick [ROB_SLOTS];

    // word assembly, layers 0 to 2 held until layer 3 arrives
    assign push = ret_valid[b] && ret_layer[b] == 2'd3;

    for (genvar l = 0; l < 3; l++) begin : g_hold
      assign hold_enable[l] = ret_valid[b] && ret_layer[b] == 2'(l);

      ceq_clock_gate u_gate (
        .clk     (clk),
        .enable  (hold_enable[l]),
        .scan_en (scan_en),
        .gclk    (hold_clk[l])
      );

      logic [39:0] layer;

      always_ff @(posedge hold_clk[l]) begin
        layer <= ret_data[b];
      end

      assign hold_data[32*l +: 32] = layer[31:0];
      assign hold_code[8*l +: 8] = layer[39:32];
    end

    assign word = {ret_data[b][31:0], hold_data};

    // write queue
    // the egress skips this bank while the queue is full, because a partition
    // can complete a word every 4 cycles and the egress may read one bank for
    // longer than that
    assign reading = read && read_bank == 2'(b);
    assign pop = queue_count != 2'd0 && !reading;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign queue_enable[e] = push && (queue_head ^ (queue_count == 2'd1)) == 1'(e);

      ceq_clock_gate u_gate (
        .clk     (clk),
        .enable  (queue_enable[e]),
        .scan_en (scan_en),
        .gclk    (queue_clk[e])
      );

      logic [127:0] entry;

      always_ff @(posedge queue_clk[e]) begin
        entry <= word;
      end

      assign queue[e] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head <= 1'b0;
        queue_count <= 2'd0;
      end else begin
        if (pop)
          queue_head <= !queue_head;
        queue_count <= queue_count + 2'(push) - 2'(pop);
      end
    end

    // ring counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_slot <= 5'd0;
        fill_word <= 4'd0;
        write_addr <= 8'd0;
        read_addr <= 8'd0;
        read_turn <= ROB_SLOTS'(1);
        stored <= 8'd0;
      end else begin
        if (push) begin
          if (fill_word == 4'd11) begin
            fill_word <= 4'd0;
            fill_slot <= fill_slot == 5'(ROB_SLOTS - 1) ? 5'd0 : fill_slot + 5'd1;
          end else begin
            fill_word <= fill_word + 4'd1;
          end
        end
        if (pop)
          write_addr <= write_addr == 8'(WORDS - 1) ? 8'd0 : write_addr + 8'd1;
        if (reading) begin
          read_addr <= read_addr == 8'(WORDS - 1) ? 8'd0 : read_addr + 8'd1;
          if (read_last)
            read_turn <= {read_turn[ROB_SLOTS-2:0], read_turn[ROB_SLOTS-1]};
        end
        stored <= stored + 8'(pop) - 8'(reading);
      end
    end

    assign word_ready[b] = stored != 8'd0 && queue_count != 2'd2;
    assign ret_credit[b] = reading && read_last;

    // RAM port
    assign ram_enable[b] = reading || pop;
    assign ram_write[b] = !reading;
    assign ram_addr[b] = reading ? read_addr : write_addr;
    assign ram_wdata[b] = queue[queue_head];

    // noise codes and flags of each PRB slot
    for (genvar s = 0; s < ROB_SLOTS; s++) begin : g_side
      assign side_enable[s] = push && fill_slot == 5'(s);

      ceq_clock_gate u_gate (
        .clk     (clk),
        .enable  (side_enable[s]),
        .scan_en (scan_en),
        .gclk    (side_clk[s])
      );

      logic [34:0] entry;

      always_ff @(posedge side_clk[s]) begin
        entry <= {ret_data[b][39:32], hold_code, ret_first_sym[b], ret_last_prb[b], ret_first_prb[b]};
      end

      assign side_pick[s] = entry & {35{read_turn[s]}};
    end

    // one-hot read slot, to keep the select fanout at one word
    always_comb begin
      bank_side[b] = '0;
      for (int s = 0; s < ROB_SLOTS; s++)
        bank_side[b] = bank_side[b] | side_pick[s];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && queue_count == 2'd2 && !pop));
        assert (!(reading && stored == 8'd0));
      end
    end
  end

  assign read_side = bank_side[read_bank];

endmodule
