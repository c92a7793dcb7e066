Top level routed against part-route-5 (top route-5)
====================================================

The top was placed from the frozen RTL with the reset and scan constraints of this landing (``make place-top``),
then built through its clock tree, routing and finishing (``make final-top``, 8 threads) against part-route-5's
routed views (insertion delay 440.5 ps at SS and 272.1 ps at FF, the midpoint of its port registers). The final
report and GDS were made again with the flow's ``do-finish`` and ``do-gds`` targets, called directly with the
committed settings, once the GDS merge had been fixed and the partition finished again from its routed database.

Clock tree
----------

The clock tree stage's report (reports/asap7/ceq_top/base/4_cts_clock.rpt):

.. code-block:: text

   core_clk arrival at 8407 top registers, latest, ps
   corner     mean    least     most   spread
   slow     1122.5   1088.5   1194.5    106.0
   fast      675.6    658.1    724.0     65.9

   partition corner      pin  registers   off mean   boundary    least     most
   u_part0  slow      667.2     1107.7      -14.8        351    -30.4     18.1
   u_part1  slow      670.4     1110.9      -11.6        344    -16.7     -1.8
   u_part2  slow      682.0     1122.5        0.0        344    -23.2     16.3
   u_part3  slow      660.7     1101.2      -21.3        344    -43.3     -2.0

Repair after the tree added 3,870 hold buffers, and ``flow/hold_mend.tcl`` found no endpoint left under the 10 ps
margin. The core reset synchronizer's removal check, which missed by 65 ps in top trial-3, is now timed from the
mean arrival in the flow and met.

Routing
-------

Global route had no overflow; its repair left +7.2 ps of setup and inserted 80 hold buffers for +10.0 ps of hold.
The detailed route ended with no violation at its 6th iteration (15,032, 1,471, 947, 48, 1, 0), in 1 h 14 min of routing on 8
threads with a peak of 11.9 GB.

Finishing
---------

The flow's final report read no setup violation (worst +51.86 ps) but 52 hold violations, the worst -23.09 ps from
``in_valid`` to ``u_distributor/beat_valid``, whose clock arrives at 649.9 ps at the fast corner against 558.5 ps
at the reference from which the port's delay counts. The threshold-voltage swap (``make swap-top``) made 67 cells on
those paths slower, which took the hold in its summary from -21.0 ps (5 endpoints) to -17.5 ps (3 endpoints); it
stays out of the build, as at the partition, whose swapped GDS left nets open, and the top's GDS is finished from
its routed database as it is.

The first GDS merge stopped on the partition's fakeregfile, which has no layout; the merge now lets every ``fake*``
cell stay empty (flow/ceq_top/config.mk).

This run's routing picture, which the flow's final report wrote, was taken out of the repository when top route-6's
(runs/images/ceq_top_route6.png) took its place.
