Run r06: the SRAM rows against the core's edges, a central spine
================================================================

Run r06 rebuilt the chip from synthesis with three changes that run r05 called for, and ran ``make signoff`` on it whole. The flow is at commit ``40eb039``; every flow stage ran on 6 threads (streaming on 4), and the sign-off command on 14 jobs (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``).

What changed
------------

- Floorplan: each SRAM row's west macro stands 10 um from the core's west edge and its east macro 10 um from the east edge (``macro_edge_gap``), so that the room between them lines up in every row as one central spine, 695 um wide in the rows of two history banks. In r05 the rows started 320 um from the west edge with 40 um between their macros, and the despreader, which reads every history bank, lay across the double row of ``hist2`` to ``hist5``: 186 of its nets were routed round that row (record r05, Where the routed wires go round).
- RTL (``rtl/dochart_arx.sv``, for sign-off's equiv and rtl reports of r05): the analog pads' ``pad`` pins and the PLL's ``VDDA`` and ``VSSA`` pins are left open in the RTL, and the power grid stage makes the VDDA and VSSA nets and joins the pins to them. No logic changed; the bench passes all 15 runs.
- Shift mode: the functional inputs were given a minimum input delay of 10 ns, as ``scan_in`` has. Sign-off's sdc check rejects that (below), so the change is taken back after this run.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - what it did
   * - synthesis, floorplan, power grid
     - 2 min
     - 55,176 cells (sign-off size check)
   * - placement
     - 9 min
     - scan, global and detailed placement, repair
   * - clock tree
     - 10 min
     - tree, trunk repeaters, SRAM taps, setup and hold repair
   * - global route
     - 13 min (22 min in r05)
     - global route with overflow iterations to 0, repair, second global route
   * - detailed route
     - 57 min, beside the r05 sign-off run on 8 jobs
     - antenna diodes, fill, 0 violations
   * - ECO
     - 44 min
     - extraction, repair (64 buffers for slew, 174 cells resized, 188 hold buffers), incremental route to 0 violations, antenna round
   * - final and GDS
     - 6 min
     - hand-off files, seal ring, fill, stream
   * - make signoff
     - 163 min
     - the sign-off command in func, bypass and shift at every corner, then the ten own-check steps

Timing by stage
---------------

Slow corner, func, in ns; the flow's own figures (placement estimates, global routes, the flow's extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - r05 setup WNS, TNS
     - r06 setup WNS, TNS
     - r06 hold WNS
   * - placement (ideal clocks)
     - -0.93, -2.7
     - -0.83, -3.1
     - not timed
   * - clock tree, after repair
     - -0.89, -57.6
     - -0.10, -0.8
     - -6.25 (divided clocks, both corners loaded, as in r05)
   * - global route, before repair
     - -5.26, -1,104.9
     - -3.22, -258.5
     -
   * - global route, after repair
     - -2.52, -553.9
     - -1.14, -23.3
     - -0.24
   * - routed and extracted, before the ECO
     - -6.66, -1,064.9
     - -2.23, -168.1
     - -0.11
   * - after the ECO
     - -4.64, -1,151.1
     - -1.46, -20.8
     - 0.05

The clock tree stage put the latest register at 4.29 ns from ``u_pll/CLK`` on placement estimates (5.11 ns in r05) and the mean at 3.66 ns.

Congestion and detours
----------------------

.. image:: r06_congestion.png
   :width: 640
   :alt: global-route congestion of r06, vertical layers left, horizontal layers right

``make congestion-map`` on ``6_grt.odb`` (vertical layers left, horizontal right; the colours and the way it counts are as in record r05, Congestion map)::

    vertical: gcells in the core 102720, at or above 0.9 3799, above 1.0 1548, largest ratio 1.44   (r05: 4256, 1958)
    horizontal: gcells in the core 102720, at or above 0.9 1073, above 1.0 336, largest ratio 1.31  (r05: 3305, 1389)

Vertical demand now gathers in the spine between the double rows, where the despreader's cells sit; the channels carry far less horizontal demand than in r05. Global-route wire length fell from 6.86 to 6.04 m. ``make route-detours`` on the routed database finds 8 detoured nets of 65,759 with 7.7 mm of wire against 2.1 mm of half perimeter (r05: 186 nets, 377 mm against 117 mm); the longest is 1,197 um for 375 um.

The final layout:

.. image:: r06_final.png
   :width: 480
   :alt: routed chip after the ECO stage, run r06

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran as one command in 163 minutes; DRC ended 9,176 s into the sign-off run. The sign-off command gave::

    SIGNOFF FAIL dochart_arx (not signed off): 17 passed; failed: equiv, rtl, grid, antenna, ir, drc, lvs, sdc;
    open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=55176 cell_area_um2=1.2985e+06 wire_length_um=4.6016e+06 power_mw=86.491
             setup_slack_ns=-2.6853 hold_slack_ns=-2.3522

.. list-table::
   :header-rows: 1

   * - check
     - r06
     - r05
   * - equiv, rtl
     - pass, failing only on their pending rows, which are removed (rtl: 185 of 34,986 compare points rest on 20,000 random cycles, the combiner's ``energy_sum`` and others)
     - fail on the analog pads' ``pad`` pins
   * - slack, setup at slow (func, bypass)
     - -2.69 ns, 262 endpoints, 115.6 ns in all (``u_core.u_resampler.window[1827]`` to ``addend[11]``)
     - -6.30 ns, 1,120 endpoints, 2,274 ns
   * - slack, hold and removal
     - output hold on ``adc_cnv`` -1.25 / -0.96 / -0.75 ns (slow, typical, fast); bypass hold from ``scan_in[3]`` -0.05 / -0.21 / -0.25 ns; shift: hold -2.35 / -1.55 / -1.10 ns into the link's frame synchronizer and others, removal -1.15 / -0.85 / -0.67 ns on the link reset
     - output hold on ``adc_cnv`` -1.29 ns; func hold -0.54 ns at fast; shift input hold from ``adc_sdo`` -4.13 ns
   * - electrical
     - 380 slew and 32 capacitance misses at slow, worst 4.49 ns and 518 fF
     - 353 and 86, worst 8.54 ns and 815 fF
   * - clocks
     - port-register skew 0.52 ns (func), 3.72 ns (bypass), 3.66 ns (shift); 7 clock pins over 150 ps at typical, worst 247 ps
     - 1.30, 4.33, 4.26 ns; 70 pins, worst 1,046 ps
   * - antenna
     - fail: one net on Metal3 at ratio 240 against 200, left by the ECO stage's route
     - pass
   * - drc
     - fail: Metal2, Metal3 and Metal4 coverage under 25% in 8 windows of 800 x 800 um over the spine and its SRAM rows; no other marker outside the kit's black boxes
     - pass
   * - power; IR drop
     - 86.5 mW; VDD 0.56 mV, VSS 1.56 mV (VDDA, VSSA: error, below)
     - 89.6 mW; VDD 1.08 mV, VSS 1.09 mV, VDDA 4.10 mV, VSSA 5.36 mV
   * - grid, lvs, routing shorts
     - fail on the analog bond pads (below); LVS otherwise 25 of 26 items
     - pass; LVS 26 of 26
   * - sdc
     - fail: functional inputs in shift with a minimum input delay of 10 ns
     - pass
   * - bench, gatesim, coverage, mutants, crossings, constrained, exceptions, power, size, structure, placement, parasitics, corners, macros, goals
     - pass
     - pass

The own checks that ``make signoff`` runs after the command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan`` and its fault run
     - pass: four chains of 2,610 to 2,611 flops and two lockup latches shift 0011 and 1010; the fault run is rejected
   * - ``make check-layout`` and its fault run
     - pass, 13 of 13 (utilization 59.0%, PLL keep-out, VDDA isolation, pad sides, macro orientation); the faults are rejected
   * - ``make check-insertion`` and its fault run
     - fail: latest register 4.59 ns at slow on sign-off's extraction (r05 6.49 ns) against 3.0 ns; SRAMs now 0.76 ns ahead of the registers' mean, within 0.6 to 1.2 ns; the fault run is rejected
   * - ``make check-em`` and its fault run
     - fail, both: sign-off wrote no VDDA current file, since ir stopped on VDDA, and the check fails on the missing file as it must; no figure in r06
   * - ``make reset-x`` and its fault run
     - pass; an unreset CNV register is rejected

The target's summary line was ``7 passed, 4 failed`` (the sign-off run, check-insertion, check-em and check-em's fault run).

Three failures come from the RTL change and one from the shift-mode change, and none of them is in the design's logic or timing:

- With the pad pins open in the netlist, the floorplan stage's ``place_bondpad`` placed the two analog bond pads but joined them to no net, so VDDA and VSSA had no block pin: grid (``fed/VDDA``, ``fed/VSSA``) and ir (``drop/VDDA``, ``drop/VSSA``, an error, since the drop cannot be computed without a feed) fail, and routing and lvs find a short between each analog pad's ``pad`` pin and its bond pad's unconnected pin. The flow after this run makes the two nets in the floorplan stage on the pads' pins, before the bond pads are placed, as r05's netlist did; through the power grid stage that gives VDDA and VSSA each a block pin, the bond pad, the pad and the PLL pin, as in r05. The stages after the power grid were not run to the end on it by this record (see Not done).
- sdc rejects a minimum input delay above 0 on the functional inputs in shift (``input_delay/shift``, [10, 20] ns against min at most 0), so that change is taken back, and the shift-mode hold from ``adc_sdo`` (-4.13 ns in r05) is open again.

Not done
--------

- The fixed flow (commit ``8b5c9e6``) ran from synthesis through detailed routing (6 threads): placement, clock tree, global route and the routed database gave the same figures as r06 (-0.83, -0.10, -1.14, -2.23 ns; 8 detoured nets), and through the power grid stage VDDA and VSSA each have their bond pad as a block pin, the pad and the PLL pin. Its ECO stage was stopped unfinished, and no sign-off ran on it, so grid, ir, lvs, routing shorts, the VDDA and VSSA IR drop and check-em are not measured on it.
- The shift-mode hold from ``adc_sdo`` was not measured on r06 (it ran with the 10 ns input delay); the r05 figure stands.

What to fix next
----------------

1. Long nets in the resampler and the despreader that the ECO stage's resizer cannot buffer (RSZ-0075, ``makeBufferedNet failed``, 1,001 warnings): the worst path runs from ``u_core.u_resampler.window[1827]`` through a flop output at 321 fF, an ``a21oi_2`` at 270 fF and an ``xor2_1`` at 204 fF (2.6 ns of slew). Buffer long wires at the global-route stage (a wire-length limit in repair_design) rather than leaving them to the ECO.
2. The reset tree: repair_design fans the core reset out through chains of ``sg13g2_buf_1`` with up to 1.8 ns of slew, 9 stages deep; a reset tree of stronger buffers, built like the clock tree, would remove the recovery and removal misses.
3. The clock tree as listed in r05 (gated branches 17 stages deep, insertion over 3.0 ns), and the port registers of ``adc_cnv`` (output hold -1.25 ns) and of the lock status (bypass and shift skew 3.7 ns).
4. Shift-mode hold: from ``adc_sdo`` (either delay on those inputs or a proved exception, since the scan flop takes SCD, not D, while SCE is high), and between the RX domain and the core under the one scan clock (hold repair with the shift constraints).
5. Fill: Metal2 to Metal4 coverage in the windows over the spine and its SRAMs, which the fill of ``flow/gds.py`` leaves under 25%.
6. The one antenna violation that the ECO stage left (``net13900`` on Metal3, ratio 240 against 200): a second antenna round after the ECO's route.
