Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second review of the plan and the requirements added cases S1 to S5. Each row gives the failing case, its severity, the fix and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A job reads two history banks in every cycle while a sample set arrives every 384 cycles. Held back and written at once, eight aligned jobs stall for 41 writes, giving 64.2 cycles a user-chip against 64.
     - serious
     - Each bank pair is written in a cycle in which it is not read, from one staging register, so writes never stall the despreader.
     - ``workload`` (eight aligned users, ``user_chip_cycles``), assertion in the despreader on the staging register
   * - R2
     - With the loop order finger, chip, element group, the 16 results of a finger fall due within 7 cycles, with at most two write ports free, so values are lost.
     - minor
     - Loop order finger, element group, chip. Each group's results drain through a holding register during the next group's 31 cycles.
     - ``workload`` (every decision compared bit for bit with the model)
   * - R3
     - A packet reset clears the read pointer alone, so the reset packet is read again forever. Packets arrive while the core waits for lock and are accepted with the logic behind them in reset.
     - serious
     - Both queue pointers are reset only together (``rst_n`` or link reset). A core-in-reset flag crosses into the RX domain and the framer drops and counts whole packets while it is set.
     - ``reset_core``, ``reset_link``, ``acquisition``
   * - R4
     - A user with fingers at delays 0 and 480 reads its early finger after its samples are overwritten, and a delay change while the job is queued makes it read stale addresses.
     - serious
     - Spread bounded at 400 samples and each delay at 447, violating writes rejected and flagged, delays latched at admission.
     - ``spread``, ``delays``
   * - R5
     - A 1 shifted into the soft-reset register resets the core during shift, lock synchronizers decide which shift pulses reach the core, and in bypass a lock-gated root clock stops.
     - serious
     - With ``test_mode`` at 1 every reset comes from ``rst_n`` alone, the packet reset is masked, the root gate is forced open and ``EN`` is held low.
     - ``bypass``; scan shift simulation through every chain (with scan insertion)
   * - R6
     - Two complex products a cycle need about 11,800 cells of arithmetic against the combiner's 8,000.
     - serious
     - One complex multiplier and one squarer. Pass 1 runs as values are written, pass 2 updates one weight a cycle.
     - cell count per unit at the first synthesis (runs record), ``combiner_loop_cycles`` from ``workload``
   * - R7
     - SRAM input hold is up to 1.08 ns at slow, so a 0.5 ns early clock and 0.35 ns clock-to-Q miss on about 700 pins.
     - minor
     - SRAM clock pins are tapped about 0.9 ns early at slow and hold buffers make up the rest. Writes are whole words and ``BM`` is tied high.
     - hold at slow and fast after the clock tree (not yet run)
   * - R8
     - The converter budget used the input pad's rising delay, and one SCLK divider in the north strip is 2 to 3 mm from the pads, leaving 7.5 ns and not 9.
     - minor
     - One divide-by-4 register per converter group beside its pads, brought into phase by reset.
     - setup and hold on every ``adc_sdo`` and ``adc_cnv`` path in func and bypass (not yet run after the tree)
   * - R9
     - No output pad meets 10 pF by its Liberty limit of 2.1 pF.
     - minor
     - Every output uses the 16 mA pad and its outside pin is held to the range of its tables.
     - electrical check of the sign-off run (not yet run)
   * - S1
     - At 0.2% Doppler the baseband keeps a 612 Hz carrier rotation, 44.6 degrees a symbol, which the timing-only resampler and the energy detector leave in place, so decisions slip by quadrants.
     - serious
     - Each resampled sample is turned by ``+2 pi mu``, since the carrier and the decimated rate are both 306 kHz.
     - ``doppler`` (Doppler applied to the passband carrier, decisions checked in the model)
   * - S2
     - In bypass a reset released without synchronizers reaches an SCLK divider and the sampling counter in different cycles, costing one core period of SDO slack.
     - serious
     - The reset synchronizers stay in the path in every mode, fed from ``rst_n`` alone in test mode, and their flops are kept out of the chains.
     - ``bypass``, ``reset_all``; converter model checks that SCLK groups stay in phase
   * - S3
     - Shortening a user's delays makes several of its symbols ready at once, so the next one is despread with old weights and, behind other jobs, reads overwritten history.
     - serious
     - One unfinished job per user, and a user-symbol whose oldest sample is more than 505 samples old at admission is skipped, counted and reported.
     - ``delays``, ``skips``
   * - S4
     - A packet that starts just after the core enters reset is queued before the core-in-reset flag arrives, then read while the register file is still in reset and lost uncounted.
     - serious
     - The queue is read only while the core is out of reset, and each queue word is a whole packet, so a queued packet is applied whole after the reset.
     - ``reset_lock``, ``reset_core``
   * - S5
     - Weight SRAMs hold random words after power-up and nothing clears them, so a user may never converge.
     - serious
     - All weights are cleared after every core reset, and a user's 256 weights when it is enabled, before its first job.
     - ``reset_core``, ``workload`` (model starts from zero weights); four-state simulation (not yet run)
