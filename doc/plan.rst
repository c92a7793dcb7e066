Mousebird-CEQ plan
==================

Mousebird-CEQ is the per-PRB interference-rejecting stage of the uplink receiver for one 100 MHz carrier at 30 kHz subcarrier spacing (273 PRBs, 3,276 subcarriers). A frequency-flat beam stage upstream reduces 64 antennas to 8 beam ports. The block estimates the channel of up to 4 layers from one front-loaded type-1 DMRS symbol per slot, computes MMSE-IRC weights for every PRB, and equalizes the data symbols of the slot with them. The chip carries four of these blocks, one per carrier. What the hub sees at the ports and registers is specified in the interface document.

Levels
------

The block has two levels. The top ``ceq_top`` holds the ingress and distributor, the DMRS sequence generator, the register port and the reorder buffer with the egress. The partition ``ceq_part`` is hardened once and placed four times, as ``u_part0`` to ``u_part3``. Partition ``u_partN`` owns every PRB whose index modulo 4 is N.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros per instance
   * - top
     - ``ceq_top``
     - 1
     - 14,000
     - 4 fakeram_256x128
   * - partition
     - ``ceq_part``
     - 4
     - 26,000
     - 1 fakeregfile_128x64, 4 fakeram_256x64

The sizing parameter is ``LANES`` of ``ceq_part`` (equalizer lanes, 1 or 2), whose default is the value chosen at the first synthesis, because a hardened block is instantiated without parameter overrides. It is 1: the first synthesis gave 145,107 cells at one lane and 153,382 at two, so one lane is nearer the estimate, and one lane already gives 8.2 cycles per subcarrier against the 8.7 required. A partition equalizes a subcarrier of 4 layers in about 33 cycles with one lane and about 17 with two. Both counts are far above the estimate, mostly because of the weight engine.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - work
   * - ingress and distributor
     - ``ceq_distributor``
     - top
     - registers the pins, counts PRBs and subcarriers, deals each beat to its owner and, in the DMRS symbol, to the neighbour that needs it, with one credit count per partition
   * - DMRS generator
     - ``ceq_dmrs_gen``
     - top
     - Gold sequence for each slot, advanced from common resource block 0 to the stream's first PRB four blocks a cycle while ``in_ready`` is low after a slot marker or a settings copy, then one QPSK value per pair of subcarriers, sent beside each DMRS beat
   * - register port
     - ``ceq_regs``, ``ceq_cfg_xfer``
     - top
     - registers on ``cfg_clk``, four-phase transfer of the committed settings and of the status
   * - input buffer
     - ``ceq_inbuf``
     - partition
     - one PRB of beats plus the credit round trip, returning a credit for each beat taken out
   * - DMRS front end
     - ``ceq_frontend``
     - partition
     - descrambles, despreads each FD-OCC pair, and collects the pair estimates and residual vectors of a PRB
   * - covariance accumulator
     - ``ceq_cov_accum``
     - partition
     - forms the residual covariance of a PRB and writes it, with the channel estimate, into one bank of the covariance RAM
   * - weight engine
     - ``ceq_weight_engine``
     - partition
     - forms A, factors it by complex Cholesky, solves for the 4 x 8 weights and the noise variance, writes the weight RAMs
   * - equalizer lanes
     - ``ceq_lanes``
     - partition
     - x(k) = W y(k) for each data subcarrier, one complex multiply-accumulate per cycle per lane
   * - return
     - ``ceq_return``
     - partition
     - serializes a subcarrier's 4 layers and noise variance into 4 beats of 40 bits, with one reorder-buffer credit per PRB
   * - reorder buffer and egress
     - ``ceq_rob``, ``ceq_egress``
     - top
     - writes each partition's PRBs into its bank, reads them in subcarrier order, drives ``out_*`` through a skid buffer

Partition interface
-------------------

