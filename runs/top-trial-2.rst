Top level with the placed partition's views (top trial-2)
=========================================================

The top was placed again with the partition's abstract taken from its placement of the pipelined engine (partition 147.2 x 306.6 um), the reorder RAM stacks moved to the partitions' south-edge line, and then routed globally.

Result
------

.. code-block:: text

   outline 691.2 x 345.6 um, channels 10.1 to 10.75 um, strip 36.8 um
   WNS at global placement +103.8 ps, after detailed placement +105.2 ps
   WNS after global route (func) +95.5 ps, TNS 0
   hold before the clock tree -9.3 ps (reorder RAM write-data pins)
   global route overflow 0; M2 13.8%, M4 11.7%, M6 7.6%, M7 0.01%
   strip under u_part3: 459 wires (M2 223, M4 171, M6 65) against 2,362 tracks

Diagnosis
---------

The strip carries the distributor bus and the serialized returns on 19% of its tracks, so the finding R7 is answered with room to spare. With the RAM stacks on the partitions' south-edge line the top gained 6.7 ps and 13% of global-route demand against stacks at the north edge. The worst path runs from the core reset synchronizer to the ``out_valid`` gate, about 400 um away.

What was not run: scan stitching at the top (the shared stitch script stops on it), the clock tree against views from the partition's tree, and flat timing. The partition views leave out the clock tree paths, because before its tree the partition's Liberty gave 4.9 ns of insertion delay that the top subtracted from every output arc.
