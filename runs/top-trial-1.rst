Trial netlist, top level (top trial-1)
======================================

``ceq_top`` was synthesized with the partition as a black box, floorplanned as a 2:1 outline with the four partitions in a row along the north edge, the reorder RAMs in the east column and all pins on the south edge, and placed with the partition's abstract (LEF and a Liberty view per corner) written from the partition's placement.

Result
------

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 691.200 345.600 ) um
   worst setup slack 2.0 ps
   worst hold slack -9.2 ps
   standard cells 39474
     SL     2856    7.2%
   strip under u_part3: 38.8 um high, busiest cut at x 483.1 um
   layer  wires  tracks
   M2       211    1077
   M4       168     807
   M6        54     605
   all      433    2489

Diagnosis
---------

The top meets the clock after detailed placement with the flow's estimate, and the strip below ``u_part3`` uses 433 of 2,489 tracks, so the serialized returns leave room for the distributor bus (design review finding R7). The partition's real size made the strip 38.8 um high rather than 30 um, and the outline 691.2 x 345.6 um rather than the plan's 426 x 213 um. The hold figure is before the clock tree and is repaired after it.

What was not run: global routing of the top, the clock tree, and flat timing across the boundary.
