Run r04: first full pass
========================

The whole flow ran from synthesis to GDS on the full chip with scan, and ``make signoff`` then ran the sign-off command in all three modes and the project's own checks. The flow comes from commit ``09cc585`` with the picture target added. Everything ran on 8 threads, with other jobs beside it.

.. image:: r04_route.png
   :width: 480
   :alt: routed chip, run r04

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - what it did
   * - synthesis, floorplan, power grid
     - 1.2 min
     - 55,444 cells, core 2,307.36 x 2,309.58 um
   * - placement
     - 7.3 min
     - scan replacement and stitching (10,457 flops, 4 chains, 2 lockup latches), global and detailed placement, repair
   * - clock tree
     - 15.1 min
     - root locked under the PLL, tree, trunk repeaters, SRAM taps, setup and hold repair
   * - global route
     - 5.9 min
     - ``scan_en`` buffer tree, global route, overflow 0
   * - detailed route
     - 25.9 min
     - antenna diodes, fill, detailed route (about 10 min to 0 violations), one antenna round after routing
   * - final and GDS
     - 3.5 min
     - hand-off files, seal ring, fill, stream
   * - sign-off
     - 86 min (DRC alone 82 min, LVS 35 min)
     - every check, slow and fast corners, func, bypass and shift

Clock tree
----------

The tree builder first moved the root gate to the sinks' centre and cloned the core clock mux there, so that 1.9 ns of wire lay between the PLL pin and the tree (mean register arrival 5.1 ns with a 100 um buffer distance, 4.3 ns with 400 um). Locking both cells under the PLL pin left that wire unbuffered, since the builder does not buffer the net from the root gate to its tree's root. A ``sg13g2_buf_16`` beside the gate and one every 400 um along the 1,930 um trunk brought the mean register arrival to 3.9 ns. A trunk of our own to the four quadrant centres, with the builder run on the tap nets only, was tried first and dropped: the builder does not balance the clock-gated branches then, and the worst setup path lost 1.85 ns to that skew.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - limit
     - r03
     - r04
   * - latest register clock arrival from ``u_pll/CLK``
     - 3.0 ns
     - 5.79 ns
     - 4.94 ns
   * - SRAM clocks ahead of the registers' mean arrival
     - about 0.9 ns
     - not ahead
     - 0.84 ns
   * - latest arrival at fast
     -
     -
     - 2.91 ns

The tree below the centre has about nine levels to the farthest register, with leaf buffers that drive up to 32 sinks behind some clock gates. The insertion limit is not met.

Timing at global route
----------------------

Setup WNS at global route was -7.70 ns and TNS -1,483 ns. The worst paths are inside the despreader. Its logic is spread over channels A and B, and a net between them runs round an SRAM row through the 40 um gap between its two macros, since the SRAMs block Metal2 and Metal4, the vertical layers. Placement saw only the straight distance, so single gates such as ``_66655_`` (``sg13g2_nand3_1``) were left driving 0.31 pF with a 4.2 ns slew::

     1    0.31    4.19    3.11    9.34 v _66655_/Y (sg13g2_nand3_1)
     1    0.04    0.85    0.86   10.57 ^ _66656_/Y (sg13g2_nand2_2)

Recovery on the core reset misses by 1.96 ns: the reset synchronizer's output reaches 10,000 flops through a chain of ``sg13g2_buf_1`` and ``_2`` fan-out buffers that repair built. Hold misses of -5.6 to -6.9 ns stand on the ``adc_cnv`` and ``host_tx`` ports against their forwarded clocks.

.. list-table::
   :header-rows: 1

   * - layer
     - global-route usage
     - overflow
   * - Metal2
     - 33.4%
     - 0
   * - Metal3
     - 29.5%
     - 0
   * - Metal4
     - 16.0%
     - 0
   * - Metal5
     - 14.0%
     - 0

Routing used little of the resources, so the misses are not from congestion but from where the logic sits against the SRAM rows.

Sign-off
--------

The verdict was SIGNOFF FAIL. Setup slack from sign-off is -12.48 ns and its worst hold figure -4.33 ns.

