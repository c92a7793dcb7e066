# ingress
set inputs [get_ports {in_valid in_sym in_slot in_data* out_ready}]
set_input_delay {*}$core_outside -max 500 $inputs
set_input_delay {*}$core_outside -min 0 $inputs

# egress
set outputs [get_ports {in_ready out_valid out_sym out_slot out_data* out_noise_var*}]
set_output_delay {*}$core_outside -max 560 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# scan chains end in u_part3, far from their pins, and are idle in this mode, so the tester's side takes 100 ps;
# chain 0 begins in the cfg_clk segment, so its input counts from that clock
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$cfg_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# register port
set inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 4000 $inputs
set_input_delay {*}$cfg_outside -min 0 $inputs
set outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -max 4000 $outputs
set_output_delay {*}$cfg_outside -min 0 $outputs

# Resets assert at any time and release through their synchronizers, so each is bounded by its clock's period from
# the pin. Their delays count from the clock's edge without the tree's latency, which the bounds leave out too: from
# the mean arrival, the top's insertion delay of about 1.1 ns at the slow corner would count into the path against
# a bound that has no latency at its end.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# core_rst_n within one core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# as above, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n within one cfg_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# as above, no hold check
set_false_path -hold -from [get_ports cfg_rst_n]
