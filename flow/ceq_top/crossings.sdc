# Settings and status cross between the clocks as held data behind a four-phase handshake whose request and
# acknowledge pass two-stage synchronizers. Each crossing is bounded by one core_clk period, well inside the two
# receiving cycles before the data is taken, and has no hold check between the asynchronous clocks.
set synchronized [get_pins -hierarchical */u_*_sync/meta*/D]
set held_settings [get_cells -hierarchical */copy_held*]
set held_status [get_cells -hierarchical */status_held*]

# request and acknowledge into their synchronizers
set_max_delay 1250 -ignore_clock_latency -to $synchronized
# as above, no hold check
set_false_path -hold -to $synchronized
# settings copy into the core
set_max_delay 1250 -ignore_clock_latency -from $held_settings -to [get_clocks core_clk]
# as above, no hold check
set_false_path -hold -from $held_settings -to [get_clocks core_clk]
# status into the register port
set_max_delay 1250 -ignore_clock_latency -from $held_status -to [get_clocks cfg_clk]
# as above, no hold check
set_false_path -hold -from $held_status -to [get_clocks cfg_clk]
