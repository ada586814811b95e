# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r04_route.png" width="320" alt="routed chip, run r04">

The chip is **not signed off**. The first full pass (run r04) went from synthesis with scan to a routed, filled GDS with a seal ring, and `make signoff` ran the sign-off command in func, bypass and shift at the slow and fast corners; the project's own checks ran from their make targets on the same final database. The verdict was SIGNOFF FAIL: timing, electrical rules and the clock tree miss by a wide margin, and the gate-level benches do not build. Every miss is listed in signoff/pending and in the run record. The RTL is frozen (doc/plan.rst, RTL freeze).

## Targets and results

Layout figures come from run r04 (flow at commit `09cc585`, record runs/r04_first_full_pass.rst), bench figures from the sign-off bench of the same run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func | 8.51 ns | setup WNS -12.48 ns, 1,097 endpoints missing (sign-off, extracted) | r04 |
| hold, all corners | 0 ns | -1.24 ns at slow on scan links, -0.98 ns at fast; port hold on `adc_cnv` -1.32 ns | r04 |
| despreader cycles per user-chip | at most 64 | 64 | r04, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r04, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,444 | r04 |
| starting utilization and outline | 52% | 51.9%: core 2,307.36 x 2,309.58 um, die 3,017.76 x 3,020.22 um | r04 |
| routed utilization | | 59.4% (cells 1.329 mm2, SRAMs and PLL 1.834 mm2) | r04, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 4.94 ns (SRAMs 0.84 ns ahead of the registers' mean) | r04, `make check-insertion` |
| scan | four chains, shift clean | 4 chains of 2,614 to 2,615 flops, 0011 and 1010 flushed through each | r04, `make check-scan` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r04, `make check-layout` |
| global-route overflow | 0 | 0 on every layer | r04 |
| detailed routing and antennas | clean | 0 router violations, 0 antenna violations | r04 |
| DRC, LVS | clean | LVS clean; DRC 160 fill spacing markers and 273 shapes on the VDDA and VSSA straps (spacing, off grid) | r04 |
| static IR drop, VDD, VSS, VDDA, VSSA | at most 3% | not measured: the activity run does not build | r04 |
| DC electromigration | LEF current limits | not measured: it needs the IR check's current files | |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/) and its behavioural model; the RTL is frozen at commit `393d5c7`;
- the bit-exact reference model and its case generator (model/), with seven case sets in tests/cases;
- the top-level testbench (tb/), eleven runs driving the chip's pins only; bench, coverage (99.2% of lines, 96.9% of branches) and mutants (29 of 30, 18 of 20 in control) pass in sign-off and in CI;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml);
- the flow from synthesis to GDS (flow/, Makefile): scan insertion and stitching, clock tree with the root locked under the PLL and a buffered trunk, global and detailed routing with antenna repair, fill, seal ring and streaming;
- the project's own checks, each with a fault run that it rejected in r04: scan shift simulation (`make check-scan`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`) and the four-state reset simulation (`make reset-x`). The DC electromigration check (`make check-em`) is written but has had no current files to read in r04, so neither it nor its fault run has been judged on this chip.

Open (each stands in signoff/pending with its figure and cause):
- setup, recovery and hold misses: the despreader's logic is spread over two channels and its nets run round an SRAM row, the core reset and `scan_en` trees are weak, and the clock tree is too deep (insertion 4.94 ns against 3.0 ns);
- slew, capacitance and fanout limits on the same long nets and on clock-gate leaves;
- the gate-level benches, power and IR drop: the flattened netlist gives the analog supply pads `assign x = x`, which Verilator rejects, so DC electromigration is not measured either;
- the combiner's `admit_ok` registers have no partner in the final netlist, so the comparison with the RTL is incomplete for them, and an unlisted crossing from `en_ready` to the core reset appears in the final netlist;
- the lockup latches' crossings had a false path and no bound in r04; they are bounded now, which the early run passes, and wait for the next whole run;
- equivalence of the analog pads' pins, which the layout puts on the VDDA and VSSA supply nets;
- DRC: fill spacing on Metal2 to Metal4, and off-grid shapes on the VDDA and VSSA straps;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool);
- the ECO stage (`make eco`) runs on the routed database but does not yet feed the final one;
- the cell count, 1.7 times the plan (doc/plan.rst, Size); three mutants survive the bench, none observable at the pins (doc/plan.rst, Verification); the Doppler loop is not compared bit for bit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS, the sign-off command in every mode, and the project's own checks
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