Every partition input is registered inside the partition within one cell of its pin, and every output comes straight from a register. The distributor bus is shared by the four partitions, and each has its own ``dist_take``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``dist_take``
     - in
     - 2
     - 0: no beat; 1: a beat of an own PRB; 2: a beat of the PRB before the next own PRB (its subcarriers 8 to 11); 3: a beat of the PRB after the last own PRB (its subcarriers 0 to 3)
   * - ``dist_data``
     - in
     - 256
     - the beat, as ``in_data``
   * - ``dist_sc``
     - in
     - 4
     - subcarrier of the beat within its PRB, 0 to 11
   * - ``dist_prb``
     - in
     - 7
     - index of the beat's PRB among its owner's PRBs (PRB index divided by 4)
   * - ``dist_dmrs``
     - in
     - 1
     - the beat is in a DMRS symbol
   * - ``dist_qpsk``
     - in
     - 2
     - bit 0: c(2m), bit 1: c(2m + 1), with m the beat's subcarrier index in the symbol divided by 2
   * - ``dist_first_prb``
     - in
     - 1
     - the beat's PRB is PRB 0
   * - ``dist_last_prb``
     - in
     - 1
     - the beat's PRB is PRB N_PRB - 1
   * - ``dist_first_sym``
     - in
     - 1
     - the beat is in the first data symbol of its slot
   * - ``dist_layers``
     - in
     - 2
     - layer count minus 1 of the beat's slot
   * - ``dist_beta``
     - in
     - 16
     - ``BETA`` of the beat's slot
   * - ``dist_tag``
     - in
     - 1
     - slot tag of this partition, toggled by the distributor at the start of every slot in which the partition owns a PRB
   * - ``credit``
     - out
     - 1
     - one cycle high for each beat taken out of the input buffer
   * - ``ret_valid``
     - out
     - 1
     - return beat valid
   * - ``ret_layer``
     - out
     - 2
     - layer of the return beat; the 4 beats of a subcarrier come in order 0 to 3, not always in consecutive cycles
   * - ``ret_data``
     - out
     - 40
     - bits 39 to 32: noise variance code of the layer; bits 31 to 0: equalized value, I in the upper half
   * - ``ret_first_prb``, ``ret_last_prb``, ``ret_first_sym``
     - out
     - 1
     - the flags of the beat's PRB and symbol, as on the distributor bus
   * - ``ret_credit``
     - in
     - 1
     - one cycle high for each PRB slot that the egress has read out of the partition's reorder bank
   * - ``wt_done``
     - out
     - 1
     - one cycle high for each PRB whose weights and side word are written

Settings travel with the data: the layer count and ``BETA`` ride on every beat, and every later stage takes them from the PRB it is working on, so the tail of a slot is never processed with its successor's settings.

Constants shared by both levels are in ``ceq_pkg``: the input buffer depth (``INBUF_DEPTH``, the distributor's initial credit count), the reorder ring size of 21 PRB slots (``ROB_SLOTS``, the partition's initial return credit count), and the bus field widths.

Beats in a partition
~~~~~~~~~~~~~~~~~~~~

In a DMRS symbol, the owner of PRB q receives subcarriers 8 to 11 of PRB q - 1 (take 2), its own 12 subcarriers (take 1) and subcarriers 0 to 3 of PRB q + 1 (take 3), in that order. At the band edges the missing neighbour beats are not sent, and ``dist_first_prb`` or ``dist_last_prb`` on the own beats tells the front end to replace the missing neighbour pair estimate by the nearest own pair estimate (the pair at n = 0 stands for n = -1, and the pair at n = 2 for n = 3). In data symbols only the owner takes a beat. The lanes load a PRB's weights after taking its first beat whenever the PRB or the slot changes, and again if the engine has written the PRB they hold. The input buffer holds DMRS and data beats in arrival order. The front end takes DMRS beats at one per cycle while it has room, and the lanes take data beats once the weights of their PRB are written.

Numerics
--------

Values are two's complement integers. rnd(x, n) is (x + 2^(n-1)) >> n with an arithmetic shift, and rnd(x, 0) is x. sat_w(x) clamps x to the range of a w-bit signed number. A complex product (a + jb)(c + jd) is ac - bd + j(ad + bc), and conj negates the imaginary part.

Front end
~~~~~~~~~

For beam port p, subcarrier k and DMRS bits a = 1 - 2 c(2m), b = 1 - 2 c(2m + 1), the descrambled value is z = (a - jb) y, that is zI = a yI + b yQ and zQ = a yQ - b yI (18 bits). This is sqrt(2) times the conjugate of r(m) times y.

A PRB has FD-OCC pairs n = 0, 1, 2 of its own and borrows pair n = -1 from subcarriers 8 to 11 of the PRB below and pair n = 3 from subcarriers 0 to 3 of the PRB above (subcarrier index 4n + s relative to the PRB). For CDM group g and pair n, with z0 = z(4n + g) and z1 = z(4n + 2 + g), the pair estimate is u = z0 + z1 for port 2g and v = z0 - z1 for port 2g + 1 (19 bits). Each equals 2 sqrt(2) times the channel of that port when the channel is flat across the pair. At the band edges the missing pair is replaced as described under the partition interface.

