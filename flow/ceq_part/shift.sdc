create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan shift mode holds scan shift and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the top's share of each boundary path, 4 ns of the shift cycle
set port_budget 4000
source flow/ceq_part/constraints.sdc
