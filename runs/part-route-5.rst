Partition with the RAM gap and a clock tree of short nets (part-route-5)
=======================================================================

This run builds the partition from its floorplan with every fix that part-route-4's sign-off run asked for: the RAMs
of a stack 2.16 um apart, the scan reorder's net rename and port buffers, 30% slew margin in repair, and a new clock
tree stage. Synthesis repeats trial-3. The floorplan, placement and a first clock tree stage ran in a trial build on
the same commit's flow files (through ``make cts-part``), and this run starts from that placement.

Clock tree
----------

Part-route-4 failed sign-off's clock slew (60 ps at the typical corner) at 214 pins, and read 1,978 clock pins over
55 ps at the slow corner. Its clock tree stage's own estimate, from placement parasitics with the clock wires on M5,
read 1,847 pins over 55 ps and a worst of 123.1 ps, against 125.6 ps routed: the estimate predicts the routed slew,
so each attempt below was judged at the clock tree stage (``make cts-part``, about 8 minutes), from the stage's
summary before its timing repair, which leaves the clock nets alone (where both were read, they agree).

.. list-table::
   :header-rows: 1

   * - attempt
     - clock pins over 55 ps
     - worst (ps)
     - spread of the registers' arrival at SS (ps)
   * - part-route-4's tree (no buffer distance, clusters of 20 within 50 um)
     - 1,847
     - 123.1
     - 71.3
   * - a buffer every 30 um
     - 1,602
     - 106.4
     - 56.1
   * - and clusters of 10 within 20 um
     - 1,001
     - 107.7
     - 77.5
   * - and three rounds of splitting far clock nets
     - 9
     - 69.3
     - 235.8
   * - one round of splitting
     - 66
     - 76.6
     - 125.6
   * - fanout limit of 6, no splitting
     - 27
     - 65.3
     - 60.9
   * - fanout limit of 6 and one round of splitting at 50 ps (this run)
     - 1
     - 57.3
     - 82.7

