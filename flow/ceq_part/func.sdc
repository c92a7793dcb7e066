create_clock -name core_clk -period 1250 [get_ports core_clk]

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the top's share of each boundary path, 0.60 ns of the cycle
set port_budget 600
source flow/ceq_part/constraints.sdc
