Run r11: the repaired RTL laid out anew
=======================================

Release 1.1 had four functional faults: the Doppler loop's floor shifts walked the rate word away, skip packets and read responses were lost from the output queue, a lock loss could leave the input queue's two read pointers disagreeing, and a link reset could set ``STATUS.rx_drop`` or ``rx_frame`` with nothing dropped. The RTL repair is commit ``aa3a690`` (commit message and the interface note give the new arithmetic and pacing), and the bench runs that catch the first two are ``loop_still,loop_doppler`` and ``skip_burst``. Run r11 lays the chip out again from that RTL, from an empty build folder, and runs ``make signoff``.

Flow
----

The flow ran in a scratch checkout with its own build folder, every stage on 10 threads (UTC, 26 December).

- First try, commit ``aa3a690``, 10:07 to 10:33: global route stopped in its repair on global routes, ``[ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_clock_reset.lock_core``, after ``Load pin 'u_core.u_clock_reset.u_root_gate.u_cell/GATE' is dont_touch``. The placer had left the lock synchronizer 850 um from the root gate, which stands locked under the PLL, and the net into the gate's GATE pin needed a buffer that the dont_touch gate forbids. The clock tree stage now places both synchronizer flops below the root cells (commit ``1af5380``).
- Second try, commit ``1af5380``, from the clock tree stage: 10:37 to 11:56, GDS included.
- A control run of commit ``1badb41`` (same RTL) on 6 threads gave the same placement figures and, at the clock tree stage, a latest register 0.002 ns apart, so the thread count is not what moved the tree. Release 1.1's commit on this machine, 6 threads, gave release 1.1's 2.751 ns at that stage again.

.. list-table:: stage figures, slow corner (ns)
   :header-rows: 1

   * - stage
     - release 1.1 (r10)
     - r11
   * - placement: setup WNS
     - not recorded
     - -0.02 (TNS -0.07)
   * - clock tree stage: latest register
     - 2.751 (``u_capture.sum_i[112]``)
     - 3.218 (``u_resampler.result[470]``)
   * - clock tree stage: setup WNS, hold
     - not recorded
     - -0.12, +0.04
   * - global route: setup WNS, TNS, hold
     - -0.74, -23.58, -0.13
     - -1.63, -28.17, -0.26
   * - detailed route: violations, wire length
     - 0, 4,615,357 um
     - 0, 4,550,648 um
   * - antennas after routing
     - 0
     - 0

The latest register at the clock tree stage is 0.47 ns later than in release 1.1, behind the resampler's result gate; the new netlist (56,533 cells before the flow, against 55,176) placed differently, and the gate taps of the clock tree stage moved 9 gates up the tree against 17 before. The worst path at global route ran from ``u_registers.read_address[4]`` through the DELAY read mux to ``u_tx.slots[*][0]``, with a ``sg13g2_nand3_1`` driving 0.20 pF at 2.67 ns of slew, the kind of path that the ECO stage's weak-driver buffers treat.

Sign-off's timing of the routed database, before the ECO stage: setup -0.506 ns (33 endpoints, the same read path), hold -1.43 ns (``u_tx.next_d`` to ``host_tx_d``, the forwarded clock), clock pin slew 344 ps at typical (20 pins), port skew 0.642 ns (``u_capture.sum_q[59]``), and the SRAM clock pin ``u_core.desp0`` A_CLK at 0.726 ns of slew against 0.595 ns.

ECO stage
---------

The ECO stage as it stood (commit ``1af5380``) brought setup and the clock pins within their limits, and sign-off's timing of its database then read:

- hold at fast -0.050 ns on eight ``u_combiner.square_in`` endpoints, which the stage's mode hold step had left alone because one ``sg13g2_dlygate4sd3_1`` (0.55 ns at slow) would have taken too much of their 0.76 ns of setup slack, and -0.002 ns in shift;
- port skew 0.629 ns at the scan chain head ``u_capture.sum_q[59]``, 0.63 ns after the port registers' mean against 0.5 ns;
- slew 0.711 ns at ``u_core.desp0`` A_CLK, which hangs on an early tree net 662 um away; the stage's clock pin buffers leave SRAM pins alone.

Three additions to the ECO stage answer these (commits ``2a4bd28`` and ``476c174``): SRAM clock pins over 0.45 ns of slew get an ``sg13g2_buf_16`` beside their tree buffer, a port register more than 0.3 ns after the mean moves its clock pin up the tree one buffer at a time, and the mode hold chains fall back to ``sg13g2_dlygate4sd1_1`` and then ``sg13g2_buf_1`` where a slower cell costs too much setup. The first version of the port move read arrivals without a timing update and moved nothing; the second moved ``sum_q[59]`` from 3.339 to 3.086 ns and ``held_even[48]`` from 3.334 to 3.085 ns against a mean of 2.816 ns in the stage's session. The stage changed 1,774 cells and routed 3,553 nets again, to 0 violations and 0 antenna violations.

Sign-off of that second database (``make signoff`` in its own checkout, stopped after its timing, LVS and function checks so that the memory went to the next run) passed clocks and electrical, and read hold -0.017 ns at fast on eight despreader endpoints (``hold_q`` to ``dv_q``) and -0.008 ns in shift on five. None of them was short of hold on the routed database, so the ECO stage's own setup sizing and buffers made them faster. A hold pass after the ECO stage answers that (commits ``683e4fb`` and ``43ba8bb``): sign-off times the ECO's database once more, and ``flow/eco_hold.tcl`` gives each endpoint it finds short a delay chain with a 0.05 ns target, in the same incremental session as the ECO stage.

The three databases, each in a checkout of its own commit with a copy of the build folder before it:

.. list-table:: sign-off's timing, worst of func, bypass and shift at slow, typical and fast (ns)
   :header-rows: 1

   * - database
     - setup
     - hold
     - port skew (limit 0.5)
     - clock and pin slew
   * - routed, before the ECO stage
     - -0.506
     - -1.429
     - 0.642
     - 20 clock pins over 150 ps; ``desp0`` A_CLK 0.726 (limit 0.595)
   * - ECO stage of ``1af5380``
     - met
     - -0.050
     - 0.629
     - ``desp0`` A_CLK 0.711
   * - ECO stage of ``476c174``
     - met
     - -0.017
     - met
     - met
   * - hold pass of ``43ba8bb`` (run r11)
     - +0.171
     - +0.001
     - met
     - met

The hold pass put one ``sg13g2_dlygate4sd3_1`` ahead of each of the 8 endpoints that sign-off found short in some mode (``dv_q[5]``, ``dv_q[7]`` and ``carry_s3[24]`` on D, five combiner flops on their scan input), so it changed 8 cells and routed 16 nets again, to 0 violations and 0 antenna violations.

The first sign-off run on the first ECO database was killed by the kernel (``Killed signoff run``) while a second sign-off run, an ECO session and a debugging session of the ECO stage ran beside it, so from then on one sign-off run at a time was started. Its timing, electrical, clocks, crossings, bench, equiv and antenna results had come out by then and are the ones in the table above.

Sign-off of run r11
-------------------

Commit ``43ba8bb`` in its own checkout, the checkout's files given one old date so that the date-based rules for sign-off's timing of the routed and ECO databases kept their results, with a copy of the build folder of the ECO stage of ``476c174``; the hold pass, the final database, the GDS, the picture and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran there (UTC, 26 December: hold pass 13:21 to 13:28, sign-off from 13:30 to 15:05).

Sign-off command: **SIGNOFF FAIL**, 26 checks passed, failed on drc and goals, open on ``routing`` (its pending row marked tool); not applicable: frozen, rebuilt, levels, faults, record. The command ended at 15:05; ``--record`` wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r10 (release 1.1)
   * - lock, design, size, structure, equiv, rtl, placement, crossings, antenna, parasitics, corners, grid, power, ir, macros, exceptions, constrained, sdc
     - pass
     - pass
   * - bench, coverage, gatesim
     - pass (16 of 16, 3 of 3, 24 of 24)
     - pass
   * - mutants
     - pass, 28 of 30 and 19 of 20 caught (survivors: bit 0 of ``count + dec_valid`` in ``host_tx`` stuck at 1, the ``BE_GAIN`` case of ``update_count``, ``macro_valid`` without reset)
     - pass, 29 of 30 and 18 of 20
   * - slack (63 items)
     - pass: setup +0.171 ns, hold +0.001 ns, recovery and removal +0.091 ns
     - pass: +0.037, +0.002, +0.158 ns
   * - electrical (28), clocks (33)
     - pass
     - pass
   * - LVS
     - pass, 27 of 27 items in 2,526 s
     - pass
   * - DRC
     - **fail**, 3 of 4 items in 4,729 s: ``rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00)``
     - pass with fill, 9,126 s
   * - goals
     - **fail**, 2 of 7: ``die_area_um2: 9.1373e+06 (at most 9.1143e+06)``, die 3,021.6 x 3,024 um, core 2,311.2 x 2,313.4 um
     - pass, die 3,014.88 x 3,016.44 um
   * - routing
     - open on the row marked tool (``top_layer``)
     - the same

