# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r06_final.png" width="320" alt="routed chip after the ECO stage, run r06">

The chip is **not signed off**. The third full pass (run r06, flow at commit `40eb039`) placed each SRAM row against the core's west and east edges, leaving a central spine for the logic that reaches every row, and `make signoff` ran on it whole, in func, bypass and shift at every corner: SIGNOFF FAIL, 17 checks passed. The spine took the routed detours from 186 nets to 8 and the worst setup miss from -6.30 to -2.69 ns, halved the worst slew (8.54 to 4.49 ns), cut capacitance misses from 86 to 32, and the equivalence and RTL comparisons now pass. Four checks (grid, ir, lvs and the shorts item of routing) failed because r06 joined the analog bond pads to no net; the flow after r06 (commit `8b5c9e6`) makes the VDDA and VSSA nets before placing the bond pads, which gives them their bond pads as block pins again through the power grid stage, but it has not yet been run to sign-off. New in r06 are fill coverage under 25% in 8 DRC windows, one antenna net left by the ECO stage, and a shift-mode hold miss into the link's synchronizer (-2.35 ns). Every miss is listed in signoff/pending and in the run record runs/r06_spine.rst. The RTL is frozen (doc/plan.rst, RTL freeze); r06 changed only the chip top's supply pins, for sign-off's equiv and rtl reports.

## Targets and results

Figures come from run r06 (flow at commit `40eb039`, record runs/r06_spine.rst) unless the row names r05 (commit `cb264a7`, runs/r05_closure_stages.rst). The flow at HEAD differs from r06 only in the analog supply nets and in the shift-mode input delay (commit `8b5c9e6`); its placement, clock tree, global route and detailed route gave the same figures as r06 where they were run (see the r06 record, Not done).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func | 8.51 ns | setup WNS -2.69 ns, 262 endpoints missing (sign-off, extracted) | r06 |
| hold, all corners | 0 ns | func and bypass: port hold on `adc_cnv` -1.25 ns at slow, -0.75 ns at fast; bypass: -0.25 ns from `scan_in[3]`; shift: removal -1.15 ns on the link reset; shift input hold from `adc_sdo` -4.13 ns in r05 (r06 ran with a 10 ns minimum input delay that sign-off's sdc check rejects, since taken back) | r06, r05 |
| despreader cycles per user-chip | at most 64 | 64 | r05, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r05, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,176 (sign-off size check) | r06 |
| starting utilization and outline | 52% | core 2,307.36 x 2,309.58 um, die 3,017.76 x 3,020.22 um (goals met) | r06 |
| routed utilization | | 59.0% (cells 1.299 mm2, SRAMs and PLL 1.834 mm2) | r06, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 4.59 ns on sign-off's extraction (r05 6.49 ns); SRAMs 0.76 ns ahead of the registers' mean (pass) | r06, `make check-insertion` |
| scan | four chains, shift clean | 4 chains of 2,610 to 2,611 flops (10,441 and 2 lockup latches), 0011 and 1010 flushed through each | r06, `make check-scan` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r06, `make check-layout` |
| global-route overflow | 0 | 0 on every layer | r06 |
| detailed routing and antennas | clean | 0 router violations; one antenna violation after the ECO stage (Metal3, ratio 240 against 200) | r06 |
| DRC, LVS | clean | DRC: Metal2 to Metal4 coverage under 25% in 8 windows of 800 x 800 um (r05 met it), no other marker outside the kit's black boxes; LVS 25 of 26 items: shorts between each analog pad and its unconnected bond pad (fixed in the flow after r06, not yet run) | r06 |
| power | | 86.5 mW on the workload, with the PLL at 3.6 mW | r06 |
| static IR drop | at most 3% | VDD 0.56 mV, VSS 1.56 mV (r06); VDDA 4.10 mV, VSSA 5.36 mV in r05, not computed in r06 (no block pin, above) | r06, r05 |
| DC electromigration | LEF current limits | r05: pass, worst 0.32 of the limit (VSS, Metal1); r06: not measured, the check failed on the missing VDDA current file | r06, `make check-em` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/) and its behavioural model; the RTL is frozen, with one change since for sign-off's reports (doc/plan.rst, RTL freeze);
- the bit-exact reference model and its case generator (model/), with seven case sets in tests/cases;
- the top-level testbench (tb/), eleven runs driving the chip's pins only; bench, coverage and mutants pass in sign-off and in CI, and the gate-level runs pass on the synthesized and the final netlist;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean crossing, constraint and exception checks;
- the flow from synthesis to GDS (flow/, Makefile): scan insertion and stitching, the spine floorplan, clock tree with the root locked under the PLL and a buffered trunk, repair on the global routes, detailed routing with antenna repair, the ECO stage on the routed database, fill, seal ring and streaming; `make signoff` rebuilds what changed and runs the sign-off command and the own checks as one command (runs r05 and r06);
- the equivalence of the synthesized and final netlists and their comparison with the RTL (r06);
- power and static IR drop, with the PLL's VDDA load (all four supplies in r05; VDD and VSS in r06);
- diagnostics for the routes: `make route-detours` (routed nets far longer than their pins' spread) and `make congestion-map` (global-route demand against tracks, drawn as runs/r05_congestion.png and runs/r06_congestion.png);
- the project's own checks, each with a fault run that it rejected in r06: scan shift simulation (`make check-scan`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`) and DC electromigration (`make check-em`).

Open (each sign-off miss stands in signoff/pending with its figure and cause):
- setup (-2.69 ns) and slew and capacitance limits on long resampler and despreader nets that the ECO stage's resizer cannot buffer (RSZ-0075);
- hold: output hold on `adc_cnv`, a scan input link in bypass, removal on the link reset in shift, and input hold from `adc_sdo` in shift;
- the clock tree: 4.59 ns to the latest register against 3.0 ns (an own check, `make check-insertion`; it has no row in signoff/pending, whose rows name only the sign-off command's checks), port registers 0.52 ns from the mean in func and 3.7 ns in bypass and shift (the lock status register ahead of the root gate), and 7 clock pins over 150 ps of slew at typical;
- one antenna violation left by the ECO stage's route;
- grid, ir, lvs and the shorts item of routing on the analog bond pads, which r06 left on no net; fixed in the flow after r06 and checked through the power grid stage, not yet run to sign-off;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool; tried again with signoff 1.6d in r05 and r06);
- the cell count, 1.7 times the plan (doc/plan.rst, Size); three mutants survive the bench, none observable at the pins (doc/plan.rst, Verification); the Doppler loop is not compared bit for bit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS, the sign-off command in every mode, and the project's own checks
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