The channel estimate of the PRB for beam port p and layer l (port l) is the smoothed sum H_sum = h(-1) + 2 h(0) + 2 h(1) + 2 h(2) + h(3) over the pair estimates h of that port (22 bits), stored as H16 = sat_16(rnd(H_sum, 5)). H16 equals h / sqrt(2) for a channel h that is flat over the PRB and its neighbours, in units of ``in_data``.

The residual of a least-squares fit that is linear across the PRB for each of the 4 ports (8 unknowns against 12 resource elements) spans, for each subcarrier residue s = 0 to 3, the second difference c_s = z(s) - 2 z(s + 4) + z(s + 8) over the PRB's own subcarriers (20 bits). The sum of e e^H over the 12 resource elements is (1/6) of the sum over s of c_s c_s^H, so with 4 degrees of freedom the unbiased covariance in ``in_data`` units is R = (1/48) sum_s c_s c_s^H. The fit holds for every layer count, because ports that carry no layer are fitted too.

Covariance accumulator
~~~~~~~~~~~~~~~~~~~~~~

R_sum(i, j) = sum over s of c_s(i) conj(c_s(j)) for i <= j (41 bits), and the RAM holds R_st = rnd(R_sum, 10), which fits in 31 bits, so E[R_st] = (3/64) sigma^2 per diagonal entry for white noise of variance sigma^2 per component pair.

Equalizer lanes
~~~~~~~~~~~~~~~

Layer l of a data subcarrier is acc = sum over p of w(l, p) y_p with the 12-bit weights, exact in 32 bits, and x = sat_16(rnd(acc, e_l)) with the layer's exponent e_l from the side word. Layers at and above the slot's layer count give 0 and noise code 0.

The weight engine's numerics are given in its own section.

Memories
--------

Every macro sits behind a wrapper module (``ceq_cov_ram``, ``ceq_wt_ram``, ``ceq_rob_ram``). The flow's macro set is built by a script from the installed kit with fakeram7_256x256 removed, and no level instantiates that shape.

.. list-table::
   :header-rows: 1

   * - instance
     - shape
     - ports
     - count
     - contents
   * - ``u_cov_ram``
     - fakeregfile_128x64
     - 1 read, 1 write
     - 1 per partition
     - two PRB banks of 64 words
   * - ``u_wt_ram0`` to ``u_wt_ram3``
     - fakeram_256x64
     - 1 read or write
     - 4 per partition
     - one layer each; 3 words per PRB, and the side words
   * - ``u_rob_ram0`` to ``u_rob_ram3``
     - fakeram_256x128
     - 1 read or write
     - 4 at the top
     - one bank per partition; a ring of 21 PRB slots of 12 subcarriers of 4 layers

Covariance RAM map
~~~~~~~~~~~~~~~~~~

Bank b (0 or 1) occupies words 64b to 64b + 63. A PRB's bank holds the 36 entries of the upper triangle of R, row by row (entry (i, j) with i <= j at word 64b + e, e counting (0,0), (0,1) ... (0,7), (1,1) ... (7,7)), each with I in bits 63 to 32 and Q in bits 31 to 0 (Q of a diagonal entry is 0), and then the channel estimate H16 in words 64b + 36 to 64b + 51: word 36 + 2p + (l >> 1) holds beam port p and layers l and l + 1 (l even), layer l + 1 in bits 63 to 32 and layer l in bits 31 to 0, each with I in the upper 16 bits.

Weight RAM map
~~~~~~~~~~~~~~

Layer RAM l holds the weights of layer l. The j-th PRB of the partition (PRB index 4j + N) uses words 3j to 3j + 2: weight of beam port p (24 bits: 12-bit I in the upper half, 12-bit Q in the lower) at bits 24p + 23 to 24p of the 192-bit concatenation {word 3j + 2, word 3j + 1, word 3j}. The side word of PRB j, with the weight exponent and the noise variance code of all four layers, is word 207 + (j >> 2) of layer RAM (j mod 4): layer l at bits 16l + 15 to 16l, exponent in bits 11 to 8 and noise variance code in bits 7 to 0.

The weight RAMs are single-buffered. The engine writes a PRB's weights of a new slot only when no data subcarrier of the previous slot for that PRB is still waiting for or inside the lanes; the lanes take a data subcarrier only after its PRB's weights of its slot are written.

Reorder buffer
~~~~~~~~~~~~~~

