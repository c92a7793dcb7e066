Partition from a clean checkout (part-route-6)
==============================================

``make signoff`` was started in a fresh clone of this landing's commits, with an empty build folder, to build both
levels from the committed files. It is the first partition built from the RTL with the assertion change and the
lanes' reset, and from the synthesis hook that maps register arrays to flops (run record part-rtl-1). It was
stopped at the start of detailed routing, which needs the whole machine for about four hours and could not have
ended in this session; a later ``make signoff`` in the same build folder goes on from global route.

Two faults of ``make signoff`` itself showed on the way and were fixed before the run went on:

- The flow's sub-make inherited the job slots of ``make -j2`` and ran two placement stages side by side, the second
  reading the first's database before it existed (ORD-0007). Each call of the flow now runs with -j1.
- Global placement stopped with signal 11 in ``rsz::Rebuffer::insertAssuredOption`` during its second
  timing-driven round (overflow 0.19), twice at the same point. With ``GPL_KEEP_OVERFLOW = 0.1`` both rounds are
  virtual and placement finishes.

Synthesis gave 142,770 cells (142,798 for part-route-5's RTL without the hook). With the timing-driven rounds
virtual, the placer keeps none of the resizer's rebuffering, and the repair of the clock tree stage does that work
instead:

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-5 (setup / hold, ps)
     - part-route-6 (setup / hold, ps)
   * - global placement
     - +73.3 / -7.3
     - -99,285 / -7.6 (high-fanout nets not yet buffered)
   * - detailed placement
     - +74.3 / -7.4
     - -419.8 / -7.9
   * - clock tree, before repair
     - not recorded
     - -442.3 / -67.3
   * - clock tree, after repair
     - +0.4 / +10.0
     - -0.8 / +9.7
   * - global route, after repair
     - not recorded here
     - -9.7 / +9.9 (9 endpoints under 0 setup, no overflow)

Utilization after detailed placement is 53.7% (the floorplan check's count, against 52% within 2 points), with
15.8% SLVT cells, and 57.2% after the clock tree in the stage's own count. The CI steps of the partition (``make
ci-flow``, ``make check-floorplan``, and the early sign-off of the global placement) pass on this build.

Global route's summary carries the partition's known faults over from part-route-5: 27 clock pins over 55 ps of
slew (worst 181.4 ps), 33 pins over their slew limit, and 57.6% utilization, so the clock slew, the constant net
and the core size need their fixes before this run is routed.
