Top level with the register port's status change, against part-route-13's views (top route-7)
==============================================================================================

The top's part of ``make signoff NUM_CORES=8`` in the clean clone at commit ea42795, then ``make final-top
NUM_CORES=8`` there at commit 1eda603 after its clock tree stage had stopped. It is the first layout of the RTL
with the register port's status change (doc/plan.rst, RTL freeze), against the routed views of part-route-13, and
the first run of the top's flow on this build machine and its OpenROAD. The top's synthesis is the one made for the
previous landing's checks from the same RTL.

Floorplan, placement and clock tree
-----------------------------------

The floorplan took 29 s, global placement 3 min 39 s, resizing and detailed placement 2 min 17 s. Placement ended
at +111.0 ps of setup with 32,711 standard cells (10.0% SLVT), and utilization 79.9% in the stage's summary.

The first clock tree stage stopped in its clock report (flow/ceq_top/clock_report.tcl) with ``invalid command name
"NULL"``. A probe run of the same stage outside the build traced it: the tree builder now clones clock gates whose
registers lie apart (``clone_1_`` ahead of the original's name, a net ``clonenet_1_...`` for the clone's output).
It cloned 7 of the reorder buffer's 12 hold gates, 32 registers a clone, and left the clock input of 3 of them,
``u_rob/g_bank[2].g_hold[0..2]``, unconnected; the probe saw them so at the start of the stage's post-tree hook,
straight after ``clock_tree_synthesis``. The report walked up from those registers to a clock port and met the missing net. Had it not
stopped, 96 registers would have gone unclocked into routing.

flow/ceq_top/clone_mend.tcl now runs first in the stage's hook: each input of a clone without a net takes the net
of the same pin of its original (the three clones took ``clknet_3_2__leaf_clock_trunk_37_net``), and a missing
original or net stops the stage. With it the stage ran in 4 min 29 s. Its clock report (4_cts_clock.rpt):

.. code-block:: text

   core_clk arrival at 8438 top registers, latest, ps
   corner     mean    least     most   spread
   slow     1132.9   1083.9   1237.9    154.1
   fast      681.7    656.9    752.4     95.5

   partition corner      pin  registers   off mean   boundary    least     most
   u_part0  slow      656.2     1108.9      -24.0        351    -39.1     -5.6
   u_part1  slow      679.3     1132.0       -0.8        344    -13.9     17.7
   u_part2  slow      668.7     1121.4      -11.4        344    -26.6      6.9
   u_part3  slow      682.0     1134.7        1.8        344    -15.0     30.4

The registers' spread at the slow corner is 154.1 ps, against 89.2 ps in top route-6. The tree builder built no
tree below the three clones that had no clock; the split of slow clock nets later buffered their outputs. The
cause of the wider spread was not traced. Repair after
the tree inserted 3,535 hold buffers (top route-6: 899 from flow/hold_mend.tcl after repair_timing stopped), and
none stayed under the 10 ps margin.

Global route
------------

No overflow, 539,849 um of wire, 10.7 minutes with its repair: 38 buffers for 36 slew violations and 1,265 more
hold buffers. Summary (5_1_grt_summary.rpt): setup 0.0 ps (repaired to a margin of 0), hold +10.0 ps, 38,628
standard cells, no pin over its slew or capacitance limit, and 3 clock pins over 55 ps: the input of the first
cfg_clk buffer after its port (90.2 ps) and two buffers of the core clock's repeater chains, ``clkrepeat_2/A``
(129.4 ps) and ``clksplit_20/A`` (76.2 ps), none of them a register's clock pin.

Detailed route and engineering change
-------------------------------------

The detailed route ended with no violation in 1 h 18 min 27 s on 8 threads (13,038 after the first iteration,
1,850 after the second, 1,251 after the third), peak 12.6 GB, beside the partition's second whole sign-off run.
The change's measuring session on the extracted parasitics (5_4_eco_before_summary.rpt):

.. code-block:: text

   worst setup slack 24.3 ps
   worst hold slack -4.4 ps
   total negative hold slack -22.7 ps
   failing hold endpoints 11
   clock pins 13291, worst slew 107.4 ps, 10 over 55 ps

The changing session added, moved, resized or removed 93 cells and took the wires off 114 nets. Its incremental
route stopped on a pin that had lost its access point, as the partition's had in part-route-12:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rob/g_bank\[1\].g_side\[15\].entry\[7\]$_DFF_P_/SE does not have access point

The recipe then started the change again with every net routed anew (5_4_eco_all), which was stopped after 10
minutes to land inside the session. Finishing, the top's views, its sign-off and flat timing have not run on this
layout; the build folder keeps every stage up to the detailed route.

Engineering change with every net routed again
----------------------------------------------

