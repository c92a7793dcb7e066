Mousebird-CEQ
=============

Mousebird-CEQ is the uplink channel estimator and MMSE-IRC equalizer of one 100 MHz carrier (273 PRBs at 30 kHz) for a 64-antenna massive-MIMO receiver. It takes 8 beam ports from the beam stage upstream, estimates the channel of up to 4 layers from the front-loaded type-1 DMRS symbol of each slot, computes interference-rejecting weights for every PRB by complex Cholesky, and equalizes the data symbols with them. It is built in ASAP7 at 800 MHz as a top level (`ceq_top`) with one partition (`ceq_part`) placed four times, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed top level](runs/images/ceq_top_place.png)

The design is not signed off. The RTL and the testbench are complete and pass at both levels, and the RTL is frozen (doc/plan.rst, RTL freeze, with the changes made since and their reasons).

The partition, routed in part-route-13 (runs/part-route-13.rst) from a clean checkout, ends its whole `signoff run` SIGNOFF OPEN: every check passes except its size, 125,241 cells in sign-off's count against the bar of 52,050, which signoff/pending keeps open. Setup (+12.2 ps at SS), hold (+6.6 ps at FF), routing, drc, lvs, rtl, equivalence with the synthesized netlist, static IR (0.53%), crossings, power, coverage, the bench, the recorded figures and the mutation score (28 of 30) passed in that run, the fourth whole run on this layout. One earlier whole run on the same netlist failed the rtl check, having matched 16 registers fewer and finding 200 registers' next states different from the RTL; three other runs of the check passed, and why the one run differed was not traced. Its utilization after routing, 58.4% against the specification's 52%, is open in signoff/pending too.

The top with the register port's status change (doc/plan.rst, RTL freeze) is laid out in top route-7 (runs/top-route-7.rst) against part-route-13's views, and its engineering change on the routed top, which repairs hold and clock slew on the extracted parasitics and routes every signal net again, ended with no routing violation. Its whole `signoff run` inside `make signoff NUM_CORES=8` at commit 8fffc65 passed slack (setup +36.1 ps at SS; hold +18.9 ps at SS, +13.9 ps at TT and +1.5 ps at FF, in both modes), clocks, placement, size, structure, grid, crossings, parasitics, electrical, corners, macros, constrained, exceptions, sdc, equivalence, the bench, coverage, rtl, power, gatesim, routing, lvs and ir; it failed on the slack and clocks rows of signoff/pending, which had nothing left under them and were removed, and the mutation score stays open at 25 of 30. Its drc check passed, levels stayed open (it waits on the partition) and record failed on the top's cell area (6,380.6 um2 against 6,194.5 recorded from top route-6), which runs/signoff.csv now records. A second whole run with the two rows removed, started before that renewal, ended SIGNOFF FAIL with 26 checks passed, record failed on the same figure, and mutants and levels open. Flat timing across the levels at SS reads +12 ps of setup and +19 ps of hold in functional mode, but 81 ps of boundary skew against 50 ps in both modes (signoff/pending); its FF corner had not ended at this landing. The levels check waits on the partition, whose sign-off ends OPEN on its size. The tree builder of this build machine's OpenROAD clones clock gates and left three clones without a clock, which flow/ceq_top/clone_mend.tcl connects. signoff/pending lists what is still open, each with its latest figure.

