Weight engine
=============

The weight engine ``ceq_weight_engine`` turns one PRB's residual covariance R_st and channel estimate H16 from the covariance RAM into the MMSE-IRC weights, weight exponents and noise variance codes of that PRB, and writes them into the four weight RAMs. It works on one PRB at a time. It reads the 52 words of the PRB's bank (44 at one or two layers), releases the bank, factors A = G G^H + 3 R + loading by a complex Cholesky decomposition with the forward substitution folded in, solves back for the weights and writes the three weight words of every layer and the side word.

The datapath has two complex multiply-accumulate units, a reciprocal square root pipeline and a small real multiplier for the per-layer factors. Each unit has its own issue sequencer. Every value in flight lives in a working store of flip-flops, whose entries are clock-gated and written in place as the computation advances.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``ceq_weight_engine``
     - PRB control, covariance reads with a three-word buffer, working store and its scoreboard, loading and normalization, weight RAM writes
   * - ``ceq_engine_issue``
     - issue sequencer of one unit (parameter ``UNIT``), operation order and operand readiness
   * - ``ceq_engine_unit``
     - operand registers, complex multiplier, 48-bit complex accumulator, rounding, shift and saturation
   * - ``ceq_engine_cmul``
     - complex product of a 24-bit and an 18-bit operand in two stages, the four real products as radix-4 Booth rows reduced to carry-save form in the first, the complex sums in the second, where a weight scale takes the negated imaginary part
   * - ``ceq_engine_rsqrt``, ``ceq_engine_rsqrt_table``
     - leading-one normalization, 48-entry seed table, one Newton step on a 16 x 23 product, five stages
   * - ``ceq_engine_factor``
     - per-layer sequencer with a 24 x 17 carry-save multiplier for the square, gain factor, noise code and exponent
   * - ``ceq_engine_pkg``
     - operation kinds, entry states, operation record, index functions, carry-save adder

.. list-table::
   :header-rows: 1

   * - store
     - entries
     - contents in turn
   * - channel
     - 32 of 2 x 24 bits, entry (p, l)
     - G, M, Z, P, V, weight
   * - lower triangle
     - 28 of 2 x 18 bits, entry (i, j) with i > j
     - A_n, N, L
   * - diagonal
     - 8 of 40 bits
     - R_st(i, i) << 6, A(i, i), A_n(i, i)
   * - pivots
     - 8 of 16 + 4 bits
     - R_j, q_j

Rows and layers are shared between the units by parity, so most reads stay within one half of the store. A unit writes only the channel entries of its own layers, and its starting values and first operands come from its own rows and layers, except the first operand G(i, l) of a Gram sum. The second operand, G(j, l), L(j, k) or L(k, p), can come from anywhere in the store. The channel store keeps 24 bits for P and V alone, so a unit reads the top 6 bits only from its own layers and extends the sign of the 18-bit values otherwise. The lower triangle is indexed with the row parity as the top bit, even rows at entries 0 to 11 and odd rows at 16 to 31, which makes each unit's half contiguous.

Numerics
--------

The function ``weight_engine`` of the model gives every result below bit for bit, and ``ram_words`` packs them into the weight and side words. Notation follows the plan's numerics section. In addition, sh(x, n) is rnd(x, n) for n > 0 and x 2^-n (an exact left shift) otherwise, bitlen(x) is the position of the leading one of x >= 0 plus one (bitlen(0) = 0), and a complex value is rounded, shifted and saturated component by component. Qn marks a value with n fraction bits. Every sum is exact, so the order in which the schedule forms its products never changes a result.

Scaled channel
~~~~~~~~~~~~~~

GK = rnd(BETA x 20066, 15), and G(p, l) = sat_18(rnd(H16(p, l) GK, 13)) for layers l below the layer count, 0 for the others. Since H16 = h / sqrt(2), G = sqrt(3) beta h, so G G^H = 3 beta^2 h h^H in ``in_data`` units. The shift of 13 keeps G within 18 bits for every H16 while BETA is below 1.63, which covers the DMRS-to-data ratios of 3GPP TS 38.214 Table 6.2.2-1 (BETA at most 1). The matching noise term is R_st << 6, whose expectation is 3 sigma^2 per diagonal entry, so A is 3 times the covariance of the data symbols plus loading.

