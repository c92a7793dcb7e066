Mousebird-CEQ interface
=======================

The block takes the 8 beam ports of one 100 MHz carrier from the uplink PHY hub, estimates the channel of up to 4 layers from the DMRS symbol of each slot, and returns the equalized layers of every data symbol with their noise variance. All ports are on ``core_clk`` except the register port, which is on ``cfg_clk``. Every figure below is in ``core_clk`` cycles unless it names ``cfg_clk``.

Ports
-----

All ports sit on the south edge, west to east in the order of this table.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; the reset pins drive the reset nets directly
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - ingress beat offered
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - ingress beat taken when high together with ``in_valid``
   * - ``in_sym``
     - in
     - 1
     - ``core_clk``
     - first beat of a symbol
   * - ``in_slot``
     - in
     - 1
     - ``core_clk``
     - first beat of a slot (with ``in_sym``)
   * - ``in_data``
     - in
     - 256
     - ``core_clk``
     - one subcarrier of 8 beam ports
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - egress beat offered
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - egress beat taken when high together with ``out_valid``
   * - ``out_sym``
     - out
     - 1
     - ``core_clk``
     - first beat of an equalized symbol
   * - ``out_slot``
     - out
     - 1
     - ``core_clk``
     - first beat of the first equalized symbol of a slot (with ``out_sym``)
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - one subcarrier of 4 equalized layers
   * - ``out_noise_var``
     - out
     - 32
     - ``core_clk``
     - noise variance of the 4 layers in that subcarrier's PRB

Data formats
------------

``in_data`` holds beam port p at bits 32p+31 to 32p, with I in the upper 16 bits and Q in the lower 16 bits, both two's complement integers.

``out_data`` holds layer l at bits 32l+31 to 32l, I in the upper and Q in the lower half. Each is a two's complement number with 12 fraction bits, so a unit-power constellation point of amplitude 1 reads 4096. The equalizer is unbiased, so the gain from a transmitted symbol to its estimate is 1. Results beyond the range saturate at -32768 and 32767. Layers at and above the configured layer count read 0.

``out_noise_var`` holds layer l at bits 8l+7 to 8l. A code with exponent e in bits 7 to 4 and mantissa m in bits 3 to 0 stands for the noise variance (16 + m) x 2^(e - 16), in units of the symbol power, from 2^-12 (code 0x00) to 15.5 (code 0xFF). The code of a variance is the largest code whose value does not exceed it; a variance below 2^-12 reads 0x00 and one above 15.5 reads 0xFF. Layers at and above the configured layer count read 0x00.

Stream framing
--------------

A slot is a DMRS symbol followed by 1 to 13 data symbols. Every symbol is exactly 12 N_PRB beats in subcarrier order, beat k being subcarrier k mod 12 of PRB floor(k / 12). The hub asserts ``in_sym`` on the first beat of every symbol and ``in_slot`` as well on the first beat of every slot. The first symbol of a slot is its DMRS symbol, in which type-1 DMRS of configuration type 1 occupies every subcarrier with two CDM groups without data: CDM group 0 (ports 0 and 1) on even subcarriers and CDM group 1 (ports 2 and 3) on odd ones. Layer l is carried on DMRS port l. The other symbols carry PUSCH data on every subcarrier.

A symbol marker resets the block's subcarrier count, so a beat with ``in_sym`` always starts a symbol. A beat with ``in_slot`` starts a slot and a DMRS symbol. A symbol that ends early, or one longer than 12 N_PRB beats, gives undefined results until the next ``core_rst_n``, because the reorder buffer places whole PRBs by counting. After ``core_rst_n`` the block discards accepted beats until the first beat with ``in_slot``.

The egress carries only the data symbols. Each is 12 N_PRB beats in subcarrier order with ``out_sym`` on its first beat, and ``out_slot`` too on the first beat of the first data symbol of each slot.

DMRS sequence
-------------

The block generates the DMRS of each slot itself. The pseudo-random sequence c(n) is that of 3GPP TS 38.211 section 5.2.1, initialized for each slot with

c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31

as in section 6.4.1.1.1 with the term of the CDM group index at zero, so both CDM groups use one sequence. n_s is the slot number within the frame (0 to 19 at 30 kHz), l the DMRS symbol index register, N_ID the scrambling identity and n_SCID its selector. As in section 6.4.1.1.3, the sequence is counted from subcarrier 0 of common resource block 0, not from the first PRB that the block receives. The ``FIRST_CRB`` register gives the common resource block number of PRB 0 of the stream. Subcarrier k of the common resource grid, k = 12 ``FIRST_CRB`` + j for subcarrier j of the symbol as received, is modulated by r(m) = ((1 - 2 c(2m)) + j (1 - 2 c(2m + 1))) / sqrt(2) with m = floor(k / 2). Subcarrier 4n + 2k' + d of that grid, for CDM group d, carries r(2n + k') times the FD-OCC weight of its port, +1 for ports 0 and 2 and (-1)^k' for ports 1 and 3. The first DMRS subcarrier of the stream therefore carries r(6 ``FIRST_CRB``).

