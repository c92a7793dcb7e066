Top clock tree against the routed partition (top route-4)
=========================================================

``ceq_top`` was placed again on a clean build (+102.7 ps, 32,652 cells, the same as top place-4) and taken through
the clock tree and global route twice: first against views of the partition written from its global route
database with placement parasitics, while the partition was in detailed routing, and then, with ``make
final-top``, against the views of the routed partition (part-route-4) with its insertion delay from the final
report (404.9 ps slow, 256.9 ps fast). The first run was stopped when its detailed route began, to keep memory for the
partition's router. The figures rest on the typical-only fakeram views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top route-3 (estimated views)
     - trial on the partition's global route views
     - routed partition's views
   * - partition insertion delay taken, slow and fast (ps)
     - 455, 287
     - 454.4, 286.0
     - 404.9, 256.9
   * - hold buffers at the clock tree
     - 3,635
     - 2,726
     - 2,250
   * - hold buffers at global route
     - not recorded
     - 225
     - 175
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at global route
     - +13.6 ps
     - no violation left by repair
     - no violation left by repair

Skew at the partition pins against the top registers on their boundary paths, from the clock report of the tree
built against the routed views:

.. code-block:: text

   partition corner      pin  registers   off mean   boundary    least     most
   u_part0  slow      418.0      822.9      -13.6        351    -31.2      4.2
   u_part0  fast      255.1      512.0       -1.7        351    -35.1     12.8
   u_part1  slow      418.8      823.7      -12.8        344    -32.7      3.9
   u_part1  fast      254.5      511.4       -2.3        344     -8.5      9.9
   u_part2  slow      429.1      834.0       -2.5        344    -21.6     16.1
   u_part2  fast      260.5      517.4        3.7        344     -9.2     16.9
   u_part3  slow      401.8      806.7      -29.8        344    -48.6    -13.1
   u_part3  fast      248.7      505.6       -8.1        344    -15.1      5.6

Every boundary register lies within the 50 ps of the plan. ``u_part3`` at the slow corner comes closest, at
-48.6 ps, and its pin is 29.8 ps early against the mean of the top registers. The cause was not traced in this run.

The reorder RAMs of each stack abut, like the partition's weight RAMs, whose abutment left the only two violations of
part-route-4 (see that record). The same gap is made in flow/ceq_top/geometry.tcl for the next build.

The detailed route on 4 threads was still running when this record was written. Its first iteration took 44 minutes
(peak 9.2 GB) and left 15,241 violations, most of them on M2 and M3, against 40,171 in the first iteration of the
partition, which holds four times as many cells:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing       16    340      0    772      0    380      0     83      0      6      0
   Recheck             12   3802      0   2070      0    335      0     44      0     12      0
   Short                0   1307     71    372     14    304     12     48      6     80      0
   eolKeepOut           0   3222      0    458      0    326      0     24      0     15      0

The top still uses the platform's 0.25 adjustment on every layer at global route. M2 and M3 carry 85% of these
violations, near the 91% of the partition's first iteration in part-route-3, so the partition's derating of M2 and
M3 is the first change to try at the top, judged at its global route.
