Run r12: the frozen outline and more Metal2 fill
================================================

Run r11 laid out the repaired RTL and ended SIGNOFF FAIL on two misses of the flow. The floorplan stage had sized the core from the larger netlist, so the die grew past the outline goals of RTL freeze, and one 800 um window at the core's centre had 24.952% of Metal2 with fill against the 25% of M2Fil.h. Run r12 lays the chip out again from the floorplan on, with the same RTL (commit ``aa3a690``) and netlist.

Changes
-------

- The floorplan stage keeps the core of RTL freeze, 2,307.36 x 2,309.58 um, and stops above 56% utilization (commit ``04e7ba3``). The netlist of r11 fills 52.1% of it.
- Metal2 and Metal3 fill take bars across the routing direction and 1.0 x 2.4 um bars too, and their bars and squares are repeated at every quarter step (commit ``d9e63ac``). The window that failed is (1200, 1200) to (2000, 2000); the DRC item names its centre. ``runs/r12_fill_trial.py`` measures every layer's 800 um windows at a 400 um step:

.. list-table:: worst 800 um window, drawn metal and fill (%)
   :header-rows: 1

   * - layer
     - r11's GDS
     - r11's database, r12's fill
     - r12
   * - Metal2
     - 24.95 at (1200, 1200)
     - 27.41
     - 27.28 at (1200, 1200)
   * - Metal3
     - 27.12 at (1200, 800)
     - 28.74
     - 28.27 at (1200, 1200)
   * - Metal1, Metal4, Metal5
     - 29.77, 32.57, 36.53
     - unchanged
     - 29.19, 30.98, 35.91

The fill stage now takes 12 minutes instead of 3, and it places fewer Metal2 tiles than before (303,609 against 347,025) with more area.

The first sign-off of r12 (below) found two of the new tiles too close: ``rule/M2Fil.b: 2 of 'Min. Metal2:filler space = 0.42' at (1461.56, 1231.61)``. A 1 x 4.4 um bar and a later 1 x 1 um square stood 0.09 um apart in x and 0.33 um in y. ``fill_region`` keeps the margin only inside the piece of room that took a tile, and the bar's margin and a wire's keep-out had left the square's piece 0.18 um from the bar's. The GDS stage now takes out every tile that stands closer than the fill spacing rule to another tile after each layer's fill (commit ``6490480``). On r12 that took out the two Metal2 tiles and nothing else. Subtracting each pass's tiles from the whole room was tried first and was stopped, since Metal2 alone had not finished after 15 minutes.

Flow
----

The flow ran in a scratch checkout with its own build folder, on 10 threads (UTC, 26 December), from the floorplan on.

- Commit ``d9e63ac``, 15:50 to 16:35: floorplan to global route as in r11. The route stage then stopped in its first repair: ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_host_link.u_tx_clk_buf.u_cell/A' is dont_touch`` and ``[ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_host_link.tx_phase_1``. The placer had left the TX clock divider's flop 523 um from the TX clock buffer, a dont_touch kit cell that carries the generated clock.
- The route stage now gives a dont_touch clock buffer that a signal net reaches from more than 200 um a ``sg13g2_buf_8`` of its own beside the net's driver, and repair leaves the new net alone (commits ``90933a8``, ``e6f3ec9`` and ``7912c89``; the second try stopped on a wrong argument list, the third on ``ODB-0370`` at the core clock mux's select, so the step is limited to clock buffers). The route stage, its sign-off timing, the ECO stage and the hold pass then ran from 16:43 to 17:24.

.. list-table:: stage figures, slow corner (ns)
   :header-rows: 1

   * - stage
     - r11
     - r12
   * - placement: setup WNS
     - -0.02 (TNS -0.07)
     - -0.02 (TNS -0.06)
   * - clock tree stage: latest register
     - 3.218
     - 2.819 (``u_capture.held_odd[37]``)
   * - clock tree stage: setup WNS, hold
     - -0.12, +0.04
     - -0.04, +0.04
   * - global route: setup WNS, TNS, hold
     - -1.63, -28.17, -0.26
     - -1.46, -47.82, -0.40
   * - detailed route: violations, wire length
     - 0, 4,550,648 um
     - 0, 4,683,990 um
   * - antennas after routing
     - 0
     - 0

Sign-off's timing of the routed database read setup -0.924 ns (81 endpoints, ``u_registers.read_address`` to ``u_tx.slots``, through a ``sg13g2_nand4_1`` at 3.44 ns of slew), hold -1.81 ns (the forwarded clock's ``irq``), 11 clock pins over 150 ps at typical and the port skew 0.505 ns in bypass. The ECO stage mended all but three kinds of miss, which came out of sign-off's timing of its database:

- hold at fast on 3 to 4 endpoints, ``u_combiner.square_in[26]`` the worst at -0.07 to -0.09 ns, where a chain at the 0.05 ns target cost more than the 0.3 ns of setup that the chains keep;
- hold in shift, -0.047 ns on two despreader scan inputs;
- port skew 0.502 ns in bypass at slow: ``u_clock_reset.u_lock_status_sync.q``, the ``pll_lock`` register, is clocked 0.50 ns before the port registers' mean. The ECO stage moves only late port registers.

Three changes followed, each tried on this run's databases:

