Trial netlist, partition, pipelined weight engine (trial-2)
==========================================================

The weight engine of trial-1 was pipelined: its issue sequencers decode the next operation a cycle ahead, each multiply-accumulate unit has a fifth stage that separates the result shift from rounding and saturation, the normalization of the diagonal takes three cycles, the reciprocal square root registers its leading-one count and Newton step, and the running largest component of V is tracked two stages later. The numerics are unchanged bit for bit. The engine now takes 430 cycles per PRB at 4 layers instead of 403, and the bench's workload run reads a weight latency of 26,572 cycles against the 28,500 allowed.

Result
------

.. code-block:: text

   unit                cells    flops   area um2
   u_cov_accum          9722      740     1302.2
   u_engine            88641     7441    10378.5
   u_frontend          17222     3814     2465.5
   u_inbuf             13373     7404     2914.2
   u_lanes             12062     1848     1601.8
   u_return              815      171      110.2
   total              141881

At global placement:

.. code-block:: text

   worst setup slack -133.1 ps
   total negative setup slack -3523.1 ps
   worst hold slack -9.2 ps
   failing setup endpoints by unit
     u_engine                     40 endpoints, worst -133.1 ps
     u_return                      1 endpoints, worst -9.1 ps
   standard cells 140578
     SL    19581   13.9%
   utilization 51.5%

Diagnosis
---------

The failing endpoints fell from 3,280 to 41 and the worst slack from -1,111 to -133 ps. The worst paths now run from the factor sequencer's ``noise_valid`` into the operation register of unit 1's issue sequencer, the decode a cycle ahead that the pipelining introduced, which still takes the readiness of the factor results in the same cycle. The goal at placement is -62 ps, so the engine needs one more register on that path; that is the next change. The one failing path in ``u_return`` (-7 ps) is the return credit count.

After detailed placement:

.. code-block:: text

   worst setup slack -127.9 ps
   total negative setup slack -3360.5 ps
   worst hold slack -9.6 ps
   failing setup endpoints by unit
     u_engine                     40 endpoints, worst -127.9 ps
     u_return                      1 endpoints, worst -7.4 ps
   utilization 51.5%
   global route overflow markers 0

What was not run: clock tree, routing and the timing of the partition inside the top.