Diagonal loading and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The covariance comes from 4 degrees of freedom, so R has rank 4 at most and A must be loaded. The loading follows the smallest noise term on the diagonal, which tracks the noise floor of the quietest port. The trace would follow an interferer's power instead and load away the very direction that the equalizer has to suppress.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - diagonal
     - A(i, i) = (R_st(i, i) << 6) + sum over l of \|G(i, l)\|^2, exact (40 bits)
   * - smallest noise term
     - R_min = min over i of R_st(i, i)
   * - loading
     - lambda = max((LOAD x R_min) << 6, max_i A(i, i) >> 10), with LOAD = 2, added to every A(i, i)
   * - shift
     - b = bitlen(max_i A(i, i)) after loading, s = b - 16 + ((b - 16) mod 2), t = s / 2 (s is even and can be negative)
   * - normalized A
     - A_n(i, i) = sh(A(i, i), s), A_n(i, j) = sat_18(sh((conj(R_st(j, i)) << 6) + sum over l of G(i, l) conj(G(j, l)), s)) for i > j, all Q16

The largest diagonal entry of A_n lies in [2^14, 2^16), a real value in [0.25, 1). The loading keeps the smallest eigenvalue of A_n above about 2^-12, so every pivot of the factorization stays above that and every entry of L and Z stays within 1 in magnitude.

Factorization and forward substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column j = 0 to 7 is formed from the columns before it. The forward substitution Z = L^-1 G_n, with G_n = G 2^-(t + 8), runs in the same loop, because row j of Z needs only L(j, k) and Z(k, l) for k < j. Each result is scaled by the reciprocal square root of its column's pivot in a block-floating form, so the 18-bit operand keeps its precision when the pivot is small.

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - pivot
     - D_j = A_n(j, j) 2^16 - sum over k < j of \|L(j, k)\|^2 (Q32), then (R_j, q_j) = rsqrt(D_j)
   * - L, for i > j
     - N = A_n(i, j) 2^16 - sum over k < j of L(i, k) conj(L(j, k)), L(i, j) = sat_18(rnd(sat_18(sh(N, 16 - q_j)) R_j, 15)) (Q16)
   * - Z
     - M = G(j, l) 2^(24 - t) - sum over k < j of L(j, k) Z(k, l), Z(j, l) = sat_18(rnd(sat_18(sh(M, 16 - q_j)) R_j, 15)) (Q16)
   * - gain
     - mu_l = sum over j of \|Z(j, l)\|^2 (Q32), clamped to [2^16, 2^32 - 1]

The diagonal of L is never stored. Only R_j is used, and any error in R_j acts as a change of the diagonal of A by \|1 / R_j^2 - D_j\|, far below the loading.

Back substitution and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

V = A_n^-1 G_n = L^-H Z is formed from row 7 up. With (R_mu, q_mu) = rsqrt(mu_l), the weight of layer l is w(l, p) = sqrt(3) 2^-(t + 8) conj(V(p, l)) / mu_l in the real units of the equalizer, which makes the layer estimate unbiased (gain 1 from the transmitted symbol).

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - V
     - P = Z(p, l) 2^16 - sum over k > p of conj(L(k, p)) V(k, l), V(p, l) = sat_24(rnd(sat_24(sh(P, 16 - q_p)) R_p, 15)) (Q16)
   * - square
     - S_l = rnd(R_mu^2, 16), close to 2^(14 - 2 q_mu) / mu_l
   * - gain factor
     - F_l = rnd(S_l x 113512, 16), with 113512 = sqrt(3) in Q16
   * - exponent
     - e_l = min(15, max(0, 37 + t - 2 q_mu - bitlen(Vmax_l F_l))), with Vmax_l the largest \|Re V(p, l)\| or \|Im V(p, l)\| over p
   * - weight
     - w(l, p) = sat_12(sh(conj(V(p, l)) F_l, 26 + t - 2 q_mu - e_l))
   * - noise variance
     - NV_l = (((2^32 - mu_l) >> 9) S_l) >> (21 - 2 q_mu), the variance (1 - mu_l) / mu_l in Q16, rounded down

The largest mantissa component of a layer then lies in [2^10, 2^11), where a component that rounds up to 2^11 saturates to 2047, unless e_l is held at 15 (small weights, fewer significant bits) or at 0 (large weights, which saturate). The lanes form x = sat_16(rnd(sum over p of w(l, p) y_p, e_l)) with 12 fraction bits. The noise code is 0x00 for NV_l < 16, 0xFF for NV_l >= 31 x 2^15, and otherwise exponent bitlen(NV_l) - 5 and mantissa (NV_l >> exponent) - 16, which is the largest code not above the variance. Layers at and above the layer count get zero weights, exponent 0 and code 0x00.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

