Dochart-ARX interface
=====================

Dochart-ARX receives sixteen hydrophone channels from external SAR converters and returns one QPSK decision per user-symbol for eight users. This note defines everything that can be seen at the pins: the converter and host link protocols, the packets, the registers, the arithmetic that produces each decision, and what each reset does. The reference model in ``model/`` follows it bit for bit, and the testbench is written from it.

Numbers are decimal unless written ``0x``. ``>>>`` is an arithmetic shift right (floor), ``sat16(x)`` clamps to -32768..32767, and ``sat(x, n)`` clamps to an ``n``-bit signed range.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - ``ref_clk``
     - in
     - itself
     - 23.5 MHz board reference; core clock in bypass (117.5 MHz); scan clock in shift (20 MHz)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects bypass or shift
   * - ``scan_en``
     - in
     - static in func and bypass
     - 1 selects shift
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk_scan``
     - scan chains (``scan_out`` is low until scan is inserted)
   * - ``pll_lock``
     - out
     - ``clk_ref``
     - PLL lock, synchronized
   * - ``irq``
     - out
     - ``host_tx_clk``
     - interrupt, high while ``STATUS & IRQ_EN`` is not zero
   * - ``adc_sclk[3:0]``
     - out
     - forwarded
     - converter serial clock, core clock / 4, free running
   * - ``adc_cnv[3:0]``
     - out
     - ``clk_core``
     - converter start
   * - ``adc_sdo[15:0]``
     - in
     - ``adc_sclk[g]``
     - converter serial data, element e on ``adc_sdo[e]``, group g = e / 4
   * - ``host_tx_clk``
     - out
     - forwarded
     - host output clock, core clock / 4
   * - ``host_tx_valid``, ``host_tx_d[3:0]``
     - out
     - ``host_tx_clk``
     - output packets
   * - ``host_rx_clk``
     - in
     - itself
     - host input clock, at most 25 MHz, asynchronous to the core
   * - ``host_rx_valid``, ``host_rx_d[3:0]``
     - in
     - ``host_rx_clk``
     - input packets

In bypass (``test_mode`` at 1, ``scan_en`` at 0) the core runs from ``ref_clk`` at 117.5 MHz with the PLL off, so every output of the core clock domain changes after a rising edge of ``ref_clk``, and ``pll_lock`` stays low. Shift (both at 1) clocks every scan chain from ``ref_clk``.

Converter port
--------------

Each converter group g (0 to 3) has ``adc_sclk[g]``, ``adc_cnv[g]`` and four data pins. ``adc_sclk[g]`` is the core clock divided by four, two core cycles high and two low, with all four groups in phase. A converter frame is 96 core cycles (24 SCLK periods) and gives one 16-bit two's-complement sample on every element, so the sample rate is 117.5 MHz / 96 = 1.224 MS/s.

SCLK periods in a frame are numbered 0 to 23, each starting with a rising SCLK edge. ``adc_cnv[g]`` is high from the middle of period 0 to the middle of period 4 (16 core cycles); the converter samples its input on the rising CNV edge. The converter drives bit ``15 - j`` of the sample on ``adc_sdo`` after the rising SCLK edge that starts period ``7 + j`` (j = 0 to 15), and the chip samples it at the rising edge that starts period ``8 + j``, one full SCLK period later. The data pin may change any time after that sampling edge.

The first frame starts when the core reset ends; frames then follow without gaps. Sample ``n`` of an element is the one taken at the ``n``-th rising CNV edge after the core reset ends, counting from 0.

Host link
---------

Both directions carry 4-bit nibbles, most significant nibble first, one per rising clock edge, framed by the valid pin. The chip samples ``host_rx_valid`` and ``host_rx_d`` on the rising edge of ``host_rx_clk``. Between packets valid is low. ``host_rx_clk`` must keep running, because a packet is taken into the input queue at rising edges after its closing low cycle.