The gated trees were the cause: the tree builder ends a branch once it has at most 15 pins (its log: "Stop
criterion found. Max number of sinks is 15"), and a clock gate's 48 registers spread over 47 x 81 um gave four
branches of 12 to 16 registers with no leaf buffer, whose wire alone set 60 to 100 ps. Neither the buffer distance
nor the cluster size reaches those nets. A fanout limit on the design while the tree is built
(``set_max_fanout 6`` in flow/ceq_part/cts_prepare.tcl, lifted again in flow/ceq_part/cts.tcl) makes the builder
divide once more. Splitting nets after the tree in several rounds fixed the slew but added levels to some branches
only, and spread the arrivals over 236 ps with 6,375 hold misses, so one round at 50 ps is kept for the few nets left
(39 buffers). Each memory clock pin also has a buffer of its own beside it now.

The stage ends at +0.4 ps setup and +10.0 ps hold (its margin), with 3,000 hold buffers, and 145,275 cells without
taps and fill. The mean insertion delay is 474.7 ps at SS, 40 ps more than part-route-4's tree. The port registers'
arrivals span 446.2 to 521.6 ps at SS (part-route-4: 424.8 to 458.5), the early end at the return registers and the
late end at the input buffer's pin registers, both on the ungated tree; the top balances the partition's pins to the
middle of that span, so the span counts against the 50 ps of skew that the top may have on boundary paths.

Global route
------------

.. code-block:: text

   M2              692954        398395           57.49%             0 /  0 /  0
   M3             1238954        675450           54.52%             0 /  0 /  0
   M4             1145070        348692           30.45%             0 /  0 /  0
   M5             1138205        230844           20.28%             0 /  0 /  0
   M6              847158         42884            5.06%             0 /  0 /  0
   Total          5062341       1696265           33.51%             0 /  0 /  0
   [INFO RSZ-0034] Found 189 slew violations.
   [INFO RSZ-0038] Inserted 369 buffers in 182 nets.
   [INFO RSZ-0032] Inserted 263 hold buffers.

No overflow; +4.5 ps setup and +9.7 ps hold, in 24 minutes. The summary's clock figures from the global route's
parasitics read 16 clock pins over 55 ps, the worst 275 ps at one register of a gated tree 62 um from its branch
buffer, where the clock tree stage had read none over 57.3 ps. That is why the engineering change after detailed
routing now repeats any clock pin still over 50 ps in the extracted parasitics (flow/clock_repeat.tcl).

Detailed route
--------------

``make route-part NUM_CORES=8``, with nothing else running from the second iteration on, routed the partition in
3 h 51 min with no violation left, at a peak of 48.9 GB (the kernel swapped about 1.4 GB). Antenna check: 0 net and
0 pin violations.

.. list-table::
   :header-rows: 1

   * - iteration
     - part-route-4
     - this run
   * - 0
     - 40,171 (35 min)
     - 43,737 (52 min)
   * - 1
     - 5,056 (50 min)
     - 5,644 (66 min)
   * - 2
     - 3,141 (33 min)
     - 3,847 (53 min)
   * - 3
     - 86 (18 min)
     - 111 (28 min)
   * - 4 to the end
     - 9, then 2 (M4 spacing at the abutting RAMs) to the 64th
     - 8, 2, 2 (one V4 cut spacing, one M5 spacing), then 0 at the 7th

The RAM gap removed the two violations that no reroute could clear, and the route ended at its 7th iteration.

Extracted, before the engineering change
----------------------------------------

The engineering change stage (``make eco-part``) reads the routed database, extracts it and reads the parasitics for
each corner, and writes this summary before it changes anything:

.. code-block:: text

   worst setup slack -2.6 ps
   total negative setup slack -4.8 ps
   worst hold slack -10.5 ps
   total negative hold slack -62.5 ps
   failing setup endpoints 5
   failing hold endpoints 18
   core_clk arrival at 21265 registers and macros, ps
     corner      min     mean      max   spread   port registers (count, min, max, worst off the mean)
     slow      401.9    441.4    492.8     91.0   344, 401.9, 479.1, 39.5
     fast      244.7    270.3    315.3     70.5   344, 247.7, 296.5, 26.2
   clock pins 27654, worst slew 157.7 ps, 13 over 55 ps
   pins over their slew limit 33
   pins over their capacitance limit 0

The clock slews are the worst of the slow and fast corners, which read above the typical corner that the
specification's 60 ps applies to. The stage then placed 14 clock repeaters (every clock net with a pin over 50 ps),
repaired slew, cloned one gate for setup and inserted 92 hold buffers (79 endpoints under the 8 ps margin), which moved
or changed 278 cells and took the wires off 546 nets for the router.

The engineering change's detailed route did not work. Its first iteration read 1,513,819 guides, one set for every
net, assigned tracks to all of them, and reported 1,997,142 violations at 30% (13 minutes, 12 threads) with 46 GB in
use, so the run was stopped: this OpenROAD's detailed router routes every net that has a guide, over the wires
that the change had left in place. On the flow's small gcd design, a second ``detailed_route`` in the same session
after 39 hold buffers also assigned tracks to every net and routed the whole design again (wire length 758 to 961
um). A change on a routed database therefore costs a whole detailed route here; the stage now takes every signal
wire off before routing, and stands outside the build.

Threshold-voltage swap
----------------------

ASAP7 draws each cell's three threshold voltages on one footprint, so a swap changes no wire. The swap stage
(``make swap-part``, flow/vt_swap.tcl) reads the routed database, extracts it, repairs setup with the resizer's
threshold-voltage move alone and then makes the cells on each path that misses hold one step slower, the latest
first, while the cell keeps 10 ps of setup slack; both to a 2 ps margin. On part-route-5 it made 8 cells faster and
31 slower (22, then 9, in two rounds; one endpoint was left between 0 and 2 ps), and its summary read:

.. list-table::
   :header-rows: 1

   * -
     - routed
     - after the swap
   * - worst setup slack (SS)
     - -2.6 ps, 5 endpoints
     - +2.7 ps
   * - worst hold slack (FF)
     - -10.5 ps, 18 endpoints
     - +0.6 ps

Its first trial showed -1,462 ps of setup in the same session, against +0.2 ps when the database was read again
with the same parasitics: the router's callbacks leave the swapped nets' parasitics out of date, so the stage now
reads them again before its summary. The swap cannot mend the 33 slew misses or the 5 clock pins over 60 ps, which
need new cells.

The swapped partition's sign-off run then failed lvs, which passes on the routed database as it is:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 2567 s
           fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 84.936 6.057 um, ...
           fail opens: 18 of 146007 nets open: u_engine/_01183_ (u_engine/least[21]$_DFFE_PP_/QN on M1 at 103.367
           229.194 um does not reach u_engine/_69334_/A), ...

The GDS stream also joined 19 wire segments with short edges, which the unswapped database does not have. The
opens lie around ``u_engine/least``, where the resizer's threshold-voltage move worked; the pins of the swapped
scan flop are drawn alike in all three threshold voltages, so the move seems to have changed the wires of the nets
it touched rather than the cells' pins, but this was not traced further. The swap stage therefore stays out of the
build, and part-route-5 is finished from its routed database as it is.
