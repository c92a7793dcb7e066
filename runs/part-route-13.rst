Partition's engineering change with every net routed again, finishing and sign-off (part-route-13)
=================================================================================================

``make signoff NUM_CORES=8`` in the clean clone of part-route-12 at commit ea42795, with its build folder kept. The
stages up to the detailed route had the same inputs in content, so the build went on from part-route-12's routed
database (5_3_fillcell.odb): the engineering change, now routing every signal net again on 14 threads
(ECO_REROUTE=all in flow/ceq_part/backend.mk), then finishing, the three views and the partition's whole
``signoff run``. The register port's status change is top-level RTL and does not reach this build; its synthesis is
part-route-12's.

The picture runs/images/ceq_part_route13.png is the flow's final report picture of the whole routed partition
(reports/asap7/ceq_part/base/final_all.webp.png in the build folder).

Engineering change
------------------

The measuring session read what part-route-12's had read (setup -6.0 ps on 1 endpoint, hold +4.7 ps, worst clock
pin 54.7 ps). The changing session made the same repair: one cell resized to another threshold voltage (setup
+10.8 ps at u_engine/g_unit[1].u_unit/start_re[46]), 7 hold buffers, no endpoint left under the 8 ps hold margin,
16 cells added, moved, resized or removed. It then destroyed the wires of every signal net (145,479) and routed
them all again:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (processor time)
   * - pin access
     -
     - 3 min 41 s
   * - 0
     - 43,430
     - 23 min 53 s (5 h 11 min), peak 47.8 GB
   * - 1
     - 6,251
     - 37 min 52 s (8 h 09 min)
   * - 2
     - 4,732
     - 27 min 41 s (5 h 57 min)
   * - 3
     - 188
     - 16 min 17 s
   * - 4
     - 66
     - 4 min 50 s
   * - 5 to 10
     - 29, 12, 12, 3, 1, 1
     - 45 min in all, most of it on one thread
   * - 11
     - 0
     - 3 min 41 s

The route took 2 h 37 min 36 s on 14 threads, 46 minutes longer than part-route-12's first detailed route of the
same guides, which ended at its 5th iteration; the last few markers took six more iterations. The machine paged up
to 9 GB into its 24 GB of swap. The change's summary (5_4_eco_summary.rpt, extracted again after the route):

.. code-block:: text

   worst setup slack 12.2 ps
   worst hold slack 6.6 ps
   failing setup endpoints 0
   failing hold endpoints 0
   clock pins 27836, worst slew 57.0 ps, 2 over 55 ps
   pins over their slew limit 0
   pins over their capacitance limit 0
   standard cells without taps and fill 145450, 22550.6 um2
   utilization 58.4%

Finishing took 11 minutes and the three views 4 minutes, one session a corner. From the start of the change's
measuring session to the last view: 3 h 05 min.

Sign-off
--------

The partition's whole ``signoff run`` (38 minutes, beside the top's placement) ended SIGNOFF FAIL with 21 checks
passed. Its failures were all of signoff/pending's rows, not of the layout: routing, drc, lvs and slack failed only
because nothing failed under their pending rows, which were then taken out. Open were size (125,241 cells in
sign-off's count, buffers and ties aside, against 52,050) and record (the area figures and synthesis's cell count
differ from those recorded from part-route-5; the recorded figures were renewed from this run's size, placement,
slack, routing and power checks with ``--record``). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-13
   * - setup slack, func, SS / TT / FF
     - +12.2 / +286.4 / +420.5 ps
   * - hold slack, func, SS / TT / FF
     - +29.2 / +16.1 / +6.6 ps
   * - worst setup path at SS
     - u_engine/g_unit[1].bias_channel[2] to g_unit[1].u_unit/start_re[46]
   * - router violations, drc, lvs
     - 0, passed, passed
   * - static IR drop
     - 0.53% (3.7 mV)
   * - power at TT
     - 51.7 mW
   * - cell area, utilization
     - 22,550.6 um2, 58.4%
   * - wire length, vias
     - 991,000 um, 1,595,117
   * - clock skew, port skew
     - 94.5 ps, 41.8 ps

This is the first routed partition since part-route-5 that sign-off passes in slack, routing, drc and lvs. The
write of the database ahead of the summary's extraction (flow/eco.tcl) kept the router's patches this time, which
part-route-8 had lost.

What followed
-------------

- The pending rows of the partition's slack, routing, drc, lvs and record were removed; its size row carries this
  run's count.
- A second whole run with those changes (74 minutes, beside the top's detailed route) passed record, slack, routing,
  drc, lvs and 20 more checks, kept size open, and failed the rtl check, which the first run had passed on the same
  netlist: 200 of 21,485 registers' next states differ from the RTL (u_engine.loaded_entry[39] and the start_im
  registers of the weight engine's unit 0 first). Not traced yet; signoff/pending lists it.
- The top's flow started from the partition's views of this run. Its clock tree stage stopped at its clock report:
  the tree builder had cloned clock gates of the reorder buffer and left three clones without a clock
  (runs/top-route-7.rst).
- The partition's whole run inside ``make signoff NUM_CORES=8`` at commit 8fffc65 (beside the top's engineering
  change) passed the rtl check, 7 of 8 items in 1,854 s, and an rtl-only run (``signoff run signoff/ceq_part.toml
  --only rtl``) passed it in 603 s; both failed only the pending row, which had nothing left under it and was
  removed. Both passing runs proved 21,492 of 21,501 registers' next states and left 9 to the random runs
  (u_engine.gain[0..7], u_engine.loading[38]). The failing run had matched 16 registers fewer (21,485), with a note
  that 13 registers of the RTL had no partner (u_engine.half_shift[3:0], u_engine.normalize_offset[1] and 8 more),
  and took 4,277 s. Why the same netlist matched differently in one of four runs was not traced.
- A whole run at commit 6607d2e, with that row removed, ended ``SIGNOFF OPEN ceq_part (not signed off): 26 passed;
  open: size`` after 53 minutes, beside the top's engineering change. Its rtl check passed as well.
