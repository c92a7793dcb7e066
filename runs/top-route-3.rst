Third pass of the top's clock tree (top route-3)
===============================================

``ceq_top`` was taken from the placement with the channel rows removed at the floorplan through the clock tree and
global route, against the placement views of the partition. The partition's insertion delay is taken as 455 ps at
the slow corner and 287 ps at the fast one, the midpoint of the arrivals at its port registers after its global
route. The figures rest on placement views of the partition, on that estimate and on the typical-only fakeram views,
so they are estimates. Top route-2 ran on an earlier placement of the same netlist, so its figures are compared with
a trial of the same scripts on that placement where the placement matters.

Cause
-----

Of the 9,666 hold buffers of top route-2, grouped by the worst hold path through each buffer at the fast corner:

.. list-table::
   :header-rows: 1

   * - paths
     - launch clock
     - capture clock
     - hold buffers
   * - register to reorder RAM write data and address
     - taps 9 and 10, gates branches
     - RAM on a leaf of the registers branch
     - 3,882
   * - distributor register to partition input
     - taps 0, 2, 4 and 6
     - partition trunk
     - 3,215
   * - ``in_data`` to ingress register
     - port, from the mean arrival
     - taps 3 and 4
     - 1,402
   * - register to register
     - mostly the RAM column taps
     - mostly the RAM column taps
     - 905
   * - scan shift
     - one leaf, mostly tap 8
     - one leaf
     - 198

The RAMs' inputs ask for 50 ps of hold. Each RAM was hung on the ungated leaf nearest its clock pin, which was a leaf
of the registers branch of its tap, while its write data comes from the write queue on the gates branch. The RAM
was clocked about 30 ps after those registers, and about 7 buffers stood on every write data bit:

.. code-block:: text

   u_rob/g_bank[0].g_entry[0].entry[5]$_DFF_P_/CLK   442.7 ps (fast, early)
   u_rob_ram0/u_macro/clk                            521.1 ps (fast, late), behind clock_trunk_38
   clock reconvergence pessimism                     -34.3 ps, common path ends at clock_trunk_36

The distributor's registers and the partitions' clock pins shared only the clock port, so the 5% derates on about
430 ps of the register trunk and 220 ps of the partition trunk at the fast corner stood against every input of the
partition, and about 4 buffers stood on every bit of the bus.

The shared scan reorder stopped at chain 0 with STA-2200. Its last step reads the hold slack at each chain head.
Chain 0 starts in the ``cfg_clk`` segment, and ``scan_in[0]`` is timed on ``core_clk``, so the head has no hold
check (the clocks are asynchronous), the read returns nothing and ``get_property`` fails. No chain head got its delay
cells.

Fix
---

flow/ceq_top/clock_balance.tcl hangs each reorder RAM on the deepest ungated net of the tree above at least half of
the registers that drive its inputs, which is the net above the write queue's clock gates. The RAM is then clocked
about 90 ps (slow) and 37 ps (fast) ahead of those registers. Its clock-to-output of 218 ps covers hold at its
outputs, and the write data and address paths are short, so the setup they lose is not missed.

flow/ceq_top/cts_prepare.tcl no longer builds a partition trunk. Each partition's clock pin has one buffer below it,
and clock_balance.tcl hangs that buffer on the clock path of the tap that clocks most of the registers driving the
partition's inputs, at the latest point that is a delay step ahead of their mean arrival less the insertion delay.
The distributor's hold checks then share the clock path down to that point. Delays ahead of the pin buffer, or one
step up the path, then set the pin where its offsets at the two corners cancel. Balanced at the slow corner alone,
in the first run of this pass, the partitions came up to 37 ps after their distributor registers at the fast
corner, because a BUFx12 delay step there is 0.54 of its slow one while the partition's insertion delay shrinks only
to 0.63, and the tree took 4,545 hold buffers.

flow/ceq_top/scan_order.tcl runs the shared reorder up to its chain head step and places the head delay cells
itself, passing over a head without a hold check. flow/ceq_top/cts.tcl sources it and keeps the repeaters on scan
hops that leave a partition (``u_part3`` to ``scan_out``), which the reorder never changes and which the timing repair
did not buffer again (a trial without this missed setup by 448 ps at ``scan_out[2]``).

.. code-block:: text

   clock balance: u_rob_ram0/u_macro/clk on clknet_1_0__leaf_clock_trunk_39_net, above 256 of its 275 driving registers
   clock balance: round 3, 127 taps and gates at 817.0 to 840.4 ps (gate {u_rob/g_bank\[1\].g_side\[17\].u_gate/u_icg}), 19 delay buffers
   clock balance: u_part1 on the path of tap 2 at clock_delay_42_chain (331.9 ps), 296 driving registers, target 375.9 ps
   clock balance: round 2, partition pins -16.1 to -0.4 ps at slow, 5.3 to 16.4 ps at fast against their driving registers, 0 changes
   scan reorder: u_regs/addr_sample[10]$_DFF_P_/SI has no hold check, no delay cells
   scan reorder: u_dmrs/product_high[3]$_DFF_P_/SI hold slack -35.7 ps, 2 delay cells, then 84.7 ps
   worst slack min -80.1
   tns min -17075.5
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 3635 hold buffers.