The core counts n_s itself. It advances by 1 modulo 20 at every accepted ``in_slot`` beat. The first slot after a slot load uses the loaded value (see ``COMMIT``). The first slot after a ``core_rst_n`` takes n_s from the ``SLOT_START`` of the copy it applies, whether or not that copy asks for a load. After a ``cfg_rst_n`` alone, n_s counts on.

Ingress
-------

A beat transfers on a rising edge of ``core_clk`` at which ``in_valid`` and ``in_ready`` are both high. ``in_ready`` comes from a register and does not depend on ``in_valid`` in the same cycle. The block keeps one credit count for each of its four partitions and lowers ``in_ready`` when a partition that must take the next beat may lack room, so ``in_ready`` can fall while there is still buffer space. The hub may hold ``in_valid`` low for any number of cycles, and ``in_sym``, ``in_slot`` and ``in_data`` are read only when a beat transfers.

``in_ready`` is low while ``core_rst_n`` is asserted, from the moment of assertion and without waiting for a clock edge, and stays low after the reset ends until the core holds a copy of the committed settings (about 10 ``cfg_clk`` cycles).

In the DMRS symbol the estimator of a PRB needs the DMRS of its neighbours, so the block paces the DMRS symbol at the rate of its weight engine: ``in_ready`` is low for most of that symbol when N_PRB is large (about 430 cycles per PRB of each partition after the first few PRBs). After every accepted ``in_slot`` beat, and after a settings copy arrives from the register port, ``in_ready`` is low while the DMRS sequence of the next slot is advanced to its first PRB, for at most 8 + ceil(``FIRST_CRB`` / 4) cycles. A settings copy also takes a cycle without a transfer. Data symbols are taken at the equalizer rate, about one subcarrier in every 8.2 cycles at 4 layers (bench run ``test=workload``), once the weights of their PRB are written.

Egress
------

A beat transfers on a rising edge of ``core_clk`` at which ``out_valid`` and ``out_ready`` are both high. ``out_valid``, ``out_sym``, ``out_slot``, ``out_data`` and ``out_noise_var`` come from registers. While ``out_valid`` is high and ``out_ready`` is low they hold their values. ``out_valid`` does not depend on ``out_ready`` in the same cycle. With ``out_ready`` held high the block offers one beat in every cycle in which the next subcarrier has been equalized and written to the reorder buffer, and a subcarrier is read from the reorder buffer to the pins within 4 cycles of its request. A partition's words wait for cycles in which the egress does not read its bank. When two words wait, the egress skips that bank for one cycle so that they can be written, which can leave a cycle without a beat after a long stall of ``out_ready``.

``out_valid`` is low while ``core_rst_n`` is asserted, from the moment of assertion. Beats that had not transferred when the reset was asserted are lost.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The block raises ``cfg_ack`` at the third rising edge of ``cfg_clk`` at which ``cfg_req`` is high, with ``cfg_rdata`` valid for a read, and holds both while ``cfg_req`` stays high. The requester then lowers ``cfg_req``, and the block lowers ``cfg_ack`` at the third rising edge at which ``cfg_req`` is low. The requester must not raise ``cfg_req`` again while ``cfg_ack`` is high. A write takes effect at the edge that raises ``cfg_ack``. ``cfg_rdata`` reads 0 when ``cfg_ack`` is low.

``cfg_ack`` is low while ``cfg_rst_n`` is asserted, from the moment of assertion. A request that is high when the reset ends is served as a new request.

Address bits 1 and 0 are ignored. Unmapped addresses read 0 and ignore writes, and are acknowledged like the others. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - read
     - 0x43455102
     - block identifier
   * - 0x0004
     - ``N_PRB``
     - read, write
     - 273
     - bits 8 to 0: number of PRBs; a field of 0 stores 1, and one above 273 stores 273
   * - 0x0008
     - ``LAYERS``
     - read, write
     - 4
     - bits 2 to 0: number of layers; a field of 0 stores 1, and one above 4 stores 4
   * - 0x000C
     - ``N_ID``
     - read, write
     - 0
     - bits 15 to 0: DMRS scrambling identity
   * - 0x0010
     - ``DMRS``
     - read, write
     - 0
     - bit 0: n_SCID; bits 11 to 8: DMRS symbol index l, where a field above 13 stores 13
   * - 0x0014
     - ``BETA``
     - read, write
     - 0x5A82
     - bits 15 to 0: amplitude ratio of data to DMRS, unsigned with 15 fraction bits (0x5A82 is 1/sqrt(2), the ratio for two CDM groups without data)
   * - 0x0018
     - ``SLOT_START``
     - read, write
     - 0
     - bits 4 to 0: slot number to load; a field above 19 stores 19
   * - 0x001C
     - ``COMMIT``
     - write
     -
     - bit 0: commit the settings; bit 1: with bit 0, also load the slot number; reads 0
   * - 0x0020
     - ``STATUS``
     - read
     - 0x00000001
     - bit 0: commit busy; bits 12 to 8: slot number at which the last commit applied; bit 16: a commit has applied since the later of the two resets ended
   * - 0x0024
     - ``WEIGHT_LATENCY``
     - read
     - 0
     - bits 19 to 0: weight latency of the last slot whose weights are complete, in ``core_clk`` cycles, saturating at 0xFFFFF
   * - 0x0028
     - ``WEIGHT_SPAN``
     - read
     - 0
     - bits 19 to 0: cycles from the first to the last PRB completed by partition 0's weight engine in that slot; bits 27 to 20: number of PRBs it completed
   * - 0x002C
     - ``FIRST_CRB``
     - read, write
     - 0
     - bits 11 to 0: common resource block number of PRB 0 of the stream, from which the DMRS sequence is counted

