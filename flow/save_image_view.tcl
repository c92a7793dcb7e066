gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# logic of each unit in a highlight group of its own
set group 0
foreach unit {u_engine u_inbuf u_frontend u_cov_accum u_lanes u_return u_distributor u_rob} {
  select -type Inst -name "$unit/*" -highlight $group
  incr group
}

save_image -width 500 $::env(IMAGE)
