Partition from its clock tree again, with the fixes for part-route-6's global route (part-route-7)
==================================================================================================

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
minutes on 8 threads.

Detailed route and finishing
----------------------------

The detailed route took 2 h 19 min on 8 threads (peak 48.9 GB), against 3 h 51 min for part-route-5; its
violations went 43,399 / 5,706 / 3,895 / 136 / 6 / 0. The flow's final report, on the extracted parasitics:

- setup -71.2 ps at the slow corner, 42 endpoints (TNS -746.5 ps); hold +1.9 ps at the fast corner;
- clock pins: worst slew 48.0 ps at the slow corner, none over 55 ps;
- 33 pins over their slew limit, all loads of one net (below);
- 150,609 cells, utilization 57.9%.

Every failing endpoint is an operand register of the weight engine's units (``u_engine/g_unit[N].u_unit/a_re_1``,
``b_re_1``, ``start_re`` and the like), launched from the units' operand selects (``u_issue/op[15]``, ``op[22]`` to
``op[24]``) or ``bias_channel``. The worst path: the select's register is clocked at 472.4 ps and the operand
register at 393.7 ps (78.7 ps against the path, 23.1 ps of it given back as reconvergence credit), and the select
fans out to about 500 loads through an inverter and a chain of nine BUFx16f and BUFx24 buffers of 60 loads each,
two of which take 117 and 136 ps on long wires. Global route's estimate had read +10.1 ps.

The 33 pins over their limit are the loads of ``u_engine/net29052``, a BUFx24 with 98 loads, 21.4 fF of wire and
75 fF of pins, 38 ps of slew at the driver and up to 0.372 ns at the far pins at the fast corner. The constant
net of part-route-5 is gone: the tie fold replaced its inverter.

Sign-off, checks rtl, clocks, slack and electrical (``signoff run --only``, run from the clean clone):

- rtl passes: every register's next state equals the RTL's (8 of 64,391 compare points on 20,000 random cycles);
- clocks passes: clock slew at TT and port skew at every corner;
- slack: setup -71.2 ps at SS (42 endpoints); every hold item passes;
- electrical: slew over the limit on that net, 21 pins at SS, 24 at TT, 33 at FF.

``make check-floorplan-part CHECK_STAGE=6_final``: every figure passes but utilization, 57.9% against 52% within
2 points; SLVT cells are 15.4%.

The engineering change, tried up to its route
---------------------------------------------

Since global route's estimate does not see these nets, the change on the routed database (``flow/eco.tcl``,
repair on the extracted parasitics, then every net routed again) becomes a stage of the partition's build. It was
run on part-route-7's routed database up to the detailed route, which was left out (a test script in place of
the router):

- The setup repair stopped with signal 11 twice, in a recursion, after taking -71.2 ps to -7.1 ps; with buffering
  left out it stopped in the same way, and with cloning left out as well it finished: +10.2 ps of setup by
  resizing 61 cells, 6 hold buffers for +8.2 ps of hold.
- The slew repair found 3 nets with a violation and changed nothing, since the resizer's estimate of the wire
  reads under the limit. A fanout limit for that repair alone splits such nets: at 40 it buffered 552 nets with
  5,958 cells (+1.9% of area) and left 973 endpoints for the setup repair; at 80, 21 nets with 296 buffers.
- With the fanout limit at 80, setup ends at +10.0 ps (263 cells resized), hold at +8.2 ps (7 buffers), no pin
  over its slew limit on the resizer's estimate, 652 cells changed in all.

The stage itself (``make eco-part`` in the clean build) was then started to see its route begin: extraction, the
same repairs and figures as above, every wire of 150,663 nets removed, and the detailed router's first iteration
kept pace with the first detailed route's (8,745 violations at 30% against 8,756, 16,869 at 60% against 16,824,
23,560 at 80%, 46 GB). It was stopped in that first iteration, since the route takes about as long as the first
one (2 h 19 min) and did not fit in the time left; the next ``make`` runs it from the start.
