create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/ceq_top/constraints.sdc
source flow/ceq_top/func_ports.sdc
source flow/ceq_top/crossings.sdc
