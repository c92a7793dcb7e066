Partition routed from a clean checkout with M2 and M3 derated further (part-route-12)
=====================================================================================

``make views-part NUM_CORES=8`` in a fresh clone at commit b407716 on a new build machine (build folder outside the
repository, 24 GB of swap added by hand), so every stage ran from synthesis on. The partition's inputs are those of
part-route-11's second half: global route derates M2 to 0.65 of its tracks, M3 to 0.5 and M4 to M6 to 0.15, and the
detailed route runs on 14 threads. The register port changes of this landing are top-level RTL and do not reach
this build.

The picture runs/images/ceq_part_route12.png shows the routed database with its fill cells (5_3_fillcell.odb), each
unit's cells highlighted in a colour of its own (flow/save_image.tcl), with the five RAMs across the north. The
largest region, below the RAMs, is the weight engine's, which holds 83,084 of the cells at synthesis.

Stage times
-----------

This build machine ran every stage about twice as fast as the one of part-route-9 to part-route-11.

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-12
     - earlier build machine
   * - synthesis (Yosys)
     - 5 min 58 s
     - about 14 min 30 s (part-route-9)
   * - global placement
     - 10 min 37 s
     - about 24 min
   * - resizing, detailed placement
     - 4 min 50 s, 4 min 55 s
     - about 11 min, 10 min
   * - clock tree
     - 7 min 28 s
     -
   * - global route with its repair
     - 37 min 6 s
     - 1 h 03 min (part-route-10)
   * - detailed route, 14 threads
     - 1 h 51 min 55 s in all, pin access 4 min 0 s
     - 4 h 02 min for the first three iterations (part-route-10)

Global route
------------

No overflow. Demand against the derated tracks, from the router's final congestion report:

.. code-block:: text

   M2              441165        275750           62.50%             0 /  0 /  0
   M3              966553        567987           58.76%             0 /  0 /  0
   M4             1241237        477823           38.50%             0 /  0 /  0
   M5             1240763        318961           25.71%             0 /  0 /  0
   M6              834148         81313            9.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1264087 um

The stage's summary (5_1_grt_summary.rpt): setup +9.5 ps and hold +10.0 ps with no failing endpoint, no pin over its
slew or capacitance limit, 145,443 standard cells (22,549.9 um2) and 58.4% utilization. The repair inserted 517 hold
buffers, and flow/hold_mend.tcl placed 935 more at 347 endpoints under 30 ps. The clock spread is 81.8 ps at the slow
corner (443.8 to 525.5 ps) and the port registers lie within 43.6 ps of the mean.

One clock pin read 64.7 ps of slew, as in part-route-10, where it was not traced. It is the input of ``clksplit_12``
(BUFx12), one of two buffers that flow/clock_split.tcl put at the centres of the two groups of the leaf net
``clknet_leaf_25_core_clk``. The leaf driver stayed at (44, 146) um and the group centres lie at (56, 51) and
(42, 155) um, so the driver now pulls about 107 um of wire (20.6 fF) to two loads. After the detailed route and
extraction the worst clock pin read 54.7 ps.

Detailed route
--------------

The router's figures after each iteration, against part-route-10's from M2 at 0.5 and M3 at 0.35:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (processor time)
     - part-route-10
   * - 0
     - 43,174
     - 24 min 40 s (5 h 04 min), peak 44.7 GB
     - 45,798 in 1 h 14 min (14 h 14 min)
   * - 1
     - 6,317
     - 35 min 44 s (7 h 29 min), peak 47.1 GB
     - 7,629 in 1 h 35 min (20 h 20 min)
   * - 2
     - 4,916
     - 23 min 31 s (5 h 04 min)
     - 5,727 in 1 h 13 min
   * - 3
     - 202
     - 14 min 39 s
     - not reached
   * - 4
     - 6
     - 4 min 41 s
     - not reached
   * - 5
     - 0
     - 2 min 31 s
     - not reached

