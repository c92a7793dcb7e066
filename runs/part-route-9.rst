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
``u_inbuf/g_entry[10].beat[158]``. The hold repair had placed 2,292 buffers and was still working at
-14.3 ps with the margin (``u_cov_accum/cov_waddr[2]``) when this record was written, 82 minutes into the stage;
part-route-7's hook placed 270 hold buffers at the same step. The detailed route, the engineering change's check,
finishing and the sign-off runs had not started.

Still open
----------

- The hold repair after the clock repeaters: 1,403 endpoints against part-route-7's few hundred, from registers in
  ``u_inbuf`` and ``u_cov_accum`` whose clock pins the repeaters moved. Whether the repeaters or the memory mend
  cause them is not yet read from the paths.
- Whether the one-hot selects close setup once routed, and whether the routed partition needs the engineering
  change's second route, waits on the detailed route.
- The detailed route's memory on 14 threads against 8 was not measured.
