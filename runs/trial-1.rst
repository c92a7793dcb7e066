Trial netlist, partition, first placement (trial-1)
===================================================

The first synthesis of ``ceq_part`` at full size, with ``LANES`` = 1, was floorplanned at 52% utilization and placed with the real clock of 1.25 ns at the slow corner, scan flops swapped in and clock gates in place.

Result
------

The partition synthesized to 146,579 cells, more than five times the plan's estimate of 26,000. The die came out at 149.3 x 311.1 um.

.. code-block:: text

   unit                cells    flops   area um2
   u_cov_accum          9722      740     1302.2
   u_engine            92988     6594    10678.1
   u_frontend          17612     3814     2503.3
   u_inbuf             13365     7404     2926.8
   u_lanes             12031     1848     1594.0
   u_return              815      171      110.2
   total              146579

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 149.297 311.148 ) um
   [INFO IFP-0104] Effective utilization:                0.520

After detailed placement the flow's estimate read:

.. code-block:: text

   worst setup slack -1111.0 ps
   total negative setup slack -1380217.3 ps
   worst hold slack -8.6 ps
   failing setup endpoints by unit
     u_engine                   3280 endpoints, worst -1111.0 ps
   standard cells 152237
     SL    24169   15.9%
   utilization 52.8%

LANES
-----

The partition was also synthesized with ``LANES`` = 2 (a generic Yosys synthesis of the same RTL, and a scratch mapping to ASAP7 cells). One lane is nearer the planned 26,000 cells, so it stays the default.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells, generic synthesis
     - cells, mapped
     - lanes unit, generic
     - partition cycles per subcarrier
     - block cycles per subcarrier
   * - 1
     - 145,107
     - about 152,400
     - 11,344
     - 32.46
     - 8.12 (8.21 in the bench's workload run)
   * - 2
     - 153,382
     - about 160,800
     - 19,602
     - 16.88
     - 4.22

Diagnosis
---------

Every failing endpoint is in the weight engine. The worst path starts at a multiply-accumulate unit's fourth stage and runs through about 45 cells of shift-amount choice, a 65-bit rounding shift, saturation, magnitude and the compare with the running largest component of V, into ``largest``. The engine's first RTL ran each of these steps in one cycle. The other units meet the clock.

The engine is also the cause of the size: about 93,000 cells, most of it the working store's six 60-entry read ports and the two complex multipliers.

Fix
---

The engine's store was split by row parity, so that each unit's operand multiplexers reach only the rows it works on, and its multipliers were rebuilt as radix-4 Booth arrays with a registered carry-save pair. That took the engine from about 77,800 to 62,700 cells in a stand-alone mapping at the same numerics and cycle counts (403 cycles per PRB at 4 layers). The deep stages named above are being pipelined next, at the cost of a few cycles per PRB.

What was not run: clock tree, routing and the top's boundary timing.
