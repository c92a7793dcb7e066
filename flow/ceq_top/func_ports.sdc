# ingress
set inputs [get_ports {in_valid in_sym in_slot in_data* out_ready}]
set_input_delay {*}$core_outside -max 500 $inputs
set_input_delay {*}$core_outside -min 0 $inputs

# egress
set outputs [get_ports {in_ready out_valid out_sym out_slot out_data* out_noise_var*}]
set_output_delay {*}$core_outside -max 560 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# scan chains end in u_part3, far from their pins, and are idle in this mode, so the tester's side takes 100 ps
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# register port
set inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 4000 $inputs
set_input_delay {*}$cfg_outside -min 0 $inputs
set outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -max 4000 $outputs
set_output_delay {*}$cfg_outside -min 0 $outputs

# resets assert at any time and release through their synchronizers, so each is bounded by its clock's period
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# core_rst_n within one core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# as above, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n within one cfg_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# as above, no hold check
set_false_path -hold -from [get_ports cfg_rst_n]