rsqrt(x) takes a Q32 value, clamps it to [1, 2^32 - 1] and returns R (Q15) and q with 1 / sqrt(x 2^-32) = R 2^(q - 15).

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - normalize
     - q = (32 - bitlen(x)) >> 1, m = floor(x 2^(2q - 16)), so m lies in [2^14, 2^16)
   * - seed
     - i = m >> 10 (16 to 63), r0(i) = round(2^16 / (sqrt(i) + sqrt(i + 1))) in Q12, c(i) = rnd(r0(i)^3, 16) in Q20
   * - Newton step
     - R = min(rnd(3 r0(i) 2^24 - m c(i), 22), 2^16 - 1)

The seed is exact at the geometric middle of its interval, so one Newton step leaves a relative error from -3.5 x 10^-4 to +1.6 x 10^-5 over the whole range. The result lies above 1/sqrt(x) for 7,589 of the 49,152 mantissas, by up to 1.5 x 10^-5 (x = 16853 x 2^16 gives R = 64618, 1.971985 against 1.971975). The table runs from r0(16) = 8068, c(16) = 8013417 to r0(63) = 4112, c(63) = 1060912.

Quality
~~~~~~~

``make quality`` runs the bit-accurate block model with this function and checks every layer against three margins. The SINR must lie within 2.5 dB of the ideal unbiased MMSE-IRC, which knows the true channel of every subcarrier and the true covariance of noise and interference. The gain of the fixed-point weights on the true channel must lie within 0.5 dB of 1. The reported noise variance, the mean of the decoded noise codes, must lie within 2 dB of the mean squared error that the equalized output has against the transmitted symbols. The run fails when a claimed condition misses a margin, and it prints the figures of every other condition without failing on them.

Each slot has 24 PRBs, a DMRS symbol and two data symbols of 16-QAM at BETA 0x5A82, and draws its own channel, interferer and noise. The SNR is the received DMRS power per beam port over the noise. The selective channel is the model's channel of three taps within 150 ns, each layer concentrated on a main beam and its neighbours. The flat channel has one complex Gaussian entry per beam port and layer, the same on every subcarrier. A layer's power sums to 1 over the beam ports in both. The interferer is a BPSK signal in every symbol, 10 dB above the noise per beam port as an average over the 8 ports. Its spatial signature is concentrated on a main beam and its neighbours like a layer, spread evenly with equal magnitude and random phase on every port, or random with a complex Gaussian entry per port.

The figures hold at 1 and 4 layers on both channels in the conditions below, as means over 48 slots per condition.

.. list-table::
   :header-rows: 1

   * - condition
     - SINR below the ideal
     - gain
     - noise variance over the error
   * - no interferer, 10 to 20 dB SNR
     - 1.21 to 2.24 dB
     - -0.23 to 0.00 dB
     - -1.28 to -0.33 dB
   * - concentrated interferer, 10 dB SNR
     - 1.79 to 2.36 dB
     - -0.42 to -0.07 dB
     - +0.25 to +1.47 dB

Outside these conditions at least one channel or layer count misses a figure. The means there are over 24 slots. The gain of single slots, each with its own channel, is the worst of 48 slots and misses within the conditions above.

.. list-table::
   :header-rows: 1

   * - condition
     - figures missed
   * - interferer spread evenly, 10 to 35 dB SNR
     - noise variance +2.6 to +10.1 dB, SINR 3.7 to 8.0 dB below the ideal at 4 layers, mean gain -0.70 dB at 4 layers and 10 dB
   * - random interferer, 10 to 35 dB SNR
     - noise variance +2.6 to +5.8 dB at 4 layers and up to +7.4 dB at 1 layer, SINR up to 6.4 dB below the ideal at 4 layers, mean gain -0.56 dB at 4 layers and 10 dB (selective). At 20 dB the noise variance is +3.6 dB (selective) and +5.3 dB (flat) at 1 layer and +3.4 to +3.8 dB at 4 layers, with SINR 2.6 to 3.2 dB below the ideal.
   * - no interferer, 25 to 35 dB SNR
     - on the selective channel SINR 4.5, 7.2 and 9.8 dB below the ideal at 1 layer (25, 30 and 35 dB), up to 4.2 and 5.7 dB at 4 layers (30 and 35 dB) with noise variance up to +5.0 dB, on the flat channel noise variance +4.9 and +9.4 dB at 1 layer and +2.6 and +7.2 dB at 4 layers (30 and 35 dB)
   * - concentrated interferer, 15 to 35 dB SNR
     - SINR up to 2.54 dB below the ideal at 15 dB and 2.70 dB at 20 dB (4 layers, selective) and up to 12.6 dB at 35 dB, noise variance up to +3.5 dB at 30 dB and +8.0 dB at 35 dB
   * - single slots at 4 layers
     - gain down to -0.70 dB (selective) and -0.85 dB (flat) at 10 dB and -0.55 dB (selective) at 15 dB without an interferer, -2.46 dB (selective) and -0.98 dB (flat) at 10 dB with the concentrated interferer

