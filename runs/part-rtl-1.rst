Partition synthesis against the RTL proof (part-rtl-1)
=======================================================

The whole sign-off run of part-route-5 failed its ``rtl`` check, while ``equiv`` proved the final netlist equal to the synthesized one and every gate-level run passed. The same check on part-route-5's synthesized netlist alone (``signoff run --only rtl`` with a copy of signoff/ceq_part.toml whose ``files.odb`` names 1_synth.odb) failed in exactly the same way, so the difference was made by synthesis:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 835 s
           fail registers: 1170 of 20968 registers' next states differ from the RTL: u_cov_accum.cov_wdata[32], u_cov_accum.cov_wdata[33], u_cov_accum.cov_wdata[34], u_cov_accum.cov_wdata[35], u_cov_accum.cov_wdata[36] and 1165 more
           note: 372 registers of the RTL have no partner: u_engine.peak_layer_6[1][0], u_engine.half_shift[3], u_engine.half_shift[2], u_engine.half_shift[1], u_engine.half_shift[0] and 367 more
           note: 354 registers of the final netlist have no partner: u_cov_accum._18412_, u_engine.u_factor._9691_, u_engine.u_factor._9692_, u_frontend.estimate_carry_i[0][20], u_frontend.estimate_carry_i[0][21] and 349 more

Cause
-----

The slang front end reads every variable with an unpacked dimension as a memory. In the first pass of the hierarchical synthesis, ``memory_share`` joins the write ports of such a memory when its words are written in the same cycle at constant addresses, ``opt_mem_widen`` then makes one wide word of them, and ``opt_mem`` drops bit lanes that are always zero. ``memory_map`` names the flops after the widened word. A synthesis of ``ceq_cov_accum`` alone with the flow's passes shows it:

.. code-block:: text

   ceq_cov_accum.total_carry: removing const-0 lane 0
   Widening base width of memory total_carry in module ceq_cov_accum by factor 2.
         New ports: A=\total_carry[0] [79:40], B=40'0000000000000000000000000000000000000000, Y=\g_part[1].base_carry [40:1]
         New ports: A=\total_carry[0] [39:0], B=40'0000000000000000000000000000000000000000, Y=\g_part[0].base_carry [40:1]

The front end's arrays are widened by factors of 2 and 4 in the same way (``estimate_carry_i`` and its neighbours), and so are ``peak_layer_6`` and ``peak_layer_7`` of the weight engine. The RTL register ``total_carry[1][7]`` thus became the flop ``total_carry[0][46]``, and ``total_carry[0][8]`` became ``total_carry[0][7]``. The proof pairs registers by name, so a flop that carries the name of another bit is compared with the wrong register and differs, and so does everything that reads it, such as ``cov_wdata`` behind the accumulator's final adder. The flop names of RTL elements that no longer appear are the registers without a partner.

Fix
---

flow/ceq_part/synth_prepare.tcl runs before synthesis (``SYNTH_CANONICALIZE_TCL``) and maps every memory to flops at once, one word per element, which is the mapping that the proof gives the RTL. Every flop then keeps its element's name, for example ``estimate_carry_i[2][5]`` where the old netlist had ``estimate_carry_i[0][45]``. The partition was synthesized again with it (``make synth-part``), and the same check was run on that synthesized netlist. No layout was built from it.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers that differ
     - RTL registers without a partner
     - cells at synthesis
   * - part-route-5, final
     - 1,170 of 20,968
     - 372
     - 142,798
   * - part-route-5, synthesized
     - 1,170 of 20,968
     - 372
     - 142,798
   * - part-rtl-1, synthesized
     - 161 of 21,344
     - 2
     - 142,523

Lane set registers
------------------

The 161 points that are left are ``u_lanes.rec_data`` and ``rec_valid``, and every one of them differs only through ``u_lanes.job_lanes`` and ``result_lanes``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 793 s
           fail registers: 161 of 21344 registers' next states differ from the RTL: u_lanes.rec_data[0], u_lanes.rec_data[100], u_lanes.rec_data[101], u_lanes.rec_data[102], u_lanes.rec_data[103] and 156 more
           note: 2 registers of the RTL have no partner: u_lanes.result_lanes, u_lanes.job_lanes

These registers have no reset, and with one lane they only ever load 1, because lane 0 takes part in every job. Yosys takes their unknown power-up value as 1 and ties both to 1:

.. code-block:: text

   Adding EN signal on $driver$job_lanes ($dff) from module ceq_lanes (D = 1'1, Q = \job_lanes).
   Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$290 ($dffe) from module ceq_lanes.

In the RTL they can still hold 0 until the first job starts, so the proof can neither pair them nor take them as constants. A ``keep`` attribute does not help, on the variable or on the flip-flop cells, because ``opt_dff`` removes a flip-flop with a constant input whatever its attributes. With both registers listed under ``[[retimed]]`` in a trial copy of the configuration, the check passed on part-rtl-1 in 1,205 s, with 218 of 64,388 compare points resting on the random runs (``u_engine.complete``, ``u_engine.g_unit[0].u_issue.cursor[20]`` and others). Such an entry would misname what synthesis did, since nothing was moved, so the RTL was changed instead: ``job_lanes`` now clears on reset (commit 1d64e2d), and ``result_lanes``, which loads it, then keeps a flop too. The partition was synthesized again from that RTL with the same hook (142,770 cells) and the check passed on the synthesized netlist:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 646 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 9 of 64391 compare points rest on 20000 random cycles (u_engine.gain[0], u_engine.gain[1], u_engine.gain[2] and 6 more)

Other checks
------------

The bench passed on part-rtl-1's synthesized netlist in every run and from every start (``gatesim``, 24 of 24 items, 1,748 s), with the same workload figures as before (8.21 cycles per subcarrier, weight latency 26,574 cycles). No floorplan, placement or routing was run from part-rtl-1, so the check has not seen a final netlist with the fix, and ``equiv`` has nothing new to compare.
