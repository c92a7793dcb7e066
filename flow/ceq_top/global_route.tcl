# After the stock repair on global-route parasitics: hold on the reorder buffer's entries with a margin of their own.
source [file join [file dirname [info script]] summary.tcl]
write_summary 5_1_grt_before_mend
set reach $::env(PARTITION_REACH)

# Top route-6's 4 clock pins at 61.4 ps (typical corner) against the specification's 60 ps are leaves of the
# reorder buffer's held layers, in the channel between the reorder RAM stacks, whose leaf buffers stand 40 to 50 um
# below their registers. Repeaters here were tried on top route-6's global route: three rounds left 14 such nets
# over 45 ps each round, since the repeaters too are legalized out of the full channel, and the added depth took the
# held layers' hold to -86 ps. The cause is room for the tree in the channel, which is for the floorplan and the
# clock tree stage, so no repeater is added here.

# The reorder buffer's entries (g_entry) are loaded from its held layers (g_hold), which sit behind another clock
# gate. Both branches are balanced to the same arrival, the held layers through a chain of about 20 delay buffers
# after their gate, but the extracted tree clocks the chain earlier against the entries than the global route's
# estimate did: at the fast corner the held layer that drives u_rob/g_bank[1].g_entry[0].entry[46] came 60 ps
# earlier and the entry 44 ps earlier than at global route (top route-6), and 131 of the 132 hold misses of the
# routed top were such entries, 11 to 22 ps worse than at global route. Their clock pins get 15 ps more hold
# uncertainty for the repair, so that they keep about 25 ps here; it is taken off again before the database is
# written.
set entry_clocks [get_pins -quiet u_rob/g_bank*.g_entry*.entry*/CLK]
if {![llength $entry_clocks]} {
  utl::error FLW 940 "No clock pin of the reorder buffer's entries."
}
set_clock_uncertainty -hold 23 $entry_clocks
repair_timing_helper -hold
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental
unset_clock_uncertainty -hold $entry_clocks
estimate_parasitics -placement
estimate_parasitics -global_routing
check_placement -verbose
# the flow wrote its guide file ahead of this hook
write_guides $::env(RESULTS_DIR)/route.guide
write_summary 5_1_grt
