module ceq_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_N_PRB = 16'h0004;
  localparam logic [15:0] ADDR_LAYERS = 16'h0008;
  localparam logic [15:0] ADDR_N_ID = 16'h000C;
  localparam logic [15:0] ADDR_DMRS = 16'h0010;
  localparam logic [15:0] ADDR_BETA = 16'h0014;
  localparam logic [15:0] ADDR_SLOT_START = 16'h0018;
  localparam logic [15:0] ADDR_COMMIT = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_WEIGHT_LATENCY = 16'h0024;
  localparam logic [15:0] ADDR_WEIGHT_SPAN = 16'h0028;
  localparam logic [15:0] ADDR_FIRST_CRB = 16'h002C;

  localparam logic [15:0] UNMAPPED [13] = '{16'h0030, 16'h0034, 16'h003C, 16'h0040, 16'h0044, 16'h0084, 16'h0104, 16'h1004, 16'h2008,
                                           16'h8010, 16'h802C, 16'hFFFC, 16'hFFFF};

  localparam logic [31:0] ID_VALUE = 32'h43455102;
  localparam int RESET_N_PRB = 273;
  localparam int RESET_LAYERS = 4;
  localparam int RESET_BETA = 32'h5A82;

  // limits of the run
  localparam int COMMIT_ARRIVAL = 17;
  localparam int STATUS_WAIT = 40;
  localparam int READY_WAIT = 50;
  localparam int IDLE_LIMIT = 100000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int ERROR_LIMIT = 30;
  localparam real CYCLES_PER_SUBCARRIER_MAX = 8.7;
  localparam int WEIGHT_LATENCY_MAX = 28500;
  localparam int ENGINE_CYCLES_PER_PRB = 430;

  typedef struct {
    int nprb;
    int layers;
    int nid;
    int scid;
    int dmrs_l;
    int beta;
    int slot_start;
    int load;
    int data_symbols;
    int first_crb;
  } slot_t;

  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         core_rst_n;
  logic         core_clk;
  logic         in_valid;
  logic         in_ready;
  logic         in_sym;
  logic         in_slot;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_sym;
  logic         out_slot;
  logic [127:0] out_data;
  logic [31:0]  out_noise_var;

  ceq_top dut (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .core_rst_n    (core_rst_n),
    .core_clk      (core_clk),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sym        (in_sym),
    .in_slot       (in_slot),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_sym       (out_sym),
    .out_slot      (out_slot),
    .out_data      (out_data),
    .out_noise_var (out_noise_var)
  );

  // run settings
  string test;
  int seed;
  real core_period;
  real cfg_period;
  real cfg_phase;

  // case vectors
  slot_t slots [$];
  logic [259:0] ingress [$];
  logic [161:0] egress [$];
  int slot_first_beat [$];
  int slot_first_out [$];
  int slot_ns [$];

  // progress and verdict
  int cycle = 0;
  int last_progress = 0;
  int errors = 0;
  bit monitors_on = 0;
  realtime last_core_edge = 0;
  realtime last_cfg_edge = 0;

  // ingress state
  int in_ptr = 0;
  int in_end = 0;
  bit in_taken = 0;
  bit offered_junk = 0;
  int junk_left = 0;
  int in_offer_pct = 100;
  int in_gap_per_mille = 0;
  int in_gap_max = 1;
  int in_gap_left = 0;
  int in_limit = -1;
  int pause_at [$];
  int pause_length [$];
  int pause_next = 0;
  int pause_left = 0;
  int next_slot = 0;
  int last_symbol_start = 0;
  int last_in_cycle = 0;
  int first_dmrs_cycle [];
  int last_dmrs_cycle [];
  int slot_cfg_epoch [];

  // egress state
  int out_ptr = 0;
  int out_ready_pct = 100;
  int out_gap_per_mille = 0;
  int out_gap_max = 1;
  int out_gap_left = 0;
  int stall_at [$];
  int stall_length [$];
  int stall_next = 0;
  int stall_left = 0;
  int stall_start_beat = 0;
  int hold_at = -1;
  bit out_hold = 0;
  bit hold_pending = 0;
  logic [161:0] held_beat = '0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;
  int last_prb_out_cycle [];
  int out_cycle [];

  event sampled;

  // reset state
  int core_epoch = 0;
  int cfg_epoch = 0;
  bit in_ready_low_expected = 0;
  int restarts = 0;
  bit block_empty = 0;
  int ready_bound = -1;
  int ready_low = 0;
  realtime cfg_release = 0;

  // register port state
  bit cfg_busy = 0;
  int cfg_writes = 0;
  int cfg_commits = 0;
  int cfg_writes_since_reset = 0;
  int cfg_commits_since_reset = 0;
  slot_t committed;
  slot_t written;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit roll(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic real fraction();
    return real'($urandom % 1000) / 1000.0;
  endfunction

  function automatic int symbol_beats(int k);
    return 12 * slots[k].nprb;
  endfunction

  function automatic int slot_beats(int k);
    return (1 + slots[k].data_symbols) * symbol_beats(k);
  endfunction

  function automatic int slot_out_beats(int k);
    return slots[k].data_symbols * symbol_beats(k);
  endfunction

  // case files

  task automatic load_case(string name);
    string path;
    string line;
    int fd;
    int count;
    int field [10];
    slot_t entry;
    logic [259:0] beat;
    logic [163:0] result;
    int beats;
    int outs;

    slots.delete();
    ingress.delete();
    egress.delete();
    slot_first_beat.delete();
    slot_first_out.delete();
    slot_ns.delete();

    path = {"tests/cases/", name, "/slots.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                      field[8], field[9]);
      if (count <= 0)
        continue;
      if (count != 10)
        $fatal(1, "%s: malformed line '%s'", path, line);
      entry.nprb = field[0];
      entry.layers = field[1];
      entry.nid = field[2];
      entry.scid = field[3];
      entry.dmrs_l = field[4];
      entry.beta = field[5];
      entry.slot_start = field[6];
      entry.load = field[7];
      entry.data_symbols = field[8];
      entry.first_crb = field[9];
      slots.push_back(entry);
    end
    $fclose(fd);
    if (slots.size() == 0 || slots[0].load != 1)
      $fatal(1, "%s: the first slot must load its slot number", path);

    path = {"tests/cases/", name, "/ingress.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(fd, "%h", beat) == 1)
      ingress.push_back(beat);
    $fclose(fd);

    path = {"tests/cases/", name, "/egress.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(fd, "%h", result) == 1)
      egress.push_back(result[161:0]);
    $fclose(fd);

    // slot boundaries and slot numbers
    beats = 0;
    outs = 0;
    foreach (slots[k]) begin
      slot_first_beat.push_back(beats);
      slot_first_out.push_back(outs);
      if (slots[k].load != 0 || k == 0)
        slot_ns.push_back(slots[k].slot_start);
      else
        slot_ns.push_back((slot_ns[k - 1] + 1) % 20);
      if (beats >= ingress.size() || ingress[beats][257:256] != 2'b11)
        $fatal(1, "case %s: beat %0d should start slot %0d", name, beats, k);
      beats += slot_beats(k);
      outs += slot_out_beats(k);
    end
    if (beats != ingress.size() || outs != egress.size())
      $fatal(1, "case %s: %0d ingress and %0d egress beats, slots.txt gives %0d and %0d", name, ingress.size(), egress.size(), beats, outs);
    first_dmrs_cycle = new[slots.size()];
    last_dmrs_cycle = new[slots.size()];
    slot_cfg_epoch = new[slots.size()];
    last_prb_out_cycle = new[slots.size()];
    out_cycle = new[egress.size()];
    $display("case %s: %0d slots, %0d ingress beats, %0d egress beats", name, slots.size(), beats, outs);
  endtask

  // egress beat names

  function automatic string place_of(int index);
    int k;
    int offset;
    k = 0;
    while (k + 1 < slots.size() && index >= slot_first_out[k + 1])
      k++;
    offset = index - slot_first_out[k];
    return $sformatf("egress beat %0d: slot %0d, data symbol %0d, PRB %0d, subcarrier %0d", index, k, offset / symbol_beats(k) + 1,
                     (offset % symbol_beats(k)) / 12, offset % 12);
  endfunction

  function automatic string show_beat(logic [161:0] beat);
    return $sformatf("slot %b sym %b noise %08h data %032h", beat[161], beat[160], beat[159:128], beat[127:0]);
  endfunction

  // core side, sampled at each edge and driven after it

  function automatic void take_ingress();
    int k;
    last_progress = cycle;
    if (offered_junk) begin
      if (junk_left > 0)
        junk_left--;
      return;
    end
    if (next_slot < slots.size() && in_ptr == slot_first_beat[next_slot]) begin
      first_dmrs_cycle[next_slot] = cycle;
      slot_cfg_epoch[next_slot] = cfg_epoch;
      if (block_empty) begin
        ready_bound = 8 + (committed.first_crb + 3) / 4;
        ready_low = 0;
        block_empty = 0;
      end
      next_slot++;
    end
    k = next_slot - 1;
    if (k >= 0 && in_ptr == slot_first_beat[k] + symbol_beats(k) - 1)
      last_dmrs_cycle[k] = cycle;
    if (k >= 0 && in_ptr == ingress.size() - symbol_beats(k))
      last_symbol_start = cycle;
    last_in_cycle = cycle;
    in_ptr++;
  endfunction

  function automatic void take_egress();
    logic [161:0] beat;
    int k;
    beat = {out_slot, out_sym, out_noise_var, out_data};
    last_progress = cycle;
    if (out_ptr >= egress.size()) begin
      fail($sformatf("egress beat beyond the expected %0d beats: %s", egress.size(), show_beat(beat)));
      return;
    end
    if (beat !== egress[out_ptr])
      fail($sformatf("%s\n  expected %s\n  got      %s", place_of(out_ptr), show_beat(egress[out_ptr]), show_beat(beat)));
    if (out_ptr == 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
    out_cycle[out_ptr] = cycle;
    for (k = 0; k < slots.size(); k++)
      if (out_ptr == slot_first_out[k] + symbol_beats(k) - 12)
        last_prb_out_cycle[k] = cycle;
    out_ptr++;
    if (stall_next < stall_at.size() && out_ptr == stall_at[stall_next]) begin
      stall_left = stall_length[stall_next];
      stall_start_beat = in_ptr;
      stall_next++;
    end
    if (out_ptr == hold_at)
      out_hold = 1;
  endfunction

  function automatic void core_sample();
    logic [161:0] beat;
    beat = {out_slot, out_sym, out_noise_var, out_data};
    in_taken = 0;
    if (!monitors_on)
      return;
    if (!core_rst_n) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low while core_rst_n is asserted");
      if (out_valid !== 1'b0)
        fail("out_valid is not low while core_rst_n is asserted");
      hold_pending = 0;
      return;
    end
    if (in_ready_low_expected && in_ready)
      fail("in_ready rose before the core could hold the committed settings");

    // the sequence advance after a slot marker, with every partition buffer empty
    if (ready_bound >= 0) begin
      if (in_ready) begin
        $display("in_ready low for %0d cycles after the first slot marker at FIRST_CRB %0d, at most %0d allowed", ready_low,
                 committed.first_crb, ready_bound);
        ready_bound = -1;
      end else if (ready_low == ready_bound) begin
        fail($sformatf("in_ready still low %0d cycles after the first slot marker at FIRST_CRB %0d", ready_low + 1, committed.first_crb));
        ready_bound = -1;
      end else begin
        ready_low++;
      end
    end
    if (hold_pending)
      if (!out_valid || beat !== held_beat)
        fail($sformatf("egress changed while stalled: held %s, now valid %b %s", show_beat(held_beat), out_valid, show_beat(beat)));
    hold_pending = out_valid && !out_ready;
    held_beat = beat;
    if (in_valid && in_ready) begin
      in_taken = 1;
      take_ingress();
    end
    if (out_valid && out_ready)
      take_egress();
  endfunction

  function automatic void core_drive();
    bit pending;
    bit offer;
    pending = in_valid && !in_taken;

    // ingress, with in_valid held low for a while before some beats
    if (!pending && pause_next < pause_at.size() && in_ptr == pause_at[pause_next]) begin
      pause_left = pause_length[pause_next];
      pause_next++;
    end
    if (pause_left > 0)
      pause_left--;
    if (in_gap_left > 0)
      in_gap_left--;
    else if (!pending && in_gap_per_mille > 0 && ($urandom % 1000) < in_gap_per_mille)
      in_gap_left = 1 + $urandom % in_gap_max;
    if (junk_left > 0)
      offer = (pending && offered_junk) || (in_gap_left == 0 && roll(in_offer_pct));
    else if (in_ptr < in_end && (in_limit < 0 || in_ptr < in_limit) && pause_left == 0)
      offer = pending || (in_gap_left == 0 && roll(in_offer_pct));
    else
      offer = 0;
    if (offer && pending && offered_junk && junk_left > 0) begin
      in_valid = 1;
    end else if (offer && junk_left > 0) begin
      in_valid = 1;
      in_slot = 0;
      in_sym = 1'($urandom);
      in_data = {8{$urandom}};
      offered_junk = 1;
    end else if (offer) begin
      in_valid = 1;
      {in_slot, in_sym, in_data} = ingress[in_ptr][257:0];
      offered_junk = 0;
    end else begin
      in_valid = 0;
      in_slot = 1'($urandom);
      in_sym = 1'($urandom);
      in_data = {8{$urandom}};
    end

    // egress
    if (out_hold) begin
      out_ready = 0;
    end else if (stall_left > 0) begin
      out_ready = 0;
      stall_left--;
      if (stall_left == 0)
        $display("out_ready held low for %0d cycles from egress beat %0d; ingress advanced %0d beats meanwhile", stall_length[stall_next - 1],
                 out_ptr, in_ptr - stall_start_beat);
    end else if (out_gap_left > 0) begin
      out_ready = 0;
      out_gap_left--;
    end else begin
      out_ready = roll(out_ready_pct);
      if (out_gap_per_mille > 0 && ($urandom % 1000) < out_gap_per_mille)
        out_gap_left = 1 + $urandom % out_gap_max;
    end
  endfunction

  task automatic core_side();
    forever begin
      @(posedge core_clk);
      core_sample();
      -> sampled;
      #(core_period * 0.3);
      core_drive();
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  always @(posedge cfg_clk)
    last_cfg_edge = $realtime;

  // outputs come from registers, so they move only at clock edges or at reset assertion
  always @(in_ready)
    if (monitors_on && $realtime != last_core_edge && !(in_ready === 1'b0 && !core_rst_n))
      fail("in_ready changed between core_clk edges");

  always @(out_valid)
    if (monitors_on && $realtime != last_core_edge && !(out_valid === 1'b0 && !core_rst_n))
      fail("out_valid changed between core_clk edges");

  always @(out_sym or out_slot or out_data or out_noise_var)
    if (monitors_on && core_rst_n && $realtime != last_core_edge)
      fail("egress data changed between core_clk edges");

  always @(cfg_ack)
    if (monitors_on && $realtime != last_cfg_edge && !(cfg_ack === 1'b0 && !cfg_rst_n))
      fail("cfg_ack changed between cfg_clk edges");

  always @(cfg_rdata)
    if (monitors_on && $realtime != last_cfg_edge && !(cfg_rdata === 32'd0 && !cfg_rst_n))
      fail("cfg_rdata changed between cfg_clk edges");

  // The flow gives paths from scan_en and test_mode eight core_clk cycles, which holds only
  // while both stay low in every functional run.
  always @(scan_en or test_mode or posedge core_clk)
    if ($realtime > 0)
      assert (scan_en === 1'b0 && test_mode === 1'b0)
      else fail($sformatf("scan_en %b or test_mode %b is not low in a functional run", scan_en, test_mode));

  task automatic cfg_side();
    forever begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
      if (monitors_on) begin
        if (!cfg_rst_n && cfg_ack)
          fail("cfg_ack is high while cfg_rst_n is asserted");
        if (!cfg_ack && cfg_rdata !== 32'd0)
          fail($sformatf("cfg_rdata reads %08h while cfg_ack is low", cfg_rdata));
      end
    end
  endtask

  task automatic watchdog();
    forever begin
      repeat (1024) @(posedge core_clk);
      if (cycle - last_progress > IDLE_LIMIT || cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: no progress since core cycle %0d; ingress beat %0d of %0d, egress beat %0d of %0d, in_ready %b, out_valid %b",
                       last_progress, in_ptr, ingress.size(), out_ptr, egress.size(), in_ready, out_valid));
        finish_run();
      end
      if (errors > ERROR_LIMIT)
        finish_run();
    end
  endtask

  // register port

  task automatic cfg_lock();
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1;
  endtask

  // wait for cfg_ack to reach a level, which must happen exactly at the third edge
  task automatic cfg_await_ack(logic level, string what);
    int n;
    for (n = 1; n <= 12; n++) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
      if (cfg_ack === level)
        break;
    end
    if (n != 3)
      fail($sformatf("%s: cfg_ack went %b after %0d cfg_clk edges instead of 3", what, level, n));
  endtask

  // the request rises a quarter cycle after an edge, or at the given time
  task automatic cfg_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] value, input realtime start = -1.0);
    string what;
    logic [31:0] first;
    what = $sformatf("%s of %04h", write ? "write" : "read", address);
    cfg_lock();
    if (start < 0.0) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
    end else if (start > $realtime) begin
      #(start - $realtime);
    end
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_await_ack(1, what);
    value = cfg_rdata;
    first = cfg_rdata;

    // hold the request a little while and check that the reply holds
    repeat ($urandom % 3) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
      if (cfg_ack !== 1'b1 || (!write && cfg_rdata !== first))
        fail($sformatf("%s: cfg_ack or cfg_rdata did not hold while cfg_req stayed high", what));
    end

    cfg_req = 0;
    cfg_await_ack(0, what);
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    if (write) begin
      cfg_writes++;
      cfg_writes_since_reset++;
      if (address[15:2] == ADDR_COMMIT[15:2] && data[0]) begin
        cfg_commits++;
        cfg_commits_since_reset++;
      end
    end
    last_progress = cycle;
    cfg_busy = 0;
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] value, input realtime start = -1.0);
    cfg_access(0, address, 32'd0, value, start);
  endtask

  task automatic cfg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %04h gave %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic expect_weight_registers(logic [31:0] latency, logic [31:0] span);
    cfg_expect(ADDR_WEIGHT_LATENCY, latency);
    cfg_expect(ADDR_WEIGHT_SPAN, span);
  endtask

  task automatic expect_settings(slot_t s);
    cfg_expect(ADDR_N_PRB, s.nprb);
    cfg_expect(ADDR_LAYERS, s.layers);
    cfg_expect(ADDR_N_ID, s.nid);
    cfg_expect(ADDR_DMRS, (s.dmrs_l << 8) | s.scid);
    cfg_expect(ADDR_BETA, s.beta);
    cfg_expect(ADDR_SLOT_START, s.slot_start);
    cfg_expect(ADDR_FIRST_CRB, s.first_crb);
  endtask

  function automatic slot_t reset_settings();
    slot_t s;
    s.nprb = RESET_N_PRB;
    s.layers = RESET_LAYERS;
    s.nid = 0;
    s.scid = 0;
    s.dmrs_l = 0;
    s.beta = RESET_BETA;
    s.slot_start = 0;
    s.load = 0;
    s.data_symbols = 0;
    s.first_crb = 0;
    return s;
  endfunction

  task automatic expect_reset_values();
    cfg_expect(ADDR_ID, ID_VALUE);
    expect_settings(reset_settings());
    cfg_expect(ADDR_COMMIT, 0);
    cfg_expect(ADDR_WEIGHT_LATENCY, 0);
    cfg_expect(ADDR_WEIGHT_SPAN, 0);
  endtask

  task automatic write_settings(slot_t s);
    written = s;
    cfg_write(ADDR_N_PRB, s.nprb);
    cfg_write(ADDR_LAYERS, s.layers);
    cfg_write(ADDR_N_ID, s.nid);
    cfg_write(ADDR_DMRS, (s.dmrs_l << 8) | s.scid);
    cfg_write(ADDR_BETA, s.beta);
    cfg_write(ADDR_SLOT_START, s.slot_start);
    cfg_write(ADDR_FIRST_CRB, s.first_crb);
  endtask

  // no slot can start before the next read, so bit 0 must show the commit
  task automatic commit(bit load);
    logic [31:0] value;
    cfg_write(ADDR_COMMIT, {30'd0, load, 1'b1});
    cfg_read(ADDR_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS reads %08h right after a commit write", value));
  endtask

  // a commit reaches the core within 16 cfg_clk cycles of its acknowledge
  task automatic await_commit();
    repeat (COMMIT_ARRIVAL) @(posedge cfg_clk);
  endtask

  task automatic commit_slot(int k, bit force_load);
    write_settings(slots[k]);
    commit(slots[k].load != 0 || force_load);
    committed = slots[k];
  endtask

  function automatic bit same_settings(slot_t a, slot_t b);
    return a.nprb == b.nprb && a.layers == b.layers && a.nid == b.nid && a.scid == b.scid && a.dmrs_l == b.dmrs_l && a.beta == b.beta &&
           a.slot_start == b.slot_start && a.first_crb == b.first_crb;
  endfunction

  // STATUS after the first beat of slot k, when a commit applies there
  task automatic await_status(int k);
    logic [31:0] value;
    int start;
    start = cycle;
    do begin
      cfg_read(ADDR_STATUS, value);
      if (value[0] && cycle - start > STATUS_WAIT * 8) begin
        fail($sformatf("STATUS bit 0 still set %0d cfg_clk cycles after slot %0d started", STATUS_WAIT, k));
        break;
      end
    end while (value[0]);
    cfg_read(ADDR_STATUS, value);
    if (value !== {15'd0, 1'b1, 3'd0, 5'(slot_ns[k]), 8'd0})
      fail($sformatf("STATUS reads %08h after slot %0d started, expected slot number %0d with bit 16 set", value, k, slot_ns[k]));
  endtask

  // bounds that the cycles seen at the pins put on the figures of slot k; empty when they hold
  function automatic string weight_figures_error(int k, logic [31:0] latency, logic [31:0] span);
    int reference;
    int count;
    int out_bound;
    reference = first_dmrs_cycle[k] + symbol_beats(k) - 1;
    count = (slots[k].nprb + 3) / 4;
    out_bound = out_ptr > slot_first_out[k] + symbol_beats(k) - 12 ? last_prb_out_cycle[k] : cycle;
    if (latency[31:20] != 0 || span[31:28] != 0)
      return $sformatf("unlisted bits set in WEIGHT_LATENCY %08h or WEIGHT_SPAN %08h", latency, span);
    if (int'(latency[19:0]) <= last_dmrs_cycle[k] - reference)
      return $sformatf("WEIGHT_LATENCY %0d of slot %0d is not after its last DMRS beat, accepted %0d cycles after the reference", latency[19:0],
                       k, last_dmrs_cycle[k] - reference);
    if (int'(latency[19:0]) >= out_bound - reference)
      return $sformatf("WEIGHT_LATENCY %0d of slot %0d is not before the first egress beat of its last PRB, %0d cycles after the reference",
                       latency[19:0], k, out_bound - reference);
    if (int'(span[27:20]) != count)
      return $sformatf("WEIGHT_SPAN of slot %0d counts %0d PRBs of partition 0, expected %0d", k, span[27:20], count);
    if (count == 1 && span[19:0] != 0)
      return $sformatf("WEIGHT_SPAN of slot %0d is %0d cycles for a single PRB", k, span[19:0]);
    if (count > 1 && (span[19:0] == 0 || int'(span[19:0]) >= out_bound - first_dmrs_cycle[k]))
      return $sformatf("WEIGHT_SPAN of %0d cycles is outside slot %0d", span[19:0], k);
    return "";
  endfunction

  function automatic void check_weight_figures(int k, logic [31:0] latency, logic [31:0] span);
    string error;
    error = weight_figures_error(k, latency, span);
    if (error != "")
      fail(error);
  endfunction

  task automatic read_weight_registers(output logic [31:0] latency, output logic [31:0] span);
    cfg_read(ADDR_WEIGHT_LATENCY, latency);
    cfg_read(ADDR_WEIGHT_SPAN, span);
  endtask

  task automatic check_weight_registers();
    logic [31:0] latency;
    logic [31:0] span;
    read_weight_registers(latency, span);
    check_weight_figures(slots.size() - 1, latency, span);
  endtask

  // Once the last PRB of slot k has left, the figures are those of slot k while no later slot can have
  // all its weights, and otherwise those of slot k or of a later slot whose DMRS symbol has arrived.
  // A cfg_rst_n after slot k started drops its figures, so they then read 0 or those of a later slot
  // that started after that reset.
  task automatic check_slot_weights(int k);
    logic [31:0] latency;
    logic [31:0] span;
    int epoch;
    int cfg_epoch_then;
    bit later;
    epoch = core_epoch;
    while (!(out_ptr > slot_first_out[k] + symbol_beats(k) - 12 || core_epoch != epoch))
      @(sampled);
    repeat (15) @(posedge cfg_clk);
    cfg_epoch_then = cfg_epoch;
    read_weight_registers(latency, span);
    if (core_epoch != epoch || cfg_epoch != cfg_epoch_then)
      return;
    $display("after the last PRB of slot %0d: WEIGHT_LATENCY %0d, WEIGHT_SPAN %0d cycles over %0d PRBs", k, latency[19:0], span[19:0],
             span[27:20]);
    if (slot_cfg_epoch[k] != cfg_epoch) begin
      later = latency == 0 && span == 0;
      for (int j = k + 1; j < next_slot && in_ptr >= slot_first_beat[j] + symbol_beats(j); j++)
        if (slot_cfg_epoch[j] == cfg_epoch && weight_figures_error(j, latency, span) == "")
          later = 1;
      if (!later)
        fail($sformatf("WEIGHT_LATENCY %08h and WEIGHT_SPAN %08h after the last PRB of slot %0d, which started before cfg_rst_n, are neither 0 nor those of a slot that started after it",
                       latency, span, k));
      return;
    end
    if (in_ptr < slot_first_beat[k + 1] + symbol_beats(k + 1)) begin
      check_weight_figures(k, latency, span);
      return;
    end
    later = 0;
    for (int j = k; j < next_slot && in_ptr >= slot_first_beat[j] + symbol_beats(j); j++)
      if (weight_figures_error(j, latency, span) == "")
        later = 1;
    if (!later)
      fail($sformatf("WEIGHT_LATENCY %08h and WEIGHT_SPAN %08h after the last PRB of slot %0d fit neither slot %0d nor a later one: %s", latency,
                     span, k, k, weight_figures_error(k, latency, span)));
  endtask

  // ingress

  task automatic send_beats(int first, int last);
    int epoch;
    epoch = core_epoch;
    if (in_ptr < first || in_ptr > last)
      $fatal(1, "ingress at beat %0d, asked to send beats %0d to %0d", in_ptr, first, last - 1);
    in_end = last;
    while (!(in_ptr >= last || core_epoch != epoch))
      @(sampled);
  endtask

  task automatic prepare_slot(int k);
    logic [31:0] value;

    // a settings change in flight, with the previous slot's tail held in the block
    if (test == "tail") begin
      while (!(in_ptr >= slot_first_beat[k] && out_hold))
        @(sampled);
      $display("slot %0d settings committed with the egress held at beat %0d of %0d", k, out_ptr, slot_first_out[k]);
      commit_slot(k, 0);
      await_commit();
      fork
        begin
          while (!(next_slot > k))
            @(sampled);
          repeat (2000) @(posedge core_clk);
          out_hold = 0;
        end
      join_none
      return;
    end

    // Each register port reset falls in the DMRS symbol of the previous slot, whose last PRB is held back
    // until the reset, so its weights are still measured. The second reset is held until those weights are
    // complete, so that the core's report of them waits through it.
    if (test == "cfg_reset") begin
      if (in_ptr >= slot_first_beat[k - 1] + symbol_beats(k - 1))
        fail($sformatf("slot %0d has its DMRS symbol before cfg_rst_n, so its weights may be complete", k - 1));
      fork
        begin
          wait (!cfg_rst_n);
          in_limit = k + 1 < slots.size() ? slot_first_beat[k] + symbol_beats(k) - 12 : -1;
        end
      join_none
      if (k == 1)
        cfg_reset_pulse();
      else
        cfg_reset_pulse(slot_first_out[k - 1] + symbol_beats(k - 1) - 12);
      expect_reset_values();
      cfg_read(ADDR_STATUS, value);
      if (!value[0])
        fail($sformatf("STATUS reads %08h after cfg_rst_n, bit 0 should stay set until the next slot", value));
      write_settings(slots[k]);
      commit(slots[k].load != 0);
      if (k == 1)
        commit(slots[k].load != 0);
      committed = slots[k];
      await_commit();
      return;
    end

    // a commit that brings nothing new, before the second core reset
    if (test == "core_reset" && restarts == 1 && k == 1) begin
      commit(0);
      await_commit();
      return;
    end

    if (slots[k].load != 0 || !same_settings(slots[k], committed)) begin
      commit_slot(k, 0);
      await_commit();
    end
  endtask

  function automatic bit commit_applies(int k);
    return k == 0 || test == "tail" || test == "cfg_reset" || (test == "core_reset" && restarts == 1 && k == 1) ||
           slots[k].load != 0 || !same_settings(slots[k], slots[k - 1]);
  endfunction

  task automatic run_slots();
    int epoch;
    epoch = core_epoch;
    for (int k = 0; k < slots.size(); k++) begin
      send_beats(slot_first_beat[k], slot_first_beat[k] + 1);
      if (core_epoch != epoch)
        return;
      if (k + 1 < slots.size())
        fork
          automatic int slot = k;
          check_slot_weights(slot);
        join_none
      fork
        send_beats(slot_first_beat[k] + 1, slot_first_beat[k] + slot_beats(k));
        begin
          if (commit_applies(k))
            await_status(k);
          if (k + 1 < slots.size() && core_epoch == epoch)
            prepare_slot(k + 1);
        end
      join
      if (core_epoch != epoch)
        return;
    end
  endtask

  task automatic await_egress();
    while (!(out_ptr >= egress.size()))
      @(sampled);
    stall_left = 0;
    out_gap_left = 0;
    out_ready_pct = 100;
    out_gap_per_mille = 0;
    repeat (300) @(posedge core_clk);
    if (in_ptr != ingress.size())
      fail($sformatf("%0d of %0d ingress beats taken", in_ptr, ingress.size()));
  endtask

  function automatic void restart_case(int junk);
    in_ptr = 0;
    in_end = junk > 0 ? 0 : 1;
    junk_left = junk;
    next_slot = 0;
    out_ptr = 0;
    stall_next = 0;
    stall_left = 0;
  endfunction

  // resets

  // assert core_rst_n between edges, preferably while the named handshake output is high
  task automatic core_reset_pulse(int junk, bit on_egress);
    for (int n = 0; n < 4000; n++) begin
      @(posedge core_clk);
      #(core_period * (0.1 + 0.8 * fraction()));
      if (on_egress ? out_valid && out_ready : in_ready)
        break;
    end
    $display("core_rst_n asserted at %0.3f ns after %0d register writes and %0d commits, ingress beat %0d, egress beat %0d",
             $realtime, cfg_writes, cfg_commits, in_ptr, out_ptr);
    core_rst_n = 0;
    core_epoch++;
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready or out_valid did not fall when core_rst_n was asserted");

    // beats not yet transferred are lost
    restart_case(junk);
    block_empty = 1;
    ready_bound = -1;
    repeat (4 + $urandom % 4) @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * fraction()));
    in_ready_low_expected = 1;
    core_rst_n = 1;

    // a register access in the first cfg_clk cycle after the core leaves reset
    repeat (2) @(posedge core_clk);
    fork
      cfg_expect(ADDR_N_PRB, written.nprb);
    join_none
    await_core_ready();
  endtask

  // the copy of the settings needs a crossing each way before in_ready may rise
  task automatic await_core_ready();
    repeat (2) @(posedge cfg_clk);
    @(posedge core_clk);
    in_ready_low_expected = 0;
    for (int n = 0; n < READY_WAIT * 8 && !in_ready; n++)
      @(posedge core_clk);
    if (!in_ready)
      fail($sformatf("in_ready still low %0d cfg_clk cycles after core_rst_n was released", READY_WAIT));
  endtask

  // cfg_rst_n while a read is being acknowledged, with the request held through the reset, and held
  // until egress beat hold_beat has transferred when one is given
  task automatic cfg_reset_pulse(int hold_beat = -1);
    int n;
    cfg_lock();
    @(posedge cfg_clk);
    #(cfg_period * 0.25);
    cfg_req = 1;
    cfg_we = 0;
    cfg_addr = ADDR_N_PRB;
    cfg_await_ack(1, "read before cfg_rst_n");
    #(cfg_period * 0.5 * fraction());
    $display("cfg_rst_n asserted at %0.3f ns after %0d register writes and %0d commits since the last one, ingress beat %0d, egress beat %0d",
             $realtime, cfg_writes_since_reset, cfg_commits_since_reset, in_ptr, out_ptr);
    cfg_rst_n = 0;
    cfg_epoch++;
    #0.001;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall when cfg_rst_n was asserted");
    cfg_writes_since_reset = 0;
    cfg_commits_since_reset = 0;
    written = reset_settings();
    repeat (5) @(posedge cfg_clk);
    while (out_ptr <= hold_beat)
      @(posedge cfg_clk);
    #(cfg_period * (0.1 + 0.8 * fraction()));
    cfg_rst_n = 1;
    cfg_release = $realtime;

    // logic leaves reset on the second edge, then the held request is served anew
    for (n = 1; n <= 12; n++) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
      if (cfg_ack === 1'b1)
        break;
    end
    if (n < 3 || n > 5)
      fail($sformatf("a request held through cfg_rst_n was acknowledged %0d cfg_clk edges after release", n));
    if (cfg_rdata !== RESET_N_PRB)
      fail($sformatf("N_PRB read after cfg_rst_n gave %08h", cfg_rdata));
    cfg_req = 0;
    cfg_await_ack(0, "read after cfg_rst_n");
    cfg_busy = 0;
  endtask

  // cfg_rst_n from fall to release, with the register port locked by the caller
  task automatic cfg_reset_at(realtime fall, realtime rise);
    #(fall - $realtime);
    $display("cfg_rst_n asserted at %0.3f ns for %0.2f ns after %0d register writes and %0d commits since the last one, ingress beat %0d, egress beat %0d",
             $realtime, rise - fall, cfg_writes_since_reset, cfg_commits_since_reset, in_ptr, out_ptr);
    cfg_rst_n = 0;
    cfg_epoch++;
    #0.001;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall when cfg_rst_n was asserted");
    cfg_writes_since_reset = 0;
    cfg_commits_since_reset = 0;
    written = reset_settings();
    #(rise - $realtime);
    cfg_rst_n = 1;
    cfg_release = $realtime;

    // logic leaves reset on the second edge
    repeat (2) @(posedge cfg_clk);
  endtask

  // core_rst_n for exactly 4 cycles from a given time, after which the hub offers nothing
  task automatic core_reset_at(realtime fall);
    #(fall - $realtime);
    $display("core_rst_n asserted for 4 cycles at %0.3f ns, ingress beat %0d, egress beat %0d", $realtime, in_ptr, out_ptr);
    core_rst_n = 0;
    core_epoch++;
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready or out_valid did not fall when core_rst_n was asserted");
    restart_case(0);
    in_end = 0;
    block_empty = 1;
    ready_bound = -1;
    #(core_period * 4 - 0.001);
    in_ready_low_expected = 1;
    core_rst_n = 1;
    await_core_ready();
  endtask

  task automatic power_on_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    #(cfg_period * (0.1 + 0.8 * fraction()));
    cfg_rst_n = 1;
    #(core_period * (0.1 + 0.8 * fraction()));
    in_ready_low_expected = 1;
    core_rst_n = 1;
    monitors_on = 1;
    written = reset_settings();
    committed = written;
    block_empty = 1;
    repeat (2) @(posedge core_clk);
    await_core_ready();
  endtask

  // status around slot starts and resets

  function automatic logic [31:0] status_applied(int k, bit busy);
    return {15'd0, 1'b1, 3'd0, 5'(slot_ns[k]), 7'd0, busy};
  endfunction

  // One STATUS read in each slot, its request raised a quarter cycle after the slot's first beat is offered and
  // one cfg_clk cycle later in each following slot. Each read is sampled at a different edge, so four of them span
  // the cycle in which the core's report arrives, with a cycle to spare before it and two after it.
  task automatic check_status_arrival(int count);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    realtime offer;
    realtime delay;
    for (int k = 0; k < count; k++) begin
      if (k == 0)
        write_settings(slots[0]);
      commit(k == 0);
      committed = slots[k];
      repeat (20) @(posedge cfg_clk);
      old_value = k == 0 ? 32'h00000001 : status_applied(k - 1, 1);
      new_value = status_applied(k, 0);
      cfg_expect(ADDR_STATUS, old_value);

      // the block is idle, so the first beat is taken at the edge after it is offered
      delay = cfg_period * (0.25 + k);
      @(sampled);
      offer = $realtime + core_period * 0.3;
      fork
        send_beats(slot_first_beat[k], slot_first_beat[k] + slot_beats(k));
        begin
          cfg_read(ADDR_STATUS, value, offer + delay);
          $display("STATUS read %0.1f ns after the first beat of slot %0d was offered: %08h", delay, k, value);
          for (int n = 0; n < 8 && value !== new_value; n++) begin
            if (value !== old_value)
              fail($sformatf("STATUS reads %08h at the start of slot %0d, neither the old value %08h nor the new %08h", value, k, old_value,
                             new_value));
            cfg_read(ADDR_STATUS, value);
          end
          if (value !== new_value)
            fail($sformatf("STATUS still reads %08h after the start of slot %0d, expected %08h", value, k, new_value));
          cfg_expect(ADDR_STATUS, new_value);
        end
      join
      while (!(out_ptr >= slot_first_out[k] + slot_out_beats(k)))
        @(sampled);
    end
  endtask

  // STATUS read back to back after cfg_rst_n while no slot starts, with the first read of each kind of error shown
  task automatic expect_status_reset(int cycles);
    logic [31:0] value;
    realtime stop;
    int slot;
    bit cleared;
    bit reported;
    stop = $realtime + cycles * cfg_period;
    slot = next_slot;
    cleared = 0;
    reported = 0;
    while ($realtime < stop) begin
      cfg_read(ADDR_STATUS, value);
      if (next_slot != slot)
        break;
      if (!value[0] && !cleared)
        fail($sformatf("STATUS reads %08h %0.0f cfg_clk cycles after cfg_rst_n was released, bit 0 clear with no slot started since", value,
                       ($realtime - cfg_release) / cfg_period));
      if (value[31:1] != 0 && !reported)
        fail($sformatf("STATUS reads %08h %0.0f cfg_clk cycles after cfg_rst_n was released, with no slot started since, expected 00000001",
                       value, ($realtime - cfg_release) / cfg_period));
      cleared |= !value[0];
      reported |= value[31:1] != 0;
    end
  endtask

  // Eight commits after cfg_rst_n, then slot k, with cfg_rst_n released a little before its last weight is
  // written, which the latency of an earlier slot of the same size gives. The port counts its copies modulo 8,
  // so the last copy before the reset carries the count of the first copy after it.
  task automatic check_status_late_cfg_reset(int k, int latency, realtime lead);
    realtime rise;
    write_settings(slots[k]);
    repeat (8)
      cfg_write(ADDR_COMMIT, 32'd1);
    committed = slots[k];
    repeat (20) @(posedge cfg_clk);
    fork
      send_beats(slot_first_beat[k], slot_first_beat[k] + slot_beats(k));
      begin
        while (!(next_slot > k))
          @(sampled);
        rise = $realtime + core_period * (symbol_beats(k) - 1 + latency) - lead;
        cfg_lock();
        cfg_reset_at(rise - 5 * cfg_period, rise);
        cfg_busy = 0;
        expect_status_reset(80);
      end
    join
    while (!(out_ptr >= slot_first_out[k] + slot_out_beats(k)))
      @(sampled);
  endtask

  // A 4-cycle core_rst_n two or three cfg_clk edges after a slot start, while the register port may be taking
  // the status that the start sent. The fall moves from 13 to 28 ns after the first beat is taken in steps of
  // 5 ns, which covers the cfg_clk cycle in which the status is taken at any phase of the clocks.
  task automatic core_reset_after_slot_start();
    for (int n = 0; n < 4; n++) begin
      repeat (30) @(posedge cfg_clk);

      // no slot since the reset, and the last commit has applied
      cfg_expect(ADDR_STATUS, 32'h00000000);
      in_end = 1;
      while (!(next_slot > 0))
        @(sampled);
      core_reset_at($realtime + core_period * (10.4 + 4 * n));
    end
  endtask

  // cfg_rst_n just after a commit write, while its copy may be crossing to the core, at quarter cfg_clk steps
  // over the two cycles after the acknowledge, clear of the edges and of the bench's sampling point
  task automatic cfg_reset_after_commit();
    realtime acknowledged;
    for (int n = 0; n < 8; n++) begin
      repeat (15) @(posedge cfg_clk);
      cfg_lock();
      @(posedge cfg_clk);
      #(cfg_period * 0.25);
      cfg_req = 1;
      cfg_we = 1;
      cfg_addr = ADDR_COMMIT;
      cfg_wdata = 32'd1;
      cfg_await_ack(1, "commit before cfg_rst_n");
      acknowledged = last_cfg_edge;
      cfg_req = 0;
      cfg_writes++;
      cfg_writes_since_reset++;
      cfg_commits++;
      cfg_commits_since_reset++;
      cfg_reset_at(acknowledged + cfg_period * (0.37 + 0.25 * n), acknowledged + cfg_period * (5.37 + 0.25 * n));
      cfg_busy = 0;
    end
    expect_reset_values();
    cfg_expect(ADDR_STATUS, 32'h00000001);
  endtask

  // tests

  task automatic run_case();
    commit_slot(0, 0);
    await_commit();
    run_slots();
    await_egress();
    check_weight_registers();
  endtask

  // with nothing committed since both resets, the core works with the reset values
  task automatic run_workload();
    real per_subcarrier;
    logic [31:0] latency;
    logic [31:0] span;
    int per_prb;
    load_case("workload");
    if (!same_settings(slots[0], reset_settings()))
      $fatal(1, "case workload does not hold the reset values");
    committed = slots[0];
    run_slots();
    await_egress();
    check_weight_registers();
    per_subcarrier = real'(last_out_cycle - first_out_cycle) / real'(egress.size() - 1);
    $display("last data symbol taken at %0.2f cycles per subcarrier", real'(last_in_cycle - last_symbol_start) / real'(symbol_beats(0) - 1));
    cfg_read(ADDR_WEIGHT_LATENCY, latency);
    cfg_read(ADDR_WEIGHT_SPAN, span);
    per_prb = span[27:20] > 1 ? (int'(span[19:0]) + (int'(span[27:20]) - 1) / 2) / (int'(span[27:20]) - 1) : 0;
    $display("FIGURE cycles_per_subcarrier %0.2f", per_subcarrier);
    $display("FIGURE weight_latency_cycles %0d", latency[19:0]);
    $display("FIGURE weight_cycles_per_prb %0d", per_prb);
    if (per_subcarrier > CYCLES_PER_SUBCARRIER_MAX)
      fail($sformatf("%0.2f cycles per subcarrier, above %0.1f", per_subcarrier, CYCLES_PER_SUBCARRIER_MAX));
    if (int'(latency[19:0]) > WEIGHT_LATENCY_MAX)
      fail($sformatf("weight latency of %0d cycles, above %0d", latency[19:0], WEIGHT_LATENCY_MAX));

    // the DMRS symbol is offered without a gap, so partition 0's engine runs its 4-layer schedule back to back
    $display("partition 0 completed %0d PRBs in %0d cycles", span[27:20], span[19:0]);
    if (int'(span[19:0]) > (int'(span[27:20]) - 1) * ENGINE_CYCLES_PER_PRB)
      fail($sformatf("WEIGHT_SPAN of %0d cycles over %0d PRBs, more than %0d cycles a PRB", span[19:0], span[27:20], ENGINE_CYCLES_PER_PRB));
  endtask

  // out_ready low across symbol boundaries, long enough to fill the reorder buffer once
  task automatic run_rob_stall();
    int symbol;
    load_case("workload");
    symbol = symbol_beats(0);
    stall_at = '{12 * 252 - 3, symbol - 2, symbol + 1500};
    stall_length = '{2000, 10000, 2000};
    run_case();
  endtask

  task automatic run_rob_stall_small();
    load_case("small4");
    for (int t = 1; t < egress.size(); t++)
      if (t % 20 == 0 || (t + 2) % symbol_beats(0) == 0) begin
        stall_at.push_back(t);
        stall_length.push_back(300 + $urandom % 700);
      end
    run_case();
  endtask

  task automatic run_tail();
    load_case("tail");
    hold_at = slot_first_out[1] - 12 * 30;
    run_case();
  endtask

  task automatic run_gaps();
    in_offer_pct = 50 + $urandom % 40;
    in_gap_per_mille = 5;
    in_gap_max = 300;
    out_ready_pct = 40 + $urandom % 50;
    out_gap_per_mille = 3;
    out_gap_max = 1500;
    load_case("gaps");
    run_case();
  endtask

  task automatic run_layers();
    slot_t first;
    in_offer_pct = 90;
    out_ready_pct = 85;
    load_case("layers");

    // a second commit replaces the first, and a later write waits for the next commit
    first = slots[0];
    first.nprb = 50;
    first.layers = 2;
    first.slot_start = (slots[0].slot_start + 5) % 20;
    write_settings(first);
    commit(1);
    commit_slot(0, 0);
    cfg_write(ADDR_N_PRB, 5);
    await_commit();
    run_slots();
    await_egress();
    check_weight_registers();
  endtask

  task automatic run_core_reset();
    logic [31:0] latency;
    logic [31:0] span;
    slot_t stray;
    load_case("resets");
    commit_slot(0, 0);
    await_commit();

    // core reset in the DMRS symbol of the second slot, after settings written but not committed;
    // the hub offers the first slot's marker from the first cycle after the reset
    stray = slots[0];
    stray.nprb = 3;
    stray.layers = 1;
    stray.nid = slots[0].nid ^ 32'h5A5A;
    stray.scid = 1 - slots[0].scid;
    stray.dmrs_l = (slots[0].dmrs_l + 3) % 14;
    stray.beta = 32'h7FFF;
    stray.slot_start = (slots[0].slot_start + 7) % 20;
    stray.first_crb = 777;
    fork
      run_slots();
      begin
        while (!(next_slot > 0))
          @(sampled);
        write_settings(stray);
        while (!(in_ptr >= slot_first_beat[1] + 60))
          @(sampled);
        read_weight_registers(latency, span);
        core_reset_pulse(0, 0);
        repeat (20) @(posedge cfg_clk);
        expect_weight_registers(latency, span);
      end
    join
    expect_settings(stray);
    cfg_expect(ADDR_STATUS, 0, 32'h00000001);
    write_settings(committed);

    // restart, then a core reset in the last slot's data after an even number of writes
    restarts = 1;
    fork
      run_slots();
      begin
        while (!(out_ptr >= slot_first_out[2] + symbol_beats(2) + 10))
          @(sampled);
        read_weight_registers(latency, span);
        core_reset_pulse(20, 1);
      end
    join
    expect_settings(committed);

    // beats before the first slot marker are dropped, and no slot has started yet
    while (!(junk_left == 0))
      @(sampled);
    repeat (30) @(posedge cfg_clk);
    cfg_expect(ADDR_STATUS, 32'h00000000);
    expect_weight_registers(latency, span);
    core_reset_after_slot_start();
    expect_settings(committed);
    expect_weight_registers(latency, span);
    restarts = 2;
    run_slots();
    await_egress();
    check_weight_registers();
  endtask

  // every PRB goes to reorder bank 0; the egress reads 20 stored PRBs back to back while the partition writes the next one
  task automatic run_rob_drain();
    int burst_start;
    int burst_gaps;
    int first;
    int last;
    real per_subcarrier;
    load_case("single");
    out_hold = 1;
    in_limit = slot_first_beat[1] + 8 * symbol_beats(1);
    commit_slot(0, 0);
    await_commit();
    fork
      run_slots();
      begin
        while (!(in_ptr >= in_limit))
          @(sampled);
        repeat (2000) @(posedge core_clk);
        if (out_ptr != 0 || !out_valid)
          fail($sformatf("egress at beat %0d with out_valid %b before out_ready rose", out_ptr, out_valid));
        in_limit = -1;
        out_hold = 0;
        @(sampled);
        burst_start = cycle;
        while (!(out_ptr >= 20 * 12))
          @(sampled);
        burst_gaps = cycle - burst_start - 20 * 12;
        $display("20 stored PRBs left in %0d cycles, %0d without a beat", cycle - burst_start, burst_gaps);
      end
    join
    await_egress();
    check_weight_registers();

    // partition 0 alone must keep a quarter of the block's rate, here in the second slot
    first = slot_first_out[1] + 8 * symbol_beats(1) - 1;
    last = egress.size() - 1;
    per_subcarrier = real'(out_cycle[last] - out_cycle[first]) / real'(last - first);
    $display("data symbols 9 to 13 of slot 1 left at %0.2f cycles per subcarrier", per_subcarrier);
    if (per_subcarrier > 4 * CYCLES_PER_SUBCARRIER_MAX)
      fail($sformatf("%0.2f cycles per subcarrier from one partition, above %0.1f", per_subcarrier, 4 * CYCLES_PER_SUBCARRIER_MAX));
  endtask

  // three short slots held in the block with the egress stopped, and partitions idle for one or more slots;
  // then the DMRS of PRB 1 of slot 6 is held back, so that slot 8 starts before partition 1 has the weights of slot 6
  task automatic run_short_slots();
    load_case("short");
    out_hold = 1;

    // Slot 8's own DMRS is held back too. The stall counts in its weight latency, which then exceeds that
    // of slots 6 and 7, so the last read tells its figures from theirs.
    pause_at = '{slot_first_beat[6] + 16, slot_first_beat[8] + 6};
    pause_length = '{900, 2000};
    commit_slot(0, 0);
    await_commit();
    fork
      run_slots();
      begin
        while (!(in_ptr >= slot_first_beat[4]))
          @(sampled);
        repeat (200) @(posedge core_clk);
        if (out_ptr != 0)
          fail($sformatf("egress at beat %0d before out_ready rose", out_ptr));
        out_hold = 0;
      end
    join
    await_egress();
    check_weight_registers();
  endtask

  // one full slot at full rate, outside the sign-off runs
  task automatic run_fullslot();
    load_case("fullslot");
    run_case();
    $display("FIGURE slot_cycles %0d", last_out_cycle - first_dmrs_cycle[0]);
  endtask

  task automatic run_cfg_reset();
    cfg_reset_after_commit();
    load_case("resets");
    in_limit = slot_first_beat[0] + symbol_beats(0) - 12;
    run_case();
  endtask

  task automatic run_registers();
    slot_t poked;
    logic [31:0] latency;
    logic [31:0] span;

    // reset values, read from the first cycle after cfg_rst_n
    cfg_expect(ADDR_ID, ID_VALUE);
    expect_reset_values();
    cfg_expect(ADDR_STATUS, 0, 32'hFFFFFFFE);

    // fields and clamping
    cfg_write(ADDR_N_PRB, 0);
    cfg_expect(ADDR_N_PRB, 1);
    cfg_write(ADDR_N_PRB, 100);
    cfg_expect(ADDR_N_PRB, 100);
    cfg_write(ADDR_N_PRB, 273);
    cfg_expect(ADDR_N_PRB, 273);
    cfg_write(ADDR_N_PRB, 274);
    cfg_expect(ADDR_N_PRB, 273);
    cfg_write(ADDR_N_PRB, 1);
    cfg_expect(ADDR_N_PRB, 1);
    cfg_write(ADDR_N_PRB, 32'hFFFFFFFF);
    cfg_expect(ADDR_N_PRB, 273);
    for (int n = 0; n < 8; n++) begin
      cfg_write(ADDR_LAYERS, n);
      cfg_expect(ADDR_LAYERS, n == 0 ? 1 : n > 4 ? 4 : n);
    end
    cfg_write(ADDR_LAYERS, 32'hFFFFFFFF);
    cfg_expect(ADDR_LAYERS, 4);
    cfg_write(ADDR_N_ID, 32'hFFFFFFFF);
    cfg_expect(ADDR_N_ID, 32'h0000FFFF);
    cfg_write(ADDR_N_ID, 32'h00012345);
    cfg_expect(ADDR_N_ID, 32'h00002345);
    cfg_write(ADDR_DMRS, 32'h00000D01);
    cfg_expect(ADDR_DMRS, 32'h00000D01);
    cfg_write(ADDR_DMRS, 32'h00000E00);
    cfg_expect(ADDR_DMRS, 32'h00000D00);
    cfg_write(ADDR_DMRS, 32'h000000F0);
    cfg_expect(ADDR_DMRS, 32'h00000000);
    cfg_write(ADDR_DMRS, 32'hFFFFF5F1);
    cfg_expect(ADDR_DMRS, 32'h00000501);
    cfg_write(ADDR_DMRS, 32'hFFFFFFFF);
    cfg_expect(ADDR_DMRS, 32'h00000D01);
    cfg_write(ADDR_BETA, 32'h12345678);
    cfg_expect(ADDR_BETA, 32'h00005678);
    cfg_write(ADDR_BETA, 32'hFFFFFFFF);
    cfg_expect(ADDR_BETA, 32'h0000FFFF);
    for (int n = 17; n < 22; n++) begin
      cfg_write(ADDR_SLOT_START, n);
      cfg_expect(ADDR_SLOT_START, n > 19 ? 19 : n);
    end
    cfg_write(ADDR_SLOT_START, 32'hFFFFFFFF);
    cfg_expect(ADDR_SLOT_START, 19);
    cfg_write(ADDR_SLOT_START, 5);
    cfg_expect(ADDR_SLOT_START, 5);
    cfg_write(ADDR_FIRST_CRB, 32'hFFFFFFFF);
    cfg_expect(ADDR_FIRST_CRB, 32'h00000FFF);
    cfg_write(ADDR_FIRST_CRB, 32'hABCD09A9);
    cfg_expect(ADDR_FIRST_CRB, 2473);
    cfg_write(ADDR_FIRST_CRB, 32'h00001000);
    cfg_expect(ADDR_FIRST_CRB, 0);

    // address bits 1 and 0 are ignored
    cfg_write(ADDR_N_ID | 16'h0003, 32'h0000BEEF);
    cfg_expect(ADDR_N_ID, 32'h0000BEEF);
    cfg_expect(ADDR_N_ID | 16'h0001, 32'h0000BEEF);
    cfg_expect(ADDR_ID | 16'h0002, ID_VALUE);
    cfg_write(ADDR_N_PRB | 16'h0002, 77);
    cfg_expect(ADDR_N_PRB | 16'h0003, 77);
    cfg_write(ADDR_FIRST_CRB | 16'h0001, 32'h00000555);
    cfg_expect(ADDR_FIRST_CRB | 16'h0002, 32'h00000555);

    // read-only registers and unmapped addresses ignore writes
    cfg_write(ADDR_ID, 32'd0);
    cfg_write(ADDR_WEIGHT_LATENCY, 32'hFFFFFFFF);
    cfg_write(ADDR_WEIGHT_SPAN, 32'hFFFFFFFF);
    cfg_write(ADDR_STATUS, 32'hFFFFFFFE);
    cfg_expect(ADDR_ID, ID_VALUE);
    cfg_expect(ADDR_WEIGHT_LATENCY, 0);
    cfg_expect(ADDR_WEIGHT_SPAN, 0);
    cfg_expect(ADDR_STATUS, 0, 32'hFFFFFFFE);
    cfg_expect(ADDR_COMMIT, 0);
    foreach (UNMAPPED[n]) begin
      cfg_write(UNMAPPED[n], 32'hFFFFFFFF);
      cfg_expect(UNMAPPED[n], 0);
    end
    poked = reset_settings();
    poked.nprb = 77;
    poked.nid = 32'hBEEF;
    poked.dmrs_l = 13;
    poked.scid = 1;
    poked.beta = 32'hFFFF;
    poked.slot_start = 5;
    poked.first_crb = 32'h555;
    expect_settings(poked);

    // cfg_rst_n alone returns every register to its reset value and sends them as a commit
    cfg_reset_pulse();
    expect_reset_values();
    cfg_expect(ADDR_STATUS, 1, 32'h00000001);

    // STATUS at slot starts, then after cfg_rst_n alone
    load_case("status");
    check_status_arrival(4);
    read_weight_registers(latency, span);
    check_weight_figures(3, latency, span);
    cfg_reset_pulse();
    expect_status_reset(64);
    check_status_late_cfg_reset(4, latency[19:0], 20.0);
    check_status_late_cfg_reset(5, latency[19:0], 8.0);
    await_egress();
  endtask

  task automatic finish_run();
    $display("%0d ingress beats and %0d egress beats checked, %0d register writes, %0d core cycles", in_ptr, out_ptr, cfg_writes, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    void'($urandom(seed));
    cfg_period = 10.0;
    cfg_phase = 1.3 + 0.71 * (seed % 11);
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test, seed, core_period, cfg_period);

    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    in_valid = 0;
    in_sym = 0;
    in_slot = 0;
    in_data = 0;
    out_ready = 0;

    fork
      begin
        core_clk = 0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        cfg_clk = 0;
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
      core_side();
      cfg_side();
      watchdog();
    join_none

    power_on_reset();
    case (test)
      "workload": run_workload();
      "rob_stall": run_rob_stall();
      "rob_stall_small": run_rob_stall_small();
      "tail": run_tail();
      "gaps": run_gaps();
      "layers": run_layers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "rob_drain": run_rob_drain();
      "short_slots": run_short_slots();
      "fullslot": run_fullslot();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
