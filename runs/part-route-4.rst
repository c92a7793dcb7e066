Partition clock tree and routing on a clean build (part-route-4)
================================================================

The partition was built again from the checkout, from synthesis on, with one change after the clock tree: its
global route derates M2 to 0.5 and M3 to 0.35 of their tracks, and M4 to M6 to 0.2
(flow/ceq_part/global_route_prepare.tcl), in place of the platform's 0.25 on every layer. Part-route-3 had left three
quarters of the router's violations on M2, where global routing had filled M2 about as much as the layers above.
Synthesis, floorplan and placement repeat trial-3 exactly (142,798 cells at synthesis, +80.6 ps after global
placement, 51.4% utilization), and the clock stage repeats part-route-2 (+2.0 ps, hold +9.2 ps).

Global route
------------

.. code-block:: text

   M2              692637        384831           55.56%             0 /  0 /  0
   M3             1238839        644997           52.06%             0 /  0 /  0
   M4             1145268        322114           28.13%             0 /  0 /  0
   M5             1138205        211761           18.60%             0 /  0 /  0
   M6              847158         41752            4.93%             0 /  0 /  0
   Total          5062107       1605455           31.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1191061 um
   [INFO RSZ-0046] Found 227 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 342 hold buffers.

M2 carries about 385,000 track units against about 519,000 in part-route-2, and M3 645,000 against 681,000, with
no overflow on any layer. Setup ends at +6.5 ps and hold at +10.0 ps (part-route-2: +5.6 and +10.0).

Detailed route
--------------

``make route-part NUM_CORES=8`` routed the partition in 2 h 47 min, with a peak of 47.7 GB (swap in use for part
of the second iteration). Pin access took 7 minutes. The violations fell as follows:

.. list-table::
   :header-rows: 1

   * - iteration
     - part-route-3 (M2 at 0.25)
     - this run (M2 at 0.5)
   * - 0
     - 48,497 (84 min)
     - 40,171 (35 min)
   * - 1
     - 6,159 (112 min)
     - 5,056 (50 min)
   * - 2
     - not recorded
     - 3,141 (33 min)
   * - 3
     - not reached at the record
     - 86 (18 min)
   * - 4 to 64
     - not reached
     - 9, then 2 from the 6th iteration to the last

The first iterations took less than half the time of part-route-3, partly from fewer violations and partly because
part-route-3 ran on a slower build machine with swap in use from its first iteration, so the two runs do not separate
the two causes.

Two violations remain, one at each weight RAM stack:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:wt_rdata\[0\] inst:u_wt_ram1/u_macro
           bbox = (17.7760, 266.8800) - (17.8000, 266.9280) on Layer M4
   violation type: Metal Spacing
           srcs: net:wt_rdata\[128\] inst:u_wt_ram3/u_macro
           bbox = (130.9160, 266.8800) - (130.9400, 266.9280) on Layer M4

The two RAMs of a stack abut, so the lowest read data pin of the upper RAM (``rd_out[0]``, 48 nm above its lower
edge) lies 48 nm from the lower RAM's M4 obstruction, which covers the whole RAM. The technology LEF asks 72 nm
between a wire and metal wider than 25 nm, so no wire can reach that pin without the violation, and no reroute can
remove it. flow/ceq_part/macros.tcl now places the RAMs of each stack 2.16 um apart, and a trial build of that floorplan
through placement passed the floorplan check (with its stack rule widened to allow the gap). That floorplan has not
been routed yet.

Finishing and views
-------------------

Fill, extraction, the final report and the GDS took 13 minutes, and the three views 6 more, one corner a session.
The final report (both corners read with their own parasitics) gives:

.. code-block:: text

   worst setup slack 1.7 ps
   worst hold slack -6.6 ps
   failing hold endpoints 1
   core_clk arrival at 21265 registers and macros, ps
     corner      min     mean      max   spread   port registers (count, min, max, worst off the mean)
     slow      351.7    396.0    446.4     94.7   344, 382.7, 427.1, 31.1
     fast      222.9    245.4    286.2     63.3   344, 237.9, 275.8, 30.3

The insertion delay at the port registers is 404.9 ps at the slow corner and 256.9 ps at the fast one, about 50 ps
and 30 ps below the global route's estimate (454.4 and 286.0 ps), which is why the top's tree waits for these views.
The routed abstract differs from the placement abstract only in the extent of its obstructions (147.659 x 309.059 um
against 147.636 x 308.903 um); pins and outline are the same.

Sign-off
--------

