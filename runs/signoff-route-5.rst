Whole sign-off runs of part-route-5 and top route-5
====================================================

Both levels were signed off whole (``signoff run signoff/ceq_part.toml -j 6 --record`` and ``signoff run
signoff/ceq_top.toml -j 8 --record``, side by side) on the GDS, netlists and views of the routed databases as
they stand in the build, with the bench that catches 27 of the partition's 30 mutants. The verdict lines and the
failing items follow, with the notes and the pending rows' reasons left out (``[open]`` marks an item that
signoff/pending lists). The figures went to runs/signoff.csv.

Partition
---------

.. code-block:: text

   signoff 1.6d: ceq_part (block, asap7); logs in /var/cache/ceq/build/signoff/ceq_part
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   OPEN  size         1 of 2 items passed, 66 s
           fail cells: 1.3079e+05 cells (at most 52050), buffers and ties aside; 34700 planned [open]
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  crossings    2 of 2 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 952 s
   OPEN  electrical   11 of 13 items passed, 987 s
           fail slew/func/SS: 33 pins over; worst u_engine/_44541_/A1 0.4247 ns (at most 0.32), u_engine/_42374_/A1 0.4247 ns (at most 0.32) [open]
           fail slew/shift/SS: 33 pins over; worst u_engine/_44541_/A1 0.4247 ns (at most 0.32), u_engine/_42374_/A1 0.4247 ns (at most 0.32) [open]
   PASS  parasitics   3 of 3 items passed, 992 s
   PASS  corners      11 of 11 items passed, 995 s
   OPEN  slack        31 of 36 items passed, 996 s
           fail setup/func/SS: -0.002614 ns (at least 0), u_cov_ram/u_macro/rdata_out[33] to u_engine/least[2]$_DFFE_PP_/D; 5 of 43005 endpoints miss, by 0.004794 ns in all [open]
           fail hold/func/TT: -0.000395 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 1 of 43005 endpoints miss, by 0.000395 ns in all [open]
           fail hold/func/FF: -0.010523 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 18 of 43005 endpoints miss, by 0.06254 ns in all [open]
           fail hold/shift/TT: -0.000395 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 1 of 43005 endpoints miss, by 0.000395 ns in all [open]
           fail hold/shift/FF: -0.010523 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 18 of 43005 endpoints miss, by 0.06254 ns in all [open]
   PASS  bench        15 of 15 items passed, 1585 s
   PASS  macros       11 of 11 items passed, 2005 s
   PASS  coverage     4 of 4 items passed, 2210 s
   PASS  exceptions   3 of 3 items passed, 2269 s
   PASS  constrained  19 of 19 items passed, 2270 s
   OPEN  clocks       8 of 10 items passed, 2270 s
           fail slew/func/TT: 153.73 ps (at most 60), u_engine/g_channel[10].value_re[13]$_DFF_P_/CLK; 5 of 21265 pins over [open]
           fail slew/shift/TT: 153.73 ps (at most 60), u_engine/g_channel[10].value_re[13]$_DFF_P_/CLK; 5 of 21265 pins over [open]
   PASS  sdc          20 of 20 items passed, 2270 s
   PASS  power        3 of 3 items passed, 2515 s
   PASS  gatesim      24 of 24 items passed, 2775 s
   PASS  ir           2 of 2 items passed, 2885 s
   PASS  drc          3 of 3 items passed, 3420 s
   OPEN  rtl          5 of 6 items passed, 3738 s
           fail registers: 1170 of 20968 registers' next states differ from the RTL: u_cov_accum.cov_wdata[32], u_cov_accum.cov_wdata[33], u_cov_accum.cov_wdata[34], u_cov_accum.cov_wdata[35], u_cov_a...
   PASS  routing      6 of 6 items passed, 3811 s
   PASS  mutants      2 of 2 items passed, 3921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ceq_part (not signed off): 22 passed; open: size, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