Input packets (host to chip)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet is exactly 11 nibbles (44 bits) with ``host_rx_valid`` high: opcode (4 bits), address (8 bits), data (32 bits).

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - ``0x1``
     - write
     - writes ``data`` to register ``address``
   * - ``0x2``
     - read
     - sends a read response packet with register ``address``
   * - ``0x3``
     - core reset
     - resets the core domain (see Resets); address and data are ignored
   * - other
     - none
     - ignored, and sets ``STATUS.rx_frame``; not counted in ``RX_DROPS``

A valid burst that is shorter or longer than 11 nibbles is discarded and sets ``STATUS.rx_frame``, with one exception: a burst of 16 or more nibbles that are all ``0xF`` is a link reset. A second such burst after one low cycle is a second link reset. At least one low cycle of ``host_rx_valid`` must separate packets.

Packets are applied in the order they arrive. Apart from the packets after ``rst_n`` rises that Resets names, a packet that ends while the core is in reset, or while the input queue (4 packets) is full, is dropped whole and counted in ``RX_DROPS``. The core takes one packet per core cycle, but a read request waits in the queue until its response has a slot in the output queue, and while a despread decision waits for one (see Output packets). That wait is at most three output packets (156 core cycles), shorter than three input packets, so the queue can only fill while the core is in reset.

Output packets (chip to host)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output packet is 12 nibbles (48 bits) with ``host_tx_valid`` high. Valid and data change after a rising edge of ``host_tx_clk`` and are sampled by the host at the next rising edge. Packets are separated by at least one low nibble time.

.. list-table::
   :header-rows: 1

   * - bits
     - decision packet
     - read response packet
   * - 47:44
     - ``{0, user[2:0]}``
     - ``0x8``
   * - 43:40
     - ``{skipped, training, decision[1:0]}``
     - ``0x0``
   * - 39:32
     - symbol count of that user, modulo 256, counting from 0 at the user's first symbol after enable
     - address
   * - 31:16
     - ``y_i``
     - data[31:16]
   * - 15:0
     - ``y_q``
     - data[15:0]

``decision[1]`` is the sign bit of the I decision and ``decision[0]`` that of Q (1 for negative).

Decision and response packets share one output queue of 4 packets and leave it in the order they entered. The link sends one packet every 52 core cycles. The queue is kept from overflowing as follows:

- A decision enters only while the queue, counting the packets entering it, holds at most two. A despread decision that finds it fuller waits, and the combiner's next user-symbol waits behind it.
- A read request leaves the input queue only while the output queue, counting the packets entering it, holds at most three, and no despread decision is waiting. Its response then always has a slot.
- A skip packet waits in a queue of its own, in admission order, and enters only when no despread decision is waiting. It can therefore leave after despread decisions of user-symbols admitted later.