Partition pins plus the insertion delay, against the top registers at the other end of each partition's boundary
paths (ps, from flow/ceq_top/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - partition
     - pin, SS
     - offset, SS
     - pin, FF
     - offset, FF
   * - u_part0
     - 371.3
     - -29.2 to -2.4
     - 227.0
     - -20.6 to 12.8
   * - u_part1
     - 369.9
     - -26.0 to -5.2
     - 224.8
     - -8.1 to 8.6
   * - u_part2
     - 381.8
     - -14.1 to 7.9
     - 231.7
     - -2.8 to 19.3
   * - u_part3
     - 365.7
     - -33.7 to -7.1
     - 227.5
     - -9.6 to 13.2

The hold buffers left after the tree, grouped as above: about 1,540 on the distributor bus (1 a bit into ``u_part0`` and
``u_part1``, 2 into ``u_part2`` and ``u_part3``, which stayed a step later), 1,149 behind the ingress pins, 726
between the RAM column's taps and between tap 6's gates and the RAM column, 174 on scan hops, none at the RAMs.

Global routing found no overflow, with every layer under a sixth of its tracks. Its repair found no slew,
capacitance or setup violation and repaired 238 hold endpoints with 100 buffers.

.. code-block:: text

   M2             1555773        243038           15.62%             0 /  0 /  0
   M4             1469392        202735           13.80%             0 /  0 /  0
   Total          8376613        771938            9.22%             0 /  0 /  0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 100 hold buffers.
   globalroute__timing__setup__ws 13.6067
   globalroute__timing__hold__ws 10.0039

The worst setup path after global route runs from the core reset synchronizer on tap 3 through the placement's
reset fanout to ``u_rob/g_bank[3].read_addr[2]`` on tap 10, in the RAM column. The two registers are clocked 14 ps
apart, but their clock paths share only the root, so the derates on about 760 ps of tree cost about 70 ps. The reset
fanout's wires read 78 ps slower with the global route's parasitics than with the placement's (slack +69.8 ps after
the tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top route-2
     - top route-3
   * - placed WNS, ideal clocks
     - +74.5 ps
     - +85.1 ps
   * - top register arrivals, SS
     - 773.8 to 848.1 ps, mean 825.8
     - 787.3 to 859.8 ps, mean 838.6
   * - top register arrivals, FF
     - 464.2 to 541.6 ps, mean 502.2
     - 476.1 to 545.0 ps, mean 513.2
   * - partition pin against its boundary registers
     - -23.5 to +18.7 ps
     - -33.7 to +19.3 ps
   * - hold endpoints before repair at the tree
     - 3,255 (WNS -107.9 ps, TNS -56.4 ns)
     - 2,431 (WNS -80.1 ps, TNS -17.1 ns)
   * - hold buffers at the tree
     - 9,666
     - 3,635 (3,759 on the placement of top route-2)
   * - setup after repair at the tree
     - 9 scan inputs missed, worst -787 ps
     - no violation
   * - chain head delay cells
     - none, reorder stopped (STA-2200)
     - 7 heads checked, 1 given 2 cells; chain 0 has no hold check
   * - global route
     - no overflow, WNS +47.4 ps, hold +7.6 ps, TNS 0, 225 hold buffers, 43,249 cells
     - no overflow, WNS +13.6 ps, hold +10.0 ps, TNS 0, 100 hold buffers, 37,097 cells
   * - global route, placement of top route-2
     - as above
     - no overflow, WNS +6.9 ps, hold +10.0 ps, TNS 0, 43 hold buffers, 37,177 cells
   * - run time, clock tree and global route (4 threads)
     - 9:56 and 16:59
     - 10:16 and 13:20

Open items
----------

Setup after global route is worse than in top route-2. On the placement of top route-2 the same scripts gave
+6.9 ps against +47.4 ps, on the path from the core reset synchronizer to ``out_valid``, although that path had
54.4 ps after the tree against 48.3 ps in top route-2, both read with the placement's parasitics. The reset fanout
read 68 ps slower with the global route's. The global route's repair buffered 27 nets in top route-2 and 1 net on
that placement here, after the repair that
flow/ceq_top/cts.tcl now runs at the tree, so the placement's buffering of that fanout was probably replaced in
top route-2 and kept here. This was not confirmed. Paths between the strip and the RAM column also share only the
clock root, with every tap's delay chain after its branch, so the derates on the whole tree stand on them.

About 1,150 hold buffers still stand behind the ingress pins. Their minimum input delay counts from the register
nearest the mean arrival, which is in the RAM column, and the timer takes no reconvergence credit between that
register's clock path and the ingress register's, so the 5% derates on both, about 50 ps at the fast corner, fall on
every ``in_data`` bit. Only a shallower tree reduces that. The tree is as deep as before (838.6 ps mean at SS),
because every tap is delayed to the latest clock gate of the reorder buffer at the far end of the trunk.

``u_part2`` and ``u_part3`` stayed a delay step later than ``u_part0`` and ``u_part1``, where their offsets at the
two corners cancel, and take 2 hold buffers a bit of the distributor bus against 1. About 730 hold buffers serve
paths between the RAM column's taps, and between tap 6's gates and the RAM column, which share only the trunk.

The chain 0 head (``u_regs/addr_sample[10]``) is a ``cfg_clk`` flop whose scan input is constrained on ``core_clk``
alone, so no mode times its hold. The scan flush of the restitched chains was not run.

On the placement of top route-2 the balance rounds still end with one clock gate group swinging between about 700
and 840 ps (round 3 of the trial); on this placement they end at 817.0 to 840.4 ps.

Not run in this pass: detailed routing, the clock report on the global route's parasitics, flat timing, the sign-off
run and the clock-pin check of the partitions. The insertion delay of 455 ps and 287 ps is the partition's global
route figure, and the clocked views are the placement views with that delay added by flow/ceq_top/clock_pin_view.sh.
