# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r05_final.png" width="320" alt="routed chip after the ECO stage, run r05">

The chip is **not signed off**. The second full pass (run r05) went from synthesis with scan through timing repair on the global routes, detailed routing and a scripted ECO stage to a filled GDS with a seal ring, and the sign-off command ran whole in func, bypass and shift at every corner (138 minutes on 8 threads). The verdict was SIGNOFF FAIL: DRC and LVS are clean, and the failed checks other than the open rows only named pending rows that nothing fails under any more (gatesim, crossings, power, ir, drc, constrained), which this commit removes. The gate-level benches, power, IR drop and the crossing check now pass, and the worst setup miss halved from r04, but timing, slew and the clock tree still miss. Every miss is listed in signoff/pending and in the run record. One `make signoff` invocation then ran on the same build (no stage rebuilt) and gave SIGNOFF OPEN: 23 checks pass and the other six fail only within their pending rows; of the own checks it runs, only the insertion delay fails. The RTL is frozen (doc/plan.rst, RTL freeze).

## Targets and results

Layout and sign-off figures come from run r05 (flow at commit `cb264a7`, record runs/r05_closure_stages.rst); the project's own checks ran from their make targets on the same final database.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func | 8.51 ns | setup WNS -6.30 ns, 1,120 endpoints missing (sign-off, extracted); recovery -0.87 ns | r05 |
| hold, all corners | 0 ns | func: -0.39 ns at slow, -0.54 ns at fast; port hold on `adc_cnv` -1.29 ns; removal -0.13 ns at fast. shift: input hold from `adc_sdo` -4.13 ns, removal -0.96 ns | r05 |
| despreader cycles per user-chip | at most 64 | 64 | r05, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r05, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,178 (sign-off size check) | r05 |
| starting utilization and outline | 52% | core 2,307.36 x 2,309.58 um, die 3,017.76 x 3,020.22 um (goals met) | r05 |
| routed utilization | | 61.0% (cells 1.409 mm2, SRAMs and PLL 1.834 mm2) | r05, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 6.49 ns on sign-off's extraction; SRAMs 0.55 ns ahead of the registers' mean | r05, `make check-insertion` |
| scan | four chains, shift clean | 4 chains of 2,610 to 2,611 flops (10,441 and 2 lockup latches), 0011 and 1010 flushed through each | r05, `make check-scan` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r05, `make check-layout` |
| global-route overflow | 0 | 0 on every layer | r05 |
| detailed routing and antennas | clean | 0 router violations, 0 antenna violations after the ECO stage | r05 |
| DRC, LVS | clean | DRC: no marker outside the kit's black boxes (820 markers inside bond pads where they meet their I/O cells, which sign-off does not count); LVS 26 of 26 items pass | r05 |
| power | | 89.6 mW on the workload, with the PLL at 3.6 mW | r05 |
| static IR drop | at most 3% | VDD 1.08 mV, VSS 1.09 mV, VDDA 4.10 mV, VSSA 5.36 mV (at most 0.45%) | r05 |
| DC electromigration | LEF current limits | pass: worst 0.32 of the limit (VSS, Metal1), VDD 0.21, VDDA 0.24, VSSA 0.08; the fault run with 50 mA on a Metal1 rail fails as it must | r05, `make check-em` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/) and its behavioural model; the RTL is frozen at commit `393d5c7`;
- the bit-exact reference model and its case generator (model/), with seven case sets in tests/cases;
- the top-level testbench (tb/), eleven runs driving the chip's pins only; bench, coverage and mutants pass in sign-off and in CI, and the gate-level runs pass on the synthesized and the final netlist;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean crossing, constraint and exception checks;
- the flow from synthesis to GDS (flow/, Makefile): scan insertion and stitching, clock tree with the root locked under the PLL and a buffered trunk, repair on the global routes, detailed routing with antenna repair, the ECO stage on the routed database, fill, seal ring and streaming;
- power and static IR drop on all four supplies, with the PLL's VDDA load;
- diagnostics for the routes: `make route-detours` (routed nets far longer than their pins' spread) and `make congestion-map` (global-route demand against tracks, drawn as runs/r05_congestion.png);
- the project's own checks, each with a fault run that it rejected in r05: scan shift simulation (`make check-scan`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`) and DC electromigration (`make check-em`).

Open (each stands in signoff/pending with its figure and cause):
- setup, recovery and hold misses, and slew and capacitance limits: nets of the despreader and the resampler cross between channels A and B, and their routed wires run round an SRAM row (up to 0.8 pF) where the ECO stage's resizer cannot buffer them;
- hold from the `adc_sdo` inputs in shift mode (-4.13 ns at slow) and removal on the link reset in shift (-0.96 ns);
- the clock tree: 6.49 ns to the latest register against 3.0 ns (an own check, `make check-insertion`; it has no row in signoff/pending, whose rows name only the sign-off command's checks), gated branches behind leaf clock gates, port registers up to 1.30 ns from the mean in func and 4.33 ns in bypass and shift (the lock status register ahead of the root gate), and 70 clock pins over 150 ps of slew at typical on gated nets that span both channels;
- the analog pads' `pad` pins, which the layout puts on the VDDA and VSSA supply nets and the final netlist leaves out, fail the equivalence and RTL comparisons, and 185 of the combiner's registers stay undecided in the RTL comparison beside that difference;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool; tried again with signoff 1.6d in r05);
- the cell count, 1.7 times the plan (doc/plan.rst, Size); three mutants survive the bench, none observable at the pins (doc/plan.rst, Verification); the Doppler loop is not compared bit for bit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS, the sign-off command in every mode, and the project's own checks
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
