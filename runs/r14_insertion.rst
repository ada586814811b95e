Run r14: the clock tree's late branches
=======================================

Run r13 left the latest register's clock 3.245 ns after ``u_pll/CLK`` at slow, against the 3.0 ns limit, and the SRAM clocks 0.610 ns ahead of the registers on average (``make check-insertion``). Run r14 is a new ECO on r12's routed database, with r12's RTL, netlist, floorplan, placement, clock tree and route unchanged, and the ECO stage of flow commit ``c59000f``.

Cause
-----

Sign-off's slow extraction of r13, read by a scratch OpenSTA session on r13's final database (not part of the flow), with the 5% late derate of the constraints:

- 593 register clock pins of 10,314 arrived after 3.0 ns: 524 below the resampler window's clock gate ``_90263_`` (latest 3.238 ns), 46 below the combiner's gain accumulator gate ``_62961_`` (3.242 ns), 22 in the ungated register tree below ``clkbuf_6_19__f`` (3.165 ns), and one below the despreader gate ``_78267_`` (3.082 ns).
- The window gate's branch has five buffer levels. Its second-level buffer ``clkbuf_3_5_0__44404_`` stood at (815, 2177) um, below the SRAM ``hist0``, while its eight loads stood above that SRAM, at (735 to 1085, 2411 to 2540) um. The clock reached them 0.18 to 0.21 ns after the buffer's output (0.04 ns in the other branches), and their slow input edges made each of them take 0.27 to 0.28 ns, against about 0.19 ns for their peers. The 326 registers below them arrived at 3.03 to 3.21 ns; the window's 2,565 registers spread from 2.76 to 3.24 ns.
- Four third-level buffers of the same gate, ``clkbuf_6_8__f`` to ``clkbuf_6_11__f``, stood beside their driver with most of their leaves 490 to 640 um away across an SRAM row (0.12 to 0.22 ns of wire); the window's latest register, 3.238 ns, was below ``clkbuf_6_8__f``.
- The window's gate took its clock through a tap buffer, ``clk_gate_tap_23`` (``sg13g2_buf_8``, 0.14 ns), beside the gate, from a net with three loads. Five other late gates had such a tap.
- The combiner's gate took 0.39 ns to drive its first tree buffer 137 um away, and the window's 0.22 ns to drive its own 10 um away. Five of its 82 registers, 309 to 372 um from their leaf, arrived at 3.24 ns behind the ECO stage's clock sink buffers, and the others at 2.97 to 3.11 ns.

.. list-table:: the window gate's branch in r13, slow (ns after ``u_pll/CLK``)
   :header-rows: 1

   * - pin
     - arrival
   * - ``_90263_`` CLK, behind ``clk_gate_tap_23``
     - 1.626
   * - ``_90263_`` GCLK
     - 1.850
   * - ``clkbuf_1_1_0__44404_`` output
     - 2.330
   * - ``clkbuf_3_5_0__44404_`` output
     - 2.565
   * - its loads' inputs (``clkbuf_6_40__f`` to ``_47__f``)
     - 2.742 to 2.774
   * - their outputs
     - 3.007 to 3.057
   * - the latest register below them
     - 3.210

Moving these registers earlier lowers the registers' mean arrival, and with it the SRAM lead, 0.010 ns inside its range in r13.

Changes
-------

Commit ``c59000f`` adds these steps to the ECO stage (``flow/eco_buffers.tcl``), after its repairs and after the leaf and SRAM tap rules of r13. They act on branches whose latest register arrives after 2.95 ns in the stage's session, which times the routed database on sign-off's extraction.

