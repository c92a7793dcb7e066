One-hot operand selects, from a clean checkout up to global route (part-route-9)
===============================================================================

``make signoff NUM_CORES=8`` in a fresh clone (commit 3e1bba2, then 1329937 from global route on), build folder
outside the repository, on a new build machine with 24 GB of swap added by hand. It carries three changes that
part-route-7 and part-route-8 called for:

- the weight engine's operand selects are registered one-hot beside the op, and the operand multiplexers are
  AND-OR selects over them (RTL, commit 6ec8b19, doc/plan.rst lists it among the changes after the freeze);
- the global-route hook splits nets of more than 80 loads before the detailed route, as the engineering change
  had done on part-route-7's routed database to mend its one slew miss;
- the partition's detailed route runs on 14 threads, since nothing else runs beside it, and the engineering
  change passes a routed partition without misses on as it is (flow/eco.tcl).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-7 (RTL before the change)
     - part-route-9
   * - cells at synthesis
     - 142,770
     - 136,034
   * - weight engine at synthesis (cells, flops, um2)
     - 89,820, 7,485, 10,540.3
     - 83,084, 7,645, 10,039.3
   * - loads of the worst select bit, through buffers
     - 2,160 (``b_index[0]``), 1,741 (``a_index[0]``)
     - 72 at most (``b_select``), 13 (``a_index[0]``)
   * - after detailed placement: setup / hold (ps), utilization
     - -419.8 / -7.9, 53.7% (part-route-6's placement)
     - -427.4 / -7.8, 54.0%
   * - clock tree after repair: setup / hold (ps)
     - -0.8 / +9.7 (part-route-6)
     - +8.5 / +10.0

The 160 new flops are exactly the three one-hot registers of each unit. The load counts are from the synthesized
netlists. The floorplan check on this placement (``make check-floorplan``) passes, utilization at 54.0% against 52%
within 2 points, SLVT 16.1% of cells. Synthesis took 14 minutes, floorplan and placement 54, the clock tree 20.

Global route
------------

No overflow (M2 56.6%, M3 53.6% of their derated tracks). The stock repair inserted 1,018 buffers on 423 nets for
833 slew violations and left setup at -0.2 ps and hold at +10.0 ps. In the hook, the fanout limit of 80 found 2
nets over it and inserted 7 buffers in 5 nets; the select nets of about 500 loads that it was written for are gone.

The first run of the stage placed the fanout repair after the clock repeaters, and the resizer stopped there with
EST-0104 (inconsistent parasitics state) after 48 minutes, as it had in part-route-7's hook before the placement
estimate was made ahead of it. The repair now runs first in the hook, after both estimates, and the stage was run
again from the clock tree (commit 1329937).

On the second run the hook placed 24 clock repeaters in three rounds (20, 3, 1) and mended 260 memory pins under
30 ps of hold with 693 buffers. Its last repair then found 88 setup endpoints (-52.9 ps with the 10 ps margin),
which resizing and one buffer repaired, and 1,403 hold endpoints, the worst -72.8 ps with the margin at
``u_inbuf/g_entry[10].beat[158]``, for which it placed 2,676 hold buffers (part-route-7's hook: 270). The stage
took 1 h 30 min. Its summary:

.. code-block:: text

   worst setup slack 9.8 ps
   worst hold slack 8.6 ps
   core_clk arrival at 21419 registers and macros, ps
     corner      min     mean      max   spread   port registers (count, min, max, worst off the mean)
     slow      463.6    518.3    620.4    156.8   344, 490.0, 587.7, 69.4
     fast      280.4    312.8    378.1     97.7   344, 296.8, 358.8, 46.0
   clock pins 27860, worst slew 56.6 ps, 3 over 55 ps
   pins over their slew limit 81
   standard cells without taps and fill 147118, 22663.8 um2
   utilization 58.6%

Read on the stage's database (a script of the flow's ``run`` target, placement parasitics):

- The clock spread grew from 84.9 ps before the hook to 156.8 ps. The repeaters sit on upper nets of the tree as
  well as on leaves, and the later rounds repeated the first round's own nets: ``clknet_3_0_0_core_clk`` now runs
  through three repeaters in a row (``clkrepeat_grt_0``, ``_21``, ``_23``) to four split buffers, and
  ``clkrepeat_grt_6`` feeds ``clkrepeat_grt_22``. The registers below such chains are clocked later than their
  neighbours; that fits the 1,403 hold endpoints, though their paths were not traced to these chains.
- The 81 pins over their slew limit are the loads of one net: the fanout repair's buffer ``fanout38955``, a
  BUFx2_ASAP7_75t_L driving 80 loads in ``u_lanes`` and ``u_return`` at 0.42 ns against 0.32 ns. The fanout repair
  does not size the buffers it inserts, so the slew repair now runs again after it (flow/ceq_part/global_route.tcl;
  not yet run).

The detailed route started at 22:51 on 14 threads. Its first iteration reached 50% in 35 minutes (9,506
violations from 30% on), its process held 34 to 36 GB in memory with about 11 GB more in swap, and it was stopped
there, since it could not end before the build machine's session did and sign-off's mutation check, which the
landing needed, ran beside it. Part-route-8's route on 8 threads had read 8,745 violations at 30% with 46 GB, so
14 threads took about the same memory. The engineering change's check, finishing and the sign-off runs did not run.

Still open
----------

- The clock repeaters: in this run the tree's arrivals spread 72 ps more after them, and the hold repair placed
  2,676 buffers after them. Repeating only leaf nets, or no net that a repeater already drives, are the candidates; neither
  has been run.
- The 81 slew misses went into this detailed route; the second slew repair that now follows the fanout repair has
  not run.
- Whether the one-hot selects close setup once routed waits on the detailed route.
