Runs
====

Each row is one run of a level's flow. WNS, TNS and hold are at the slow corner (hold at the fast one where given) from the flow's own estimate, with ideal clocks before the clock tree. Overflow is the global router's, or the placer's estimate of congestion where the run ended before global routing. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - trial-1
     - ceq_part
     - detailed placement
     - -1,111
     - -1,380
     - -8.6
     - 0.58% of placer tiles
     - not routed
     - 146,579 at synthesis, 152,237 placed
     - 19,121 at synthesis
   * - trial-2
     - ceq_part
     - detailed placement
     - -128
     - -3.4
     - -9.6
     - not routed
     - not routed
     - 141,881 at synthesis, 140,589 placed
     - 18,779 at synthesis
   * - trial-3
     - ceq_part
     - detailed placement
     - +82.8
     - 0.0
     - -8.9
     - no overflow markers
     - not routed
     - 142,798 at synthesis, 141,083 placed
     - not recorded
   * - part-route-2
     - ceq_part
     - global route on trial-3; detailed route running at the time of this record
     - +5.6
     - 0.0
     - +10.0 at the fast corner
     - 0
     - not routed in detail
     - 141,083 placed, 144,314 after global route
     - 21,044 after global route
   * - top trial-1
     - ceq_top
     - detailed placement
     - +2.0
     - 0.0
     - -9.2
     - 433 wires against 2,489 tracks in the strip below ``u_part3``
     - not routed
     - 24,443 at synthesis (partitions aside), 39,474 placed
     - 9,434 at synthesis with the reorder RAMs
   * - top trial-2
     - ceq_top
     - global route
     - +95.5
     - 0.0
     - -9.3
     - 0 at global route; 459 wires against 2,362 tracks in the strip below ``u_part3``
     - not routed in detail
     - 24,435 at synthesis (partitions aside)
     - not recorded
   * - part-route-1
     - ceq_part
     - global route, stopped in hold repair
     - +0.6
     - 0.0
     - -38.0 at the fast corner
     - 0
     - not routed
     - 139,875 placed, 151,640 after the clock tree
     - 21,490 after the clock tree
   * - top route-1
     - ceq_top
     - global route, stopped at 418 overflows on one clock net across ``u_part2``
     - -9.6 after the clock tree
     - -0.01
     - -286.4 at the fast corner after the tree, not repaired
     - 418 at global route
     - not routed in detail
     - 25,713 at synthesis (partitions aside), 40,121 placed
     - 9,596 at synthesis with the reorder RAMs
   * - top route-2
     - ceq_top
     - global route, hold repaired (own clock trunks, chains in tree order)
     - +47.4 at global route (+74.5 placed)
     - 0.0
     - +7.6 after repair at global route (-107.9 at the tree before repair)
     - 0 at global route
     - not routed in detail
     - 25,716 at synthesis (partitions aside), 43,249 after global route
     - 9,588 at synthesis with the reorder RAMs
   * - top route-3
     - ceq_top
     - global route, hold repaired (reorder RAMs and partition pins on the register tree)
     - +13.6 at global route (+85.1 placed)
     - 0.0
     - +10.0 after repair at global route (-80.1 at the tree before repair)
     - 0 at global route
     - not routed in detail
     - 25,716 at synthesis (partitions aside), 37,097 after global route
     - 5,648 after global route
   * - part-route-3
     - ceq_part
     - detailed route, not finished: the first attempt ran out of memory at 42.5 GB, and the build machine was replaced during the second
     - +5.6 at global route (part-route-2)
     - 0.0
     - +10.0 at global route
     - 0 at global route
     - 48,497 router violations after the first iteration, 6,159 after the second
     - 144,314 after global route
     - 21,044 after global route
   * - top place-4
     - ceq_top
     - detailed placement of the frozen RTL (0aba690)
     - +102.7
     - 0.0
     - -6.2 (ideal clocks)
     - no placer overflow markers
     - not routed
     - 27,082 at synthesis (partitions aside), 32,652 placed
     - 9,743 at synthesis with the reorder RAMs
   * - part-route-4
     - ceq_part
     - GDS and views, with M2 and M3 derated at global route; sign-off run started
     - +1.7 (final report; +6.5 at global route)
     - 0.0
     - -6.6 at the fast corner, 1 endpoint (final report and sign-off)
     - 0 at global route
     - 2 router violations (M4 spacing at the weight RAM stacks), 40,171 after the first iteration
     - 144,379 after global route; 130,790 in sign-off's count, buffers and ties aside
     - 21,049 after global route
   * - top route-4
     - ceq_top
     - clock tree and global route against the routed partition's views; detailed route running at the time of this record
     - no violation left by repair at global route (+102.7 placed)
     - 0.0
     - hold repaired with 2,250 buffers at the clock tree and 175 at global route
     - 0 at global route
     - not finished
     - 32,652 placed
     - not recorded
   * - top trial-3
     - ceq_top
     - placement of the frozen RTL with the RAM gap; clock tree, global route and a first detailed-route iteration tried against part-route-4's views in work folders of their own
     - +59.8 placed; -67.1 at global route with the new clock tree (a scan path timed with the crossing's bound)
     - -0.07 at global route
     - -65.4 at the fast corner, the core reset synchronizer's removal check
     - 0 at global route
     - 13,061 router violations after the first iteration (M2 and M3 derated)
     - 32,671 placed
     - not recorded
   * - part-route-5
     - ceq_part
     - GDS and views from the routed database with the RAM gap, the reorder fixes and the clock tree of short nets, and a whole sign-off run; the engineering change stopped at 2.0 million router violations, and the threshold-voltage swap left nets open, so neither is in the build
     - +4.5 at global route; -2.6 extracted after detailed routing, 5 endpoints (sign-off alike)
     - -0.005 extracted
     - +9.7 at global route; -10.5 extracted at the fast corner, 18 endpoints (sign-off alike)
     - 0 at global route
     - 0 router violations (3 h 51 min); 43,737 after the first iteration
     - 145,913 after global route
     - 21,667 after global route
   * - top route-5
     - ceq_top
     - clock tree, routing and GDS against part-route-5's views, and a whole sign-off run
     - +7.2 at global route; +51.9 in the final report
     - 0.0
     - +10.0 at global route; -23.1 in the final report at the fast corner, from in_valid (52 endpoints in the flow's constraints)
     - 0 at global route
     - 0 router violations (1 h 14 min, 8 threads); 15,032 after the first iteration
     - 36,439 after routing, partitions aside
     - not recorded
   * - top route-6
     - ceq_top
     - synthesis to GDS against part-route-5's views, with the routed abstract from the floorplan on, and a whole sign-off run
     - +119.3 after placement; +11.9 at global route; +13.9 in the final report
     - 0.0
     - +10.0 at global route; -10.4 in the final report at the fast corner, in the reorder buffer
     - 0 at global route
     - 0 router violations (1 h 22 min, 8 threads); 13,642 after the first iteration
     - 27,118 at synthesis, 36,737 after routing, partitions aside
     - not recorded
   * - top route-7
     - ceq_top
     - current RTL against part-route-13's views: detailed route, engineering change routing every net again (its incremental route had stopped on DRT-1231), finishing and the whole sign-off run (runs/top-route-7.rst)
     - +111.0 after placement; 0.0 at global route; +24.3 routed and extracted; +36.1 at SS in sign-off's slack check
     - 0.0
     - +10.0 at global route; -4.4 routed and extracted (11 endpoints); +1.5 at FF in sign-off's slack check
     - 0 at global route
     - 0 router violations (1 h 18 min, 8 threads); 0 after the change's route (1 h 33 min, 8 threads); lvs passed in sign-off
     - 32,711 placed, 38,628 at global route, 38,677 after the change, partitions aside
     - not recorded
   * - part-route-6
     - ceq_part
     - global route, from a clean checkout (make signoff), with the array mapping and virtual timing-driven placement
     - -419.8 after detailed placement; -0.8 after the clock tree's repair; -9.7 at global route
     - -0.044 at global route
     - +9.9 at global route
     - 0 at global route
     - not routed yet
     - 142,770 at synthesis, 143,860 placed
     - not recorded
   * - top trial-7
     - ceq_top
     - clock tree and global route again from top route-6's placement, with the leaf move and the entries' hold repair, against part-route-5's views
     - +4.2 at global route
     - 0.0 at global route
     - +9.9 at global route
     - 0 at global route
     - not routed
     - 38,625 after global route, partitions aside
     - not recorded
   * - part-route-7
     - ceq_part
     - GDS and views, from part-route-6's placement with the tie fold, the global-route hook and 10 ps of setup margin; sign-off's rtl, clocks, slack and electrical checks
     - +9.8 after the clock tree's repair; +10.1 at global route; -71.2 routed (42 endpoints)
     - -0.747 routed
     - +10.0 at global route; +1.9 routed
     - 0 at global route
     - 0 router violations (2 h 19 min, 8 threads)
     - 142,770 at synthesis, 150,609 routed
     - 22,882 routed
   * - part-route-8
     - ceq_part
     - the engineering change on part-route-7's routing (repair on extracted parasitics, every net routed again), GDS and views; the whole sign-off
     - -45.3 routed again (60 endpoints)
     - -1.038 routed again
     - +8.4 routed again
     - not recorded
     - 0 router violations (2 h 17 min, 8 threads); about 38,000 routing markers and 34,342 layout-check markers at sign-off, the router's patches lost (runs/part-route-8.rst)
     - 150,912 routed again
     - 22,910 routed again
   * - part-route-9
     - ceq_part
     - clean checkout with the one-hot operand selects, through global route (runs/part-route-9.rst)
     - +9.8 at global route; +8.5 after the clock tree
     - 0.000 at global route
     - +8.6 at global route, after 2,676 hold buffers
     - 0 at global route
     - not routed
     - 136,034 at synthesis, 138,477 placed, 147,118 at global route
     - 18,410.8 at synthesis (sum of the units)
   * - part-route-10
     - ceq_part
     - part-route-9's clock tree; clock repeaters on leaves only, a second slew repair (runs/part-route-10.rst)
     - +5.2 at global route
     - 0.000 at global route
     - +10.0 at global route, after 820 memory-pin and 124 other hold buffers
     - 0 at global route
     - not routed: the detailed route on 14 threads was stopped in its fourth iteration (5,727 violations after the third)
     - 144,563 at global route
     - 22,476.6 at global route (standard cells)
   * - part-route-11
     - ceq_part
     - part-route-10's global route routed on 8 threads; then global route with M2 at 0.65 and M3 at 0.5 (runs/part-route-11.rst)
     - not recorded: global route stopped in its last timing repair
     - not recorded
     - not recorded
     - 0 at global route (M2 62.5%, M3 58.8% of derated tracks)
     - not routed: the detailed route on 8 threads was stopped at the start of its third iteration (7,629 violations after the second)
     - not recorded
     - not recorded
   * - part-route-12
     - ceq_part
     - clean checkout with M2 at 0.65 and M3 at 0.5 at global route, through detailed route; the engineering change's incremental route stopped on DRT-1231, and its full reroute was stopped unfinished (runs/part-route-12.rst)
     - +9.5 at global route; -6.0 routed and extracted (1 endpoint)
     - 0.000 at global route; -0.006 routed and extracted
     - +10.0 at global route; +4.7 routed and extracted
     - 0 at global route (M2 62.5%, M3 58.8% of derated tracks)
     - 0 after the detailed route (5 iterations, 1 h 46 min); 1,216 in the change's first incremental iteration
     - 145,443 at global route
     - 22,549.9 at global route (standard cells)
   * - part-route-13
     - ceq_part
     - part-route-12's routed database continued: engineering change routing every net again, finishing, views and the whole sign-off run (runs/part-route-13.rst)
     - +12.2 in sign-off's slack check
     - 0.000 in sign-off's slack check
     - +6.6 at FF in sign-off's slack check
     - 0 at global route (part-route-12's)
     - 0 after the change's route (12 iterations, 2 h 38 min); drc and lvs passed in sign-off
     - 145,450 after the change
     - 22,550.6 (standard cells)
   * - part-rtl-1
     - ceq_part
     - synthesis with the register arrays mapped before it, and sign-off's rtl check on its netlist
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 142,523 at synthesis
     - 18,871 at synthesis

The picture runs/images/ceq_part_place.png is written by flow/save_image.tcl from the detailed placement of trial-3, each unit in its own highlight colour: the weight engine fills the north and middle of the partition around the five RAMs, and the input buffer, front end, accumulator, lanes and return lie along the south edge next to their pins.

The picture runs/images/ceq_top_place.png is written by the same script from the placement of the frozen RTL (top place-4): the four partitions stand along the north edge; the register port, its crossing, the DMRS generator and the performance counter lie in the west of the strip, the distributor spreads along the strip to below ``u_part1``, the reorder buffer's logic lies below ``u_part3`` and in the RAM column, and the egress sits in the column between the RAM stacks and at its foot.

The picture runs/images/ceq_part_route.png is the routing picture that the flow's final report writes for part-route-4
(reports/asap7/ceq_part/base/final_routing.webp.png in the partition's build folder), with the four weight RAMs in
the north corners and the covariance RAM between them, and the ports along the south edge.

The picture runs/images/ceq_part_route5.png is written by flow/save_image.tcl (500 pixels wide) from part-route-5's
routed database: the same units as in trial-3's placement, with each weight RAM stack now split by its 2.16 um gap.

The picture runs/images/ceq_top_route6.png is the routing picture that the flow's final report writes for top
route-6 (reports/asap7/ceq_top/base/final_routing.webp.png in the top's build folder): the four partitions along
the north edge, the distributor and return buses along the strip below them, and the reorder RAM column at the
east end.

The picture runs/images/ceq_part_route7.png is the picture of the whole layout that the flow's final report writes
for part-route-7 (reports/asap7/ceq_part/base/final_all.webp.png in the partition's build folder), with the RAMs
across the north as in part-route-4 and the ports along the south edge.
