Runs
====

Every run that decided something has a record beside this table. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, in the functional mode, before the clock tree (ideal clocks). Hold and overflow need a clock tree and global routing, first reached in r03. Run r04 is the first full pass to GDS and sign-off; its slack is at global route, and sign-off's own figures are in its record.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - std-cell area (mm2)
   * - r00
     - global placement
     - -1.52
     - -415.9
     - not run
     - not run
     - not run
     - about 70,100
     - 1.096
   * - r01
     - global placement
     - -1.63
     - -418.7
     - not run
     - not run
     - not run
     - about 53,900
     - 0.924
   * - r02
     - global placement
     - -0.91 (-0.014 without ``adc_cnv``)
     - -2.12
     - not run
     - not run
     - not run
     - 55,444
     - 0.933
   * - r03
     - global route (tree builder's own structure)
     - -4.93 (after the tree: -1.05)
     - -1,036.7 (after the tree: -74.2)
     - -8.16 (after the tree: -7.32)
     - 0
     - not run
     - 55,444 and 1,247 hold buffers
     - 0.933 before the tree
   * - r04
     - GDS and sign-off (scan, clock trunk, detailed route)
     - -7.70 at global route (after the tree: -1.02)
     - -1,482.8 at global route (after the tree: -75.8)
     - -6.80 at global route (after the tree: -6.51)
     - 0
     - 0 router violations, 0 antenna violations
     - 55,444 synthesized, 70,049 placed with scan, tree and repair buffers
     - 1.329 routed (59.4% of the core with the SRAMs and PLL)
   * - r05
     - GDS and sign-off (repair on global routes, ECO stage); record r05_closure_stages
     - -2.52 at global route, -4.64 after the ECO; sign-off -6.30
     - -553.9 at global route, -1,151.1 after the ECO
     - -0.43 after the ECO; sign-off -0.54 (func), -4.13 (shift inputs)
     - 0
     - clean outside the kit's black boxes; LVS clean
     - 55,178 synthesized
     - 1.409 routed (61.0% of the core with the SRAMs and PLL)
   * - r06
     - GDS and make signoff (SRAM rows against the core's edges); record r06_spine
     - -1.14 at global route, -1.46 after the ECO; sign-off -2.69
     - -23.3 at global route, -20.8 after the ECO
     - 0.05 after the ECO; sign-off -1.25 (adc_cnv output), -2.35 (shift)
     - 0
     - fill coverage under 25% in 8 windows; LVS shorts on the analog bond pads
     - 55,176 synthesized
     - 1.299 routed (59.0% of the core with the SRAMs and PLL)
   * - r07
     - global route (wire RC fitted to sign-off, reset tree, repair margins); record r07_estimates_and_clock
     - -2.27 at global route (fitted RC)
     - -38.9 at global route
     - -0.27 at global route
     - 0
     - not run
     - 55,176 synthesized
     - not routed
   * - r07a
     - make signoff on commit 8b5c9e6 (analog bond pads on their nets); record r07_estimates_and_clock
     - sign-off -2.69
     - sign-off -115.6
     - sign-off -1.25 (adc_cnv output), -4.28 (shift, adc_sdo)
     - 0
     - fill coverage under 25% in 8 windows; LVS clean
     - 55,176 synthesized
     - 1.299 routed (59.0% of the core with the SRAMs and PLL)
   * - r08
     - make signoff on the routed database after the ECO stage (second clock tree, reset tree, ECO on sign-off's parasitics, hold of every mode); record r08_routed_signoff (global route in r07_estimates_and_clock)
     - sign-off -1.44 (before the ECO -0.82; -0.74 at global route)
     - sign-off -62.8 (148 endpoints)
     - sign-off met in every mode and corner (worst +0.05 at fast)
     - 0
     - 0 router violations, 0 antenna violations; DRC clean with fill; LVS clean
     - 55,176 synthesized
     - 1.325 routed (59.5% of the core with the SRAMs and PLL)
   * - r08b, r08c
     - the ECO stage again on r08's routed database (no repair_design, sizing-only setup repair; r08c also places the hold chains at their pins), then sign-off's timing only; record r08_routed_signoff
     - sign-off -0.30 (r08b), -0.25 (r08c)
     - sign-off -2.80 (r08b), -1.53 (r08c)
     - sign-off met (worst +0.05, +0.03)
     - 0
     - 0 router violations, 0 antenna violations; no DRC or LVS run
     - 55,176 synthesized
     - not measured
   * - r08d, r08e
     - the ECO stage with buffers for far clock pins and weak drivers (flow/eco_buffers.tcl) on r08's routed database, then sign-off's timing only; record r09_release
     - sign-off -0.106 (r08d), +0.037 (r08e)
     - sign-off -0.12 (r08d), 0 (r08e)
     - sign-off -0.018 (r08d), +0.002 (r08e)
     - 0
     - 0 router violations, 0 antenna violations; no DRC or LVS run
     - 55,176 synthesized
     - not measured
   * - r09
     - release 1.0: make signoff --record and make views from a clean checkout of commit 67cdf42 (the r08e flow on r08's routed database); record r09_release
     - sign-off +0.037
     - sign-off 0
     - sign-off met in every mode and corner (worst +0.002 at fast)
     - 0
     - 0 router violations, 0 antenna violations; DRC clean with fill; LVS clean
     - 55,176 synthesized
     - 1.327 routed (59.5% of the core with the SRAMs and PLL)
   * - r10
     - release 1.1: the flow from an empty build folder with antenna values on the PLL's LEF (commit c69dad4), then make signoff --record and make views from a clean checkout of commit bbac50c; record r10_release
     - sign-off +0.037
     - sign-off 0
     - sign-off met in every mode and corner (worst +0.002 at fast)
     - 0
     - 0 router violations, 0 antenna violations (nets into the PLL judged); DRC clean with fill; LVS clean
     - 55,176 synthesized
     - 1.327 routed (59.5% of the core with the SRAMs and PLL)
   * - r10, attempt 4
     - clock tree stage and global route only: gate clones with taps on the upper tree (runs/r10_clock_attempt4.patch); record r10_clock_attempt4
     - -0.06 after the tree; -1.29 at global route
     - -0.16 after the tree; -35.79 at global route
     - -0.35 at global route
     - 0
     - not run
     - 55,176 synthesized
     - not routed
   * - r11
     - the repaired RTL of commit aa3a690 from an empty build folder (flow commit 1af5380), the ECO stage with SRAM clock buffers and late port registers (476c174) and the hold pass (43ba8bb), then make signoff; record r11_repair
     - sign-off +0.171 (-1.63 at global route)
     - sign-off 0 (-28.17 at global route)
     - sign-off met in every mode and corner (worst +0.001 at fast)
     - 0
     - 0 router violations, 0 antenna violations; LVS clean; DRC fails on M2Fil.h in one window; outline over its goals
     - 56,502 synthesized
     - 1.347 routed (59.5% of the core with the SRAMs and PLL)
   * - r12
     - the frozen outline in the floorplan (commit 04e7ba3), more Metal2 and Metal3 fill (d9e63ac, 6490480), a driver for the TX clock buffer in the route stage (7912c89), early port registers and shorter hold chains in the hold pass (6475034), from the floorplan on with r11's netlist, then make signoff; record r12_outline
     - sign-off +0.117 (-1.46 at global route)
     - sign-off 0 (-47.82 at global route)
     - sign-off met in every mode and corner (worst +0.001 at fast)
     - 0
     - 0 router violations, 0 antenna violations; LVS clean; DRC clean with fill after the fill stage's spacing repair (the first sign-off failed M2Fil.b on two tiles); outline as frozen
     - 56,502 synthesized
     - 1.344 routed (59.6% of the core with the SRAMs and PLL)
   * - r13
     - the ECO stage on r12's routed database moves the latest registers' leaf buffer off a parent 534 um away to its grandparent's net and joins the latest SRAM clock pin to its lone tap buffer's input net (commit 4499474), the bench's random-start power-up judged from the end of its first chip reset (3f960cf), then make signoff; record r13_insertion
     - sign-off +0.138
     - sign-off 0
     - sign-off met in every mode and corner (worst +0.002 at fast)
     - 0
     - 0 router violations, 0 antenna violations; LVS clean; DRC clean with fill; outline as frozen
     - 56,502 synthesized
     - 1.344 routed (59.6% of the core with the SRAMs and PLL)
   * - r14
     - the ECO stage on r12's routed database also moves register-tree buffers that stand far from their loads to the median of their pins, bypasses the tap buffers of late clock gates, puts the combiner gate's first buffer beside it, and gives four SRAM clock pins taps two levels up (commit c59000f), then make signoff; record r14_insertion
     - sign-off +0.102
     - sign-off 0
     - sign-off met in every mode and corner (worst +0.0005 at fast)
     - 0
     - 0 router violations, 0 antenna violations; LVS clean; DRC clean with fill; outline as frozen
     - 56,502 synthesized
     - 1.344 routed (59.6% of the core with the SRAMs and PLL)