- ``eco_recenter_clock_buffers``: a buffer of a register branch (no clock gate or SRAM below it) whose latest load the clock reaches over 0.08 ns after its output, and which stands over 150 um from the median of its driver's and its loads' pins, moves to that median. A buffer load left over 150 um away joins the nearest other load of the same driver that has room and stands at most half as far. It moved ``clkbuf_3_5_0`` 378 um and ``clkbuf_6_8__f`` to ``clkbuf_6_11__f`` 570 to 653 um; the leaves ``clkbuf_leaf_304``, ``_306`` and ``_307``, left behind, joined ``clkbuf_6_12__f`` and ``clkbuf_6_14__f``.
- ``eco_gate_tap_bypass``: such a branch's clock gate, alone on a tap buffer, joins the tap's input net, and the tap goes. Six gates: ``_46464_``, ``_46465_``, ``_62961_``, ``_78267_``, ``_78268_`` and ``_90263_``.
- ``eco_gate_buffer_beside``: the single tree buffer that such a gate drives, over 40 um away, moves beside the gate. One: ``clkbuf_0__17645_`` of the combiner's gate.
- ``eco_sram_lead_taps``: while the SRAM lead in the session is under 0.65 ns, the latest SRAM clock pin gets a new ``sg13g2_buf_16`` beside the driver of the net two buffers above it. Four pins: ``hist4``, ``hist5``, ``hist7`` and ``wgt1`` A_CLK.
- ``eco_clock_sink_buffers`` first looks for a leaf of the same branch within 100 um that has room and is no more than 0.05 ns later than the register's own tree buffer; none was found here, so the 18 far registers got their own buffer as in r13.
- Legalization no longer locks a cell that the stage moved.

Trials
------

Each trial ran the ECO stage, sign-off's timing of its database and the hold pass in a scratch checkout with a copy of r13's build folder (UTC, 27 December). Trial 1 was read by the scratch session on the ECO database and its extraction, trial 2 by ``make check-insertion``'s script on the hold pass's database and the ECO database's extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - code
     - latest register (ns)
     - pins over 3.0 ns
     - SRAM lead (ns)
   * - 1 (04:18 to 04:44)
     - without the rejoin of leaves left behind
     - 3.017 (``window[492]``, on ``clkbuf_leaf_306``, 470 um from its moved parent)
     - 16
     - 0.675
   * - 2 (04:44 to 05:09)
     - the code of commit ``c59000f``
     - 2.993 (``u_despreader.hold_q[16]``)
     - 0
     - 0.675

In trial 2 sign-off's timing of the ECO database read setup +0.102 ns and 3 to 10 hold misses per mode and corner (worst -0.095 ns at ``u_combiner.square_in[26]`` at fast), which the hold pass mended with 10 chains of 12 cells. A third trial gave the far registers' own buffers their clock one level higher when their register was still later than 2.90 ns in the session. It moved none, since the session reads the new nets with a lumped estimate and saw ``hold_q[16]`` early; the trial was stopped during its route and the step dropped.

Flow
----

The flow ran from the ECO stage on, in a checkout of commit ``c59000f`` with a copy of r13's build folder, whose stages up to the route are r12's (UTC, 27 December). The ECO stage ran from 05:26 to 05:42, sign-off's timing of its database until 05:47, the hold pass until 05:51, and the GDS stage until 06:02. The ECO stage's log lines match trial 2's line for line.

- ECO stage: 1,665 cells new, resized or moved and 3,363 nets routed again (r13: 1,655 and 3,338), 0 router violations, 0 antenna violations.
- Sign-off's timing of the ECO database: setup +0.102 ns; hold -0.095 ns at ``u_combiner.square_in[26]`` at fast, and the scan links into ``u_despreader.stage_q[180]`` to ``[182]`` -0.074 to -0.077 ns at slow and typical.
- Hold pass: 10 chains of 12 cells (``square_in[26]`` and ``[28]``, the scan inputs of ``bank_data[97]``, ``[108]``, ``[429]``, ``[440]`` and ``[447]`` and of ``stage_q[180]`` to ``[182]``); 13 cells new, 24 nets routed again, 0 router and 0 antenna violations.

Sign-off of run r14
-------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in the same checkout, from 06:02 to 07:35, ended **SIGNOFF OPEN**: 28 checks passed, routing open on its row marked tool; not applicable: frozen, rebuilt, levels, faults, record. DRC took 5,159 s and LVS 2,902 s. ``--record`` wrote runs/signoff.csv. Its own checks: 13 of 13 steps passed, ``check-insertion`` among them.

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r13
   * - lock, design, size, structure, equiv, rtl, placement, crossings, antenna, parasitics, corners, grid, power, ir, macros, exceptions, constrained, sdc, electrical, clocks
     - pass
     - pass
   * - bench, coverage, gatesim
     - pass (16 of 16, 3 of 3, 24 of 24)
     - pass
   * - mutants
     - pass, 28 of 30 and 19 of 20 caught (the same survivors)
     - pass, 28 of 30 and 19 of 20
   * - slack (63 items)
     - pass: setup +0.102 ns, hold +0.0005 ns, recovery and removal +0.113 ns
     - pass: +0.138, +0.0016, +0.113 ns
   * - LVS
     - pass, 26 of 26 items
     - pass, 26 of 26
   * - DRC
     - pass with fill, 3 of 3 items
     - pass with fill, 3 of 3
   * - goals
     - pass, 7 of 7
     - pass, 7 of 7
   * - routing
     - open on the row marked tool (``top_layer``), still so with signoff 1.6d
     - the same

