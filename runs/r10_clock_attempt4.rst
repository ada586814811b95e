Clock tree, attempt 4: gate clones and taps on the upper tree
=============================================================

The latest register of release 1.0 arrives 3.28 ns after ``u_pll/CLK`` at slow (3.18 ns before the ECO stage), against 3.0 ns. The routed figure has run about 0.42 ns above the clock tree stage's estimate, so the aim at that stage was about 2.45 ns for the latest register, without losing setup and with the SRAM clocks 0.6 to 1.2 ns ahead of the registers. The attempt was judged at the clock tree stage on r10's placed database (identical to r09's but for the PLL's antenna data) and at global route, in a scratch checkout with its own build folder, 6 threads. It is kept as runs/r10_clock_attempt4.patch (against ``flow/cts.tcl`` and ``flow/settings.tcl`` of commit ``c69dad4``) and is not in the flow.

Cause
-----

Record r08 traced the latest registers to the large clock gates, above all the resampler window's gate ``_87807_`` (2,565 registers, five buffer levels, 1.34 ns below the gate). With the kit's fanout limit of 8, 2,565 sinks need at least four levels and a gate of at most 512 sinks three, so splitting the big gates looked like one level saved.

The three steps
---------------

1. Gate clones. Every ``sg13g2_slgcp_1`` with more than 512 registers (the root gate aside) is split before the tree is built into ceil(N/512) clones, by recursive bisection of its registers' locations. Every clone gets the same CLK, GATE and SCE nets and stands at its group's centre. ``_87807_`` became 6 gates of 427 or 428 registers, the capture mixing gate ``_45208_`` (1,104) 3 gates of 368.
2. Taps on any upper net. The trunk's last repeater drives the builder's first level of both trees directly, and a late gate or SRAM pin can be fed from any net of the trunk or of either tree ahead of the clock gates, through an ``sg13g2_buf_8`` beside that net's driver, at most 5 taps to a net and within the fanout limit.
3. Taps held to their target. SRAM pins come first and aim 0.9 ns ahead of the ungated registers' mean; gates follow, deepest subtree first, and a tap's net may be at most 0.25 ns earlier than needed (estimate 0.15 ns plus 0.3 ns per mm of wire).

.. list-table:: clock tree stage, slow corner, placement estimates (ns)
   :header-rows: 1

   * - figure
     - flow of r09
     - step 1
     - step 2
     - step 3
   * - latest register
     - 2.751 (``u_capture.sum_i[112]``)
     - 2.981 (``window[1096]``)
     - 2.505 (``u_despreader.stage_q[144]``)
     - 2.634 (``window[1560]``)
   * - latest register, fast
     - 1.272
     - 1.357
     - 1.214
     - 1.278
   * - registers later than 2.45
     - 6,672
     - 7,043
     - 471
     - 3,439
   * - SRAM lead (0.6 to 1.2)
     - 0.563
     - 0.581
     - 0.482
     - 1.079
   * - setup WNS / TNS after repair
     - -0.14 / -0.60
     - -0.02 / -0.04
     - -0.29 / -3.68
     - -0.06 / -0.16
   * - hold buffers
     - 1,355
     - 1,431
     - 1,294
     - 544

Clones alone were later: the builder still gave each clone four levels behind a root buffer of 16 sinks, and the clones landed at the leaves of its gate tree (CLK at 1.75 to 2.1 ns), where the single gate had hung on a tap at the first level (1.49 ns). The window's registers spread over about 0.66 x 1.38 mm, and reaching them costs about the same stages whether the split comes before or after the gate; clones pay only when each hangs on an early net near it, which steps 2 and 3 provide. Step 2 came closest, but its unbounded taps put the despreader gate ``_75935_`` on the trunk, 0.4 ns ahead of the ungated registers, which cost setup at ``acc_i[20]``.

Global route of step 3
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow of r09 (r08's global route)
     - step 3
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS after repair
     - -0.74 / -23.58
     - -1.29 / -35.79
   * - hold WNS
     - -0.13
     - -0.35
   * - hold buffers
     - 43
     - 103

The window's clones arrive far apart (``_87807__clone_2`` on a tap at 1.18 ns, ``clone_3`` at 1.68 ns), so window registers launch early into neighbours clocked later: the worst setup path runs from ``window[1899]`` to ``addend[35]``, the worst hold paths from ``window[*]`` to ``bank_data[*]``. Step 3 is therefore not ready for detailed routing, and the attempt misses the aim by about 0.18 ns at the clock tree stage.

Other trees tried at the clock tree stage and dropped: evenly loaded 8-way trees grouped by location, for the gate-level tree (three stages of 0.27 to 0.34 ns each from wire load, no faster than the builder's five) and inside the gates (a spread-out 136-register gate 0.2 ns later); ``-macro_clustering_size 8 -macro_clustering_max_diameter 150`` (no change); taps on the gate tree only, and at most 2 taps a net (both later). These were judged in a shortened copy of the stage that reads about 0.25 ns late against the full stage.

Weaknesses and what was not checked
-----------------------------------

- An ``sg13g2_buf_8`` tap on a long wire gives its gate a slow edge, so the gate's delay rises from 0.22 to 0.40 to 0.44 ns; the wire estimate understates taps with several pins. Sizing each tap to its wire is the next step; ``sg13g2_buf_16`` everywhere loaded the feeding nets and was later.
- The SRAM taps take the early nets first, so fewer gates move (23 groups against 41 in step 2), and one SRAM pin (``hist7`` ``A_CLK``, 0.879 ns) is about 1.5 ns ahead, although the mean lead is in range.
- Taps on the register tree and the trunk made the ungated registers about 0.09 ns later.
- Tree nets are found by the builder's ``clkbuf_*`` names, and 8 builder root buffers still drive 16 sinks (7 in r09's flow).
- No sign-off, equivalence, gating checks, bypass or shift timing, detailed route or routed insertion delay was run on the attempt.