Bank b holds the PRBs of partition b as a ring of 21 PRB slots of 12 words, so 1,008 of its 1,024 subcarrier entries are used. PRB slot s uses words 12s to 12s + 11, one per subcarrier, layer l at bits 32l + 31 to 32l. Each bank has a write slot counter and a read slot counter, both modulo 21, which run on across symbols and slots and are never derived from the PRB index. The noise variance codes and the PRB's flags of the 84 PRB slots are held in flip-flops beside the banks, indexed by the same counters. Each bank has a two-entry write queue, and a write waits for a cycle in which the egress does not read that bank. A partition completes a word every 4 cycles at most, so the queue fills only while the egress has read the same bank for several cycles in a row; the egress then leaves that bank alone for one cycle to let the queue drain. A partition starts returning a PRB only when it holds a return credit, and the egress returns one credit when it has read the last subcarrier of a PRB slot.

A read reaches the egress pins within 4 cycles of its request. The request is registered into the RAM at the first edge, the bank is selected and registered at the second, and the egress output register drives the pins from the third. A skid buffer absorbs the read pipeline when ``out_ready`` falls.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns
     - 10 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - 10 ns

The clocks are asynchronous. Each has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer (``ceq_reset_sync``) in its domain. All other registers reset synchronously or not at all, because ASAP7's scan flops have no asynchronous reset. ``in_ready``, ``out_valid`` and ``cfg_ack`` are each gated after their register by the synchronizer output, which clears at once when the reset is asserted. With ``test_mode`` high the synchronizer output follows the reset pin.

The settings cross from ``cfg_clk`` to ``core_clk`` as held data, loaded by a four-phase request and acknowledge whose two signals cross through two-stage synchronizers (``ceq_sync``). The status returns the same way. These are the only crossings.

Held data stays unchanged from its launch until the receiver has taken it. A ``cfg_rst_n`` drops the settings request, which the core sees fall within 3 ``core_clk`` cycles, long before the reset ends and a new copy changes the held settings. A ``core_rst_n`` pulse of 4 ``core_clk`` cycles is shorter than the delay of the status receiver's synchronizer, so the status sender completes a transfer in flight through the reset instead of dropping it. The register port lets a status report act on ``STATUS`` only when the report was taken after the handshake of the last settings copy ended. The core starts no report during that handshake and forces one when it ends, so every copy is answered by a report that describes the core after the copy arrived.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 1.25 ns and 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Every register but the reset synchronizers is a scan flop. Scan ports are declared in the RTL at both levels and tied off until the flow stitches them. The top has 8 chains; chain i runs through the top's own segment i and then chain i of each partition in turn. The ``cfg_clk`` registers have their own segment, with a lockup latch where a chain changes clock. Clock gates are ICGx1 cells behind the wrapper ``ceq_clock_gate``, with the test enable driven by ``scan_en``.

Clock trees
~~~~~~~~~~~

Every clock pin stays under the specification's clock slew of 60 ps at the typical corner. ASAP7's wires are resistive enough that the wire of a clock net, more than its pins, sets that slew: a gated tree's last branch with 15 registers spread over 50 um read 70 to 100 ps (part-route-4). Both levels therefore build their trees from short nets. The tree builder's fanout is held to 6 while it builds, its clusters to 20 um across and its segments to 30 um, and any clock net with a pin still over 50 ps in the tree stage's estimate has its pins split by location behind buffers of their own (``flow/clock_split.tcl``). Each memory clock pin has a buffer of its own beside it. At the top, the trunk's repeaters stand at most 40 um apart, ``cfg_clk`` is repeated from its port to the middle of its loads, and a clock pin far from its driver gets a repeater midway (``flow/clock_repeat.tcl``). The engineering change on each routed level repeats that last step on the extracted parasitics.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south. The four partitions stand in one row along the north edge, ``u_part0`` at the west, all in R0, with 10 um channels. The strip below them holds the distributor, the DMRS generator and the return pipeline, and carries the distributor bus and the serialized returns on its horizontal tracks. A 56 um column at the east end holds the four reorder RAMs in two stacks of two, mirrored so that their pins face a central channel, with the egress pipeline at its foot. The register port and its synchronizers sit at the west end of the strip. All pins are on the south edge in the order of the interface document.

Inside the partition the four weight RAMs stand in two stacks of two at the north end, against the west and east edges with their pins facing inward, and the covariance RAM lies between them next to the weight engine. The RAMs of a stack, in the partition and in the top's column, stand 2.16 um apart, because a RAM's lowest pin lies 48 nm above its edge and a wire on it needs 72 nm from the wide obstruction of a RAM below. The partition's ports are on its south edge in the order of the top's buses, distributor inputs to the west and the return to the east.

Sizes
~~~~~

The partition's outline follows from its synthesized area at 52% utilization (cells, taps and macros over the core) with an aspect ratio of 2.1. The frozen RTL gives 23,469 um2 of cells and macros at the floorplan (trial-3), so the core is 23,469 / 0.52 = 45,110 um2, and the flow's floorplan makes the partition's die 148.7 x 310.0 um with its core 1.08 um inside.