``signoff run signoff/ceq_part.toml -j 6`` was started on this database. The lines below are those it had printed
when this record was written; rtl, mutants, macros, routing, power, ir and drc had not reported.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 81 s
           fail cells: 1.3079e+05 cells (at most 52050), buffers and ties aside; 34700 planned
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 88 s
   FAIL  structure    4 of 6 items passed, 98 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   PASS  crossings    2 of 2 items passed, 197 s
   PASS  grid         7 of 7 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 921 s
   FAIL  equiv        5 of 6 items passed, 1371 s
           fail registers: 24 of 21265 registers' next states differ from the synthesised netlist:
           u_inbuf.g_entry[0].beat[108], u_inbuf.g_entry[10].beat[108], ... and 19 more
   FAIL  electrical   8 of 13 items passed, 1670 s
           fail slew/func/SS: 40 pins over; worst u_engine/_43111_/A1 0.4038 ns (at most 0.32)
           fail slew/func/FF: 14 pins over; worst u_engine/g_unit[1].u_unit/_07264_/B2 0.3296 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4]
   PASS  parasitics   3 of 3 items passed, 1673 s
   FAIL  slack        34 of 36 items passed, 1678 s
           fail hold/func/FF: -0.006555 ns (at least 0), u_lanes/wt_read_mask[1]$_DFFE_PP_/QN to u_wt_ram1/u_macro/ce_in
   PASS  corners      11 of 11 items passed, 1678 s
   PASS  bench        15 of 15 items passed, 2055 s
   PASS  coverage     4 of 4 items passed, 2745 s
   PASS  exceptions   3 of 3 items passed, 2825 s
   PASS  constrained  19 of 19 items passed, 2825 s
   FAIL  clocks       8 of 10 items passed, 2826 s
           fail slew/func/TT: 118.11 ps (at most 60), u_inbuf/g_entry[9].beat[98]$_DFF_P_/CLK; 214 of 21265 pins over
   PASS  sdc          20 of 20 items passed, 2826 s
   FAIL  gatesim      13 of 24 items passed, 3842 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (120 errors), after: ERROR at
           35688.125 ns, core cycle 28550: egress beat 0: slot 0, data symbol 1, PRB 0, subcarrier 0

Causes and fixes
~~~~~~~~~~~~~~~~

The structure and equivalence failures have one cause. The scan stitch names each chain's last net after its
``scan_out`` port, and the reorder at the clock tree moves the port to another flop, which left a functional net of
``u_inbuf`` named ``scan_out[0]``. The database holds two distinct nets, but the netlist writer prints that name
unescaped, so the netlist reads it as the port: a second driver on ``scan_out[0]``, and the 24 input buffer
registers behind it (bit 108 of every entry) no longer equal to the synthesized netlist. flow/scan_reorder.tcl now
renames such a net. A trial on this run's clock tree database renamed the one net and left no other net named after
a port. The same corrupted bit fails every bench run on the final netlist (gatesim), from the first equalized beat,
while every run passes on the synthesized netlist.

``scan_out[3]`` and ``scan_out[4]`` are the outputs of their chain's last flop, which also feeds logic, and global
routing repair gave buffers to the other six ports only. The reorder now puts a BUFx2 at each ``scan_out`` port that
is not driven by a buffer alone; the same trial gave all eight ports a buffer of their own, and a clock tree stage
with the changed script on the floorplan with the RAM gap (see below) ran through, buffered the 8 ports and ended at
+44.4 ps setup and +9.7 ps hold.

Of the 40 pins over the slew limit at the slow corner, 33 lie on one net in ``u_engine`` (0.403 ns at its 32 loads),
four on a second net (0.347 ns) and three are clock gate enables (0.33 to 0.40 ns). Repair at the clock tree and
global route works from estimated parasitics and now keeps 30% of slew margin (SLEW_MARGIN in
flow/ceq_part/backend_config.mk).

The partition has no reset synchronizer, and its clock gates take their test enable from ``scan_en``, so
``test_mode`` is read by nothing inside it; it is listed under ``[[allow]]`` with that reason.

The clock slew at the typical corner is over its limit at 214 register clock pins of the input buffer, behind its
per-entry clock gates. The cause was not traced in this run.

The hold miss of 6.6 ps is on a weight RAM's chip enable, whose 50 ps hold requirement at the fast corner the global
route's estimate had met with 10 ps of margin. It is left for an ECO on the next routed database.

``make check-scan-part CHECK_STAGE=6_final`` flushed all 8 chains of the final netlist (``scan_flush_ceq_part_chain0``
to ``chain7`` PASS, no scan flop outside a chain).

Each of these fixes changes the clock tree stage or what follows it, and the RAM gap changes the floorplan, so none
of them is in this run's database; the next build of the partition starts from its floorplan.