A despread decision waits for at most two packets to leave (104 core cycles). A packet that still finds the queue full is dropped and sets ``STATUS.tx_overflow``, which no legal input can cause.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. A read of an unused address returns 0. Register writes take effect in the core cycle in which the packet leaves the input queue.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xDC0A_0001``
     - chip identifier
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run`` (admit despread jobs), bit 1 ``loop_en`` (Doppler loop), bit 2 ``rotate_en`` (carrier rotation)
   * - ``0x02``
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``cfg_reject``, bit 1 ``rx_drop``, bit 2 ``rx_frame``, bit 3 ``symbol_skip``, bit 4 ``tx_overflow``
   * - ``0x03``
     - ``IRQ_EN``
     - RW
     - 0
     - one enable per ``STATUS`` bit
   * - ``0x04``
     - ``MU``
     - RW
     - ``0x1000``
     - bits 15:0, NLMS step, mu = MU / 65536
   * - ``0x05``
     - ``DELTA``
     - RW
     - ``0x0100``
     - bits 15:0, regularization; a write of 0 stores 1
   * - ``0x06``
     - ``DEC_AMP``
     - RW
     - ``0x1000``
     - bits 14:0, decision amplitude A
   * - ``0x07``
     - ``LOOP_GAIN``
     - RW
     - ``0x0000_0C08``
     - bits 4:0 ``kp`` shift, bits 12:8 ``ki`` shift
   * - ``0x08``
     - ``DOPPLER``
     - RW
     - 0
     - bits 15:0 signed; a write sets ``dop`` and the loop integrator (see Doppler loop); reads ``dop``, which the resampler uses from its next output set
   * - ``0x09``
     - ``RX_DROPS``
     - RO
     - 0
     - bits 7:0, packets dropped by the input, modulo 256 (cleared by ``rst_n`` and the link reset only)
   * - ``0x0A``
     - ``SKIPS``
     - RO
     - 0
     - bits 15:0, user-symbols skipped, saturating
   * - ``0x0B``
     - ``BUSY_CYCLES``
     - RO
     - 0
     - cycles in which the despreader reads history or drains a job's last values, since ``run`` last went from 0 to 1, saturating at 2^32-1
   * - ``0x0C``
     - ``JOBS``
     - RO
     - 0
     - despread jobs finished since ``run`` last went from 0 to 1, saturating
   * - ``0x0D``
     - ``LOOP_MAX``
     - RO
     - 0
     - bits 15:0, longest combiner loop seen, in core cycles, since ``run`` last went from 0 to 1
   * - ``0x10 + u``
     - ``USER[u]``
     - RW
     - 0
     - bit 0 ``enable``, bits 6:1 ``phase`` (0 to 61), bits 15:8 ``train`` (training symbols)
   * - ``0x18 + u``
     - ``CODE[u]``
     - RW
     - 0
     - bits 30:0, chip c of the spreading code is +1 where bit c is 0 and -1 where it is 1
   * - ``0x80 + 16 u + f``
     - ``DELAY[u][f]``
     - RW
     - 0
     - bits 8:0, delay of finger f of user u in samples (0 to 447)

A write of 1 to ``CTRL.run`` while it is 1 restarts none of these counts. A job that no other follows counts its drain in ``BUSY_CYCLES`` too, so ``BUSY_CYCLES / JOBS / 31`` can exceed the 64 cycles a user-chip at which jobs follow each other.

Configuration rules
~~~~~~~~~~~~~~~~~~~

- A write to ``DELAY[u][f]`` is rejected, leaving the table as it was and setting ``STATUS.cfg_reject``, when the value (bits 8:0) is above 447 or when the largest minus the smallest of user u's 16 delays, with the new value in place, would exceed 400 samples. A host that moves all delays of a user writes them in an order that keeps the spread within 400 at every step.
- Delays, code and phase of a user are latched when its job is admitted, so a write during a running job applies from that user's next admitted symbol, and a write while a symbol waits to be admitted applies to that symbol.
- Setting ``USER[u].enable`` from 0 to 1 clears user u's 256 weights to zero before its first job is admitted, and restarts its symbol count and training count. The user's first symbol is the first whose start sample is at or after the write's current sample index (see Despreading).
- Clearing ``USER[u].enable`` stops admission of new symbols of that user. A job already admitted is finished and its decision sent.

Signal processing
-----------------

The arithmetic below is exact: every width, shift and rounding is part of the interface.

Demodulation and decimation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each element, sample ``x[n]`` is mixed by ``exp(-j pi n / 2)``:

.. list-table::
   :header-rows: 1

   * - n mod 4
     - u[n] (I, Q)
   * - 0
     - (x, 0)
   * - 1
     - (0, -x)
   * - 2
     - (-x, 0)
   * - 3
     - (0, x)