- The hold pass gives a port register that sign-off finds early by nearly the limit a clock buffer beside it, shared with the synchronizer flop that drives its D, so that the hold between the two stays as it was (commits ``ad483bb`` and ``2026609``). Port skew went from 0.502 to 0.467 ns.
- A chain that does not fit the setup kept is tried again for a slack of 0.01 ns only (commit ``f6a8e35``, in both the ECO stage and the hold pass). The ECO stage ran again with it.
- The hold pass keeps 0.15 ns of setup instead of 0.3 ns (commit ``6475034``). No setup repair follows it, and it read 0.546 ns of setup at ``square_in[26]`` where sign-off read 0.795 ns. Three ``sg13g2_buf_1`` then went ahead of that pin.

.. list-table:: sign-off's timing, worst of func, bypass and shift at slow, typical and fast (ns)
   :header-rows: 1

   * - database
     - setup
     - hold
     - port skew (limit 0.5)
   * - routed, before the ECO stage
     - -0.924
     - -1.814
     - 0.505
   * - ECO stage of ``7912c89``
     - +0.117
     - -0.073
     - 0.502
   * - hold pass of ``2026609``
     - +0.117
     - -0.070
     - 0.467
   * - ECO stage of ``f6a8e35``
     - +0.117
     - -0.091
     - 0.501
   * - hold pass of ``6475034`` (run r12)
     - +0.117
     - +0.001
     - 0.467

The last hold pass added 7 cells (the port register's clock buffer, three ``sg13g2_buf_1`` at ``square_in[26]``, one ``sg13g2_dlygate4sd1_1`` at ``square_in[28]`` and one ``sg13g2_dlygate4sd3_1`` on each of two despreader scan inputs) and routed 12 nets again, to 0 violations and 0 antenna violations.

Sign-off of run r12
-------------------

Two ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` runs, each in the scratch checkout of its commit (UTC, 26 December).

The first, at commit ``6475034`` from 18:42 to 20:09, ended **SIGNOFF FAIL**: 26 checks passed; drc failed on M2Fil.b (the two fill tiles above) with M2Fil.h now clean, goals passed every figure and failed only because the pending row ``dochart_arx:goals`` had nothing left to cover, and routing was open on its row marked tool. Its own checks passed but ``check-insertion``.

The second, at commit ``6490480`` from 20:34 to 22:16, with the GDS of the new fill stage (streamed by that commit's ``flow/gds.py`` from the same final database in a scratch folder and copied into the build folder), ended **SIGNOFF OPEN**: 28 checks passed, routing open on its row marked tool; not applicable: frozen, rebuilt, levels, faults, record. ``--record`` wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r11
   * - lock, design, size, structure, equiv, rtl, placement, crossings, antenna, parasitics, corners, grid, power, ir, macros, exceptions, constrained, sdc, electrical, clocks
     - pass
     - pass
   * - bench, coverage, gatesim
     - pass (16 of 16, 3 of 3, 24 of 24)
     - pass
   * - mutants
     - pass, 28 of 30 and 19 of 20 caught (the same three survivors)
     - pass, 28 of 30 and 19 of 20
   * - slack (63 items)
     - pass: setup +0.117 ns, hold +0.001 ns (+0.0007), recovery and removal +0.113 ns
     - pass: +0.171, +0.001, +0.091 ns
   * - LVS
     - pass, 26 of 26 items in 2,981 s
     - pass, 27 of 27
   * - DRC
     - pass with fill, 3 of 3 items in 5,774 s
     - **fail** on M2Fil.h
   * - goals
     - pass, 7 of 7: die 3,017.76 x 3,020.22 um, core 2,307.36 x 2,309.58 um
     - **fail**, die 3,021.6 x 3,024 um
   * - routing
     - open on the row marked tool (``top_layer``)
     - the same

The recorded figures: synthesized cells 56,502, cell area 1.3440e6 um2, wire length 4.6919e6 um, power 88.08 mW (r11 87.68), setup +0.117 ns, hold +0.0007 ns.

The second run's own checks: ``check-insertion`` fails (latest register 3.319 ns at ``u_despreader.bank_data[358]`` against 3.0 ns, and ``sram_early: SRAM clocks 0.590 ns ahead of the registers on average, target 0.9 ns, range 0.6 to 1.2 ns``). ``check-layout`` (13 of 13), ``check-scan`` (4 chains of 2,633 to 2,634 flops), ``check-shift-capture`` (10,535 D and 264 GATE pins), ``check-em`` (worst 0.306 of the limit, VSS on Metal1) and ``reset-x`` pass, with their fault runs. ``make power-modes``: bypass 63.97 mW, worst drop VSS 0.38% (4.56 mV), worst EM 0.332 (VSS, Metal1); shift 45.74 mW, worst drop VSSA 0.45%, worst EM 0.250 (VDDA, Metal3). ``make views`` built every view (not committed). The picture of the final database is runs/r12_final.png, and the worst paths by group are in runs/r12_timing_excerpt.rst.

The insertion delay improved by 0.41 ns on r11 with no change to the clock tree stage: the latest register came at 2.819 ns at the clock tree stage (r11 3.218 ns), so the gain comes from the placement in the frozen outline. The SRAM lead fell from 0.79 to 0.59 ns, since the SRAM taps aim at 0.9 ns on placement estimates and the routed registers came earlier.

What was not done
-----------------

- The clock tree was not changed in this run, and no attempt at the insertion delay or the SRAM lead was made.
- The GDS of the second sign-off run was streamed outside ``make`` and copied into the build folder, so ``make`` did not rebuild it there; a clean checkout streams it with the same script.
- The hold margin is under 1 ps at fast (``square_in[26]`` in func and bypass).
- The window figures of the fill trial come from the project's own measurement (``runs/r12_fill_trial.py``), which judges nothing; only sign-off's drc judges the density rules.
