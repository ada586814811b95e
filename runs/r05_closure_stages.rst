Run r05: repair on global routes and the ECO stage
==================================================

The second full pass rebuilt the chip from synthesis on a new machine, with the fixes that run r04 called for: timing repair on the global routes, a scripted ECO stage on the routed database that now feeds the final one, hold on the scan links, the analog straps on the manufacturing grid, a gate-level model for the analog pads and a new fill. The flow is at commit ``cb264a7``. Every stage ran on 8 threads.

.. image:: r05_final.png
   :width: 480
   :alt: routed chip after the ECO stage, run r05

What changed
------------

- Synthesis keeps each state machine's encoding (``-nofsm``). The recoded ``clear_user`` machine of the combiner had left the eight ``admit_ok`` registers without a partner in the RTL comparison.
- The clock tree stage builds with ``-balance_levels`` and repairs hold with ``scan_en`` released from case analysis, so the links from flop to scan input get delay cells. Three flow-only settings go with it (doc/plan.rst, Timing exceptions).
- The global route stage splits the nine clock nets that the tree builder left above fanout 8 (16 or 32 registers on one root buffer of a gated net), then runs ``repair_design`` and ``repair_timing -setup`` on the global routes with incremental rerouting, and hold repair on placement estimates.
- The ECO stage reads an extraction of the routed database made in a session of its own, repairs slew, setup and hold, legalizes new cells with every untouched cell locked, takes up the wires of the 8,332 nets whose pins changed or moved, and routes them again with antenna repair. ``final`` now reads its result.
- The VDDA and VSSA straps lie on the 5 nm grid, and VDDA runs straight down where its pad spans the PLL pin.
- The fill keeps each tile pattern on one grid for the whole die, with half-step copies on Metal1 and Metal2.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - what it did
   * - synthesis, floorplan, power grid
     - 1.5 min
     - 55,392 cells after buffer removal
   * - placement
     - 8 min
     - scan, global and detailed placement, repair; setup -0.93 ns (the four ``adc_cnv`` ports only)
   * - clock tree
     - 14 min
     - tree, trunk repeaters, setup and hold repair
   * - global route
     - 22 min
     - fanout split, ``scan_en`` tree, global route (20 overflow iterations to 0), repair, second global route
   * - detailed route
     - 30 min
     - antenna diodes, fill, 0 violations, one antenna round
   * - ECO
     - 54 min
     - extraction, repair (75 buffers, 384 resized, 3,852 hold cells), incremental global route, detailed route to 0 violations, one antenna round
   * - final and GDS
     - 4 min
     - hand-off files, seal ring, fill, stream
   * - sign-off
     - 138 min
     - every check, func, bypass and shift

Three stage runs were stopped and started again on the way, and their causes are fixed in the scripts. With ``scan_en`` free, the scan outputs showed a 7.9 ns setup miss that the clock tree stage's repair could not fix and worked on for ten minutes. Hold repair on global-route parasitics reroutes the nets of every delay cell it inserts, and had done a few hundred of about 2,500 endpoints after 15 minutes. Legalizing under the incremental router after hold repair then crashed it (signal 11 in ``addDirtyNet``), so the stage now routes the whole design again at its end.

Timing by stage
---------------

Slow corner, func, setup and hold slack in ns. The flow's own figures come from placement estimates, global routes and an extraction with the flow's typical rules for both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement (ideal clocks)
     - -0.93
     - -2.7
     - not timed
   * - clock tree, after repair
     - -0.89
     - -57.6
     - -6.45 (divided clocks, with both corners loaded)
   * - global route, before repair (r04: -7.70, -1,483)
     - -5.26
     - -1,104.9
     -
   * - global route, after repair
     - -2.52
     - -553.9
     - -1.72
   * - routed and extracted, before the ECO
     - -6.66
     - -1,064.9
     - -1.06
   * - after the ECO
     - -4.64
     - -1,151.1
     - -0.43