Negation of -32768 gives +32768 (the mixer output is 17 bits). The decimator gives one complex sample per four inputs, at 306 kS/s, with the taps h = (1, 2, 3, 4, 3, 2, 1):

    ``v[m] = ( sum over k = 0..6 of h[k] u[4m + 3 - k] ) >>> 4``, on I and Q apart, with ``u[n] = 0`` for n < 0, then ``sat16``.

``v[m]`` exists once sample ``4m + 3`` has been taken.

Resampling and carrier rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One position accumulator ``p`` serves all elements. It is an unsigned fixed-point number of input samples with 20 fractional bits; ``i = p >> 20`` and ``mu = p & 0xFFFFF``. It starts at ``p = 1 << 20`` after the core reset. The step is ``w = 2^20 + dop``, where ``dop`` is the rate word (see Doppler loop).

When ``v[m]`` arrives (for every element), the resampler produces output samples while ``i = m - 2``; for each it computes every element's output from ``v[i-1], v[i], v[i+1], v[i+2]`` (``v`` of negative index is 0), then sets ``p = p + w``. An arrival therefore gives zero, one or two output sets, and ``dop`` is read once for each output set. Output sets are numbered ``k = 0, 1, 2, ...`` from the core reset; k is the sample index of the history.

With ``x0..x3 = v[i-1..i+2]`` on I and Q apart and ``f = mu >> 8`` (12 bits):

- ``d1 = x2 - x0``
- ``d2 = 2 x0 - 5 x1 + 4 x2 - x3``
- ``d3 = -x0 + 3 x1 - 3 x2 + x3``
- ``t3 = (d3 * f) >>> 12``
- ``t2 = ((d2 + t3) * f) >>> 12``
- ``t1 = ((d1 + t2) * f) >>> 13``
- ``r = sat16(x1 + t1)``

This is the cubic convolution interpolator with a = -1/2 in Farrow form.

When ``CTRL.rotate_en`` is 1, each output is then turned by ``+2 pi mu`` to remove the carrier's Doppler rotation (the carrier and the decimated rate are both 306 kHz, so a shift of one sample turns the carrier once). With ``a = mu >> 12`` (8 bits), ``C = round(32767 cos(2 pi a / 256))`` and ``S = round(32767 sin(2 pi a / 256))``:

- ``h_i = sat16((r_i C - r_q S) >>> 15)``
- ``h_q = sat16((r_i S + r_q C) >>> 15)``

With ``rotate_en`` at 0, ``h = r``. A change of ``CTRL.rotate_en`` applies from the next output set that the resampler starts. ``h_e[k]`` is written to the history as sample k of element e.

Despreading
~~~~~~~~~~~

User u's symbol s starts at history sample ``b(u, s) = 62 s0 + phase_u + 62 s``, where ``s0`` is chosen at enable so that the first start is at or after the history's write index at that time (``s0 = ceil((W - phase_u) / 62)``, clamped at 0, with W the number of samples written). A user-symbol is ready when sample ``b + dmax + 60`` has been written, dmax being the largest of the user's delays. For finger f with delay ``d_f``, on every element e:

    ``acc = sum over c = 0..30 of sign_u[c] h_e[b + d_f + 2c]``, on I and Q apart (21 bits),

    ``z(f, e) = acc >>> 5`` (16 bits, it cannot overflow).

The 256 values of a user-symbol are numbered ``j = 16 f + e``.

Admission and skips:

- A user-symbol is admitted when the despreader starts reading it. There is no queue of admitted jobs: ready user-symbols wait, and the next one is admitted as the running job ends, in order of readiness, with the lowest user first among those that became ready with the same sample. A user has at most one unfinished job: its next symbol is admitted only after the decision packet of the previous one has entered the output queue.
- A user-symbol whose earliest sample ``b + dmin`` is more than 505 samples older than the write index at admission (``W - (b + dmin) > 505``) is skipped: it is not despread, the weights and the Doppler loop are unchanged, ``SKIPS`` counts it and ``STATUS.symbol_skip`` is set at admission, and a decision packet with ``skipped`` = 1, decision bits 00 and y = 0 is sent in its place. The skip packet carries the training bit of its place and is paced by the output queue (see Output packets).
- ``run`` at 0 admits nothing; jobs already admitted finish.

