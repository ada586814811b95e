Run r13: the clock tree's detour to the latest register
======================================================

Run r12 left the latest register's clock 3.319 ns after ``u_pll/CLK`` at slow, 0.04 ns later than release 1.1's 3.28 ns, and the SRAM clocks 0.590 ns ahead of the registers on average (``make check-insertion``). Run r13 mends that by an ECO on r12's routed database, with r12's RTL, netlist, floorplan, placement, clock tree and route unchanged.

Cause
-----

Sign-off's slow extraction of r12, read by a scratch OpenSTA session on r12's final database (not part of the flow):

- The eight latest registers, ``u_despreader.bank_data[354]`` to ``[358]`` and ``[484]`` to ``[486]``, arrived at 3.318 to 3.319 ns. They sit on ``clkbuf_leaf_67_u_core.clk_core_regs`` at (857, 2028) um, in the ungated register tree.
- The tree builder hung that leaf under ``clkbuf_6_19__f`` at (765, 1586), 534 um away. Its grandparent ``clkbuf_4_4_0`` stands at (752, 2009), 124 um from the leaf.
- The clock ran 424 um from ``clkbuf_4_4_0`` down to ``clkbuf_6_19__f``: 0.340 ns of wire, a slew of 0.655 ns there, and 0.360 ns in that buffer. It then ran 534 um back up to the leaf: another 0.241 ns of wire.
- Without those eight registers the latest arrival was 3.242 ns (``u_combiner.gain_acc_q[34]`` and ``[35]``). The 0.04 ns over release 1.1 came from this detour alone.

.. list-table:: clock path to ``bank_data[358]``, r12, slow (ns)
   :header-rows: 1

   * - pin
     - arrival
   * - ``clkbuf_4_4_0_u_core.clk_core_regs/X`` (fanout 4, 0.488 pF)
     - 2.102
   * - ``clkbuf_6_19__f_u_core.clk_core_regs/A``
     - 2.442
   * - ``clkbuf_6_19__f_u_core.clk_core_regs/X`` (fanout 7, 0.456 pF)
     - 2.802
   * - ``clkbuf_leaf_67_u_core.clk_core_regs/A``
     - 3.043
   * - ``u_despreader.bank_data[358]/CLK``
     - 3.319

Moving only those registers earlier would lower the registers' mean arrival, and with it the SRAM lead, which already stood at 0.590 ns. The latest SRAM clock pin was ``u_core.hist6`` A_CLK at 2.281 ns, against an SRAM mean of 2.181 ns. It hung alone on ``clkbuf_leaf_10_u_core.clk_core``, whose input the clock reached at 2.064 ns.

Changes
-------

Commit ``4499474`` adds two steps to the ECO stage (``flow/eco_buffers.tcl``). They run after the stage's repairs, since the changed nets lose sign-off's parasitics in that session.

- ``eco_detour_leaf_clocks``: a register leaf buffer whose latest clock pin is more than 3.2 ns after the PLL pin, and whose parent lies over 300 um farther from it than its grandparent, takes its clock from the grandparent's net, where that net has fewer than eight loads. Of the 33 leaves past 3.2 ns in the stage's session, only ``clkbuf_leaf_67`` qualified. It moved to ``clkbuf_4_4_0``'s net. For each of the other 32, the parent is at most 300 um farther than the grandparent, or the grandparent's net has eight loads already.
- ``eco_sram_tap_bypass``: an SRAM clock pin alone on a tree buffer, and more than 0.05 ns behind the SRAMs' mean, joins that buffer's input net, and the buffer is removed. Only ``hist6`` A_CLK qualified (2.295 ns against 2.187 ns in the session).

Commit ``3f960cf`` mends the bench (below).

Flow
----

The flow ran from the ECO stage on, in a scratch checkout of commit ``4499474`` with a copy of r12's build folder (UTC, 26 and 27 December). The ECO stage ran from 23:37 to 23:51, sign-off's timing of its database until 23:56, the hold pass until 23:59, and the GDS stage until 00:12.

- ECO stage: 1,655 cells new, resized or moved and 3,338 nets routed again (r12: 1,655 and 3,335), 0 router violations, 0 antenna violations.
- Sign-off's timing of the ECO database: setup +0.138 ns; hold -0.093 ns at ``u_combiner.square_in[26]`` at fast (r12 -0.091 ns). The earlier launch of the moved registers took the scan inputs after them below zero: ``u_despreader.stage_q[180]`` to ``[182]`` SCD, -0.050 to -0.060 ns at every corner.
- Hold pass: 7 chains of 9 cells (``square_in[26]`` and ``[28]``, ``stage_q[180]`` to ``[182]``, ``bank_data[440]`` and ``[447]``), and a clock buffer for the lock status synchronizer, 0.050 ns early. It added 10 cells, routed 18 nets again, and left 0 router and 0 antenna violations.
- ``make check-insertion``'s script on the hold pass's database, with the ECO database's extraction: latest register 3.245 ns, SRAM lead 0.610 ns, ``hist6`` A_CLK at 1.764 ns.

Bench
-----

