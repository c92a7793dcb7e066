create_clock -name core_clk -period 1250 [get_ports core_clk]

# the top's share of each boundary path, 0.60 ns of the cycle
set port_budget 600
source flow/ceq_part/constraints.sdc

# scan controls are timed as data at the functional period, so one run closes both modes
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $port_budget $controls
set_input_delay {*}$outside -min 0 $controls
