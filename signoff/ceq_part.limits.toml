# ceq_part: the partition, hardened once and placed four times in ceq_top
kind = "block"
kit = "asap7"

# planned 26,000 cells; the size bar (1.5 x cells) then sits at twice the plan
cells = 34700

[limits]
# the block's 3% static drop per rail, shared between the levels
ir_drop_pct = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# macro power assumed for the drop analysis, active at 800 MHz
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0
