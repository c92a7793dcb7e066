create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

source flow/ceq_top/constraints.sdc
source flow/ceq_top/func_ports.sdc

# Hold at the ingress ports lost up to 25 ps from global route to the routed database (top route-5), so the flow
# repairs it against inputs 30 ps earlier than the port budget.
set_input_delay {*}$core_outside -min -30 [get_ports {in_valid in_sym in_slot in_data* out_ready}]

# Scan shift paths are timed at the functional period with scan_en left free, so one run closes both modes.
# scan_en itself is constant in each signed-off mode, so its own paths are not timed.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# test_mode only selects the reset source, and both its values are signed off as modes. It is left free here, like
# scan_en, because a port held by case analysis gets no input buffer and its net no repair.
set_input_delay {*}$core_outside 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# The reset pins are clocked inputs in shift, with their hold from the mean clock arrival, so the flow times them as
# in shift, at the functional periods, and repairs their hold. Their functional bounds (one period from the pin,
# without the clock's latency) are lifted here and signed off in the functional mode, since the delay that the
# hold repair adds counts into both and the flow can time the pin from one reference only.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
unset_path_exceptions -from [get_ports core_rst_n]
unset_path_exceptions -from [get_ports cfg_rst_n]
# Removal at the core reset synchronizer read -0.9 ps at the fast corner in shift after routing (top route-6), as
# the ingress hold had lost up to 25 ps from global route on, so the reset pins too are repaired against inputs
# 30 ps early.
set_input_delay {*}$core_outside -min -30 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -min -30 [get_ports cfg_rst_n]

# The flow rebuilds every flop as a scan flop after reading these constraints, which would empty exceptions that
# name flops, so the crossings of the handshake and its held data are bounded here between the clocks instead.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
