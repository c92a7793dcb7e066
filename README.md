Mousebird-CEQ
=============

Mousebird-CEQ is the uplink channel estimator and MMSE-IRC equalizer of one 100 MHz carrier (273 PRBs at 30 kHz) for a 64-antenna massive-MIMO receiver. It takes 8 beam ports from the beam stage upstream, estimates the channel of up to 4 layers from the front-loaded type-1 DMRS symbol of each slot, computes interference-rejecting weights for every PRB by complex Cholesky, and equalizes the data symbols with them. It is built in ASAP7 at 800 MHz as a top level (`ceq_top`) with one partition (`ceq_part`) placed four times, with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed partition](runs/images/ceq_part_place.png)

The design is not signed off. Both levels are at the trial-netlist stage: RTL and testbench complete, partition placed at full size.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 8.7 cycles per subcarrier | 8.21 | bench `test=workload` on RTL |
| weight latency | at most 28,500 cycles | 26,572 | bench `test=workload` on RTL |
| weight engine | about 410 cycles per PRB | 430 at 4 layers | bench `test=workload`, `WEIGHT_SPAN` |
| receiver quality | SINR within 2.5 dB of ideal MMSE-IRC, unit gain within 0.5 dB, noise variance within 2 dB | met at 1 and 4 layers, with and without an interferer | `make quality` |
| partition cells | about 26,000 (sign-off bar 52,050) | 146,579 at synthesis | runs/trial.rst |
| top cells | about 14,000 (sign-off bar 28,050) | 16,605 (mapped, without partitions) | runs/trial.rst |
| core_clk at SS | 1.25 ns, placed WNS no worse than -62 ps | -1,121 ps at global placement | runs/trial.rst |
| SLVT share | at most 25% | 15.9% at global placement (partition) | runs/trial.rst |
| partition utilization | 52% | 52.8% at global placement | runs/trial.rst |

Figures that rest on the fakeram views (typical timing only) are estimates.

Use
---

The test command is `make ci`: it runs the sign-off command's lock, design and bench checks at both levels, the partition's flow through global placement with its checks, the early sign-off of both levels, and the floorplan check. `bash .ci/run` installs what it needs and runs it.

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