The block's width is four partitions, four channels and the 56 um RAM column. Each partition's x position is rounded up to 1.728 um, the common pitch of the site and the M5 and M7 tracks, so the channels come out a little over 10 um and the RAM column starts at 637.6 um. The height is half the width, rounded up to two rows (2.16 um), which gives a die of 695.5 x 347.8 um, or 0.242 mm2. The strip below the partitions is then 35.6 um high, more than the 30 um that the buses need (433 of 2,489 horizontal tracks below ``u_part3`` in top trial-1). These outlines rest on a partition more than five times its planned size.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The partition's grid ends in M6 pins, which M7 straps of the top's grid join, and M8 and M9 form the top mesh. The static IR limit of 3% per rail is shared as 1.0% inside the partition and 2.0% at the top, because the drops of the two levels add.

Timing budget
~~~~~~~~~~~~~

Port delays at both levels count from the mean clock arrival at the registers, so insertion delay is not part of them. The partition's ports are registered inside within one cell of the pin; of the 1.25 ns cycle across the boundary, 0.60 ns belongs to the top and 0.65 ns to the partition. The top's clock tree is balanced to the partitions' insertion delay as their abstracts give it, with at most 50 ps of skew between top and partition registers on boundary paths, and flat timing checks it. The top's ports have 500 ps of input delay (``in_*``, ``out_ready``) and 560 ps of output delay (``out_*``, ``in_ready``), and the register port 4 ns each way on ``cfg_clk``. Uncertainty is 35 ps for setup and 8 ps for hold, with 5% derates early and late at the slow corner (SS, 0.63 V, 100 C) and the fast one.

The reset pins are asynchronous in ``func``: each is bounded by one period of its clock from the pin (``set_max_delay -ignore_clock_latency``, no hold check), and its input delay counts from the clock's edge without the tree's latency, since the top's insertion delay of about 1.1 ns at the slow corner would otherwise count into a bound that has no latency at its end. In ``shift`` they are clocked inputs from the mean arrival, and a synchronizer clocked late on the tree needs delay ahead of its reset pins for their removal check; the flow times them so, and the hold misses that ``repair_timing`` leaves get buffers of their own ahead of the pin (``flow/hold_mend.tcl``).

RTL freeze
----------

The RTL was frozen at commit e5ef009, and the outlines above are derived from it. From then on a change to the RTL needs a reason from a report, a review finding or a failing test, and its commit gives that reason. These changes followed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 0aba690
     - the performance counter's windows count down and time from the reference cycle
     - top synthesis of e5ef009 gave 29,343 cells against the size bar of 28,050 (27,082 after)
   * - 408ceba
     - the partition's assertions are checked from the first reset on
     - every gate-level run of the top failed on top route-5, since the partition's reset input comes from a port register without a reset and can be high on the first clock edge of a random start; the change is to assertions, which synthesis ignores, so the partition's function is unchanged and part-route-5 was not rebuilt for it; its next synthesis maps differently all the same (144,523 cells against 142,798 for part-route-5's RTL, same settings on 2 threads)
   * - 1d64e2d
     - the lanes' job register clears on reset
     - with one lane it only ever loaded 1, so synthesis tied it to 1 and sign-off's rtl check could not pair it or the 161 registers behind it (run record part-rtl-1)
   * - 6ec8b19
     - the weight engine's operand selects are registered one-hot beside the op, and its operand multiplexers select by AND-OR over them
     - part-route-8 missed setup by 45.3 ps at the slow corner on 60 endpoints, all behind the units' operand selects, whose binary index bits drove about 500 multiplexer loads each through chains of nine buffers (run record part-route-8)
   * - 3726b25
     - assertions that the held settings and status are unchanged for a receiving cycle before they are taken
     - the crossings' bound of one ``core_clk`` period without a hold check rests on it, and a ``core_rst_n`` could reload the held status while the register port took it; the assertions are ignored by synthesis
   * - fccdd33, ab39055
     - ``STATUS`` from one register set that acts only on a report taken after the last copy's handshake; no report during that handshake and one forced after it; the status sender completes a transfer through a ``core_rst_n``; no copy launched while the register port is in reset
     - four failing bench checks: a ``STATUS`` read mixing two reports, ``STATUS`` showing the core's state from before a ``cfg_rst_n``, commit busy cleared by a report from before a ``cfg_rst_n``, and the held status reloaded while it was taken (bench runs ``test=registers`` and ``test=core_reset``, commit 046851c)
