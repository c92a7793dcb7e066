Detailed route on 8 threads, and global route with M2 and M3 derated further (part-route-11)
==========================================================================================

``make signoff NUM_CORES=8`` in the clone of part-route-10 (build folder outside the repository, 24 GB of swap added
by hand), at commit 7ceaca2. Everything up to global route is part-route-10's, since its inputs did not change in
content, so the detailed route started from the same global route database, on 8 threads in place of 14.

Detailed route on 8 threads
---------------------------

The router is deterministic: from the same database it gave the same violations as part-route-10 on 14 threads,
iteration for iteration. Figures from its log:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - this run, 8 threads
     - part-route-10, 14 threads
   * - pin access
     -
     - 14 min 38 s
     - not recorded
   * - 0
     - 45,798
     - 1 h 36 min (12 h 20 min of processor time), peak 44.7 GB
     - 1 h 14 min (14 h 14 min), peak 47.0 GB
   * - 1
     - 7,629
     - 2 h 37 min (19 h 53 min), peak 47.8 GB
     - 1 h 35 min (20 h 20 min), peak 47.8 GB with 3.6 to 4.6 GB in swap

On this build machine, 14 threads took about two thirds of the time of 8 for the same work, at about the same
memory. The same 8 threads on earlier build machines took 35 and 50 minutes (part-route-4) and 52 and 66 minutes
(part-route-5) for these two iterations, with 40,171 to 43,737 and 5,056 to 5,644 violations, so this build
machine (in use since part-route-9) or this database takes about twice as long for like counts; the two were not
separated. At this pace the whole route would take more than five hours on 8 threads.
The partition's route therefore runs on 14 threads again (flow/ceq_part/backend.mk).

Where the violations lie, from the router's table after each iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45798.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    551      0    472      0     54      0
   EOL                  0   2138      0    412      0    293      0     39      0      3
   Metal Spacing      703   1007      0   2492      0   1103      0    406      0     37
   Recheck             29   7866      0   4593      0    946      0    139      0      9
   Short                0   3084    121    960     33    822     47    315      8     35
   eolKeepOut           0  13941      0   1501      0   1438      0    183      0     18

   [INFO DRT-0199]   Number of violations = 7629.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    187      0    121      0      8      0
   EOL                  0    495      0    111      0    110      0      7      0      0
   Metal Spacing      225    146      0   1054      0    225      0     53      0      5
   Recheck             15    468      0    334      0     40      0      0      0      0
   Short                0    304      4    218      2    135      2     27      0      1
   eolKeepOut           0   2331      0    443      0    504      0     54      0      0

M2 holds 28,036 of the first iteration's 45,798 violations and 3,744 of the second's 7,629, M3 most of the rest,
while global route had left M4 to M6 at 34.0%, 20.5% and 7.2% of their derated tracks (M2 56.6%, M3 53.6%). The
routed wire lengths after the second iteration: M2 202,910 um, M3 390,612, M4 233,570, M5 125,567, M6 34,238.

The route was stopped at the start of its third iteration, 4 h 30 min in, since part-route-10's third iteration
(5,727 violations) had taken a further 1 h 13 min on 14 threads and the route could not end within the build
machine's session. Its database was not written.

Global route with M2 at 0.65 and M3 at 0.5
------------------------------------------

Since M2 holds most of the violations and the upper layers have room, global route now derates M2 to 0.65 and M3
to 0.5 of their tracks, and M4 to M6 to 0.15 (flow/ceq_part/global_route_prepare.tcl), in place of 0.5, 0.35 and
0.2. Part-route-4 had moved M2 from 0.25 to 0.5 and left 40,171 violations after the first iteration against
part-route-3's 48,497. Global route ran again on part-route-10's clock tree database
(``make build/ceq_part/results/asap7/ceq_part/base/5_1_grt.odb NUM_CORES=8``):

No overflow. Against part-route-10's global route, the demand in track units moved from the lower layers up:

.. list-table::
   :header-rows: 1

   * - layer
     - part-route-10 (0.5, 0.35, 0.2)
     - this run (0.65, 0.5, 0.15)
   * - M2
     - 384,329 (56.6%)
     - 275,750 (62.5%)
   * - M3
     - 650,873 (53.6%)
     - 567,987 (58.8%)
   * - M4
     - 381,846 (34.0%)
     - 477,823 (38.5%)
   * - M5
     - 229,209 (20.5%)
     - 318,961 (25.7%)
   * - M6
     - 59,708 (7.2%)
     - 81,313 (9.8%)

The shares are of each layer's derated tracks, so M2's rises while its demand falls by 28% (M3's by 13%). Total
wire length went from 1,252,186 to 1,264,087 um (+0.9%). Pin access took 984 s and the global route 485 s.

In the hook, the clock repeats made 19 drivers larger in their first round, as in part-route-10, and then found 18
tree nets whose driver is no BUFx12 and left them; the memory-pin hold mend placed 935 buffers at 347 endpoints
under 30 ps (part-route-10: 820 at 323). The stage was stopped in the hook's last timing repair, 1 h 18 min in, so
that the landing stayed inside the session: its database and summary were not written, and its setup, hold and
slew figures are not known. The next build runs this global route again before the detailed route.

Still open
----------

- The partition has no detailed route from the current RTL; the next build runs this global route again and routes
  it on 14 threads. Whether the new derating shortens the detailed route is not yet known.
- The one clock pin over 55 ps at global route (64.7 ps at the slow corner in part-route-10) was not traced.
- The engineering change's incremental route (flow/eco.tcl) has run on the flow's small example design only.
