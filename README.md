# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r02_place.png" width="320" alt="placed chip, run r02">

The chip is **not signed off**. The flow reaches global placement in CI, and a first clock tree and global route (`make cts grt`, outside CI) missed the insertion budget; the designed clock trunk, scan, detailed routing, GDS and the whole sign-off run are open.

## Targets and results

Placement figures come from run r02 (commit `393d5c7`), bench figures from the sign-off bench at commit `059e8a5`; runs/index.rst has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.51 ns, WNS no worse than -0.43 ns at placement | WNS -0.91 ns (the four `adc_cnv` ports, ideal clocks), -0.014 ns on every other endpoint, TNS -2.12 ns | r02 |
| despreader cycles per user-chip | at most 64 | 64 | bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,444 | r02 |
| starting utilization | 52% | 51.9% (core 2,307 x 2,310 um, die 3,018 x 3,020 um) | r02 |
| PLL keep-out, pad sides, macro orientation, rows | the plan's floorplan | 11 of 11 checks pass | r02, `make check-floorplan` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns | 1.78 to 5.79 ns with the tree builder's own structure, over budget; the designed trunk is not built yet | r03 |
| global-route overflow | 0 | 0 on every layer (setup WNS -4.93 ns and hold -8.16 ns there, with the over-budget tree) | r03 |
| static IR drop, VDD, VSS, VDDA, VSSA | at most 3% | not measured | |
| DRC, LVS, detailed routing | clean | not run | |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/) and its behavioural model;
- the bit-exact reference model and its case generator (model/), with six generated case sets in tests/cases;
- the top-level testbench (tb/), eleven runs driving the chip's pins only; `signoff run --only lock,design,bench,coverage,mutants` passes (29 of 30 mutants and 18 of 20 control mutants caught, 99.2% of lines and 96.9% of branches covered);
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml); `signoff run --early` on the placed database passes;
- the flow from synthesis to global placement (flow/, Makefile) and the floorplan check;
- the four-state reset simulation in Icarus (`make reset-x`): no control output is unknown after `rst_n`, in func and bypass, and the check fails on a copy with the CNV register's reset removed. Icarus cannot read the resampler's array-slice assignments, so that one module is simulated from the Verilog that Yosys writes from it.

Open (each stands in signoff/pending with its reason):
- scan insertion, the designed clock trunk (run r03 shows why the stock tree misses 3.0 ns), detailed routing, GDS with seal ring and fill, and the whole sign-off run in all three modes;
- the four `adc_cnv` paths, which miss only with ideal clocks and are judged again after the tree;
- the cell count, 1.7 times the plan (doc/plan.rst, Size);
- three mutants survive the bench; doc/plan.rst (Verification) says why none of them can be seen at the pins;
- the Doppler loop is not compared bit for bit in any bench run, since its update time follows the core's schedule;
- the project's own scripts for scan shift, insertion delay, VDDA isolation after routing and DC electromigration do not exist yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
