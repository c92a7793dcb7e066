Top level with the routed partition abstract (top route-6)
==========================================================

The top was built again from synthesis (``make final-top``, 8 threads) against part-route-5's routed views, which
were held as they were (``make -o``) since the partition's RTL had changed in its assertions only. The run carries
four changes made for the misses of top route-5:

- the floorplan reads the routed partition's abstract, so the top's layout holds it (sign-off's macros check);
- synthesis keeps every register of the top as a flop of its own, and maps the per-partition port register arrays
  with one word a partition, so that their flops keep their partition's index (sign-off's rtl check);
- test_mode is left free in the flow's constraints, with a false path, so that it gets an input buffer and repair
  (1.641 ns of slew on its net in top route-5);
- hold at the ingress ports is repaired against inputs 30 ps early, and repair keeps 30% of slew in hand.

Top synthesis gave 27,118 cells, partitions aside (27,082 before).

Placement and clock tree
------------------------

Placement ended at +119.3 ps of setup with 32,747 cells (9.8% SLVT). The clock tree stage's report
(reports/asap7/ceq_top/base/4_cts_clock.rpt):

.. code-block:: text

   core_clk arrival at 8438 top registers, latest, ps
   corner     mean    least     most   spread
   slow     1075.1   1040.1   1129.3     89.2
   fast      646.9    625.0    685.3     60.3

   partition corner      pin  registers   off mean   boundary    least     most
   u_part0  slow      641.6     1082.1        7.0        351    -12.8     16.2
   u_part1  slow      618.5     1059.0      -16.1        344    -21.2     -8.6
   u_part2  slow      630.8     1071.3       -3.8        344    -34.2     13.1
   u_part3  slow      616.4     1056.9      -18.2        344    -35.3     16.8

With the ingress inputs 30 ps early, repair after the tree found 1,652 endpoints under the 10 ps hold margin, most
of them the distributor's ingress registers (``beat_data``), and stopped with RSZ-0064; ``flow/hold_mend.tcl`` then
placed 899 buffers at the 258 endpoints left, and none stayed under the margin.

Routing
-------

Global route had no overflow. Its repair fixed 30 slew violations with 39 buffers (30% margin) and left +11.9 ps of
setup and +10.0 ps of hold with 57 more hold buffers. The detailed route ended with no violation at its 7th
iteration (13,642, 1,458, 935, 45, 4, 4, 0), in 1 h 22 min on 8 threads with a peak of 12.4 GB. The flow's final
report read +13.9 ps of setup, no slew violation, and -10.4 ps of hold at the fast corner between two registers of
the reorder buffer (``u_rob/g_bank[1].g_hold[2].layer[13]`` to ``g_bank[1].g_entry[1].entry[77]``).

Hold lost up to 20 ps from global route to the routed database on the reorder buffer's gated branches, as the
ingress had in top route-5. A repair with a 30 ps margin at global route was tried on a copy of this run's clock
tree database: it found 11,658 endpoints under the margin, against 152 under 10 ps, and was stopped after 5 minutes
of repair, since buffers on that many paths would crowd the strip. A margin on those branches alone is the next
step.

Sign-off
--------

The whole run (runs/signoff-route-6.rst) ends SIGNOFF OPEN with 26 checks passed: gate-level runs, rtl, macros,
electrical, mutants, equiv, lvs, drc, ir (0.78%) and the rest. Open are hold in the reorder buffer (-9.8 ps at FF,
134 endpoints) and removal at the core reset synchronizer in shift (-0.9 ps), 4 clock pins at 61.4 ps against
60 ps at TT on the same branches, and levels, which follows the partition's OPEN.

Own checks
----------

On this run's final databases, with part-route-5's:

- ``make check-scan-top CHECK_STAGE=6_final``: all 8 chains flush, 93,889 flops (11,735 to 11,740 a chain) through
  the top's segment and ``u_part0`` to ``u_part3``, every scan flop in a chain; 12 minutes with the partition
  verilated once and shared by its four instances.
- ``make check-clock-pins``: every partition pin within 12 ps of balance, and the pins within 21 ps (SS) and 18 ps
  (FF) of each other.
- ``make check-floorplan-top CHECK_STAGE=6_final``: SLVT 8.7% (3,211 of 36,737 cells), outline 695.52 x 347.76 um,
  channels 10.9 um, pins, macros, signal layers up to M7, supplies on M8 and M9 only, and 8 whole chains of the
  top's 8,829 scan flops. This check had stopped at its signal layer test on every routed database before (dbWire
  has no list of shapes in Tcl), so top route-5's layers and chains were not judged by it; the wire is now decoded.

``make check-flat-timing`` on both levels' final netlists and sign-off's parasitics, with the check as corrected in
this landing (drivers that reach no load are not counted, and skew is taken between the registers' mean clock
latencies):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - hold TNS (ps)
     - boundary skew (ps)
   * - func, SS
     - +8
     - -6
     - -53
     - 70
   * - func, FF
     - +293
     - -11
     - -732
     - 54
   * - shift, SS
     - +1,033
     - -6
     - -53
     - 70
   * - shift, FF
     - +1,143
     - -11
     - -732
     - 54

No driver that reaches a load lacks parasitics, and no endpoint is unconstrained. The worst boundary path at SS is
the scan path from ``u_rob/g_bank[2].g_side[6].entry[28]`` into ``u_part0/u_engine/peak_re_7[0][44]/SI``, clocked
at 0.939 and 1.009 ns; at FF it is ``u_part0/u_return/ret_layer[0]`` to the top's ``ret_layer[6]``, at 0.624 and
0.570 ns.

The picture runs/images/ceq_top_route6.png is the routing picture that the flow's final report writes.