The recorded figures: synthesized cells 56,502, cell area 1.3441e6 um2, wire length 4.6893e6 um, power 87.99 mW (r13 87.98), setup +0.102 ns, hold +0.0005 ns. Setup's worst path runs from ``u_despreader.sum_group[1]`` to ``acc_i[17]``, and hold's from ``u_despreader.stage_q[57]`` to the scan input of ``bank_data[104]`` at fast, in every mode. Clock pin slew at typical is at most 129.9 ps (``u_combiner.gain_acc_i[34]``), and port-register skew at most 0.427 ns (shift, ``clk_scan``). Static IR drop: VDD 0.58 mV, VSS 0.93 mV (at ``eco_sram_lead_1``), VDDA 4.21 mV, VSSA 5.36 mV (0.45%).

.. list-table:: ``make check-insertion``, slow corner (ns after ``u_pll/CLK``)
   :header-rows: 1

   * - figure
     - r14
     - r13
   * - latest register
     - 2.993 (``u_despreader.hold_q[16]``), pass
     - 3.245 (``u_combiner.gain_acc_q[35]``), fail
   * - registers' mean of latest arrivals
     - 2.729
     - 2.770
   * - SRAMs: earliest, latest, mean
     - 1.629 (``hist5``), 2.186 (``desp1`` B_CLK), 2.054
     - 1.764 (``hist6``), 2.244 (``hist4``), 2.160
   * - SRAM lead (0.6 to 1.2)
     - 0.675, pass
     - 0.610, pass
   * - register skew, earliest to latest
     - 1.081
     - 1.331

At fast the latest register arrives at 1.467 ns and the SRAMs lead by 0.313 ns (judged at slow only). ``check-layout`` (13 of 13, utilization 59.6%), ``check-scan`` (4 chains of 2,633 to 2,634 flops), ``check-shift-capture`` (10,535 D and 264 GATE pins), ``check-em`` (worst 0.280 of the limit, VSS on Metal1) and ``reset-x`` pass, with their fault runs. The picture of the final database is runs/r14_final.png.

In the same checkout on r14's build folder, from 07:36 to 08:20: ``make power-modes`` gave bypass 63.88 mW, worst drop VSS 0.47% (5.62 mV), worst EM 0.305 (VSS, Metal1), and shift 45.71 mW, worst drop VSSA 0.45%, worst EM 0.250 (VDDA, Metal3); ``make timing-report REPORT_RUN=r14`` gave the tables of runs/r14_timing_excerpt.rst; ``make views`` built every view (not committed). A local run of ``.ci/run`` on a clean clone of commit ``c59000f`` with an empty HOME passed (10 passed, 0 failed, 22 minutes).

What is still open
------------------

- The routing row marked tool, as before.
- The margins are thin. The insertion limit is met by 7 ps: ``hold_q[16]`` stands 420 um from every leaf of its gate's branch and takes its clock through its own sink buffer (2.834 ns at that buffer's input). The registers on the window's leaves ``clkbuf_leaf_101``, ``_131``, ``_135`` and ``_136`` follow at 2.961 to 2.968 ns; 32 register clock pins arrive after 2.95 ns. Hold at fast is met by 0.5 ps on the scan link from ``stage_q[57]`` into ``bank_data[104]``; the hold pass mends only endpoints under 0 ns on sign-off's timing of the ECO database (``flow/eco_hold.tcl``), so it left this one.
- Setup fell from +0.138 to +0.102 ns (register to register, ``u_despreader.sum_group[1]`` to ``acc_i[17]``), and the SRAM write group's from +0.417 to +0.161 ns at slow (``wgt1`` A_DIN, whose clock now has an earlier tap; runs/r14_timing_excerpt.rst). The other paths that the earlier registers and SRAM clocks changed were not traced one by one.
- The new steps judge arrivals in the ECO stage's session, where the nets that they change carry a lumped estimate, so their effect is seen only in sign-off's timing of the stage's database and in the hold pass.
