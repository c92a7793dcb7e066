Clock repeaters on leaves only, from a clean checkout (part-route-10)
=====================================================================

``make signoff NUM_CORES=8`` in the clone of part-route-9 (build folder outside the repository, 24 GB of swap added
by hand), at commit 38150a1, then 7461c05 from the detailed route on. Synthesis, placement and the clock tree are
part-route-9's, since their inputs did not change in content; global route ran again with two changes:

- the slew repair runs a second time after the fanout-limited one (commit 2e11d27), for part-route-9's BUFx2 that
  drove 80 loads at 0.42 ns;
- clock repeaters go only on leaf nets and never on a net that a repeater drives; a tree net whose slow pins are
  buffers', inverters' or clock gates' gets its BUFx12 driver made a BUFx16f instead (flow/clock_repeat.tcl,
  commit 38150a1), since part-route-9's repeaters chained on upper tree nets and took the spread from 84.9 to
  156.8 ps.

Commit 7461c05 changed only the engineering change after the detailed route (flow/eco.tcl): it now measures in one
session and, if repairs are needed, routes again only the nets of the cells it changed, in a second session.

Global route
------------

No overflow (M2 56.6%, M3 53.6% of their derated tracks), as in part-route-9. The stock repair inserted 1,018
buffers on 423 nets and left setup at -0.2 ps and hold at +10.0 ps; its timing repair had inserted 72 buffers and
120 hold buffers. In the hook:

- the fanout limit of 80 inserted 7 buffers in 5 nets, and the second slew repair 4 buffers in 2 nets;
- the first round of clock repeats found 20 tree nets with a pin over 45 ps, all of them upper nets whose slow pins
  are tree buffers' inputs, made 19 of their drivers BUFx16f and left one (``net35022``, whose driver is no BUFx12);
  the second round found 16 such nets, none with a BUFx12 driver left, and ended the loop. No repeater was placed;
- 323 memory data pins under 30 ps of hold got 820 buffers, and the last repair found 4 hold endpoints (4 buffers)
  and set setup right with 8 buffers (part-route-9: 1,403 hold endpoints and 2,676 buffers).

The hook took 16.5 minutes and the stage 1 h 03 min (part-route-9: 1 h 30). Its summary:

.. code-block:: text

   worst setup slack 5.2 ps
   worst hold slack 10.0 ps
   core_clk arrival at 21419 registers and macros, ps
     corner      min     mean      max   spread   port registers (count, min, max, worst off the mean)
     slow      443.9    479.3    527.4     83.5   344, 470.4, 527.4, 48.1
     fast      269.9    291.6    329.7     59.8   344, 286.5, 329.7, 38.1
   clock pins 27836, worst slew 64.7 ps, 1 over 55 ps
   pins over their slew limit 0
   pins over their capacitance limit 0
   standard cells without taps and fill 144563, 22476.6 um2
   utilization 58.2%

The clock spread stayed at its value before the hook (84.9 ps), against 156.8 ps in part-route-9, and no pin is
over its slew limit. The one clock pin over 55 ps (64.7 ps at the slow corner) was not traced in this run.

Detailed route
--------------

The detailed route ran on 14 threads. Figures from its log:

.. list-table::
   :header-rows: 1

   * - iteration
     - elapsed
     - processor time
     - violations after it
     - memory
   * - 0
     - 1 h 14 min
     - 14 h 14 min
     - 45,798
     - peak 47.0 GB
   * - 1
     - 1 h 35 min
     - 20 h 20 min
     - 7,629
     - peak 47.8 GB, 3.6 to 4.6 GB more in swap
   * - 2
     - 1 h 13 min
     - 15 h 35 min
     - 5,727
     - 42.8 to 46.9 GB
   * - 3
     - 10% after 6 min
     -
     -
     - 46.4 GB

Each iteration kept 11 to 13 of the 14 threads busy on average, with the process at the machine's memory and
paging. Part-route-7's whole detailed route on 8 threads took 2 h 19 min, so the partition's route is back on 8
threads (flow/ceq_part/backend.mk). Iteration 0 read 25,449 violations at 80%, about as many as the first iteration
of part-route-7's full reroute (23,560 at 80%).

The route was stopped in iteration 3, after 4 h 9 min of iterations, so that the landing stayed inside the build
machine's session: its database was not written, and the engineering change, finishing and the sign-off runs did not run. The next build
goes on from this run's global route, whose database is kept.

Still open
----------

- The one clock pin over 55 ps at global route (64.7 ps at the slow corner) was not traced.
- Whether the one-hot selects close setup once routed still waits on a detailed route.
- The engineering change's incremental route (flow/eco.tcl) has run on the flow's small example design only.
