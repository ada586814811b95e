Run r09: buffers in the ECO stage, and the release run
======================================================

Runs r08d and r08e repeat the ECO stage on run r08's routed database (the database of commit ``6a46dab`` to detailed route, as in r08b and r08c) with two new edits, each judged by ``signoff run --only timing`` on its final database, in a scratch checkout with its own build folder (6 threads in the ECO, 6 jobs in sign-off). Run r09 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` from a clean checkout of commit ``67cdf42``, which holds the r08e flow.

What the ECO of r08c left
-------------------------

Sign-off's timing of r08c (record r08_routed_signoff, last sections) read setup -0.246 ns on 14 endpoints and 7 clock pins over 150 ps at typical. Its worst paths showed why the sizing-only setup repair could not end them:

- ``read_address[0]`` to ``u_tx.slots[3][7]``: ``_72516_`` (``sg13g2_a22oi_1``) drove 142 fF in 1.54 ns, ``_72515_`` (``a22oi_1``) 73 fF in 0.83 ns and ``_76958_`` (``nand4_1``) 42 fF in 0.77 ns;
- ``eval_user[0]`` to the enable of gate ``_75776_``: ``_70132_`` (``nand3_1``) drove 85 fF in 1.10 ns, and ``fanout4111`` (``buf_2``) 177 fF.

The library has no second size of ``a22oi``, ``nand3``, ``nand4``, ``o21ai``, ``xor2`` or ``xnor2``, so sizing has nothing to offer there, and the resizer's own buffering is off in the ECO stage (it counts the router's antenna diodes as loads, record r08).

The seven clock pins over the limit (``weight_word[110]``, ``energy_sum[0]``, ``acc_i[4]`` to ``acc_i[6]``, ``read_pairs[1]``, ``window[333]``) each hang straight on an upper tree buffer 311 to 663 um away; their slew is the wire's.

The new edits (flow/eco_buffers.tcl)
------------------------------------

After the sizing repair and before the hold repair:

- every register or clock gate clock pin with more than 0.17 ns of slew at slow (about 0.135 ns at typical on r08's extraction), more than 100 um from its tree buffer, gets an ``sg13g2_buf_8`` of its own; SRAM clock pins are left alone;
- on the three worst paths into each endpoint under 0.10 ns of setup slack, every cell output with more than 0.45 ns of slew at slow is mended: a buffer of up to 4x is resized to ``sg13g2_buf_8``, any other cell gets an ``sg13g2_buf_8`` beside its output that takes over its loads; three rounds, since each brings other paths to the top;
- each net made or changed so gets a wire capacitance from its pins' half perimeter and the fitted 0.179 fF/um of flow/wire_rc.tcl, since it has no parasitics in the session.

.. list-table:: sign-off's timing of the ECO on r08's routed database
   :header-rows: 1

   * - item
     - r08c (previous flow)
     - r08d (first form)
     - r08e (commit ``67cdf42``)
   * - clock buffers placed
     - none
     - 9, halfway along the wire
     - 9, beside the pin
   * - setup buffers
     - none
     - 40 added, 14 resized, one round
     - 65 added, 23 resized, three rounds
   * - setup WNS, slow, func and bypass
     - -0.246 ns, 14 endpoints
     - -0.106 ns, 2 endpoints (``eval_step[0]`` to gate ``_75776_``)
     - +0.037 ns (``read_address[4]`` to ``u_tx.slots[2][5]``)
   * - hold, worst of every mode and corner
     - +0.029 ns
     - -0.018 ns at fast, 5 endpoints in func (``bank_data[150]`` to ``acc_i[6]``), 2 in shift
     - +0.002 ns at fast (``energy_difference`` to ``energy_sum[30]/SCD``, shift path in every mode)
   * - clock pins over 150 ps at typical
     - 7, worst 299 ps
     - 3, worst 194 ps (``acc_i[6]``)
     - 0, worst 131 ps (``gain_acc_i[38]``)
   * - slew, capacitance, fanout
     - no miss
     - no miss
     - no miss
   * - cells new, resized or moved / nets routed again
     - 1,189 / 2,293
     - 1,388 / 2,704
     - 1,499 / 2,954
   * - router violations / antenna violations after the ECO
     - 0 / 0
     - 0 / 0
     - 0 / 0

In r08d the halfway points of ``acc_i[4]`` and ``acc_i[6]`` fell inside the SRAM rows, and the legalizer put their buffers back beside the tree buffer, 470 um from the pins. Its new nets also had no capacitance in the session, so the session's hold repair did not see the later clock at the buffered pins, and the setup rounds stopped after one. r08e places each clock buffer beside its pin and gives the new nets their estimated capacitance; the session then read -0.06 ns after the third round, where sign-off read +0.037 ns.

The hold margin that r08e leaves, 2 ps at fast on a scan path into ``energy_sum[30]``, is thin.

Release run r09
---------------

Commit ``67cdf42``, cloned into an empty folder; the checkout's files were given one old date, since the stages are stamped by content and the few date-based rules (the routed database's own extraction and sign-off's timing of it) must not take a fresh checkout for a change. The build folder was a copy of the working build, so the stages whose inputs' content was unchanged, synthesis to detailed route and sign-off's timing of the routed database (run r08's), were not run again. The ECO stage, the final database, the GDS, the sign-off command, the project's own checks, ``make views`` and ``make power-modes`` ran in that checkout, with an empty HOME and 12 sign-off jobs. The ECO stage's database is byte for byte the one of r08e.