``make signoff SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/dochart_arx.toml`` on ``build/flow/final.odb`` and ``final.gds``. Checks that passed apart from a stale pending row (the rows were written before the layout existed) are shown as passed here; the pending list was rewritten after the run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 55,444 cells; 11 bench runs; 99.2% lines, 96.9% branches; 29 of 30 and 18 of 20 mutants
   * - placement, structure, grid, macros, antenna, parasitics, corners, sdc, exceptions
     - pass
     - two lockup latches listed as allowed
   * - routing
     - 5 of 6
     - 0 router violations, no open or short; top_layer counts the 50 bond-pad ports on TopMetal2
   * - equiv
     - 5 of 6
     - registers, outputs, clocks and resets proved; ``u_pad_vdda/pad`` and ``u_pad_vssa/pad`` differ (supply nets in the layout)
   * - rtl
     - 4 of 6
     - the combiner's ``admit_ok[7:0]`` have no partner register in the netlist; the analog pads as in equiv
   * - crossings
     - 9 of 10
     - an unlisted crossing from ``en_ready`` (clk_ref) to the core reset synchronizer's output
   * - gatesim, power, ir
     - not built
     - the flattened netlist gives ``assign n_so200 = n_so200;  // u_pad_vdda``, which Verilator rejects
   * - slack
     - 37 of 63
     - setup -12.48 ns, recovery -4.33 ns, hold -1.24 ns (slow) and -0.98 ns (fast), output hold -1.32 ns, removal -0.007 ns at fast
   * - electrical
     - 1 of 28
     - 916 slew and 252 capacitance misses at slow, worst 10.6 ns and 894 fF; 7 leaf buffers at fanout 32
   * - clocks
     - 22 of 33
     - port-register skew 1.09 ns (func) and 3.93 ns (bypass, shift); 64 clock pins over 150 ps at typical
   * - constrained
     - 24 of 26
     - the lockup latches' crossings had a false path but no bound; after the run they were bounded to one core period, and the early run on the placed database passes
   * - lvs
     - pass
     - every pin and port on its database net, in 35 minutes; the PLL, SRAMs and pad cells are black boxes
   * - drc
     - 3 of 10
     - 160 fill-to-fill spacing markers on Metal2 to Metal4 (M2Fil.b 148, M3Fil.b 5, M4Fil.b 7) from our fill; 1 TopMetal1 spacing and 272 off-grid TopMetal1, TopMetal2 and TopVia2 shapes on the VDDA and VSSA straps beside the PLL
   * - goals, record
     - pass, recorded
     - the outline goals hold; runs/signoff.csv holds the run's 15 figures

The worst setup path at slow, from sign-off's report, is the one already seen at global route::

    u_core.u_despreader.sum_group[0]$_DFF_PN0_/Q to u_core.u_despreader.acc_i[81]$_DFFE_PN0P_/D
    -12.483 ns; 1097 of 22091 endpoints miss, by 2980 ns in all

The ECO stage (``make eco``) was run on the routed database beside sign-off. With the extracted parasitics read, the resizer fell back to wire-load models (EST-0027), added 1,317 hold buffers and then failed to legalize three flops (DPL-0036). With estimates from the incremental global routes it stopped at RSZ-0074 on a hold buffer's net. It does not feed the final database yet.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan`` on the final netlist
     - pass: 10 of 10; the four chains (2,614, 2,614, 2,614, 2,615 flops, two lockup latches) shift 0011 and 1010 with exactly their lengths of delay, and ``scan_out`` stays low while ``scan_en`` is low
   * - ``make check-layout``
     - 13 of 13 pass: utilization 59.4%, no cell or foreign wire within 40 um of the PLL, VDDA and VSSA reach only their pads and the PLL, pads on their planned sides and in order, SRAMs R0 or MX
   * - ``make check-insertion``
     - fail: latest register 4.94 ns at slow against 3.0 ns; SRAMs 0.84 ns ahead of the registers' mean; 2.91 ns at fast
   * - ``make check-em``
     - fail: no current files, since the IR check did not run
   * - ``make reset-x``
     - pass: no control output unknown after reset, in func (701 core cycles) and bypass (475)

These ran on the same final database and netlist as sign-off, from the make targets named, beside the sign-off run. The SDC change after the run (lockup bounds) made the placed database stale, so the own checks that ``make signoff`` starts after the command were stopped before they rebuilt the flow. Each check's fault run rejects its bad input (``make check-scan-fault``, ``check-layout-fault``, ``check-insertion-fault``, ``check-em-fault``, ``reset-x-fault``), except where noted above.

What to fix first
-----------------

1. Keep each unit's logic within one channel: place the despreader by region (fences or soft blockages over the SRAM rows' ends) so that no timing path has to pass round an SRAM row, and repair with global-route parasitics before detailed routing.
2. Buffer the ``scan_en`` and core reset trees at placement, with strong buffers, instead of leaving the first to the global-route stage and the second to fan-out repair.
3. Shorten the clock tree: fewer levels below the centre (larger buffers and clusters near the limit of eight), and clock gates cloned so that no leaf buffer drives 32 sinks.
4. Feed the ECO stage (``make eco``) into the final database once it fits the run time.
5. Balance the forwarded clocks with their launching port registers, then judge the port hold misses again.
