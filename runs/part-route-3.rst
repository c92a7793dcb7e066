Partition detailed route (part-route-3)
=======================================

The global-route database of part-route-2 (144,314 cells, setup +5.6 ps, hold +10.0 ps, no overflow) went into
detailed routing with ``make route-part NUM_CORES=8``. The run had not finished when this record was written, so there is
no routed partition, GDS or view of it yet.

First attempt
-------------

The kernel stopped the router in its first iteration, at 70% of the die, when the machine's 48 GB ran out:

.. code-block:: text

       Completing 70% with 19432 violations.
       elapsed time = 00:56:28, memory = 38081.57 (MB).
   Command terminated by signal 9
   Elapsed time: 1:15:29[h:]min:sec. CPU time: user 32156.30 sys 491.69 (720%). Peak memory: 42497272KB.

Second attempt
--------------

The same stage was started again with swap space on the build machine and with nothing else of size running beside
it. Pin access took 14 minutes and the first iteration 84 minutes, at 42.3 GB, and left 48,497 violations, most of
them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48497.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   2645      0    559      0    169      0     17      0      2
   Metal Spacing      606      0   1204      0   2610      0    385      0    177      0     18
   Recheck             27      0   8463      0   5126      0    947      0     91      0      5
   Short                0      1   4634    198   1249     38    301     27    119      2      4
   eolKeepOut           0      0  15438      0   1897      0    806      0     63      0      6
   Total wire length = 939064 um.
   Total number of vias = 1662196.

The second iteration took 112 minutes (peak 44.7 GB with swap in use) and left 6,159 violations, still mostly on
M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6159.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      217    127      0    954      0     77      0     15
   Recheck             21    531      0    346      0     34      0      0
   Short                0    231      4    165      0     22      0      1
   eolKeepOut           0   2175      0    336      0    172      0      9
   [INFO DRT-0267] cpu time = 13:07:06, elapsed time = 01:51:42, memory = 40577.43 (MB), peak = 44715.56 (MB)

The third iteration was running when this record was written. The run did not finish, because the build machine was
replaced, and part-route-4 built the partition again from synthesis.

Cause and next step
-------------------

The router's memory and time follow the cell count, and the partition has 144,314 cells against the 26,000 of the
plan, so one detailed route fills the build machine and takes more than four hours on 8 threads. The lasting fix is
the partition's size (signoff/pending, ceq_part:size). Two changes are justified for the next attempt without it.
Global routing leaves M2 as full as the other layers, and M2 holds three quarters of the first iteration's
violations, so a higher M2 adjustment at global route should move wires to M3 and M4 before the router sees them.
The top no longer waits for the routed partition before its floorplan and placement (flow/ceq_top/top.mk), so
``make signoff`` places the top while the partition routes.

Not run: fill, the final report with its drop analysis, GDS, the partition's views, the top's clock tree against
them, and the sign-off run of either level.