Combining
~~~~~~~~~

Weights ``w_j`` are complex with 16-bit signed parts (1.0 is 16384). For each user-symbol:

- ``yacc = sum over j of (w_j z_j)``, complex product, exact (48-bit accumulator)
- ``y = (sat16(yacc_i >>> 14), sat16(yacc_q >>> 14))``
- ``P = sum over j of (z_i^2 + z_q^2)`` (40 bits, exact)
- decision ``d = (A or -A, A or -A)`` by the signs of ``y`` (0 counts as positive), with A from ``DEC_AMP``
- in the first ``train`` symbols after enable, skipped ones included, the reference is ``(A, A)`` and the packet's ``training`` bit is 1; the decision bits still report the slicer
- ``e = ref - y`` (17 bits)
- ``D = P + (DELTA << 16)``
- ``r = min(floor(MU * 2^24 / D), 2^24 - 1)``
- ``g = (sat16((r e_i) >>> 18), sat16((r e_q) >>> 18))``
- for each j: ``dw_i = (g_i z_i + g_q z_q) >>> 8``, ``dw_q = (g_q z_i - g_i z_q) >>> 8``, ``w_j = (sat16(w_i + dw_i), sat16(w_q + dw_q))``

A symbol trains while the user's symbol count since enable is below ``USER[u].train`` as it stands when the combiner starts the user-symbol's update, or when a skip packet enters the output queue. The decision packet carries ``y`` and the slicer's decision, and is sent after the last weight write. The combiner loop, from the last despread value of a user-symbol to its last weight write and decision, is at most 560 core cycles, including the wait for the output queue.

Doppler loop
~~~~~~~~~~~~

During the weight update the combiner sums ``E_early`` (taps j < 128, fingers 0 to 7) and ``E_late`` (j >= 128) of ``w_i^2 + w_q^2`` over the updated weights. The integrator ``integ`` is a 32-bit rate word with 16 fractional bits, so that a small error of either sign moves it. After each despread user-symbol with ``CTRL.loop_en`` at 1:

- ``err = (E_late - E_early) >>> 16``
- ``integ = sat(integ + ((err << 16) >>> ki), 32)``
- ``dop = sat((integ + ((err << 16) >>> kp) + 2^15) >>> 16, 16)``

``dop`` is the rate word rounded to the nearest integer, halves upward. With ``loop_en`` at 0, ``dop = sat((integ + 2^15) >>> 16, 16)``. A write to ``DOPPLER`` sets ``dop`` to the written value and ``integ`` to that value times 2^16. The new ``dop`` is used from the next output set that the resampler starts.

