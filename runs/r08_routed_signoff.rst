Run r08: the second clock tree routed, the ECO on sign-off's parasitics, and sign-off
===================================================================================

Run r08 is the flow of commit ``6a46dab`` from synthesis to detailed route (its stages to global route are recorded in r07_estimates_and_clock, last section), and the ECO stage of commit ``23b4686``, which adds the hold repair of every mode (``flow/mode_hold.tcl``). GDS came from the fill of commit ``dce59b7``. Every flow stage ran on 6 threads. The sign-off run used the configuration of commit ``fbfbecf``.

The sign-off run was started by ``make -n signoff``, not by ``make signoff``: make runs a recipe that calls ``$(MAKE)`` even under ``-n``, and the sign-off recipe does. Nothing was rebuilt, since the other recipes were only printed, so the run read the final database and GDS of the flow as listed above. It ran with the default 8 jobs and without ``--record``, so runs/signoff.csv still holds r07a's figures, and its console output went to a pipe that had closed. The figures below are taken from its folder (``build/signoff/dochart_arx``, report.json and the per-check reports). The project's own checks, which the recipe runs after the sign-off command, were run by the same loop from a script of their own.

Detailed route
--------------

The router finished with 0 violations after three rounds of antenna repair (19, then 1, then 0 nets), in 74 minutes. The flow's own extraction then read setup -0.79 ns (TNS -44.8 ns) at slow.

Sign-off's timing of the routed database
-----------------------------------------

``make`` runs ``signoff run --only timing`` on the routed database before the ECO stage (12 minutes on 8 jobs). On r08 it read, before any ECO:

.. list-table::
   :header-rows: 1

   * - item
     - r07a (r06's design)
     - r08 routed, before the ECO
   * - setup WNS / endpoints missing, slow, func and bypass
     - -2.69 ns / 262
     - -0.82 ns / 91
   * - pins over the slew or capacitance limit
     - 380 and 32 at slow
     - 0 and 0 in every mode and corner
   * - output hold on ``adc_cnv`` (slow / fast)
     - -1.25 / -0.75 ns
     - met (the CNV multicycle of commit ``3958993``)
   * - output hold on ``host_tx_d`` (slow / typical / fast)
     - -0.16 / -0.29 / -0.32 ns
     - -0.15 / -0.29 / -0.32 ns
   * - hold into ``irq`` (from ``irq_level``, the TX clock's port register)
     - met
     - -1.75 ns at slow, -0.77 ns at fast
   * - shift hold and removal
     - -4.28 ns (``adc_sdo``), -2.35 ns (RX synchronizers), -1.15 ns (link reset removal)
     - met, with the shift constraints of commit ``23b4686`` (see below)
   * - port-register skew
     - 0.52 ns func, 3.72 ns bypass, 3.66 ns shift
     - within the limits in every mode and corner
   * - clock pins over 150 ps at typical
     - 7, worst 247 ps
     - 7, worst 313 ps (``u_core.u_combiner.weight_word[110]``)

The gap between the flow's estimates and sign-off's extraction, which the fitted wire RC was to close, is now small. At the end of global route the flow read setup -0.74 ns; sign-off read -0.82 ns on the routed chip. In r06 the two were -1.14 and -2.69 ns.

On the 20 worst endpoints of sign-off's slow analysis, the flow's session on its own extraction read them 0.27 to 0.43 ns kinder than sign-off, and the same session on sign-off's SPEF 0.13 to 0.17 ns harsher (two corners loaded, so its clock reconvergence credit differs):

.. list-table::
   :header-rows: 1

   * - endpoint (slow, func)
     - sign-off
     - flow, own extraction
     - flow, sign-off's SPEF
   * - ``u_core.u_host_link.u_tx.slots[3][3]/D``
     - -0.819
     - -0.399
     - -0.979
   * - ``u_core.u_host_link.u_tx.slots[2][3]/D``
     - -0.799
     - -0.381
     - -0.959
   * - ``u_core.u_despreader.acc_i[20]/D``
     - -0.748
     - -0.483
     - -0.919
   * - ``u_core.u_despreader.hold_i[15]/D``
     - -0.669
     - -0.412
     - -0.841
   * - clock gate ``_75776_/GATE``
     - -0.583
     - -0.249
     - -0.756
   * - ``u_core.u_resampler.addend[11]/D``
     - -0.354
     - -0.190
     - -0.575
   * - ``u_core.u_host_link.u_tx.slots[3][7]/D``
     - -0.314
     - +0.077
     - -0.448

So the ECO's repairs aim at the right paths now. The table lists 7 of the 20; the other 13 follow the same pattern.

Shift mode constraints
----------------------

In shift every scan flop stores its scan input, so its functional D pin decides nothing, and every clock gate passes the clock whatever its GATE pin holds, since SCE is at 1. The kit's Liberty puts no SCE condition on those pins' hold checks, so the timer checked them, and under the one scan clock the RX domain's short tree against the core's read up to 2.35 ns of hold miss on 292 D pins in r07a. Three forms of the constraint were tried on r07a's database with ``signoff run --only timing``:

- a 10 ns minimum input delay on the converter and host inputs, like ``scan_in``: sign-off's sdc check refuses it ("input_delay/shift: adc_sdo[0] ... [10, 20] ns against the pin edge ... (min at most 0, max at least 20)");
- hold off the D and GATE pins from every startpoint: the constrained check refuses it, since 21 input ports then keep setup but lose hold ("port_hold");
- hold off the D and GATE pins from registers only, with the converter data and host inputs held low by case analysis for the whole shift: sdc, constrained and exceptions pass. This is what ``sdc/shift.sdc`` holds.

``make check-shift-capture`` proves the exception on the final netlist: each named pin is on a scan flop whose Liberty next state is ``(SCE*SCD)+(!SCE*D)`` or on a clock gate whose state table passes the clock while SCE is high, and the timer's constant propagation under the shift case analysis gives every such SCE the value 1. On r08: 10,441 D pins and 264 GATE pins pass. Its fault run ties one scan flop's SCE low and is refused by name.

ECO stage
---------

The ECO stage times on sign-off's slow and fast SPEF of the routed database. Before the session's own hold repair, ``flow/mode_hold.tcl`` reads sign-off's per-endpoint hold and removal slack of all three modes and corners (``timing/MODE/CORNER/sta.tsv``) and puts a chain of ``sg13g2_dlygate4sd3_1`` ahead of every endpoint under 0.02 ns, long enough at each corner to lift it to 0.10 ns, unless the session's setup slack at that pin would then keep less than 0.3 ns. On r08:

- mode hold: 239 chains of 314 cells, no endpoint left alone. Most are despreader bank data and SRAM data inputs at fast, plus ``host_tx_d``, ``host_tx_valid``, ``irq`` and the RX synchronizers in the core;
- the session's own hold repair: 305 buffers for 323 endpoints;
- repair_design: 20 buffers on 13 nets for 12 fanout and 1 slew violation; setup repair: 80 cells resized, 66 pin swaps, session WNS -0.32 ns;
- 716 cells new, resized or moved, 1,445 nets routed again, then three rounds of antenna repair (23 nets, then 0); router violations 0.

Sign-off of r08
---------------

``SIGNOFF FAIL dochart_arx (not signed off)``: 23 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals), routing, slack and clocks stay open on their pending rows, and four fail:

- antenna and drc fail only on their pending rows, under which nothing fails any more: the chip has 0 antenna violations and a clean DRC, fill density included (r07a: 8 windows under 25% on Metal2 to Metal4). Both rows are removed.
- electrical: 26 pins over the slew limit at slow (23 at typical, 14 at fast), all SRAM data inputs, worst ``u_core.hist4.u_cell/A_DIN[54]`` 1.66 ns against 0.595 ns. Sign-off's timing of the routed database before the ECO found none, and the pending row had been removed on that figure (see r08b below for the cause).
- record: the run was not recorded, so runs/signoff.csv holds r07a's figures, and every figure that moved (setup, hold, cell area, exceptions) differs from it.

Other figures: power 86.9 mW on the workload; static IR drop VDD 0.66 mV, VSS 0.98 mV, VDDA 4.10 mV, VSSA 5.36 mV (at most 0.45%); die 3,014.88 x 3,016.44 um (9.0942e6 um2), utilization 59.5%; 55,176 synthesized cells. The sign-off command took 2 h 31 min on 8 jobs, most of it in DRC.

The project's own checks, run after it: 11 of 12 steps pass. check-scan (4 chains, 0011 and 1010), check-shift-capture, check-layout (13 items), check-em (worst 0.242 of the limit, VDDA Metal3; VDD 0.206, VSS 0.227 on Metal1), reset-x and the fault run of each pass; check-insertion fails (below).

Timing by mode and corner from sign-off (worst slack in ns, with the number of endpoints missing):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -1.436 (148)
     - +2.294
     - +3.201
     - +0.152
     - +0.098
     - +0.052
   * - bypass
     - -1.436 (148)
     - +2.636
     - +3.632
     - +0.152
     - +0.098
     - +0.052
   * - shift
     - +6.513
     - +7.292
     - +7.727
     - +0.153
     - +0.098
     - +0.062

Hold and removal now pass in every mode and corner. Setup at slow got worse in the ECO, from -0.82 to -1.44 ns, and the worst paths are clock gating checks: ``u_core.u_despreader.eval_user[2]`` into the enable of gate ``_75776_`` (-1.44 ns) and ``u_core.u_host_link.u_registers.dly_value[3]`` into the enables of about 128 gates (-0.66 ns), besides the host link's ``tx.slots`` (10 endpoints) and the despreader's ``eval_max`` and ``eval_min``. The report shows the cause:

::

     8  137.3280    0.8617    0.7330    3.9079 ^ fanout12200/X (sg13g2_buf_1)
     8  169.9001    0.8652    0.8073    5.7376 v fanout12190/X (sg13g2_buf_1)
    ...
                    0.1165    0.0003   11.4677 ^ _75776_/GATE (sg13g2_slgcp_1)
    ...
                    0.0393    0.0025   10.3019 ^ _75776_/CLK (sg13g2_slgcp_1)

Both ``sg13g2_buf_1`` were inserted by the ECO's repair_design for fanout violations that sign-off does not count: OpenROAD counts the antenna diodes of the routing stage among a net's loads, sign-off leaves them out, and sign-off found no fanout miss before the ECO. The setup repair that followed saw the new nets without parasitics, since sign-off's SPEF does not hold them, and read -0.32 ns where sign-off reads -1.44 ns. The gate's clock arrives 0.73 ns before the launching register's, the cost of the gate taps.

Run r08b: the ECO stage again, without repair_design
----------------------------------------------------

Run r08b repeated the ECO stage on r08's routed database and sign-off's timing of it, in a scratch checkout, with two changes to ``flow/eco.tcl``: no repair_design, and setup repair by sizing and pin swaps alone (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), which keep every net that sign-off's extraction covers. The first try without repair_design stopped in repair_timing's buffering with RSZ-0074 ("Failed to build tree from global routes for pin '_65849_/Y' and net '_30402_' ... found route to 1 pins, expected 2"), the second in its buffer removal on another net, both nets that the router had given antenna diodes after global route. The third finished: mode hold 239 chains of 314 cells as in r08, setup repair 68 cells resized and 59 pin swaps (session WNS -0.27 ns), session hold repair 21 buffers (r08: 305), 678 cells new, resized or moved, two rounds of antenna repair, 0 router violations. Then ``signoff run --only timing`` on its final database (6 jobs, 9.5 minutes):

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - r08
     - r08b
   * - setup WNS / TNS / endpoints, slow, func and bypass
     - -1.436 / -62.8 / 148
     - -0.299 / -2.80 / 21
   * - worst setup path
     - ``eval_user[2]`` to gate ``_75776_``
     - ``u_core.u_host_link.u_registers.read_address[6]`` to ``u_core.u_host_link.u_tx.slots[3][3]``
   * - hold, every mode and corner
     - met, worst +0.052
     - met, worst +0.049
   * - pins over the slew limit (slow / typical / fast)
     - 26 / 23 / 14, all on SRAM data inputs (worst ``u_core.hist4.u_cell/A_DIN[54]``, 1.66 ns)
     - 26 / 20 / 13, all on SRAM data inputs (worst ``u_core.hist4.u_cell/A_DIN[62]``, 1.68 ns at slow against 0.595)
   * - clock pins over 150 ps at typical
     - 7, worst 300 ps
     - 7, worst 303 ps

The slew misses come from the mode hold chains. ``flow/mode_hold.tcl`` placed each chain at its load's instance origin, which for an SRAM is a corner several hundred um from its data pins, so a ``sg13g2_dlygate4sd3_1`` drove that wire. The chain now stands at the load pin itself.

Run r08c repeated r08b's ECO with that change (the flow of commit ``1cc861c``, same scratch checkout), and ``signoff run --only timing`` on its final database read: electrical passes (no pin over slew, capacitance or fanout in any mode or corner), setup -0.246 ns on 14 endpoints (TNS -1.53 ns), all in the host link's ``tx.slots`` from ``read_address``, hold met with the worst +0.029 ns (output hold on ``host_tx_d[0]`` at fast), 7 clock pins over 150 ps at typical (299 ps). The ECO moved or added 1,189 cells and routed 2,293 nets again. r08c has had no DRC, LVS or whole sign-off run.

Clock tree
----------

``make check-insertion`` on r08 before the ECO, with sign-off's slow SPEF of the routed database:

::

    insertion registers slow: 10220 pins, earliest 1.932 ns (u_core.u_combiner.desp_word[32]$_DFF_PN0_/CLK), latest 3.175 ns (u_core.u_resampler.window[1465]$_DFFE_PN0P_/CLK), mean latest 2.743 ns
    insertion SRAMs slow: 14 pins, earliest 1.717 ns (u_core.desp1.u_cell/A_CLK), latest 2.366 ns (u_core.hist4.u_cell/A_CLK), mean latest 2.162 ns
    FAIL insertion_max: latest clock arrival 3.175 ns at u_core.u_resampler.window[1465]$_DFFE_PN0P_/CLK, limit 3.000 ns
    FAIL sram_early: SRAM clocks 0.581 ns ahead of the registers on average, target 0.9 ns, range 0.6 to 1.2 ns

The final database reads the same (latest 3.176 ns, mean 2.743 ns), 1.41 ns below r07a's 4.59 ns. About 450 registers arrive after 3.0 ns, most of them behind the clock gate of the resampler's window (net ``_43180_``, about 150 leaf buffers). The gate taps of ``flow/cts.tcl`` cannot climb past a net that already has 8 loads, which stops the smaller gates one or two levels short.

The latest register's clock path on the final database at slow, with sign-off's slow SPEF and the 5% late derate (``report_checks -from`` its clock pin):

.. list-table::
   :header-rows: 1

   * - segment
     - stages
     - delay (ns)
   * - clock mux and root gate
     - 2
     - 0.48
   * - trunk (``clk_trunk_1``, ``clk_trunk_2``)
     - 2
     - 0.44
   * - builder's tree to the gate's tap
     - 2
     - 0.54
   * - gate tap (``clk_gate_tap_16``, ``sg13g2_buf_8``)
     - 1
     - 0.16
   * - clock gate ``_87807_``
     - 1
     - 0.22
   * - the gate's subtree (net ``_43180_``)
     - 5, one of them 0.45 ns (``clkbuf_6_45__f__43180_``, 0.23 pF)
     - 1.34
   * - total
     - 13
     - 3.18

This gate already hangs one level below the builder's root, so the taps cannot lift it further. Its subtree of about 2,560 registers is what remains to be cut: a clone of the gate for each part of the window, or a subtree built with fewer and evenly loaded levels.

A third attempt was made at the clock tree stage only, on placement estimates, in a scratch checkout (4 threads, three runs of 20 to 24 minutes). It replaces the gate taps by early branches: a late gate or SRAM pin gets an ``sg13g2_buf_16`` of its own, fed from the net of the gate tree or of the trunk's end that brings it closest to its target, at most three such branches to a net, since every load on an upper net slows all paths below it; and every register or SRAM pin more than 300 um from its tree buffer gets a buffer beside that driver, which is the cause of the seven clock pins over 150 ps (all seven hang straight on upper tree buffers 311 to 663 um away).

.. list-table::
   :header-rows: 1

   * - clock tree stage, slow, placement estimates
     - r08 (gate taps)
     - attempt 3, run 2
     - attempt 3, run 3
   * - latest register (ns)
     - 2.751
     - 2.735
     - 2.679
   * - mean of latest arrivals (ns)
     - 2.530
     - 2.429
     - 2.401
   * - SRAM lead (ns, 0.6 to 1.2)
     - 0.563
     - 0.541
     - 0.610
   * - setup WNS / TNS (ns)
     - -0.14 / -0.60
     - -0.17 / -1.93
     - -0.16 / -1.99
   * - hold buffers
     - 1,355
     - 1,429
     - 946

Run 1 of the attempt was stopped when its branches, with their wire on the tree's own nets, made the ungated registers 0.3 ns later. Run 3 gains 0.07 ns at the latest register. With r08's 0.42 ns between the estimate at the clock tree stage and the routed figure, it would read about 3.1 ns routed, so it does not reach the limit either, and it costs setup. It is kept as a patch (runs/r08_clock_attempt3.patch, against ``flow/cts.tcl`` of commit ``f787653``) and is not in the flow. The tail that remains is about 300 registers behind small gates for which no net with room was found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07a
     - r08
   * - setup WNS / TNS at slow (sign-off)
     - -2.69 / -115.6 ns
     - -1.44 / -62.8 ns (r08b: -0.30 / -2.80 ns; r08c: -0.25 / -1.53 ns)
   * - hold, worst over modes and corners
     - -4.28 ns
     - +0.052 ns
   * - pins over slew / capacitance
     - 380 / 32
     - 26 / 0
   * - latest register clock arrival
     - 4.59 ns
     - 3.18 ns
   * - antenna violations
     - 1
     - 0
   * - DRC
     - 8 fill windows
     - clean
   * - LVS
     - pass
     - pass
   * - cell area
     - 1.299 mm2
     - 1.325 mm2

Picture: runs/r08_final.png.

What was not done
-----------------

- The sign-off run was not recorded in runs/signoff.csv (no ``--record``), so sign-off's record check fails on every figure that moved.
- r08b and r08c were judged by sign-off's timing alone; neither has had a whole sign-off run.
- The fanout and parasitics faults of the ECO above are not fixed, so setup is not closed.
- Attempt 3 of the clock tree was not routed, and its gating checks and bypass and shift figures were not read.
