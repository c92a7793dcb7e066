Mousebird-CEQ
=============

Mousebird-CEQ is the uplink channel estimator and MMSE-IRC equalizer of one 100 MHz carrier (273 PRBs at 30 kHz) for a 64-antenna massive-MIMO receiver. It takes 8 beam ports from the beam stage upstream, estimates the channel of up to 4 layers from the front-loaded type-1 DMRS symbol of each slot, computes interference-rejecting weights for every PRB by complex Cholesky, and equalizes the data symbols with them. It is built in ASAP7 at 800 MHz as a top level (`ceq_top`) with one partition (`ceq_part`) placed four times, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed partition](runs/images/ceq_part_place.png)

The design is not signed off. Both levels are at the trial-netlist stage: the RTL and the testbench are complete, and both levels are placed at full size with the real clock. The partition is more than five times its planned size and misses the placement timing goal by 66 ps, and the mutation score is short of its bar; signoff/pending lists every open item.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 8.7 cycles per subcarrier | 8.21 | bench `test=workload` on RTL |
| weight latency | at most 28,500 cycles | 26,572 | bench `test=workload` on RTL |
| weight engine | about 410 cycles per PRB | 430 at 4 layers | bench `test=workload` on RTL |
| receiver quality | SINR within 2.5 dB of the ideal MMSE-IRC, unit gain within 0.5 dB, noise variance within 2 dB | met at 1 and 4 layers, with and without an interferer | `make quality` |
| partition cells | about 26,000 (sign-off bar 52,050) | 141,881 at synthesis | trial-2 |
| top cells | about 14,000 (sign-off bar 28,050) | 24,443 at synthesis, partitions aside | top trial-1 |
| core_clk at SS, partition | placed WNS no worse than -62 ps | -128 ps after detailed placement | trial-2 |
| core_clk at SS, top | placed WNS no worse than -62 ps | +95.5 ps after global route | top trial-2 |
| SLVT share | at most 25% of cells | 13.9% (partition), 7.2% (top) | trial-2, top trial-1 |
| partition utilization | 52% | 51.5% after detailed placement | trial-2 |
| outline | 2:1, long edge south | 691.2 x 345.6 um | top trial-1 |
| mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), control met | CI |

The runs are listed in runs/table.rst. Figures that rest on the fakeram views (typical timing only) are estimates.

Use
---

The test command is `make ci`. It runs the model's quality test, the partition's flow through placement with its checks, the floorplan check, the top's synthesis with the withdrawn-shape check and its early sign-off, the sign-off command's lock, design and bench checks at both levels, the mutation check at the top (whose draw covers the partitions' RTL too), and the partition's early sign-off, and ends with a line of passed and failed steps. `bash .ci/run` installs what it needs and runs it. It takes about 100 minutes, well over the 20 aimed at, because synthesis and placement of the 142,000-cell partition take about 50 and the mutation check 16 to 26.

| target | what it does |
| --- | --- |
| `make cases` | writes the testbench vectors in tests/cases from the bit-accurate model |
| `make quality` | the receiver quality test of the model against the ideal MMSE-IRC |
| `make synth-part`, `make place-part` | the partition through synthesis and placement, in build/ceq_part |
| `make synth-top`, `make place-top` | the top level, in build/ceq_top |
| `make ci` | the checks that run at every landing |
| `make signoff` | every level from a clean checkout, then `signoff run` on each level |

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