`make signoff` has not yet run end to end from a clean checkout in one session. On the current build machine the partition takes 3 h 13 min from synthesis to the end of its detailed route (part-route-12) and 3 h 05 min more for the engineering change, which routes every net again, finishing and its views (part-route-13); the top's flow and both levels' sign-off runs follow. A clean build is therefore carried across sessions in a build folder that outlives them (each stage is redone only when its inputs change in content). The partition's detailed route peaks at 47 to 49 GB on 8 or 14 threads, so the machine needs swap beside its 48 GB (24 GB, added by hand). The partition is more than five times its planned size, which is why one detailed route fills the build machine.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 8.7 cycles per subcarrier | 8.21 | bench `test=workload` on RTL |
| weight latency | at most 28,500 cycles | 26,574 | bench `test=workload` on RTL |
| weight engine | about 410 cycles per PRB | 430 at 4 layers | bench `test=workload` on RTL |
| full slot (14 symbols, 273 PRBs, 4 layers) | at most 400,000 cycles | 378,245 | `make check-fullslot` on RTL |
| receiver quality | SINR within 2.5 dB of the ideal MMSE-IRC, unit gain within 0.5 dB, reported noise variance within 2 dB of the measured error of the equalized output | met at 1 and 4 layers on a frequency-selective and a flat channel, from 10 to 20 dB SNR (DMRS power per beam port over the noise) without an interferer, and at 10 dB with an interferer 10 dB above the noise that is concentrated on a main beam and its neighbours, as means over 48 slots: SINR 1.21 to 2.36 dB below the ideal, gain -0.42 to 0.00 dB, noise variance -1.28 to +1.47 dB (Weight engine, Quality) | `make quality` |
| receiver quality with an interferer on every beam port | as above, interferer 10 dB above the noise on each port | missed at every SNR from 10 to 35 dB. Spread evenly, the noise variance is +2.6 to +10.1 dB and the SINR 3.7 to 8.0 dB below the ideal at 4 layers. With a random signature the noise variance is +2.6 to +5.8 dB at 4 layers, and at 20 dB it is +3.6 and +5.3 dB at 1 layer and +3.4 to +3.8 dB at 4 layers, with the SINR 2.6 to 3.2 dB below the ideal | `make quality` |
| receiver quality above 20 dB SNR | as above, no interferer | missed: SINR 4.5 dB below the ideal at 25 dB and 9.8 dB at 35 dB at 1 layer on the selective channel, noise variance +4.9 dB (1 layer) and +2.6 dB (4 layers) at 30 dB and +9.4 and +7.2 dB at 35 dB on the flat channel | `make quality` |
| receiver quality above 10 dB SNR with the concentrated interferer | as above | missed: SINR 2.54 dB below the ideal at 15 dB and 2.70 dB at 20 dB at 4 layers on the selective channel, noise variance up to +8.0 dB at 35 dB | `make quality` |
| receiver gain of single slots | within 0.5 dB, each slot with its own channel | missed at 4 layers: down to -0.85 dB at 10 dB and -0.55 dB at 15 dB without an interferer, and -2.46 dB at 10 dB with the concentrated interferer (worst of 48 slots), where the means are -0.15 to -0.42 dB | `make quality` |
| residual covariance | stored diagonal equal to 3/64 of the injected noise variance | within 4 standard errors at 1 and 4 layers, band edges included | `make quality` |
| control outputs after reset | never unknown | none unknown | `make check-xprop` (Icarus, four-state) |
| partition cells | about 26,000 (sign-off bar 52,050) | 136,034 at synthesis of the current RTL and 125,241 in sign-off's count, buffers and ties aside (a miss, signoff/pending); 142,798 at synthesis of the frozen RTL before the one-hot operand selects (trial-3) | `signoff run` on part-route-13, trial-3 |
| top cells | about 14,000 (sign-off bar 28,050) | 27,118 at synthesis, partitions aside; 25,248 in sign-off's count | top route-6 |
| core_clk at SS, partition | placed WNS no worse than -62 ps; no negative slack after routing | +82.8 ps after detailed placement (trial-3); routed: -71.2 ps setup (42 endpoints) and hold met at every corner in sign-off's slack check (part-route-7); after the engineering change's second route -45.3 ps (60 endpoints), hold +8.4 ps, in sign-off's slack check (part-route-8); routed and extracted with the one-hot selects -6.0 ps on 1 endpoint and hold +4.7 ps before the engineering change (part-route-12); after the change's route of every net +12.2 ps setup at SS and +6.6 ps hold at FF in sign-off's slack check (part-route-13) | trial-3, part-route-7, part-route-8, part-route-12, part-route-13 |
| core_clk at SS, top | placed WNS no worse than -62 ps | +119.3 ps after placement; after routing no setup miss (+13.9 ps in the final report) and hold -9.8 ps at FF on 134 endpoints of the reorder buffer in sign-off's slack check (top route-6); with the status change +111.0 ps after placement, and after the engineering change +36.1 ps setup at SS and +1.5 ps hold at FF (+18.9 at SS, +13.9 at TT) in sign-off's slack check (top route-7) | top route-6, top route-7 |
| SLVT share | at most 25% of cells | 15.1% (partition, part-route-13), 8.5% (top, route-7) after routing | `make check-floorplan-part`, `make check-floorplan-top` with CHECK_STAGE=6_final on part-route-13 and top route-7 |
| partition utilization | 52% within 2 points | 53.7% after detailed placement (part-route-6), 57.9% after routing (a miss, part-route-7); 58.4% after routing in sign-off's figures (part-route-13) | `make check-floorplan-part CHECK_STAGE=6_final` on part-route-7, `signoff run` on part-route-13 |
| outline | 2:1, long edge south | 695.5 x 347.8 um, channels 10.9 um | `make check-floorplan-top CHECK_STAGE=6_final` on top route-6 |
| scan chains | every chain flushes | every chain flushes on the final netlists: the partition's 8 chains of 21,265 flops, and the top's 8 chains of 93,889 flops through the top's segment and u_part0 to u_part3 (12 minutes, the partition verilated once for its four instances) | `make check-scan-top CHECK_STAGE=6_final` on part-route-5 and top route-6 |
| coverage | 90% of lines and of branches | 99.5% of lines, 99.0% of branches | `signoff run` (coverage) at the top, on this landing's RTL |
| skew at the partition pins | at most 50 ps against the top's boundary registers | partition pins within 47 ps (SS) and 37 ps (FF) of each other, each within 33 ps of the top registers' mean less the partition's insertion delay (21, 18 and 12 ps on top route-6); this check times the top with estimated parasitics | `make check-clock-pins CHECK_STAGE=6_final` on top route-7 |
| static IR drop | at most 1.0% in the partition, 2.0% at the top | 0.53% (partition), 1.22% (top; 0.78% on top route-6) | `signoff run` (ir) on part-route-13 and top route-7 |
| boundary skew in flat timing | at most 50 ps between top and partition registers on boundary paths | 81 ps at SS in functional mode (a miss, signoff/pending), with setup +12 ps and hold +19 ps there; every loaded driver annotated, no endpoint unconstrained; 70 ps at SS and 54 ps at FF on part-route-5 and top route-6 | `make check-flat-timing` on part-route-13 and top route-7 (SS, both modes; FF had not ended at this landing) |
| mutants | 26 of 30, and 14 of 20 in control | partition 28 of 30 and 19 of 20; top 25 of 30 (a miss, its five survivors change no output, see signoff/pending) and 17 of 20 | `signoff run` on part-route-13 (partition), and at the top on the current RTL |

