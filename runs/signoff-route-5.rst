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

Top
---

.. code-block:: text

   signoff 1.6d: ceq_top (block, asap7); logs in /var/cache/ceq/build/signoff/ceq_top
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 174 s
   OPEN  electrical   7 of 13 items passed, 175 s
           fail slew/func/SS: 8 pins over; worst u_core_reset/_4_/B 1.641 ns (at most 0.32), u_core_reset/_5_/A2 1.641 ns (at most 0.32) [open]
           fail slew/func/TT: 6 pins over; worst u_core_reset/_4_/B 1.413 ns (at most 0.32), u_core_reset/_5_/A2 1.412 ns (at most 0.32) [open]
           fail slew/func/FF: 3 pins over; worst u_core_reset/_4_/B 1.301 ns (at most 0.32), u_core_reset/_5_/A2 1.301 ns (at most 0.32) [open]
           fail slew/shift/SS: 8 pins over; worst u_core_reset/_4_/B 1.641 ns (at most 0.32), u_core_reset/_5_/A2 1.641 ns (at most 0.32) [open]
           fail slew/shift/TT: 6 pins over; worst u_core_reset/_4_/B 1.413 ns (at most 0.32), u_core_reset/_5_/A2 1.412 ns (at most 0.32) [open]
           fail slew/shift/FF: 3 pins over; worst u_core_reset/_4_/B 1.301 ns (at most 0.32), u_core_reset/_5_/A2 1.301 ns (at most 0.32) [open]
   OPEN  slack        41 of 45 items passed, 177 s
           fail hold/func/TT: -0.006173 ns (at least 0), in_valid to u_distributor/beat_valid$_SDFF_PN0_/D; 3 of 19478 endpoints miss, by 0.01278 ns in all [open]
           fail hold/func/FF: -0.01517 ns (at least 0), in_valid to u_distributor/beat_valid$_SDFF_PN0_/D; 3 of 19478 endpoints miss, by 0.03909 ns in all [open]
           fail hold/shift/TT: -0.006173 ns (at least 0), in_valid to u_distributor/beat_valid$_SDFF_PN0_/D; 3 of 19479 endpoints miss, by 0.01278 ns in all [open]
           fail hold/shift/FF: -0.01517 ns (at least 0), in_valid to u_distributor/beat_valid$_SDFF_PN0_/D; 3 of 19479 endpoints miss, by 0.03909 ns in all [open]
   PASS  corners      11 of 11 items passed, 182 s
   PASS  constrained  19 of 19 items passed, 955 s
   PASS  clocks       16 of 16 items passed, 955 s
   PASS  exceptions   3 of 3 items passed, 955 s
   PASS  sdc          21 of 21 items passed, 956 s
   OPEN  macros       10 of 11 items passed, 1090 s
           fail lef/ceq_part: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obs...
   PASS  bench        16 of 16 items passed, 1093 s
   PASS  coverage     8 of 8 items passed, 1095 s
   PASS  lvs          7 of 7 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 1234 s
   PASS  power        4 of 4 items passed, 1271 s
   FAIL  gatesim      0 of 24 items passed, 1304 s
           fail synth/test=workload: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/sig...
           fail synth/test=rob_stall: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/si...
           fail synth/test=rob_stall_small: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/bu...
           fail synth/test=tail: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/signoff...
           fail synth/test=core_reset,seed=1: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/...
           fail synth/test=cfg_reset,seed=1: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/b...
           fail synth/test=gaps,seed=1: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/...
           fail synth/test=gaps,seed=2: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/...
           fail synth/test=layers,seed=3: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/buil...
           fail synth/test=registers: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/si...
           fail synth/test=rob_drain: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/si...
           fail synth/test=short_slots: fails from seed1, seed3, ones: %Error: ceq_weight_engine.sv:1008: Assertion failed in ceq_tb.dut.u_u_part0.u_engine: 'assert' failed.; see /var/cache/ceq/build/...
           and 12 more in report.json
   FAIL  rtl          4 of 6 items passed, 1546 s
           fail registers: 40 of 9359 registers' next states differ from the RTL: part_take[0], u_distributor.dist_beta[0], u_distributor.dist_beta[10], u_distributor.dist_beta[11], u_distributor.dist...
           fail macros: 18 of 1792 macro inputs differ from the RTL: u_part3/dist_sc[0], u_part3/dist_sc[1], u_part3/dist_sc[2], u_part3/dist_sc[3], u_part3/dist_take[0] and 13 more
   PASS  ir           2 of 2 items passed, 1622 s
   OPEN  mutants      1 of 2 items passed, 2801 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/ceq/build/signoff/ceq_top/mutants/mutants.csv [open]
   PASS  drc          3 of 3 items passed, 4452 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ceq_part: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ceq_top (not signed off): 22 passed; failed: gatesim, rtl, levels; open: mutants, macros, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's gate-level and RTL checks and its levels check failed without a pending row at the time of the run; their
rows were written from this run (signoff/pending). Its drc, lvs, ir (0.67% on VDD, 0.78% on VSS), clocks,
crossings and equivalence pass.