M2 still holds most of the first iteration's violations (11,919 eolKeepOut and 7,970 Recheck, against 13,941 and
7,866), and M4 took a few more (1,134 shorts and 2,008 eolKeepOut, against 822 and 1,438). The processor time per
iteration fell to a third or less, more than the build machine alone accounts for, so the derating made the work
lighter as well as the machine faster. The two were not separated.

Engineering change
------------------

The measuring session (5_4_eco_before_summary.rpt, extracted parasitics): setup -6.0 ps on 1 endpoint, hold +4.7 ps,
worst clock pin 54.7 ps, no pin over its slew or capacitance limit, clock spread 92.5 ps at the slow corner. Part-route-7
had read -71.2 ps here before the one-hot operand selects.

The changing session repaired setup and hold against those parasitics: one cell resized to another threshold
voltage, 7 hold buffers, and no endpoint left under the 8 ps hold margin (flow/hold_mend.tcl placed none). Three
tree nets with a pin over 50 ps kept their drivers, since clock_repeat.tcl works on leaf nets only. 16 cells were
added, moved, resized or removed, and 12 nets lost their wires. The incremental route then worked through every tile
of the partition, and its first iteration found violations that the full route had not left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1216.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0      2      0
   EOL                  0      0      0      0      1      0      0
   Metal Spacing      435    722      3      0      2      0      0
   Recheck              0      3      4      0      1      0      0
   Short                0      2      4      0     14      1      3
   eolKeepOut           0      6      0      0      9      0      3
   [INFO DRT-0267] cpu time = 03:58:33, elapsed time = 00:31:11, memory = 45250.75 (MB), peak = 47815.45 (MB)

The M1 and M2 spacing markers, 1,157 of them, come from the reloaded database itself, not from the change. A probe
outside the build read the routed database (5_3_fillcell.odb) in a session of its own, changed nothing, and ran
the same incremental global and detailed route on 14 threads. Its first iteration took 21 min 41 s and found

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1317.
   Viol/Layer          M1     M2     M3
   Metal Spacing      596    720      1

The likely cause is pin access, computed again in the new session with every net's wires in place (745 unique
instance patterns against 704 in the change's session), against wires drawn to the first session's access points.
Where the markers lie was not read, since the router writes its marker report only when it ends and the probe was
stopped in its second iteration. The second iteration ended at 1,161 (435 on M1 and 720 on M2,
31 min), and the third stopped 9 minutes in, 71 minutes into the route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_frontend/residual_i\[6\]\[46\]$_DFF_P_/SI does not have access point
       Completing 70% with 1161 violations.
   Error: eco.tcl, 221 DRT-1231

The scan input of a flop on a net that the change had not touched lost its last access point to the wires around
it. The make recipe then started the change again with every signal net routed anew (ECO_REROUTE=all), on 8
threads, which takes about as long as the first route, so it was stopped unfinished to keep the landing inside the session.

What followed
-------------

- The partition's change now routes every signal net again (ECO_REROUTE=all, the path that part-route-8 took in
  2 h 17 min on 8 threads) on the detailed route's 14 threads (flow/ceq_part/backend.mk), instead of trying the
  incremental route first, since that route worked through the whole partition like a full one, left markers that
  did not fall, and ended in an error.
- Finishing, the views, the partition's sign-off and the top's flow have not run on this build.
- An incremental route of this partition would need the first route's access points, or a repair of the pins that
  lose theirs, and the markers of a plain reload would have to be placed first. The setup and hold
  margins at global route could also be raised so that a routed partition needs no change at all: this one missed by
  6.0 ps on one endpoint after reading +9.5 ps at global route with a 10 ps margin.
- The clock split leaves a leaf driver far from the buffers that it splits off. A driver moved to the centre of its
  groups, or a split only within reach of the driver, would remove the 64.7 ps pin at global route. It was within
  the 55 ps of the stage summary after routing, so it was left.