Known weaknesses of the bench: `test=short_slots` accepts the performance figures of any later slot once the next slot's DMRS has arrived, so the order of the reports is checked only through the latency bounds; its three-slot case rests on a tuned 900-cycle ingress hold, which nothing at the pins confirms; no run starts a slot while three slots still wait for weights (the outcome that doc/interface.rst gives for it, the oldest slot's figures dropped, is not exercised); and one-layer PRBs reach partitions 1 to 3 only in that run's fifth slot. No run makes the weight engine wait on the lanes before it writes a new slot's weights (doc/plan.rst), since a new slot's DMRS always queues behind the old slot's data, so that interlock is never exercised. The ports cannot show in which cycle the core's status report arrives, so `test=registers` reads `STATUS` at four whole cycles around the slot start and checks only that each read is the old or the new word. Its check of commit busy after a late `cfg_rst_n` reaches the window of a report from before the reset only because the register port numbers its copies modulo 8 and a repeated one-PRB slot repeats its weight latency; a change to either moves the stimulus out of the window while the check stays valid. A held word that changes while it is taken is seen only by the crossing's assertions in the RTL, not at the ports, and the `cfg_rst_n` pulses of `test=cfg_reset` after commits cannot reach the settings crossing's window through the port timing, so they guard against a regression only.