The noise variance (1 - mu_l) / mu_l counts the loading as noise. An interferer that reaches every beam port raises the smallest diagonal noise term, which sets the loading, so the report lies several dB above the error although the interferer itself is rejected. On the flat channel from 30 dB the floor of the loading at 2^-10 of the largest diagonal entry outweighs the noise with the same effect, and at 1 layer the error falls below 2^-12, the smallest noise code. On the selective channel the SINR is limited instead by the change of the channel within a PRB, which one set of weights per PRB cannot follow.

Schedule
--------

Each unit issues at most one operation per cycle, in a fixed order, and waits while an operand of the next operation is not ready. Readiness comes from the state of every store entry, which advances when the entry is written. An operation is either a product of a sum (the first one also loads the sum's starting value, the last one closes it) or a scale, which multiplies a stored value by R_j, GK or F_l and bypasses the accumulator. A scale can therefore issue between two products of an open sum. Sums without products (column 0 of the factorization, row 7 of the back substitution) take one issue slot each.

.. list-table::
   :header-rows: 1

   * - pipeline
     - cycles
   * - issue to operand available (every store write)
     - 6: operand fetch, two multiplier stages, accumulate, shift, then rounding and saturation with the write
   * - issue to a closed diagonal sum of A or a closed mu_l
     - 5, because these are used before the shift
   * - closing product of D_j to the first scale by R_j
     - 9: four to the closed sum, then the leading-one detection, the normalizing shift with the seed lookup, the carry-save product, its sum and the Newton step
   * - closing product of D_j to the closing product of another sum of column j
     - 2, because q_j is stored at stage 4 of D_j and a sum takes its result shift at stage 3
   * - scale of V(0, l) to e_l
     - 8, because the largest component of V trails the written results by two stages
   * - covariance RAM read to the word's first use
     - 2; a read waits until every unit has used the word three reads back, seen one cycle after its use
   * - gain mu_l to its reciprocal square root
     - 5
   * - post multiplier operation
     - 4 for S_l and F_l, 5 for the noise code and e_l

The order of operations within a PRB follows.

#. The reads run through port p: R_st(p, p), which goes straight into diagonal entry p, then the one or two H16 words of beam port p at words 36 + 2p and 36 + 2p + 1. Unit x scales G of layers 0 and 2, unit y of layers 1 and 3. Each unit forms the diagonal sums of its rows (even rows on x, odd rows on y) one port behind the reads.
#. Unit x spends one issue slot on the loading after the last diagonal sum has closed, and s and t are known 2 cycles later. The 28 off-diagonal sums follow in column order, alternating between x and y, each reading its R_st word, and only their last product waits for s. Meanwhile the diagonal entries are loaded and normalized in place, one per cycle. The bank is released after the last word has been used.
#. The Cholesky rows are 0 to 7 of L and 8 + l for Z(., l), and row i belongs to unit i mod 2. For column j each unit issues, in order, the first j - 1 products of D_j (if row j is its own), the scales of column j - 1 for its rows at and below j (row j first), the closing product of D_j, and then its N and M sums of column j. After column 7 the units scale Z(7, .) and form the mu sums.
#. Back substitution runs from row 7 up, layers 0 and 2 on x, 1 and 3 on y. After scaling V(p, l) of its first layer, a unit issues the products of row p - 1 of that layer that do not need V(p, .), then scales its second layer, then closes both sums of row p - 1.
#. The factor sequencer forms the reciprocal square root of mu_l, then S_l, F_l and NV_l as soon as mu_l has closed, and e_l once the largest component of V(., l) is known. The units then scale the weights of their layers, and the write port writes the three weight words and the side word.

The next PRB starts with its first read in the cycle after the side word is written, if its bank is ready. The function ``schedule`` of the model runs exactly this order and these latencies, and the RTL issues every operation in the cycle that the model gives it.

.. list-table::
   :header-rows: 1

   * - layers
     - cycles per PRB
     - bank released at cycle
   * - 1
     - 325
     - 66
   * - 2
     - 345
     - 69
   * - 3
     - 396
     - 87
   * - 4
     - 430
     - 104

At 4 layers a PRB needs 608 complex multiply-accumulates, 32 G scales, 12 sums without products and the loading step, and the units issue 319 (x) and 338 (y) operations in 430 cycles. The reads with the diagonal take 50 cycles, and the off-diagonal sums end at cycle 106, bound by 56 cycles of products on each unit. The Cholesky with Z and mu runs from cycle 112 to 295. The pivot chain of scale, square, pivot and reciprocal square root sets 15 cycles per column in the first columns, and the N and M sums set the later ones. Back substitution runs from cycle 291 to 397, latency-bound in its first rows, and the weights and writes end at cycle 429. A partition of 69 PRBs therefore needs 69 x 430 = 29,670 cycles of engine time at 4 layers. The weight latency counts from the offered end of the DMRS symbol, 12 x 273 = 3,276 cycles after its first beat, and the engine starts on its first PRB a few hundred cycles after that beat, so the last weight of the slot is written about 26,700 cycles after the offered end, against the limit of 28,500.

Size
----

Yosys with the Kogge-Stone carry map, and abc with the speed script of the flow at a 1250 ps target, mapped to the ASAP7 RVT SS cells, gives 81,626 cells (10,218 um2), of which 7,237 are flip-flops and 68 are clock gates. Separate runs of the same flow on each module split it as follows, and the rest is the working store with its multiplexers and the PRB control.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - two units
     - 29,846
   * - two issue sequencers
     - 4,920
   * - factor sequencer and multiplier
     - 5,005
   * - reciprocal square root
     - 3,013
   * - working store, operand multiplexers, loading, normalization and control
     - 38,842

Two choices keep the size down, the split of the store by parity described above and the multiplier. Each real product is a radix-4 Booth array whose carry-save result is registered, so a product needs 9 rows instead of 18 and no carry-propagate adder of its own. Each complex sum then reduces its two carry-save products in two more carry-save levels and one adder.

Timing
------

The pipeline is cut for 1.25 ns at the SS corner. A unit chooses the starting value of a sum at stage 2 and its result shift at stage 3, shifts at stage 4 and rounds and saturates at stage 5, with the check whether the shifted value fits 26 bits registered in between. The carry of a subtracted product enters the accumulate adder directly, and the multiplier negates the imaginary part of a weight. Each issue sequencer decodes its next operation while the current one waits, so that an issue is only a readiness check on registered indices and operands are fetched from registered indices. The diagonal normalization takes three cycles (loading, shift, rounding), and the largest component of V two (magnitudes, then three comparisons in parallel). The reciprocal square root registers the clamped value with its leading-one count before the normalizing shift, and it and the factor sequencer reduce their products in carry-save form, one row per bit, before a single adder.

Control signals with a wide fanout come from flops. The completion of the weights is registered from the next state of the channel entries, and the factor sequencer registers the completion of the noise codes in the same way, so the write port sees no comparison over the store. Start clears both, because in the cycle in which it fires the store still holds the finished PRB. The side word always follows the third weight word, so its write, which ends the PRB and lets the next one start, is registered a cycle ahead. The issue sequencers load the first cursor of a PRB in the cycle after start and decode it in the cycle after that, from registers. No first operation can issue before the bank's first channel word is buffered, four cycles after start, so this costs no cycle and keeps start and its fanout out of the decode. The starting value of a sum is read at stage 2 through an entry index and a source select that are registered from stage 1, so the decode of the operation kind and the index arithmetic stay off the store read. None of these registers changes the schedule.

OpenSTA on the netlist of the flow above, with a 1250 ps clock, a late derate of 1.05, ideal clocks and no wires, reports a worst setup slack of -226 ps at 246 failing endpoints. The worst paths are the next-operation decode of the issue sequencers (28 cells), the complex sums in the multipliers, whose subtraction flag abc drives through a chain of buffers, and the accumulate adders.

Ports and handshakes
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous active-low reset, clock-gate test enable
   * - ``bank_ready``
     - in
     - 1
     - a full bank waits; the engine takes the oldest
   * - ``bank_index``, ``bank_prb``, ``bank_layers``, ``bank_beta``, ``bank_tag``
     - in
     - 1, 7, 2, 16, 1
     - bank (words 64 ``bank_index`` onward), PRB j within the partition, layers - 1, ``BETA``, slot parity
   * - ``bank_release``
     - out
     - 1
     - one cycle high when the engine has used the last word of the bank
   * - ``cov_read``, ``cov_raddr``
     - out
     - 1, 7
     - covariance RAM read; the data is taken from ``cov_rdata`` in the next cycle
   * - ``cov_rdata``
     - in
     - 64
     - covariance RAM read data
   * - ``wt_write``, ``wt_mask``, ``wt_addr``, ``wt_wdata``
     - out
     - 1, 4, 8, 256
     - weight RAM write, performed in the cycle it is presented; layer RAM l takes bits 64l + 63 to 64l when ``wt_mask`` bit l is set
   * - ``eng_tag``, ``eng_done``
     - out
     - 1, 7
     - slot parity of the PRBs being written, and the number of them completed
   * - ``wt_done``
     - out
     - 1
     - one cycle high for each completed PRB
   * - ``lanes_busy``, ``lanes_tag``
     - in
     - 1
     - the lanes hold a data subcarrier of slot ``lanes_tag``

The engine starts a PRB in a cycle in which ``bank_ready`` is high and it is idle or writing the side word of the previous PRB. It samples the bank fields in that cycle and holds them for the whole PRB. Its reads have no stall, so the covariance RAM read port must be free for the engine from its first read to ``bank_release``, and ``cov_rdata`` is taken in the cycle after ``cov_read``.

For PRB j the engine writes words 3j, 3j + 1 and 3j + 2 of all four layer RAMs (``wt_mask`` 0xF), each layer's 192-bit weight vector in turn, and then the side word at word 207 + (j >> 2) with ``wt_mask`` bit j mod 4 alone. The side word is presented in all four 64-bit slices of ``wt_wdata``. Before the first of these writes the engine waits while ``lanes_busy`` is high and ``lanes_tag`` differs from the PRB's tag, because the weight RAMs hold one set of weights. ``wt_done`` pulses, and ``eng_done`` increments, in the cycle after the side word is written. When the engine takes the bank of PRB 0 of a slot it sets ``eng_tag`` to that slot's tag and clears ``eng_done``, because a partition that owns no PRB in a slot sees the same tag in the slots before and after it, and the count must not carry over. Reset clears both and leaves the engine idle.

Special cases
-------------

Layers at and above the layer count are neither read nor computed, and their weights, exponents and codes are 0. A bank of zeros gives zero weights with exponent 15 and noise code 0xFF for every active layer, because the pivots clamp to 1 LSB and mu_l to 2^16. A noise-free bank (R_st = 0) is loaded by the floor term alone. G saturates at 18 bits only when BETA is above 1.63 with H16 near full scale. The accumulators hold every sum exactly for any bank whose diagonal entries R_st(i, i) are not negative, which the covariance accumulator guarantees.

Verification
------------

The RTL was compared with the model in a unit testbench on Verilator, which checks every weight word, side word, address and mask, ``eng_tag``, ``eng_done`` and ``wt_done``, the rule for the first write, and the cycles between PRB starts against ``schedule``. The same testbench also ran on the netlist that Yosys writes after ``proc``, and 30 PRBs on Icarus Verilog.

.. list-table::
   :header-rows: 1

   * - run
     - PRBs
     - result
   * - random channels at 1 to 4 layers (196, 246, 227 and 231 PRBs), SNR from -5 to 40 dB, with and without an interferer, random BETA, and the zero, noise-free, full-scale, random and tiny banks
     - 900
     - bit-exact, every PRB in exactly its scheduled cycles
   * - the same with banks arriving at random times
     - 900
     - bit-exact
   * - the same with random ``lanes_busy`` and ``lanes_tag``
     - 900
     - bit-exact, no first write against the lanes' slot
   * - the three runs above on the Yosys netlist
     - 2,700
     - bit-exact, cycles as scheduled
   * - Icarus Verilog, four-state
     - 30
     - bit-exact, cycles as scheduled

The complex multiplier was also checked alone against the exact complex product, over 2,000,000 random operand pairs with both conjugation settings, a quarter of them with the negated imaginary part of a weight scale (b real), and with the extreme values of both operands mixed in. Every product was exact.
