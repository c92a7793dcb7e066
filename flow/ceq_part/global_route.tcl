# After the stock repair on global-route parasitics: the clock pins that the routes made slow, and hold at the
# memories' data pins with a margin of their own, then setup and hold again for what those changes moved.
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] .. clock_repeat.tcl]
source [file join [file dirname [info script]] .. hold_mend.tcl]
write_summary 5_1_grt_before_mend

# A net of many loads spread over a long wire read under its slew limit here and over it once routed: on
# part-route-7 a BUFx24 with 98 loads reached 0.372 ns at its far pins against the 0.32 ns limit, and the
# engineering change on the routed database needed a second detailed route to split it. A fanout limit of 80, for
# this repair only, splits such nets before the route (21 nets and 296 buffers on that database). It runs ahead of
# the edits below, which leave the estimator's record of changed nets unsettled (EST-0104 when it ran after them).
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout 80 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 5
set_max_fanout 100000 [current_design]
# The fanout repair does not size its own buffers: on part-route-9 it left a BUFx2 driving 80 loads at 0.42 ns of
# slew, so the slew repair runs once more.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The clean build's global route read 27 clock pins over 55 ps at the slow corner (worst 181.4 ps), where the tree
# stage's placement estimate read 1: registers of a gated tree that placement drew 35 um from their leaf driver,
# and parent nets of the clock tree stage's split buffers, whose routes were up to 175 um of wire. The same
# registers (g_channel[N].value_re[13]) were the clock slew misses of part-route-5 at sign-off (153.7 ps against
# 60 ps at the typical corner). A repeater midway to the far pins halves such a wire; each round is routed and
# estimated again. 45 ps at the slow corner leaves room for the detailed route's wires. Only leaf nets get a
# repeater, and never one that a repeater drives; a tree net's driver is made larger instead (see clock_repeat.tcl:
# on part-route-9, repeaters on upper tree nets and on each other's nets took the clock spread from 84.9 to 156.8 ps).
proc repeat_round {round} {
  global_route -start_incremental
  set placed [repeat_far_clock_pins 45.0 BUFx12_ASAP7_75t_L 1 0 clkrepeat_grt 1]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $placed
}
for {set round 0} {$round < 3} {incr round} {
  if {![repeat_round $round]} {
    break
  }
}

# The memories' data pins need 50 ps of hold. They ended at +10 ps here on the stock margin and at -10.5 ps at
# sign-off's fast corner (part-route-5, 18 endpoints, all at u_cov_ram), so detailed routing took about 20 ps from
# them; they are mended to 30 ps here, and the rest of the design keeps the stock margin.
global_route -start_incremental
mend_hold 30 BUFx2_ASAP7_75t_R 10 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the repeaters moved a few registers' clocks, so setup and hold are repaired once more, as the flow does it; the
# nets made in the database above left the estimator's record of changed nets unsettled, and the resizer stopped on
# it (EST-0104) until the placement estimate had run
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
# the flow wrote its guide file ahead of this hook
write_guides $::env(RESULTS_DIR)/route.guide
write_summary 5_1_grt
