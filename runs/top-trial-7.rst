Top: hold and clock slew of top route-6 traced, and their fixes tried up to global route (top trial-7)
======================================================================================================

Top route-6 ended with hold misses in the reorder buffer (-9.8 ps at FF, 132 endpoints in the flow's own reading
of its final database) and 4 clock pins at 61.4 ps of slew at TT (runs/top-route-6.rst). Both were read on that
run's databases, and the fixes were tried on its global-route database and on a second clock tree and global route
from its placement, in a build folder outside the repository, against part-route-5's views as before. Nothing here
was routed in detail.

Hold
----

The hold slack of every endpoint under 30 ps at the fast corner was listed on the global-route database (global
route's estimate) and on the final database (the extracted SPEF): 131 of the 132 misses are entries of the reorder
buffer (``u_rob/g_bank[N].g_entry[M].entry[K]``) loaded from its held layers (``g_hold``), and the 132nd is
``u_distributor/beat_valid`` from ``in_valid``. Each miss is 11 to 22 ps worse than at global route. The path to
``g_bank[1].g_entry[0].entry[46]`` shows why:

.. list-table::
   :header-rows: 1

   * - fast corner, ps
     - global route
     - final
   * - launch clock at the held layer's register
     - 595.6
     - 535.8
   * - capture clock at the entry
     - 650.9
     - 606.8
   * - clock reconvergence credit
     - 26.9
     - 23.2
   * - slack
     - +12.8
     - -8.8

The held layers' gate is the earliest group of the top's tree (514.5 ps at the slow corner before balancing,
against 1,063.7 for the latest), so the balancing puts a chain of about 20 delay buffers after it, and the
extracted tree clocks that chain 60 ps earlier than global route's estimate, against 44 ps for the entries' tree.

Fix, in a new hook after global route (``flow/ceq_top/global_route.tcl``): the entries' clock pins get 15 ps more
hold uncertainty (23 in place of 8) for one hold repair, and lose it before the database is written. The timer
takes a pin's uncertainty in place of the clock's, as a path report on that entry showed (+12.8 ps with 8, -2.2 ps
with 23). On top route-6's global-route database the repair found 1,632 endpoints and added 1,418 hold buffers;
setup stayed at +11.9 ps and hold at +10.0 ps.

Clock slew
----------

The four pins over 60 ps are registers of the held layers in the channel between the reorder RAM stacks. At
global route their leaf buffers stood 40 to 50 um below them (for example ``clkbuf_3_5__f_u_rob/g_bank[0].hold_clk[0]``
at y = 33.8 um, its five registers at y = 74.5 to 82.4 um), with 20 to 22 ps of slew at the buffer and 50 to
54 ps at the registers. The channel is not full: 25 to 42% of its area holds cells in each band of 30 um.

- Repeaters at global route (``repeat_far_clock_pins`` at 45 ps, three rounds) were tried first on top route-6's
  global-route database: each round found the same 14 nets over 45 ps, and the added depth took the held layers'
  hold to -86 ps, which the next repair met with 1,695 buffers. Not used.
- ``flow/ceq_top/leaf_move.tcl``, at the start of the clock tree hook: a tree buffer that drives registers only
  and stands over 15 um from their centre moves there. The second clock tree from top route-6's placement moved
  41 buffers; at its global route no register of the held layers was over 45 ps at the slow corner. The pins over
  45 ps left are buffer inputs on the parent nets (up to 68 ps, held to the 320 ps limit only) and two registers
  of the strip, ``part_take[3][0]`` (48 ps) and ``ret_layer[3]`` (53 ps), as in top route-6.

The second clock tree and global route read +4.2 ps of setup (+11.9 in top route-6) and +9.9 ps of hold after
the entries' repair (24 + 1,422 hold buffers), with no pin over its slew or capacitance limit.

Reset
-----

The removal miss at the core reset synchronizer (-0.9 ps in shift at FF) is repaired from now on against reset
inputs 30 ps early in the flow's constraints, as the ingress inputs are; not yet tried.
