create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# scan shift mode holds scan shift and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source flow/ceq_top/constraints.sdc

# every core_clk port, resets and scan chains included
set inputs [get_ports {in_valid in_sym in_slot in_data* out_ready core_rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 4000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {in_ready out_valid out_sym out_slot out_data* out_noise_var* scan_out*}]
set_output_delay {*}$core_outside -max 4000 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# register port, its reset, and scan_in[0], whose chain begins in the cfg_clk segment
set inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[0]}]
set_input_delay {*}$cfg_outside -max 4000 $inputs
set_input_delay {*}$cfg_outside -min 0 $inputs
set outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -max 4000 $outputs
set_output_delay {*}$cfg_outside -min 0 $outputs

source flow/ceq_top/crossings.sdc