Times (UTC, 25 December): start 12:01; ECO stage done 12:28, GDS 12:37; sign-off command from 12:37 to 15:07, the own checks to 15:18; ``make views`` 12:41 to 12:44 and ``make power-modes`` 12:44 to 13:39, beside the sign-off run.

The run was made with ``--record``, not with ``--release``: sign-off's release bars allow no open item, and the items below are open. The lock check reads N/A, since a clean checkout has no locked originals beside it; ``signoff lock`` in the working tree passes.

Sign-off command: **SIGNOFF OPEN**, 27 checks passed, open only on ``routing`` (its pending row marked tool); not applicable: lock, frozen, rebuilt, levels, faults, record (record: "16 figures were written to runs/signoff.csv, not compared"). ``make signoff`` then ran the own checks: 12 of its 13 steps passed, and ``check-insertion`` failed (pending row ``insertion``).

.. list-table::
   :header-rows: 1

   * - check
     - r09 (release 1.0)
     - r08
   * - setup WNS, slow, func and bypass
     - +0.037 ns, 0 endpoints failing (``read_address[4]`` to ``u_tx.slots[2][5]``)
     - -1.436 ns, 148 endpoints
   * - hold, every mode and corner
     - +0.002 ns at fast (``weight_word[126]`` to ``energy_sum[30]/SCD``); functional hold +0.029 ns
     - +0.052 ns
   * - recovery and removal
     - +0.158 ns at fast
     - +0.167 ns
   * - slew, capacitance, fanout
     - pass in every mode and corner
     - 26 SRAM data pins over the slew limit
   * - clock-pin slew at typical; port-register skew
     - pass (worst 131 ps); pass
     - 7 pins over (300 ps); pass
   * - DRC with fill
     - pass, 3 of 3 items (820 markers inside the pads' black boxes, where a bond pad meets its I/O cell, not counted by the check); 9,020 s
     - pass
   * - LVS, antennas, grid, ir, power, macros, placement
     - pass
     - pass
   * - routing
     - open: top_layer counts the 50 bond-pad signal pins on TopMetal2 as wires above Metal5
     - the same
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, sdc, constrained, exceptions, goals
     - pass
     - pass
   * - power on the workload (func, typical)
     - 86.96 mW
     - 86.94 mW
   * - static IR drop, func
     - VDD 0.52 mV, VSS 0.97 mV, VDDA 4.10 mV, VSSA 5.36 mV (at most 0.45%)
     - VDD 0.66 mV, VSS 0.98 mV, VDDA 4.10 mV, VSSA 5.36 mV
   * - cell area, utilization, wire length
     - 1.3265 mm2, 59.5%, 4.631 m
     - 1.325 mm2, 59.5%

The worst paths by group, mode and corner are in runs/r09_timing_excerpt.rst (``make timing-report REPORT_RUN=r09``).

Own checks in ``make signoff``, each followed by its fault run, which failed as it should:

- ``check-scan``: 10 passed (4 chains of 2,610 to 2,611 flops, 0011 and 1010 through each, ``scan_out`` low while ``scan_en`` is low);
- ``check-shift-capture``: 10,441 scan flop D pins and 264 clock gate GATE pins, each on a cell whose SCE is 1 in shift;
- ``check-layout``: 13 passed (utilization 59.5%, PLL keep-out, signal layers up to Metal5, VDDA isolation, pad sides and order, macro orientation);
- ``check-insertion``: **fails**. Slow: latest register 3.281 ns at ``u_core.u_despreader.acc_i[5]`` against 3.0 ns, mean latest 2.744 ns, SRAM clocks 0.584 ns ahead of the registers on average against 0.6 to 1.2 ns. Fast: latest 1.569 ns;
- ``check-em``: pass, worst 0.242 of the limit (VDDA, Metal3), VDD 0.206 and VSS 0.226 (Metal1);
- ``reset-x``: pass in func and bypass.

The latest register is now one of the clock pins that the ECO stage put behind a buffer for its slew (``acc_i[4]`` to ``acc_i[6]`` hang 531 to 571 um from their tree buffer). Before the ECO stage the latest was 3.175 ns at ``window[1465]`` (record r08), so the latest arrival rose by 0.106 ns, at a pin behind one of those buffers. Hanging such pins on a nearer buffer of the same tree level, rather than behind a buffer of their own, would serve both; it has not been tried.

``make power-modes`` on r09 (typical corner, sign-off's typical extraction): bypass 62.86 mW, drop VDD 0.22%, VSS 0.61% (7.34 mV), VDDA 0.34%, VSSA 0.45%, worst EM 0.242; shift 44.21 mW, drop VDD 0.07%, VSS 0.13%, VDDA 0.34%, VSSA 0.45%, worst EM 0.242. Both pass.

``make views`` built the GDS, LEF abstract, netlists with and without power pins, Liberty at slow, typical and fast (one session a corner), SPEF of each corner and the SDC of each mode into build/views of the release checkout; none is committed.

Picture: runs/r09_final.png.

What was not done
-----------------

- The hold margin is 2 ps at fast on one scan path; nothing beyond the constraints' uncertainty was kept.
- The insertion delay limit is missed, after three attempts at the tree (pending row ``insertion``); the nearer-buffer repair of the far clock pins was not tried.
- The PLL's LEF has no antenna values, so sign-off's antenna check does not judge the nets into ``arx_pll``; the kit's output pad LEF has none either.
- The reset sweep from a random start stays out of the listed bench runs (pending row ``reset_random_start``).
