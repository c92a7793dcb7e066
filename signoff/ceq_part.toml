include = "signoff/ceq_part.limits.toml"
design = "designs/ceq_part.json"

# 144,000 cells, four copies in the bench's netlist runs
patience = 4

[files]
synth = "build/ceq_part/results/asap7/ceq_part/base/1_2_yosys.v"
odb = "build/ceq_part/results/asap7/ceq_part/base/6_final.odb"
gds = "build/ceq_part/results/asap7/ceq_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ceq_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ceq_part/shift.sdc"]

# partition ports: 0.60 ns of the cycle belongs to the top, 0.65 ns to the partition
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or other logic that test mode changes; its clock gates take their test enable from scan_en, and its resets come from the top's synchronizers"

# coverage points out of reach of the bench
[[coverage.exclude]]
module = "ceq_engine_issue"
text = ["B_FIRST_A: valid = has_a;"]
reason = "back_seek starts one step after the step it is called from, and the first step of a back substitution comes from back_first, so back_valid never sees B_FIRST_A"
