include = "signoff/ceq_top.limits.toml"
design = "designs/ceq_top.json"

# the GDS holds four copies of the 144,000-cell partition
patience = 4

# build folders of the top and of the partition whose views it was built with (-D top=... -D part=...)
[vars]
top = "build/ceq_top"
part = "build/ceq_part"

[files]
synth = "$top/results/asap7/ceq_top/base/1_2_yosys.v"
odb = "$top/results/asap7/ceq_top/base/6_final.odb"
gds = "$top/results/asap7/ceq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ceq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ceq_top/shift.sdc"]

[[macro]]
name = "ceq_part"
lef = "$part/views/ceq_part.lef"
gds = "$part/results/asap7/ceq_part/base/6_final.gds"
lib = { slow = "$part/views/ceq_part_slow.lib", typical = "$part/views/ceq_part_typical.lib", fast = "$part/views/ceq_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis, and the chains pass through the partitions' scan pins, which the synthesized top ties low and which no partition reads while scan_en is low"

# scan ports carry no functional data, and their chains end in u_part3, far from the pins, so in func
# mode the tester's side takes only 100 ps of the cycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# a chain that leaves the cfg_clk segment for core_clk flops passes a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch (DLLx1, open while cfg_clk is low) where a chain passes from cfg_clk to core_clk flops. It holds the shifted bit for half a cycle, so the core_clk segment takes it whatever the skew between the clocks."

# register port bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
  "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the interface document (Mousebird-CEQ interface, Register port) ignores address bits 1 and 0, and no writable field lies above bit 15"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register of the map (Mousebird-CEQ interface, Register port) has a field at bits 28, 29 or 31 but ID, whose value 0x43455102 has them at 0, and fields not listed read 0"

# crossings between core_clk and cfg_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_xfer.copy_ack", "u_xfer.copy_req", "u_xfer.status_ack", "u_xfer.status_req"]
reason = "request and acknowledge of the four-phase transfers of settings and status, each into a two-stage synchronizer (ceq_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_xfer.copy_held"]
to = ["u_xfer.copy"]
reason = "settings held on cfg_clk while the request is high, taken on core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_xfer.status_held"]
to = ["u_xfer.report"]
reason = "status held on core_clk while the request is high, taken on cfg_clk only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserted at any time, released through the two-stage reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
modes = ["func"]
reason = "asserted at any time, released through the two-stage reset synchronizer of cfg_clk"

# coverage points out of reach of the bench
[[coverage.exclude]]
module = "ceq_engine_issue"
text = ["B_FIRST_A: valid = has_a;"]
reason = "back_seek starts one step after the step it is called from, and the first step of a back substitution comes from back_first, so back_valid never sees B_FIRST_A"

[[coverage.exclude]]
module = "ceq_perf"
text = ["if (finish[oldest][20] || finish[oldest] == 21'd0)"]
reason = "the last weight of a slot needs the DMRS beats of its last PRB, and the last of them is accepted no earlier than the reference cycle (the first DMRS beat plus 12 N_PRB - 1), so a slot never completes within its offset"

[[coverage.exclude]]
module = "ceq_perf"
text = ["if (clock[w] != 21'h0fffff)", "if (spread[20])"]
reason = "saturation of the window clock at 2^20 - 1 cycles past the reference cycle and of the span, reached only when a slot's weights take more than 2^20 cycles (1.3 ms), far beyond any bench run"

[[coverage.exclude]]
module = "ceq_reset_sync"
text = ["assign rst_n_sync = test_mode ? rst_n : stage2;"]
reason = "test_mode is high only in scan shift, which the scan shift simulation runs on the netlist; every bench run is functional and asserts test_mode low"