Repair on the global routes took the worst setup path from -5.26 to -2.52 ns, against -7.70 ns left unrepaired in r04. Detailed routing then lost 4 ns again on a few nets between channels A and B: ``_74985_`` (``sg13g2_o21ai_1`` at 1,612, 2,028 um in channel A) drives one load at 1,624, 1,548 um in channel B, and its routed wire went round an SRAM row to 0.60 pF, with a 9 ns slew::

     1    0.60    8.96    6.42   12.30 ^ _74985_/Y (sg13g2_o21ai_1)
     1    0.06    2.22    4.36   16.66 v _74986_/Y (sg13g2_nand2_1)

The ECO stage's resizer could not buffer those nets (RSZ-0075, ``makeBufferedNet failed``), so the worst path moved only to -4.64 ns. The vertical room between the two channels is the 40 um gap between each row's two macros, and global routing needed 20 overflow iterations to find it for all the despreader's crossing nets.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement estimates)
     - limit
     - r04
     - r05
   * - latest register clock arrival from ``u_pll/CLK``
     - 3.0 ns
     - 4.94 ns
     - 5.11 ns
   * - mean register arrival
     -
     - 3.9 ns
     - 4.01 ns
   * - SRAM clock pins
     - about 0.9 ns ahead of the mean
     - 0.84 ns ahead
     - 0.57 to 1.38 ns ahead, without taps

The latest registers sit behind a clock gate that hangs at a leaf of the main tree and drives a subtree of its own, 17 stages from the PLL pin. On global routes the gated branches arrived up to 2.8 ns after the free ones, and that skew is the cause of the hold misses at the ECO stage. A trial that cloned every clock gate once for each group of eight registers (237 gates into 1,316 more) brought the latest arrival to 4.22 ns and the mean to 3.62 ns, but the clones' enable nets lengthened global routing from 6.9 to 9.0 m and it ended with overflow, so the trial was dropped.

Floorplan trial
---------------

A trial beside the run widened the gap between each SRAM row's two macros from 40 to 160 um, and took the room from the west strip (320 to 260 um), so that the despreader's crossing nets get a straight way between the channels. It ran to global route on 4 threads with everything else as in r05:

.. list-table::
   :header-rows: 1

   * - figure (slow, func)
     - r05
     - wider gap
   * - placement setup WNS, TNS
     - -0.93, -2.7 ns
     - -1.77, -548.7 ns
   * - after the tree: setup WNS; latest register
     - -0.89 ns; 5.11 ns
     - -1.73 ns; 4.48 ns
   * - global route wire length
     - 6.86 m, no overflow
     - 7.46 m, 265 overflow left after the extra iterations (GRT-0116)

The narrower west strip crowded the logic that lies there, and global routing failed, so the trial was dropped.

A second trial, after the detour count below, widened only the gap of the double row between the channels (``hist2`` to ``hist5``) to 151 um, with a west strip of 290 um at those two rows alone, and kept every other row as in r05:

.. list-table::
   :header-rows: 1

   * - figure (slow, func)
     - r05
     - wide gap in the double row
   * - placement setup WNS, TNS
     - -0.93, -2.7 ns
     - -0.97, -138.2 ns
   * - after the tree: setup WNS; latest register
     - -0.89 ns; 5.11 ns
     - -1.36 ns; 5.18 ns
   * - global route before repair: WNS, TNS; wire length
     - -5.26, -1,104.9 ns; 6.86 m
     - -7.89, -2,123.4 ns; 7.24 m
   * - global route after repair: setup WNS, TNS; hold
     - -2.52, -553.9 ns; -1.72 ns
     - -5.27, -819.2 ns; -2.83 ns

It routed globally without overflow but came out worse at every stage that it reached; its worst path after repair was a recovery path on the core reset tree (a ``sg13g2_buf_1`` fan-out buffer at 1.76 ns of slew). Global-route timing does not show the routed detours (r05 itself read -2.52 ns there and -6.66 ns once routed), so the trial does not settle whether the wider gap shortens them; it was not taken further.

Sign-off
--------

