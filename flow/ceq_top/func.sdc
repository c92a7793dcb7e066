create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/ceq_top/constraints.sdc
source flow/ceq_top/func_ports.sdc
source flow/ceq_top/crossings.sdc

# The scan lockup latch (cfg_clk) feeds only the scan input of the next chain's first core_clk flop, which takes no
# data while scan_en is low, so its path is shift-only and its hold is checked in the shift mode. Here it keeps the
# crossings' bound of one core_clk period. The latch exists only once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 1250 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