That output set follows the core's schedule, which the reference model knows only within ranges: history write 40 to 300 core cycles after frame ``4m + 3``, readiness scan 0 to 300 cycles, combiner loop 200 to 560 cycles, and register writes from 60 cycles early to 2 frames late. A read of ``DOPPLER`` after the loop has run must therefore lie between the lowest and the highest rate word that the model gives over these ranges. When every sample that a decision uses is written before the loop's first update, that range is one value and the read-back is compared bit for bit. A decision whose samples were resampled with a moved rate word depends on the schedule too, so runs in which the loop moves the rate word under later decisions are compared with the model by decisions only.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - history bank pair
     - a staged sample set against despreader reads
     - the despreader reads; the set is written to each bank pair in a cycle in which that pair is not read, and never stalls the despreader. The resampler holds its next set until the staging register is empty
   * - history sample
     - a write against a pending read of the same index
     - cannot happen while the delay rules hold; an older sample is a skip
   * - weight banks and multiplier
     - the update of one user-symbol against the products of the next
     - the products take the cycle; the update waits that cycle
   * - despread slots
     - a new job against a slot being read by the update
     - slots are used in turn (4 slots); a slot is reused four jobs later, long after its update has finished
   * - delay, code, phase
     - a write against a waiting or running job
     - a running job keeps what it latched at admission; a waiting one takes the new value
   * - weights of a user
     - enable (clear) against that user's running update
     - the clear waits for the update to finish, then clears
   * - output queue
     - decision against read response in one cycle
     - both enter, the decision first
   * - output queue
     - despread decision against skip packet or read request
     - the despread decision goes first; the others wait

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum length
     - clears
     - leaves
   * - chip
     - ``rst_n`` low
     - 200 ns and two rising ``host_rx_clk`` edges (covers 4 ``clk_ref`` edges and the PLL's ``EN`` low time)
     - everything
     - SRAM contents (weights are cleared afterwards)
   * - core
     - core reset packet
     - 16 core cycles, applied by the chip
     - every core-domain register, the output queue, ``STATUS``; then the weights are cleared
     - input queue and its read side, ``RX_DROPS``, the RX domain
   * - core
     - PLL lock low in func
     - any ``LOCK`` low time; the reset ends two to four core cycles after ``LOCK`` rises, with the core clock stopped meanwhile
     - every core-domain register, the output queue, ``STATUS``; then the weights are cleared
     - input queue and its read side, ``RX_DROPS``, the RX domain
   * - link
     - 16 nibbles of ``0xF`` with ``host_rx_valid`` high
     - 16 ``host_rx_clk`` cycles
     - RX framer, input queue (both sides together), ``RX_DROPS``
     - the core domain

- No port accepts a transfer while the logic behind it is in reset. During a core reset, the input framer drops whole packets and counts them; packets already in the input queue wait and are applied after the reset. A core reset packet is taken from the queue once and never applied again.
- After ``rst_n`` rises, a packet that starts within four ``host_rx_clk`` cycles may be dropped, and a packet that the chip reset cut is dropped. Such a dropped packet may be counted in ``RX_DROPS``. In bypass the next packet is accepted; in func packets are accepted once ``pll_lock`` is high.
- A lock loss resets the core at any moment of a core cycle. A packet that leaves the input queue in that cycle is either lost or stays in the queue and is applied once after the reset. A core reset packet in that cycle is either applied once after the reset or lengthens the lock's core reset by 16 core cycles.
- Weights are cleared in 512 core cycles after every core reset; no job is admitted until that is done.
- After a core reset ends, ``adc_sclk`` and ``adc_cnv`` restart in phase with the frame, ``adc_cnv`` stays low for the first 2 core cycles, and the first decision can follow only after history has filled.
- After a link reset ends (one ``host_rx_clk`` cycle with valid low after the 16th nibble), the next packet is accepted once the input queue's read side has been cleared, which takes at most 8 core cycles and 4 ``host_rx_clk`` cycles; a packet that starts sooner is dropped and counted.
- ``pll_lock``, ``irq``, ``host_tx_valid`` and ``adc_cnv`` are low during and right after any reset that covers them.
- With ``test_mode`` at 1 every reset comes from ``rst_n`` alone (the packet reset, the link reset and the lock hold are masked), through the same synchronizers as in func, whose flops are not in the scan chains. A burst of 16 or more ``0xF`` nibbles is then a wrong-length burst.

The weight clear after a core reset cannot be seen at the pins, so no test covers it. Every ``USER[u].enable`` is 0 after a core reset, and setting it clears that user's 256 weights again before its first job is admitted. That job needs history sample ``b + dmax + 60``, which is written more than 20,000 core cycles after the reset, long after the 512-cycle clear. Neither the cleared values nor the hold on admission can therefore reach a decision, a register or a pin. The clear is kept so that the weight banks of users that stay disabled hold zeros rather than the SRAM contents left from before the reset.