The verdict was SIGNOFF FAIL. ``signoff run signoff/dochart_arx.toml --out build/signoff/dochart_arx -j 8 --record`` ran on ``build/flow/final.odb``, ``final.v`` and ``final.gds`` in 138 minutes, most of it in DRC; the project's own checks ran from their make targets on the same database beside it, and ``check-em`` and ``check-insertion`` after it, on its current files and extraction. Six checks failed only on pending rows written for r04 that nothing fails under any more; those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, bench, coverage, mutants, placement, antenna, parasitics, corners, grid, sdc, exceptions, macros, lvs, goals
     - pass
     - 55,178 cells; 15 bench runs; LVS 26 of 26 items
   * - gatesim, crossings, power, ir, constrained, drc
     - pass but for a stale pending row
     - power 89.6 mW; static drop VDD 1.08 mV, VSS 1.09 mV, VDDA 4.10 mV, VSSA 5.36 mV (at most 0.45%); DRC finds nothing outside the kit's black boxes (820 markers inside bond pads where they meet their I/O cells are not counted)
   * - equiv
     - 5 of 6
     - ``u_pad_vdda/pad`` and ``u_pad_vssa/pad`` differ (supply nets in the layout)
   * - rtl
     - 4 of 6
     - 185 of 10,508 registers undecided (the combiner's ``energy_sum`` and others); the analog pads as in equiv
   * - routing
     - 5 of 6
     - top_layer counts the 50 bond-pad ports on TopMetal2 (pending row marked tool)
   * - slack
     - 37 of 63
     - setup -6.30 ns at slow (func, bypass), -0.22 ns at typical; recovery -0.87 ns; hold -0.39 / -0.47 / -0.54 ns (slow, typical, fast); output hold on ``adc_cnv`` -1.29 ns; shift: input hold from ``adc_sdo`` -4.13 ns and removal -0.96 ns on the link reset
   * - electrical
     - 10 of 28
     - 353 slew and 86 capacitance misses at slow, worst 8.54 ns and 815 fF, on the detoured nets
   * - clocks
     - 21 of 33
     - port-register skew 1.30 ns (func), 4.33 ns (bypass), 4.26 ns (shift); 70 clock pins over 150 ps at typical, worst 1,046 ps

The worst setup path, from sign-off's report::

    u_core.u_despreader.eval_user[1] to u_core.u_despreader.cand_early[9], slow, func: -6.2964 ns
    1120 of 22063 endpoints miss, by 2274 ns in all

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan`` and its fault run
     - pass: four chains of 2,610, 2,610, 2,610 and 2,611 flops and two lockup latches shift 0011 and 1010 through; the fault run is rejected
   * - ``make check-layout`` and its fault run
     - pass, 13 of 13 (utilization 61.0%, PLL keep-out, VDDA isolation, pad sides, macro orientation); the keep-out and VDDA faults are rejected
   * - ``make check-insertion`` and its fault run
     - fail: latest register 6.49 ns at slow on sign-off's extraction against 3.0 ns; SRAMs 0.55 ns ahead of the registers' mean against 0.6 to 1.2 ns; the fault run is rejected
   * - ``make check-em`` and its fault run
     - pass: worst 0.32 of the LEF's limit (VSS, Metal1), VDD 0.21, VDDA 0.24, VSSA 0.08; a 50 mA current on a Metal1 rail fails
   * - ``make reset-x`` and its fault run
     - pass; an unreset CNV register is rejected

One make signoff invocation
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran once, as one command, on the same build: every stage's inputs were unchanged, so make rebuilt nothing and went straight to the sign-off command (8 jobs) and the ten own-check steps. It took 166 minutes, beside a flow trial on 6 threads (run r06); DRC ended 9,374 s into the sign-off run. The sign-off command gave::

    SIGNOFF OPEN dochart_arx (not signed off): 23 passed; open: equiv, rtl, routing, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

OPEN means that the six checks fail only within their rows in signoff/pending. Its 16 figures equal those of the first r05 run, so ``runs/signoff.csv`` is unchanged. The own checks gave the same results as above: check-scan, check-layout, check-em and reset-x pass, check-insertion fails at 6.49 ns, and each fault run fails as it must. The target's summary line was ``10 passed, 1 failed``, and it exits non-zero for the failed insertion check.

Where the routed wires go round
-------------------------------

``make route-detours`` (``scripts/route_detours.py``) lists the signal nets of the routed database, before the ECO stage, whose wire is over 800 um long and over twice the pins' half perimeter plus 400 um. It finds 186 such nets of 68,466, with 377 mm of wire against 117 mm of half perimeter. All of the worst lie between y = 1,412 and 2,176 um: they join channel B (below ``hist4`` and ``hist5``) to channel A (above ``hist2`` and ``hist3``). Those four SRAMs stand back to back, a block 396 um tall from x = 676 to 2,285 um, whose only vertical passage is the 41 um gap between ``hist2``/``hist4`` and ``hist3``/``hist5``. The worst setup path of the routed database runs through one of them::

    u_core.u_despreader.sum_group[0] to u_core.u_despreader.acc_q[18], slow, func, own extraction: -6.66 ns
      _74985_/Y (sg13g2_o21ai_1)  0.60 pF  slew 8.96 ns  delay 6.42 ns   (net _24768_: 3,029 um routed, 492 um half perimeter)

Without that one net the path would meet its clock with about 3.5 ns to spare.

Congestion map
--------------

.. image:: r05_congestion.png
   :width: 640
   :alt: global-route congestion of r05, vertical layers left, horizontal layers right

``make congestion-map`` (``scripts/congestion_dump.tcl`` and ``scripts/congestion_map.py``) draws the guides of ``build/flow/6_grt.odb``, the global routes that detailed routing follows, against the tracks that the global-route stage's layer adjustments leave: vertical layers (Metal2, Metal4) on the left, horizontal layers (Metal3, Metal5) on the right; dark blue is idle, yellow 0.8, red 1.0 and magenta over 1.0; SRAMs and the PLL are outlined. The map counts a guide on every gcell it covers, so it reads higher than the router, which reported no overflow; it is for finding where demand gathers. From its report (``build/layout_checks/congestion_map.rpt``)::

    Metal2     V   demand 231136  capacity 353512  ratio 0.654
    Metal4     V   demand 198079  capacity 858530  ratio 0.231
    vertical: gcells in the core 102720, at or above 0.9 4256, above 1.0 1958, largest ratio 1.44
      vertical hot spot at (2394.0, 1918.8) um: ratio 1.44
    Metal3     H   demand 332319  capacity 572353  ratio 0.581
    Metal5     H   demand 193720  capacity 1475384  ratio 0.131
    horizontal: gcells in the core 102720, at or above 0.9 3305, above 1.0 1389, largest ratio 1.31

The vertical demand gathers in the east strip beside the double row (x 2,285 to 2,660 um, y 1,600 to 2,000 um) and along the west strip: the nets between channels A and B go round the double row's ends as well as through its 41 um gap. Horizontal demand gathers in the channels either side of the double row. The same map of the second floorplan trial's global routes (151 um gap in the double row) puts the gap itself over 1.0 and raises the gcells over 1.0 from 1,958 to 2,187 vertical and from 1,389 to 2,841 horizontal, so a wider gap alone moves the crowding rather than removing it.

What to fix next
----------------

1. Give the despreader's crossing nets a way through the double SRAM row: widen only the gap between ``hist2``/``hist4`` and ``hist3``/``hist5`` (to about 160 um, taking the room from both side strips, not from the west one alone as the trial did), or keep the despreader's lanes for channel A and channel B each on their own side and register the few signals that must cross.
2. Keep the gated branches within the tree's depth: clone clock gates only where their registers spread over more than one cluster, with the enable nets buffered, and judge it at global route.
3. Leave the analog pads' ``pad`` pins and the PLL's ``VDDA`` and ``VSSA`` unconnected in the RTL and join them in the power grid stage, so that the synthesized and final netlists agree (equiv, rtl).
4. Balance the forwarded clocks with their launching port registers.
