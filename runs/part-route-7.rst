Partition from its clock tree again, with the fixes for part-route-6's global route (part-route-7)
==============================================================================================

The clean build of part-route-6 (``make signoff`` in a fresh clone, build folder outside the repository) was taken
on from its placement with ``make views-part NUM_CORES=8``, after three changes that part-route-6's global route
and part-route-5's sign-off run called for. Synthesis, floorplan and placement were not redone (their stamps were
unchanged), so the netlist is part-route-6's (142,770 cells at synthesis).

What the routes of part-route-6 showed
--------------------------------------

- Clock slew: global route read 27 clock pins over 55 ps at the slow corner, worst 181.4 ps, where the clock tree
  stage's placement estimate had read 1. Read on that database: the worst pin,
  ``u_engine/g_channel[18].value_re[13]``, is one of three registers on a leaf net of a gated tree, 35 um from its
  leaf buffer, and the net's route held 31.6 fF of wire (about 175 um) against 1.4 fF of pins, with 28.7 ps of slew
  at the driver and 181.4 ps at the far pin. Others were parents of the clock tree stage's split buffers
  (``clknet_3_1_0_core_clk``, four buffers up to 74 um from their driver, 98 ps). The same registers,
  ``g_channel[N].value_re[13]``, were the clock slew misses of part-route-5 at sign-off (153.7 ps at TT).
- Slew: the 33 pins over their limit were the loads of one INVx1 (``u_engine/_48909_`` here) whose input is a
  tie-low cell's output, 0.417 ns against 0.32 ns. The timer takes the tie's output as a constant, so the repair
  leaves the net, but sign-off times its slew.
- Hold at the memories: part-route-5 ended at +10 ps of hold at global route and -10.5 ps at sign-off's fast
  corner, all 18 misses at ``u_cov_ram``'s data pins (``wdata_in``), whose clock pin came 77 ps after the
  launching registers'.
- Setup: the last repair at global route ended at +0.1 ps, and legalization with the incremental route then read
  -9.7 ps.

Changes
-------

- ``flow/tie_fold.tcl``, called from the clock tree stage's prepare hook: each inverter or buffer behind a tie cell
  becomes the tie cell of its output's value, and the ties' fanout is split one a load. It replaced 9 cells, the
  INVx1 with 33 pins among them.
- The global-route hook (``flow/ceq_part/global_route.tcl``), after the stock repair: clock pins over 45 ps on the
  route's parasitics move to a repeater midway to their driver, in rounds that are routed and estimated again;
  the memories' data pins are mended to 30 ps of hold (``flow/hold_mend.tcl``, macro pins only); then setup and
  hold are repaired once more. The resizer stopped on EST-0104 (inconsistent parasitics state) after the
  database edits until the placement estimate had run once before the global-route estimate.
- ``SETUP_SLACK_MARGIN = 10`` for the repairs of both stages.

The hook was first tried on part-route-6's own global-route database (run by the flow's ``run`` target, nothing
written): 54 repeaters in two rounds, 293 memory pins under 30 ps with 1,061 buffers, then +10.0 ps of setup and
+10.0 ps of hold, 0 clock pins over 55 ps (worst 44.5 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage (flow's own summary)
     - setup / hold (ps)
     - clock pins over 55 ps (worst)
     - pins over their slew limit
     - utilization
   * - clock tree, before repair
     - -442.3 / -67.3
     - 4 (76.4 ps)
     - 158
     - 56.8%
   * - clock tree, after repair
     - +9.8 / +9.7
     - 4 (76.4 ps)
     - 155, and 1 over its capacitance limit
     - 57.3%
   * - global route, after the stock repair
     - -0.5 / +7.6
     - 4 (82.2 ps)
     - 0
     - 57.7%
   * - global route, after the hook
     - +10.1 / +10.0
     - 0 (44.6 ps)
     - 0
     - 57.9%

At global route the stock repair fixed 769 slew violations with 924 buffers and added 324 hold buffers; the hook
placed 43 clock repeaters (39 and 4 in two rounds), 912 hold buffers at 297 memory pins, then 12 buffers for setup
and 270 hold buffers. Global route had no overflow (M2 56%, M3 54% of their derated tracks). The stage took 23
minutes on 8 threads. Detailed routing started at 00:13 on 8 threads.