The recorded figures (runs/signoff.csv): synthesized cells 56,502 (r10 55,176), cell area 1.3475e6 um2, wire length 4.5711e6 um, power 87.677 mW (86.963), setup +0.171 ns, hold +0.001 ns.

Two misses are new and both come from the flow, not from the repair's logic:

- The floorplan stage sizes the core from the synthesized cell area at 52% starting utilization, so the repair's 1,326 more cells made the die 6.7 um wider and 7.6 um taller than the outline that the goals hold from RTL freeze. The next run keeps that outline in the floorplan stage instead (row ``dochart_arx:goals``).
- The GDS stage's fill leaves the window from (1200, 1200) to (2000, 2000), centred on the (1600, 1600) that the DRC item names at the core's centre where the despreader and combiner meet, under 25% of Metal2, which release 1.1's routing did not (row ``dochart_arx:drc``). That window needs more Metal2 fill in the next run.

``make signoff`` then ran the own checks: 11 of 13 steps passed. ``check-insertion`` fails (latest register 3.731 ns at ``u_capture.held_odd[139]`` against 3.0 ns, SRAM clocks 0.786 ns ahead of the registers on average, inside 0.6 to 1.2 ns). ``check-em`` passes (worst 0.220 of the limit, VSS on Metal1), and so do ``check-layout`` (13 of 13), ``check-scan`` (4 chains of 2,633 to 2,634 flops), ``check-shift-capture`` (10,535 D and 264 GATE pins) and ``reset-x``, with their fault runs. ``make power-modes``: bypass 63.36 mW, worst drop VSS 0.59% (7.03 mV), worst EM 0.258 (VSS, Metal1); shift 48.11 mW, worst drop VSSA 0.45%, worst EM 0.083. ``make views`` built every view (not committed).

The worst paths by group, mode and corner are in runs/r11_timing_excerpt.rst (``make timing-report REPORT_RUN=r11``). The picture of the final database is runs/r11_final.png.

What was not done
-----------------

- The insertion delay limit is missed (pending row ``insertion``), now by 0.73 ns, 0.45 ns more than in release 1.1. No attempt at the tree was made in this run.
- The outline and the Metal2 fill were not mended: both need the flow from the floorplan on, which did not fit in this session.
- No simulation shows the two reset-crossing repairs: a zero-delay simulation cannot place an edge inside a flop's setup and hold window. The crossing check, which does not judge reset-domain crossings, passed with the read pointer's new reason.
- The loop and skip tests are shorter than the faults' first reports, and release 1.1's loop fault is caught by the rate word only (README, Status).
- A clean checkout runs the ECO stage and the hold pass again, since their stamps hash sign-off reports that hold the checkout's paths and the extraction's date.