``make signoff NUM_CORES=8`` in the clean clone at commit 8fffc65 ran on from the routed top, with the change now
routing every signal net again (flow/ceq_top/top.mk). The measuring session read as above (its clock pin count
at 50 ps: 21 over). The changing session made 11 tree drivers larger (BUFx16f) for clock pins over 50 ps (no
repeater; the cfg_clk port's net was left as it was, since its driver is not a BUFx12), inserted 20 buffers on 2
nets over the fanout limit and 29 hold buffers, and found no setup miss; flow/hold_mend.tcl left no endpoint
under the 5 ps margin. 93 cells were added, moved, resized or removed; every signal net (39,033) lost its wires.
The detailed route ended with no violation in 1 h 33 min 20 s on 8 threads (13,030 after the first iteration,
1,707 after the second, 1,111 after the third), peak 13.7 GB, beside the partition's sign-off runs. Its summary
on the extracted result (5_4_eco_summary.rpt):

.. code-block:: text

   worst setup slack 20.8 ps
   worst hold slack 1.1 ps
   failing setup endpoints 0
   failing hold endpoints 0
   clock pins 13291, worst slew 100.5 ps, 9 over 55 ps
   standard cells without taps and fill 38677

OpenSTA in the flow reads no parasitics for the nets of the tree builder's clones: their names carry a slash
(``clonenet_1_u_rob/g_bank[2].hold_clk[0]``, ``clone_1_u_rob/g_bank[2].g_hold[2].u_gate/u_icg``), which the SPEF
reader takes as a hierarchy divider (STA-1650, net not found), in the change's sessions and in the final report.

Finishing and sign-off
----------------------

Finishing (fill, final report, GDS merge) took about 6 minutes. The layout after the change
(runs/images/ceq_top_route7.png, the final report's picture):

.. image:: images/ceq_top_route7.png

The top's whole ``signoff run`` in the same ``make signoff`` (build/signoff/ceq_top) read, in the checks that had
ended when this record was written:

.. code-block:: text

   PASS  placement, size, structure, grid, crossings, design, parasitics, electrical, corners, macros,
         constrained, exceptions, sdc, equiv, bench, coverage, rtl, power, gatesim, routing, lvs, ir
   FAIL  slack   45 of 46 items: nothing fails under the pending row ceq_top:slack: remove the row
   FAIL  clocks  16 of 17 items: nothing fails under the pending row ceq_top:clocks: remove the row
   OPEN  mutants 25 of 30 caught over all modules (83.3%), on its pending row

Sign-off's timing (timing/func, worst per corner, ns):

.. code-block:: text

   corner  setup     hold
   SS      0.036116  0.018867
   TT      0.239836  0.013944
   FF      0.303006  0.001519

The shift mode's worst hold is the same per corner. Static IR drop: 1.22% on VDD (8.56 mV), 1.20% on VSS, with
ideal supplies over the 96 pin shapes of each rail on M9 (0.78% on top route-6). The two pending rows were removed
(commit 253df7a) and a second whole run with the same layout started in build/signoff/ceq_top-2.

The project's own checks after layout: the four-state run and the full slot passed; the partition's floorplan check
failed on its utilization (58.4% against 52%, a pending row) and, since the sub-make then stopped, the top's
floorplan, scan and clock pin checks did not run there (the Makefile now runs them with -k). Run by hand afterwards
(``make -k check-floorplan-top check-scan-top check-clock-pins CHECK_STAGE=6_final``), the top's floorplan check
passed (SLVT 8.5%, 3,298 of 38,677 cells; outline 695.520 x 347.760 um; widest partition channel 11.726 um, under
12) and its scan trace found 8,836 of 8,836 scan flops in 8 chains with none broken or inverted.

What followed
-------------

- The first whole run ended ``SIGNOFF FAIL ceq_top (not signed off): 24 passed; failed: slack, clocks, record;
  open: mutants, levels``: drc passed after 4,654 s (the deck on 490 of 2,450 windows), levels read the partition's
  OPEN, and record failed on the cell area only (6,380.6 um2 against 6,194.5 recorded from top route-6), renewed
  with ``signoff run signoff/ceq_top.toml --only size,placement --record``.
- ``make check-clock-pins CHECK_STAGE=6_final``: the partition pins lie within 47 ps (SS) and 37 ps (FF) of each
  other, each partition within 33 ps of the top registers' mean less its insertion delay, under the 50 ps allowed.
- Flat timing (``make check-flat-timing``, the last step of ``make signoff``) at SS in functional mode: setup
  +12 ps, hold +19 ps, no driver without parasitics, no endpoint unconstrained, boundary skew 81 ps against 50
  (FAIL); in shift mode hold +19 ps and the same 81 ps of skew. Its FF corner had not ended at this landing and
  was stopped with the session.
- The second whole run (build/signoff/ceq_top-2, started before the record's renewal) ended ``SIGNOFF FAIL ceq_top
  (not signed off): 26 passed; failed: record; open: mutants, levels``, with record failing on the same cell area.
- The 154 ps spread of the top registers' clock arrivals after the tree, and the clone nets that the flow's OpenSTA
  reads without parasitics, were not traced further.