``N_PRB``, ``LAYERS``, ``N_ID``, ``DMRS``, ``BETA``, ``SLOT_START`` and ``FIRST_CRB`` are settings. Writes to them change only what the registers read. The clamps of ``N_PRB``, ``LAYERS``, the DMRS symbol index and ``SLOT_START`` act on the field's bits alone, so a write of 0x200 to ``N_PRB`` stores 1. A write of ``COMMIT`` with bit 0 set takes a copy of all settings as they stand after that write's edge and sends it to the core, where it arrives within 16 ``cfg_clk`` cycles of the edge that raises ``cfg_ack``. The core applies the copy from the first slot whose first beat is accepted after the copy has arrived, and every beat of that slot, to the end of its last data symbol at the egress, is processed with it. A slot already started keeps the settings it began with. If bit 1 was set, that slot's n_s is the copy's ``SLOT_START``.

``STATUS`` bit 0 is set by a commit write and cleared when the core reports that the last commit has applied. Bits 12 to 8 and bit 16 are the core's report, which reaches the register port within about 10 ``cfg_clk`` cycles of the slot start. The three fields change together. A report counts only when it follows the arrival of the last copy sent to the core, so the fields never show the core's state from before a ``cfg_rst_n``.

The weight latency of a slot counts from the cycle in which the last beat of its DMRS symbol would have been accepted without stalls (the cycle of the first accepted DMRS beat plus 12 N_PRB - 1) to the cycle in which the last weight of any PRB of that slot is written. ``WEIGHT_LATENCY`` and ``WEIGHT_SPAN`` are updated when all N_PRB PRBs of a slot have their weights, in slot order, and reach the register port within about 10 ``cfg_clk`` cycles. Three slots can be measured at once. A slot that starts while three earlier slots still wait for weights ends the measurement of the oldest of them, whose figures are then never reported; this needs slots far shorter than 14 symbols. A ``core_rst_n`` leaves them as they were. After a ``cfg_rst_n`` they read 0 until a slot that started after the reset has all its weights, because measurements in progress at the reset are dropped.

Requests that meet on one resource have these outcomes.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a settings write after a commit write
     - not part of that commit; it waits for the next one
   * - a second commit before the first has applied
     - the second copy replaces the first in the core if it arrives before a slot starts; a slot takes the latest copy that has arrived by its first beat, and n_s is loaded if that copy asks for it or if it is the first slot after a ``core_rst_n``
   * - a commit copy arriving in the cycle in which a slot's first beat is accepted
     - the copy applies from the next slot
   * - a read of ``STATUS`` in the cycle in which the core's report arrives
     - either the old or the new value; the next read shows the new one
   * - ``in_slot`` on a beat that is not the first after a full symbol
     - starts a slot; results are undefined until the next ``core_rst_n``

Resets
------

Each clock has its own active-low reset. Asserting a reset acts at once on ``in_ready``, ``out_valid`` and ``cfg_ack``; the rest of the logic resets at the following clock edges, and the reset is released through a two-stage synchronizer, so logic leaves reset on the second rising edge after the pin rises. ``core_clk`` must run for at least 4 cycles during a ``core_rst_n`` pulse, and ``cfg_clk`` for at least 4 cycles during a ``cfg_rst_n`` pulse.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - every beat in the core, taken or not yet returned, is lost; n_s, the credits, the reorder buffer and the weights are cleared; the core holds the reset values of the settings until, after release, it receives the last committed copy from the register port, so the first slot after the reset uses the last committed settings and takes n_s from that copy's ``SLOT_START``, whether or not the copy asks for a load. ``STATUS`` bits 12 to 8 and bit 16 read 0 until a slot starts, and the other register contents are unchanged.
   * - ``cfg_rst_n`` alone
     - every register returns to its reset value, and after release the register port sends the reset values to the core as a commit without slot load, so the core applies them from the next slot. ``STATUS`` reads 0x00000001 until then and 0x0001ss00 from that slot on, with its slot number ss. Data in the core is not disturbed.
   * - both
     - the reset values apply from the first slot after both are released.

Test mode
---------

With ``test_mode`` high the two reset pins drive their domains' reset nets directly, bypassing the synchronizers, and ``scan_en`` shifts the 8 scan chains from ``scan_in`` to ``scan_out`` at up to 100 MHz on both clocks. With ``test_mode`` low, ``scan_en`` must be low.
