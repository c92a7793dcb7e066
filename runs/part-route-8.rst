The engineering change routed, and the partition's whole sign-off on it (part-route-8)
=====================================================================================

The clean build of part-route-7 (``make signoff NUM_CORES=8`` in a fresh clone of commit 569cecb, build folder
outside the repository) ran on from part-route-7's routed database: the engineering change, a stage of the
partition's build since that landing (``flow/eco.tcl``), then the partition's finishing and its views, then the
top's flow. The partition's whole sign-off (``signoff run signoff/ceq_part.toml``, its own output folder) was run
on the result beside the top's flow. The top's detailed route was still running when the build machine was
replaced, and the build folder went with it; what follows was read from the logs and reports while they existed.

The engineering change
----------------------

On part-route-7's routed database with its extracted parasitics:

- the slew repair with a fanout limit of 80 buffered 21 nets with 296 buffers;
- the setup repair (resizing only, as ``flow/eco.tcl`` gives its reason) repaired 257 endpoints; the hold repair
  added 7 buffers;
- every wire of 150,663 signal nets was removed and the partition routed again from a fresh global route: the
  detailed route took 2 h 17 min on 8 threads with a peak of 47.7 GB, and its violations went 43,401 / 5,668 /
  3,968 / 176 / 4 / 2 / 2 / 0.

The stage's summary, on the parasitics extracted after the route:

- setup -45.3 ps at the slow corner, 60 endpoints (TNS -1,037.9 ps); hold +8.4 ps;
- clock pins: worst slew 50.8 ps, none over 55 ps; no pin over its slew or capacitance limit;
- 150,912 cells, utilization 57.9%;
- clock arrival at the slow corner 405.2 to 536.1 ps over all registers; the 344 port registers 418.2 to 495.9 ps,
  44.7 ps at most from their mean; at the fast corner the port registers 256.3 to 307.1 ps.

Against part-route-7 as first routed (-71.2 ps, 42 endpoints, 33 pins over their slew limit), the change gained
26 ps of setup and mended every slew violation; its repair had read +10.0 ps before the route, and the routed
select nets took that back. The failing endpoints are the same as part-route-7's: the operand registers of the
weight engine's units behind the operand selects, worst ``u_engine/g_unit[1].u_issue/op[22]`` to
``g_unit[1].u_unit/a_re_1[5]``.

Finishing, views and the top
----------------------------

Finishing and GDS took 7 minutes, the partition's views (one session a corner) 3 minutes. The top then ran its
clock tree and global route on the new views and started its detailed route, which the machine's replacement
stopped.

The partition's sign-off
------------------------

``signoff run signoff/ceq_part.toml`` took 47 minutes and ended SIGNOFF FAIL, 20 checks passed: structure,
design, crossings, equiv, bench, coverage, placement, grid, parasitics, corners, gatesim, mutants, rtl,
exceptions, constrained, clocks, sdc, macros, power and ir. What it found:

- routing failed: about 38,000 markers, 24,126 of them minimum area on M2, 9,260 corner spacing on M3, 2,446 on
  M4 and 1,315 of other kinds on M2; its note read that no wire has a patch, since extract_parasitics drops them, so the database
  and the DEF are to be written before it;
- drc failed with the same cause: V1.M2.EN.2 31,964, M3.S.6 2,026, M2.S.6 327, V1.S.3 22, M2.S.2 3;
- lvs failed: 20 M2 shapes of the database were missing from the GDS;
- electrical failed only because its pending row stood while nothing failed; the row is removed;
- slack stayed open: setup -45.262 ps, 60 of 43,001 endpoints; every hold item passed;
- size stayed open (the partition's cell count, as before);
- record failed: cell area 22,910 against the recorded 21,667 and setup -0.045262 ns against -0.002614; these
  figures are not recorded, since the layout's routing check fails.

Cause and fix
-------------

``flow/eco.tcl`` wrote its database and SDC after it had extracted the routed design for its summary. The
extraction drops the detailed router's patches (the small metal that meets the minimum-area and spacing rules), so
the written database, and the GDS made from it, lacked them. The script now writes the database and SDC before the
extraction. The change alters the stage's inputs, so the next ``make`` runs the engineering change again, with
its route of about 2 h 20 min.

Still open
----------

- Setup at the partition: the operand selects of the units fan out to about 500 loads each through chains of nine
  buffers, and the repair on the routed database resizes only, since buffering there stopped with signal 11 on
  part-route-7. Register replication of the selects, by the units' issue logic or in synthesis, is the cause-level
  fix; it needs an RTL change, which after the freeze needs this report as its reason.
- The port registers spread 78 ps at the slow corner, which is the partition's share of flat timing's boundary skew.