The first sign-off of r13 (commit ``4499474``, from 00:12) failed gatesim in one run of 24: ``reset_sweep`` with ``+verilator+rand+reset+2`` and seed 2 stopped on ``BENCH FAIL 0.0 ns: irq rose with no interrupt enabled``. The reset sweep's power-up from a random start opened its reset window at time 0, and that set the bench's irq rule. A random flop then drove ``irq`` high at time 0, before the first chip reset that the run applies to clear the random start. On r12's netlist the same seed had given ``irq`` a low start. From a random start, the bench now judges the pins from the end of that first chip reset (commit ``3f960cf``). The single-reset form stays a listed miss (row ``power_up_single_reset``).

``signoff run --only bench,coverage,mutants,gatesim`` at commit ``3f960cf``, on r13's netlist, with its own output folder: bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, and mutants 2 of 2 items with the same two survivors named.

Sign-off of run r13
-------------------

Two ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` runs on the same build folder (UTC, 27 December).

The first, in the checkout of commit ``4499474`` from 00:12 to 01:46, ended **SIGNOFF FAIL**: 27 checks passed, gatesim failed in the one run above, and routing was open on its row marked tool. DRC with fill passed (3 of 3 items, 5,268 s), and so did LVS (26 of 26 items, 2,865 s). Its own checks gave 11 of 13 steps, ``check-insertion`` failing on the 3.0 ns limit alone.

The second, in the checkout of commit ``3f960cf`` from 01:51 to 03:17, ended **SIGNOFF OPEN**: 28 checks passed, routing open on its row marked tool; not applicable: frozen, rebuilt, levels, faults, record. DRC took 4,850 s and LVS 2,472 s. ``--record`` wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r12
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
     - pass: setup +0.138 ns, hold +0.002 ns (+0.0016), recovery and removal +0.113 ns
     - pass: +0.117, +0.001, +0.113 ns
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

The recorded figures: synthesized cells 56,502, cell area 1.3440e6 um2, wire length 4.6903e6 um, power 87.98 mW (r12 88.08), setup +0.138 ns, hold +0.0016 ns.

.. list-table:: ``make check-insertion``, slow corner (ns after ``u_pll/CLK``)
   :header-rows: 1

   * - figure
     - r13
     - r12
   * - latest register
     - 3.245 (``u_combiner.gain_acc_q[35]``)
     - 3.319 (``u_despreader.bank_data[358]``)
   * - registers' mean of latest arrivals
     - 2.770
     - 2.771
   * - SRAMs: earliest, latest, mean
     - 1.764 (``hist6``), 2.244 (``hist4``), 2.160
     - 1.785 (``desp1``), 2.281 (``hist6``), 2.181
   * - SRAM lead (0.6 to 1.2)
     - 0.610, pass
     - 0.590, fail
   * - register skew, earliest to latest
     - 1.331
     - 1.408

``bank_data[358]`` now arrives at 2.310 ns, and ``clkbuf_6_19__f``, whose net lost the 534 um branch, at 2.273 ns instead of 2.442 ns (the same scratch session on r13's final database and sign-off's slow extraction). ``hist6`` A_CLK arrives at 2.004 ns at the latest.

The second run's own checks: 12 of 13 steps passed. ``check-insertion`` fails on ``insertion_max`` alone, and its ``sram_early`` passes. ``check-layout`` (13 of 13, utilization 59.6%), ``check-scan`` (4 chains of 2,633 to 2,634 flops), ``check-shift-capture`` (10,535 D and 264 GATE pins), ``check-em`` (worst 0.306 of the limit, VSS on Metal1) and ``reset-x`` pass, with their fault runs. ``make power-modes``: bypass 63.86 mW, worst drop VSS 0.38% (4.56 mV), worst EM 0.332 (VSS, Metal1); shift 45.72 mW, worst drop VSSA 0.45%, worst EM 0.250 (VDDA, Metal3). ``make timing-report REPORT_RUN=r13`` gave runs/r13_timing_excerpt.rst. ``make views`` built every view (not committed). ``make power-modes``, ``make timing-report`` and ``make views`` ran in a checkout of commit ``3f960cf`` on r13's build folder; ``make power-modes`` read the typical extraction of the first sign-off run, made from the same final database, and the other two read the second run's. The picture of the final database is runs/r13_final.png.

What is still open
------------------

- The latest register is 3.245 ns after the PLL pin against the 3.0 ns target. In the scratch session above, 579 register clock pins on 87 leaf nets arrive after 3.0 ns. The latest are ``u_combiner.gain_acc_q[30]`` to ``[40]`` (3.240 to 3.245 ns), behind the ECO stage's own clock sink buffers ``eco_clkbuf_0`` to ``_4``, 312 to 375 um from their tree buffer. Next come the leaves ``clkbuf_leaf_154`` to ``_158`` below the resampler window's clock gate (3.229 to 3.244 ns). The leaf rule left those alone: their parent lies 154 um farther than their grandparent, under the rule's 300 um, and the grandparent's net has eight loads. Bringing 579 pins earlier would also lower the registers' mean, and the SRAM lead is 0.010 ns inside its range. The same work does not reach 3.0 ns.
- The hold margin is 1.6 ps at fast, on a scan link in the despreader.
- The leaf and SRAM tap rules judge arrivals on sign-off's extraction of the routed database and change the nets after the stage's repairs, so their effect is seen only in sign-off's timing of the stage's database and in the hold pass.
