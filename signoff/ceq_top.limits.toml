# ceq_top: the block, with four ceq_part partitions
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the size bar (1.5 x cells) then sits at twice the plan
cells = 18700

[limits]
# the block's 3% static drop per rail, shared between the levels
ir_drop_pct = 2.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress and egress on core_clk: inputs 500 ps, outputs 560 ps
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# register port on cfg_clk: 4 ns each way
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power assumed for the drop analysis, active at 800 MHz
macro_mw.fakeram_256x128 = 4.0

# throughput of the carrier: one subcarrier every 8.7 cycles across the block
[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 8.7

# a partition's weights complete within one symbol time of its last DMRS subcarrier
[[goal]]
figure = "bench_weight_latency_cycles"
max = 28500
