Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own hazards. Each row gives the failing case, its severity, the fix in the plan or the reason for none, and the test or run that covers it. Rows R12 to R14 were found while building, rows R15 to R19 by a second reading of the plan against the requirements, and row R20 by a bench run written after it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reorder slot taken from the PRB index: at 273 PRBs partition 0's PRBs 252 to 272 land in slots 0 to 5 of bank 0, and with ``out_ready`` low for 2,000 cycles the next symbol's PRB 0 overwrites unread PRB 252; at N_PRB = 4 every PRB of bank 0 lands in slot 0.
     - serious
     - write and read slot counters per bank, modulo 21, running on across symbols and slots; presence and fullness from the counters; one return credit per PRB slot
     - bench runs ``test=rob_stall`` (273 PRBs) and ``test=rob_stall_small`` (4 PRBs)
   * - R2
     - One copy of the settings switched at the ingress slot marker: a change from 273 PRBs and 4 layers to 100 and 2 during slot s cuts the tail of slot s short at the egress and equalizes PRB 272 with 2 layers; a slot number written by software can land after the marker.
     - serious
     - n_s counted by the core from a loaded start value; settings apply from the next slot after a commit and ride with every beat (layer count and ``BETA`` on the distributor bus, PRB flags on the return); status reports the slot at which the last commit applied
     - bench run ``test=tail``
   * - R3
     - Configuration crossing by a bare toggle: after an odd number of writes a ``core_rst_n`` pulse reloads the registers, after an even number it leaves the core on defaults; no single outcome can be specified.
     - serious
     - four-phase request and acknowledge; the receivers and the settings sender reset to idle, and the status sender completes a transfer in flight through a ``core_rst_n``; the core requests a full copy of the committed settings when its reset ends; a ``cfg_rst_n`` pulse sends the reset values as a commit
     - bench runs ``test=core_reset`` and ``test=cfg_reset``
   * - R4
     - ``in_ready`` cannot follow buffer room through about 6 registered cycles, so about 6 beats are accepted after a one-PRB buffer fills and DMRS beats sent to two partitions are lost.
     - serious
     - one credit count per partition at the distributor; each partition buffers one PRB plus the credit round trip (24 beats); the interface states that ``in_ready`` may fall with room left
     - bench runs ``test=gaps`` (two seeds); the input buffer asserts that no beat arrives when it is full
   * - R5
     - Residual covariance biased and singular: summing e e^H over 12 REs around a PRB-constant fit gives about 11 times the noise (SINR from 19.0 to 8.6 dB), and a residual from each FD-OCC pair's own estimate is exactly zero.
     - serious
     - residual of a fit linear across the PRB for each of the 4 ports (8 unknowns, 12 REs), scaled by 1/(12 - 8); diagonal loading in the weight engine, because 4 degrees of freedom give an estimate of rank 4 at most
     - ``make quality`` at 1 and 4 layers, with and without an interferer, against the ideal MMSE-IRC
   * - R6
     - DMRS-to-data power ratio ignored: with the DMRS 3 dB above the data the equalized layer has a gain of 0.70 while the noise variance assumes 1.
     - serious
     - ``BETA`` register (default 1/sqrt(2)) applied to H for A, Z and the noise variance; the residual keeps the unscaled H
     - the same model test, checking unit gain with the DMRS 3 dB above the data
   * - R7
     - Strip too narrow: below ``u_part3`` a 25 um strip carries the 264-bit distributor bus and three 172-bit returns, about 790 wires against 910 tracks on M4 and M6.
     - serious
     - returns serialized into 4 beats of 40 bits; a 30 um strip
     - the top's global route congestion of the strip (runs/top-trial-2.rst: 459 wires on 2,362 tracks, no overflow)
   * - R8
     - A handshake completes on the first edge after reset assertion: ``in_ready`` is a synchronously reset register and is still 1 at the next edge, so the hub transfers a beat that the reset ingress register drops; ``cfg_ack`` likewise.
     - moderate
     - ``in_ready``, ``out_valid`` and ``cfg_ack`` ANDed after their registers with the reset synchronizer output, which clears at once
     - bench runs ``test=core_reset`` and ``test=cfg_reset``
   * - R9
     - The weight latency figure could not fail: latency counted from the last DMRS beat accepted hides an engine at 790 cycles per PRB.
     - moderate
     - latency counted from the first accepted DMRS beat plus 12 N_PRB - 1; the engine's cycles per PRB reported beside it
     - bench run ``test=workload``, ``FIGURE weight_latency_cycles`` held by the specification's goal
   * - R10
     - Boundary paths between top and partition registers miss although each level meets its budget, once about 300 ps of insertion inside a partition meets top registers clocked early or late.
     - moderate
     - port delays from the mean clock arrival at both levels; the top's tree balanced to the partitions' insertion delay; at most 50 ps of skew on boundary paths; port registers on short ungated branches
     - flat timing across the hierarchy at the slow and fast corners, not yet run
   * - R11
     - ``LANES`` chosen by cell count could add a lane only to approach the planned size.
     - moderate, not adopted
     - none: ``LANES`` is the specification's sizing parameter and both values are accepted; the choice is recorded with both cell counts and both throughputs
     - the first synthesis at ``LANES`` = 1 and 2 (runs/trial-1.rst)
   * - R12
     - The netlist that Yosys writes for a variable part-select on the left of an assignment (the lanes' result record) simulates in Verilator with layers 1 to 3 at zero, so the mutation check's unmutated run failed although the RTL passed.
     - serious
     - decoded enables with constant part-selects; no variable part-select write targets in the RTL
     - the mutation check's unmutated runs, which simulate the RTL as Yosys reads it
   * - R13
     - A partition that owns no PRB in a slot (N_PRB of 8, then 1, then 8) sees the same slot tag in the slots before and after it, so the engine's count of written PRBs carried over and the lanes could take data against the old weights.
     - serious
     - each partition gets its own slot tag, which changes only with slots in which it owns a PRB; the engine also clears its count when it takes the bank of a slot's PRB 0. The second measure alone left the hazard open for partitions that do not own PRB 0, because their lanes could take data before the engine reached the new slot.
     - bench run ``test=short_slots``, which failed with the engine's measure alone
   * - R14
     - The weight engine's first RTL was about 93,000 cells and missed 1.25 ns by 1.1 ns: six 60-entry operand ports on one working store, and rounding shifts, saturation and a running maximum in one stage.
     - serious
     - store split by row parity, Booth multipliers, and a pipeline with one more stage (430 cycles per PRB at 4 layers instead of 403, still within the latency goal)
     - runs/trial-1.rst; the partition's size stays a listed miss
   * - R15
     - The DMRS sequence started at r(0) for the first PRB received, while 3GPP TS 38.211 section 6.4.1.1.3 counts it from subcarrier 0 of common resource block 0: with the first PRB at CRB 20 the terminal sends r(120) on the first DMRS pair, descrambling leaves random phases, and every weight of the slot is wrong. A model written from the same text passed every test.
     - serious
     - ``FIRST_CRB`` setting; the generator advances the sequence by 12 ``FIRST_CRB`` steps, four resource blocks a cycle, while ``in_ready`` is low after a slot marker or a settings copy
     - bench: ``FIRST_CRB`` from 0 to 4095 across the cases of ``test=rob_stall_small``, ``test=tail``, ``test=gaps``, ``test=layers``, ``test=core_reset``, ``test=cfg_reset``, ``test=rob_drain`` and ``test=short_slots``, and every run checks the ``in_ready`` bound after its first slot marker
   * - R16
     - After ``core_rst_n`` alone, a slot offered in the first cycle after release could start before the settings copy arrives, and a copy of the registers would include writes that were never committed.
     - serious
     - none needed: ``in_ready`` stays low until the core holds a copy, and the register port sends its committed snapshot, kept apart from the registers that software writes
     - bench run ``test=core_reset``: settings written but not committed before the reset, and the first slot offered in the first cycle after it
   * - R17
     - At N_PRB = 1 every PRB goes to bank 0; after a long ``out_ready`` stall the egress reads bank 0 for 240 cycles in a row while partition 0 completes a word every 32 cycles, so a two-entry write queue that only waits for idle cycles overflows after about 96 cycles.
     - serious
     - none needed: the egress skips a bank for one cycle whenever its write queue is full, so a queued word is written before the third arrives; the interface states the skipped cycle
     - bench run ``test=rob_drain``: N_PRB = 1, ``out_ready`` low until 20 PRBs wait, every beat checked; the reorder buffer asserts that no queued word is lost
   * - R18
     - Two copies of the settings per stage are too few when three short slots are in flight behind a stalled egress (N_PRB 1, 2 and 1): the third slot's settings would replace the second's, and the egress would read the second slot as one PRB.
     - serious
     - none needed: no stage holds slot settings; the layer count and ``BETA`` ride on every beat and the first-PRB, last-PRB and first-symbol flags on every PRB through the reorder buffer, so any number of slots can be in flight
     - bench run ``test=short_slots``: N_PRB 8, 1, 2, 1 and 8 with a commit before each and ``out_ready`` low until four slots are in
   * - R19
     - The residual scaling 1/(REs - unknowns) holds only for a fit that uses the PRB's own REs alone; with a fit over neighbour pairs the expected residual energy of 4 layers is 8.8 noise variances, not 4, and R is 3.4 dB too large.
     - serious
     - none needed: the residual comes from second differences over the PRB's own 12 REs (a fit linear across the PRB, independent of the smoother, which alone uses the neighbour pairs), so the scale is exact at every layer count and at the band edges
     - ``make quality``: the stored covariance diagonal against injected white noise, at 1 and 4 layers, with a linear and a curved channel, over the whole band and at its first and last PRB
   * - R20
     - A slot that starts while two earlier slots still wait for weights (short slots with an ingress pause) took the performance counter's oldest window, so that slot's figures were never reported, and its late weight pulses were counted to the next slot, which could then complete early with too small a latency.
     - minor
     - three measurement windows; a fourth open slot drops the oldest, whose outstanding pulses are counted off per partition before any window takes them, and each window keeps the cycle of its own last pulse, so a younger slot that completes first is not measured late
     - ``test=short_slots``: three slots open at once, every slot's figures checked after its last PRB, and the DMRS of the last slot held back for 2,000 cycles so that its latency exceeds the earlier slots' and the last read must show its figures; seen to fail on the two-window counter and on an open-window count that loses one of two waiting slots