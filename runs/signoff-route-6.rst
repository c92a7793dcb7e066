Whole sign-off runs of part-route-5 and top route-6
====================================================

Both levels were signed off whole on the GDS, netlists and views of the routed databases as they stand in the
build: the partition (``signoff run signoff/ceq_part.toml``) on part-route-5 with this landing's RTL, whose changes
since that layout are to assertions and to the lanes' job register (doc/plan.rst, RTL freeze), and the top
(``signoff run signoff/ceq_top.toml -j 8 --record``) on top route-6. The verdict lines and the failing items follow,
with the notes and the pending rows' reasons left out (``[open]`` marks an item that signoff/pending lists).

Partition
---------

The run took 54 minutes beside the top's flow. It passes the same checks as on part-route-5 before, and the record
check, 23 in all. Its rtl item still reads 1,170 registers, since the layout predates the synthesis fix; the fix
passes the same check on a new synthesis (run record part-rtl-1).

.. code-block:: text

   signoff 1.6d: ceq_part (block, asap7); logs in /var/cache/ceq/build/signoff/ceq_part
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 57 s
           fail cells: 1.3079e+05 cells (at most 52050), buffers and ties aside; 34700 planned [open]
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  bench        15 of 15 items passed, 365 s
   PASS  coverage     4 of 4 items passed, 368 s
   PASS  grid         7 of 7 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 573 s
   PASS  macros       11 of 11 items passed, 839 s
   OPEN  electrical   11 of 13 items passed, 873 s
           fail slew/func/SS: 33 pins over; worst u_engine/_44541_/A1 0.4247 ns (at most 0.32), u_engine/_42374_/A1 0.4247 ns (at most 0.32) [open]
           fail slew/shift/SS: 33 pins over; worst u_engine/_44541_/A1 0.4247 ns (at most 0.32), u_engine/_42374_/A1 0.4247 ns (at most 0.32) [open]
   PASS  parasitics   3 of 3 items passed, 882 s
   PASS  corners      11 of 11 items passed, 887 s
   OPEN  slack        31 of 36 items passed, 888 s
           fail setup/func/SS: -0.002614 ns (at least 0), u_cov_ram/u_macro/rdata_out[33] to u_engine/least[2]$_DFFE_PP_/D; 5 of 43005 endpoints miss, by 0.004794 ns in all [open]
           fail hold/func/TT: -0.000395 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 1 of 43005 endpoints miss, by 0.000395 ns in all [open]
           fail hold/func/FF: -0.010523 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 18 of 43005 endpoints miss, by 0.06254 ns in all [open]
           fail hold/shift/TT: -0.000395 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 1 of 43005 endpoints miss, by 0.000395 ns in all [open]
           fail hold/shift/FF: -0.010523 ns (at least 0), u_cov_accum/cov_wdata[55]$_DFF_P_/QN to u_cov_ram/u_macro/wdata_in[55]; 18 of 43005 endpoints miss, by 0.06254 ns in all [open]
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 1926 s
   PASS  mutants      2 of 2 items passed, 1999 s
   PASS  exceptions   3 of 3 items passed, 2195 s
   OPEN  clocks       8 of 10 items passed, 2195 s
           fail slew/func/TT: 153.73 ps (at most 60), u_engine/g_channel[10].value_re[13]$_DFF_P_/CLK; 5 of 21265 pins over [open]
           fail slew/shift/TT: 153.73 ps (at most 60), u_engine/g_channel[10].value_re[13]$_DFF_P_/CLK; 5 of 21265 pins over [open]
   PASS  sdc          20 of 20 items passed, 2195 s
   PASS  constrained  19 of 19 items passed, 2195 s
   OPEN  rtl          5 of 6 items passed, 2617 s
           fail registers: 1170 of 20968 registers' next states differ from the RTL: u_cov_accum.cov_wdata[32], u_cov_accum.cov_wdata[33], u_cov_accum.cov_wdata[34], u_cov_accum.cov_wdata[35], u_cov_accum.cov_wdata[36] and 1165 more [open]
   PASS  power        3 of 3 items passed, 2841 s
   PASS  ir           2 of 2 items passed, 3121 s
   PASS  routing      6 of 6 items passed, 3212 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN ceq_part (not signed off): 23 passed; open: size, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The run took 66 minutes, most of it in drc. An earlier whole run on the same layout, before signoff/pending had
been brought up to date, ended SIGNOFF FAIL: it failed the electrical, macros, rtl, gatesim and mutants checks only
because their pending rows from top route-5 had nothing left to excuse, and the clock slew of the reorder buffer's
leaves, which had no row yet. Those rows were removed and one was added for the clock slew. With them:

.. code-block:: text

   signoff 1.6d: ceq_top (block, asap7); logs in /var/cache/ceq/build/signoff/ceq_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  corners      11 of 11 items passed, 121 s
   OPEN  slack        38 of 45 items passed, 122 s
           fail hold/func/SS: -0.006228 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 16 of 19538 endpoints miss, by 0.05311 ns in all [open]
           fail hold/func/TT: -0.005147 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 22 of 19538 endpoints miss, by 0.051 ns in all [open]
           fail hold/func/FF: -0.009803 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 134 of 19538 endpoints miss, by 0.4824 ns in all [open]
           fail hold/shift/SS: -0.006228 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 16 of 19539 endpoints miss, by 0.05311 ns in all [open]
           fail hold/shift/TT: -0.005147 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 22 of 19539 endpoints miss, by 0.051 ns in all [open]
           fail removal/shift/FF: -0.000886 ns (at least 0), core_rst_n to u_core_reset/stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.00157 ns in all [open]
           fail hold/shift/FF: -0.009803 ns (at least 0), u_rob/g_bank[1].g_hold[1].layer[20]$_DFF_P_/QN to u_rob/g_bank[1].g_entry[0].entry[52]$_DFF_P_/D; 134 of 19539 endpoints miss, by 0.4824 ns in all [open]
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  macros       11 of 11 items passed, 714 s
   PASS  bench        16 of 16 items passed, 795 s
   OPEN  clocks       14 of 16 items passed, 827 s
           fail slew/func/TT: 61.353 ps (at most 60), u_rob/g_bank[0].g_hold[0].layer[19]$_DFF_P_/CLK; 4 of 8834 pins over [open]
           fail slew/shift/TT: 61.353 ps (at most 60), u_rob/g_bank[0].g_hold[0].layer[19]$_DFF_P_/CLK; 4 of 8834 pins over [open]
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  exceptions   3 of 3 items passed, 827 s
   PASS  sdc          21 of 21 items passed, 829 s
   PASS  routing      6 of 6 items passed, 986 s
   PASS  rtl          6 of 6 items passed, 1052 s
   PASS  coverage     8 of 8 items passed, 1083 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  lvs          7 of 7 items passed, 1125 s
   PASS  gatesim      24 of 24 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  mutants      2 of 2 items passed, 2662 s
   PASS  drc          3 of 3 items passed, 3978 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ceq_part: build/signoff/ceq_part/report.json says OPEN [open]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ceq_top (not signed off): 26 passed; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Against top route-5, the gate-level runs, the rtl check (6 of 6 items), the macros check (the
layout holds the routed abstract), electrical (test_mode buffered) and mutants (26 of 30 and 18 of 20, the draw
moved by this landing's RTL changes) now pass. The ingress hold misses are gone; the reorder buffer's are new.
