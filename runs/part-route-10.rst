Clock repeaters on leaves only, from a clean checkout (part-route-10)
=====================================================================

``make signoff NUM_CORES=8`` in the clone of part-route-9 (build folder outside the repository, 24 GB of swap added
by hand), at commit 38150a1, then 7461c05 from the detailed route on. Synthesis, placement and the clock tree are
part-route-9's, since their inputs did not change in content; global route ran again with two changes:

- the slew repair runs a second time after the fanout-limited one (commit 2e11d27), for part-route-9's BUFx2 that
  drove 80 loads at 0.42 ns;
- clock repeaters go only on leaf nets and never on a net that a repeater drives; a tree net whose slow pins are
  buffers', inverters' or clock gates' gets its BUFx12 driver made a BUFx16f instead (flow/clock_repeat.tcl,
  commit 38150a1), since part-route-9's repeaters chained on upper tree nets and took the spread from 84.9 to
  156.8 ps.

Commit 7461c05 changed only the engineering change after the detailed route (flow/eco.tcl): it now measures in one
session and, if repairs are needed, routes again only the nets of the cells it changed, in a second session.

Global route
------------

No overflow (M2 56.6%, M3 53.6% of their derated tracks), as in part-route-9. The stock repair inserted 1,018
buffers on 423 nets and left setup at -0.2 ps and hold at +10.0 ps; its timing repair had inserted 72 buffers and
120 hold buffers. In the hook:

- the fanout limit of 80 inserted 7 buffers in 5 nets, and the second slew repair 4 buffers in 2 nets;
- the first round of clock repeats found 20 tree nets with a pin over 45 ps, all of them upper nets whose slow pins
  are tree buffers' inputs, made 19 of their drivers BUFx16f and left one (``net35022``, whose driver is no BUFx12);
  the second round found 16 such nets, none with a BUFx12 driver left, and ended the loop. No repeater was placed;
- 323 memory data pins under 30 ps of hold got 820 buffers, and the last repair found 4 hold endpoints (4 buffers)
  and set setup right with 8 buffers (part-route-9: 1,403 hold endpoints and 2,676 buffers).

The hook took 16.5 minutes and the stage 1 h 03 min (part-route-9: 1 h 30). Its summary:

.. code-block:: text

   worst setup slack 5.2 ps
   worst hold slack 10.0 ps
   core_clk arrival at 21419 registers and macros, ps
     corner      min     mean      max   spread   port registers (count, min, max, worst off the mean)
     slow      443.9    479.3    527.4     83.5   344, 470.4, 527.4, 48.1
     fast      269.9    291.6    329.7     59.8   344, 286.5, 329.7, 38.1
   clock pins 27836, worst slew 64.7 ps, 1 over 55 ps
   pins over their slew limit 0
   pins over their capacitance limit 0
   standard cells without taps and fill 144563, 22476.6 um2
   utilization 58.2%

The clock spread stayed at its value before the hook (84.9 ps), against 156.8 ps in part-route-9, and no pin is
over its slew limit. The one clock pin over 55 ps (64.7 ps at the slow corner) was not traced in this run.

Detailed route
--------------

Started at 02:26 on 14 threads.