Known weaknesses of the own checks: the top's scan flush cannot see a fault that inverts the data inside every copy of the partition, since its four copies cancel it in each chain (`make check-scan-part` and the chain trace of the floorplan check do see it), and `make check-clock-pins` times the top with estimated parasitics, so it read 12 ps of imbalance on top route-6 where flat timing, on extracted parasitics, reads up to 70 ps of boundary skew.

The runs are listed in runs/table.rst. Figures that rest on the fakeram views (typical timing only) are estimates.

Use
---

The test command is `make ci`. It runs the model's quality test, the project's own checks on their bad inputs, the four-state RTL run, the partition's flow through placement with its checks, the floorplan check, the top's synthesis with the withdrawn-shape check and its early sign-off, the sign-off command's lock, design and bench checks at both levels, coverage and the mutation check at the top (whose draw covers the partitions' RTL too), and the partition's early sign-off, and ends with a line of passed and failed steps. `bash .ci/run` installs what it needs and runs it. It took 34 minutes (2,036 s) at the previous landing, against the 20 aimed at; the partition's synthesis and global placement, which run beside the other steps, took 17 minutes of it in part-route-12's clean build.

| target | what it does |
| --- | --- |
| `make cases` | writes the testbench vectors in tests/cases from the bit-accurate model |
| `make quality` | the receiver quality test of the bit-accurate model against the ideal MMSE-IRC and the measured error of its equalized output, over 96 conditions of channel, layers, interferer and SNR (about one minute), and the covariance scaling test |
| `make synth-part`, `make place-part` | the partition through synthesis and placement, in build/ceq_part |
| `make cts-part`, `make route-part`, `make finish-part`, `make views-part` | the partition's clock tree, routing, GDS and its views for the top |
| `make eco-part`, `make swap-part`, `make eco-top`, `make swap-top` | changes on a routed database: repair, then a second route of every signal net (flow/eco.tcl; a stage of both levels' builds), and threshold-voltage swaps (flow/vt_swap.tcl, apart from the build), whose GDS left nets open in part-route-5 |
| `make synth-top`, `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top level, in build/ceq_top |
| `make own-checks` | the project's own checks: scan flush, four-state run, full slot, flat timing, floorplan targets |
| `make check-bad-inputs` | each own check on its bad input from tests/cases, passing only when the expected figures fail |
| `make ci` | the checks that run at every landing |
| `make signoff` | every level from a clean checkout, then `signoff run` on each level and the own checks; the top is synthesized while the partition is built, and floorplanned once the partition's routed abstract exists, and the partition's detailed route needs all of a 48 GB machine and some swap; the partition's sign-off runs beside the top's flow, the top's beside the own checks that read no sign-off output, and flat timing last; each step's exit status is printed at the end |

Required tools: the `signoff` command (version 1.6), OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME, $PDK_ROOT), Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3 with NumPy. `signoff` is the project's sign-off: nothing else signs the design off.

Documents
---------

| document | contents |
| --- | --- |
| doc/plan.rst | the specification: data flow, partition interface, numerics, memories, clocking, floorplan |
| doc/weight_engine.rst | the weight engine's numerics and schedule |
| doc/interface.rst | ports, stream rules, registers and resets as the hub sees them |
| doc/design_review.rst | the review of the plan, with the test or run that covers each finding |
| runs/ | the table of runs and a record of each run that decided something |
