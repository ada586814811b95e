# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r09_final.png" width="320" alt="routed chip after the ECO stage, runs r09 and r10">

**Release 1.1** is commit `bbac50c`, and its run is r10: `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` and `make views` from a clean checkout of that commit (record runs/r10_release.rst). It differs from release 1.0 (commit `67cdf42`, run r09) in two hand-off items: the PLL's LEF carries antenna values, so the flow and sign-off now judge the nets into `arx_pll`, and the reset sweep from a random start is one of the listed bench runs. The layout is the same: the flow rebuilt from an empty build folder gave r09's routing, and the GDS is byte for byte r09's. The chip is **not signed off**: the sign-off command ended SIGNOFF OPEN with 27 checks passed, open only on the routing check's row marked tool. Timing is met in func, bypass and shift at the slow, typical and fast corners: setup +0.037 ns, hold +0.002 ns, recovery and removal +0.158 ns, with no pin over the slew, capacitance or fanout limit and no clock pin over 150 ps; DRC is clean with fill (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell), LVS passes, antennas are clean, and the IR drop is at most 0.45%. `make signoff` ends with 12 of its 13 steps passed (the sign-off command and the own checks), since the insertion delay check fails. What keeps the chip from being signed off, each in signoff/pending with its figure and cause:

- the latest register's clock arrives 3.28 ns after the PLL pin at slow, against 3.0 ns, after four different attempts at the clock tree (own row `insertion`, attempt 4 in record r10_clock_attempt4); the latest pin, `u_core.u_despreader.acc_i[5]`, hangs behind a clock buffer that the ECO stage added for its slew, and before the ECO the latest was 3.18 ns;
- sign-off's routing check counts the 50 signal ports, which are the bond pads' pins on TopMetal2, as wires above Metal5 (a row marked `tool:`; `make check-layout` finds no signal wire above Metal5);

A third row, `power_up_single_reset`, lists a bench form and not a design miss: the power-up case from a random start with a single chip reset fails on the RTL as Yosys reads it, since a two-state simulator gives no falling edge to a reset net that starts low. The listed sweep starts with a first chip reset that gives every reset net its edge (record r10_release).

The RTL is frozen (doc/plan.rst, RTL freeze).

## Targets and results

Figures come from run r10 (commit `bbac50c`), whose layout is r09's, unless the row names another run; every figure that r09 recorded came out the same in r10.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func and bypass | 8.51 ns | setup WNS +0.037 ns, 0 endpoints failing (sign-off, extracted, 5% OCV); r08 -1.44 ns | r10 |
| hold and removal, all modes and corners | 0 ns | met, worst hold +0.002 ns (a scan path into `energy_sum[30]/SCD` at fast, in every mode), worst removal +0.158 ns | r10 |
| despreader cycles per user-chip | at most 64 | 64 | r10, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r10, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,176 (sign-off size check) | r10 |
| outline | die area at most 9.1143e6 um2 (locked goal) | die 3,014.88 x 3,016.44 um, 9.0942e6 um2 | r10 |
| routed utilization | | 59.5% (cells 1.327 mm2, SRAMs and PLL 1.834 mm2) | r10, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 3.28 ns on sign-off's extraction, at a pin behind an ECO clock buffer (own row `insertion` in signoff/pending); r08 3.18 ns, r07a 4.59 ns; SRAM clocks 0.58 ns ahead of the registers on average, against 0.6 to 1.2 ns | r10, `make check-insertion` |
| port-register skew, clock-pin slew | 2% of the period or 300 ps; 150 ps at typical | met in every mode and corner; worst clock pin 131 ps at typical | r10 |
| slew, capacitance, fanout | Liberty and the constraints | no pin over in any mode or corner | r10 |
| scan | four chains, shift clean | 4 chains of 2,610 to 2,611 flops, 0011 and 1010 flushed through each; the shift exception proved on 10,441 D and 264 GATE pins | r10, `make check-scan`, `make check-shift-capture` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r10, `make check-layout` |
| antennas | clean | 0 nets over the ratio | r10 |
| DRC | clean | clean with fill (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell) | r10 |
| LVS | clean | pass | r10 |
| power | | 87.0 mW on the workload (func, typical), with the PLL at 3.6 mW; bypass 62.9 mW | r10; bypass `make power-modes` |
| static IR drop | at most 3% | func: VDD 0.52 mV, VSS 0.97 mV, VDDA 4.10 mV, VSSA 5.36 mV (0.04 to 0.45%); bypass: VDD 0.22%, VSS 0.61% (7.34 mV), VDDA 0.34%, VSSA 0.45%; shift: VDD 0.07%, VSS 0.13%, VDDA 0.34%, VSSA 0.45% | r10; bypass and shift `make power-modes` |
| DC electromigration | LEF current limits | pass, worst 0.242 of the limit (VDDA, Metal3); VDD 0.206, VSS 0.226 (Metal1); bypass and shift at most 0.242 | r10, `make check-em` and `make power-modes` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/, with antenna values on its LEF's inputs) and its behavioural model; the RTL is frozen (doc/plan.rst, RTL freeze);
- the bit-exact reference model and its case generator (model/), with seven case sets in tests/cases;
- the top-level testbench (tb/), twelve runs driving the chip's pins only, among them a sweep of 558 reset placements from a random start of every flop and SRAM word (every reset of the interface note's table, alone and together, against every transfer between clocks) and the DOPPLER read-back held to the model's range; bench, coverage and mutants pass in sign-off and in CI;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean sdc, constrained and exception checks; the shift mode's hold exception on scan flop D pins and clock gate GATE pins has its proof (`make check-shift-capture`, with a fault run);
- the flow from synthesis to GDS (flow/, Makefile), and `make signoff`, which rebuilds what changed and runs the sign-off command and the own checks as one command; the ECO stage repairs on sign-off's own parasitics and, from sign-off's per-endpoint slack, the hold of every mode (flow/mode_hold.tcl);
- timing in every mode and corner (r09, r10): setup, hold, recovery and removal, slew, capacitance, fanout, clock-pin slew and port-register skew; the ECO stage adds buffers for far clock pins and for weak drivers on the worst paths (flow/eco_buffers.tcl, record r09);
- antennas, with the nets into the PLL judged from r10 on, LVS and DRC with fill (r09, r10);
- the analog supplies: VDDA and VSSA reach their bond pads, grid and ir pass;
- hand-off: `make views` (GDS, LEF abstract, Liberty at three corners from one-corner sessions, netlists with and without power pins, SPEF per corner, SDC per mode), `make timing-report` (per mode and corner from sign-off's reports), `make pinout` (doc/pinout.rst), `make power-modes` (bypass and shift IR drop and EM from simulated activity), and the integration notes (doc/integration.rst);
- the project's own checks, each with a fault run: scan shift simulation (`make check-scan`), shift exception proof (`make check-shift-capture`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`), DC electromigration (`make check-em`), pinout (`make pinout-fault`), views and reports (`make views-fault`, `make timing-report-fault`, `make power-modes-fault`).

Open (each sign-off miss stands in signoff/pending with its figure and cause):
- the clock tree: latest register 3.28 ns against 3.0 ns (own row `insertion`), and the SRAM clocks 0.58 ns ahead of the registers on average against the plan's 0.6 to 1.2 ns; attempts: the trunk with the builder's tree (r04 to r06, 4.59 ns), the designed tree with gate taps (r08, 3.18 ns routed; r09 3.28 ns, at a pin that the ECO stage put behind a buffer for its slew), early branches (attempt 3, 2.68 ns on placement estimates at the clock tree stage only, kept as runs/r08_clock_attempt3.patch, not in the flow), and gate clones with taps on the upper tree (attempt 4, 2.63 ns at the clock tree stage against the 2.45 ns that the limit needs there, setup -1.29 ns at global route, kept as runs/r10_clock_attempt4.patch, record r10_clock_attempt4); the late registers sit behind the clock gates, whose taps give slow edges on long wires;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool, still so with signoff 1.6d in r10);
- the power-up case from a random start with a single chip reset (`+power_up=single`) fails on the RTL as Yosys reads it, a two-state simulator effect on reset nets that start low (row `power_up_single_reset`); the listed sweep gives those nets their edge with a first chip reset;
- PLL views: the antenna values on its LEF are the project's conservative assumption (the data sheet gives none) and must be replaced by the owners'; the nets into the output pads are not judged, since the kit's pad LEF gives no gate area;
- the hold margin is thin: +0.002 ns at fast on a scan path into `energy_sum[30]`, and +0.029 ns on a functional one;
- a clean checkout runs the ECO stage again (about 30 minutes, same database), since its stamp hashes sign-off reports that hold the checkout's paths and the extraction's date;
- the release run's lock check reads N/A, since a clean checkout has no locked originals beside it to compare with; `signoff lock` in the working tree passes;
- the cell count, 1.7 times the plan (doc/plan.rst, Size); the weight clear after a core reset cannot be seen at the pins (interface note, Resets).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD and its OpenSTA (`sta`, for the shift exception's proof), Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS, the sign-off command in every mode, and the project's own checks
                     # (releases 1.0 and 1.1 ran it as: make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12)
    make views       # hand-off views from the final database into build/views
    make timing-report REPORT_RUN=rNN   # timing by mode and corner from a sign-off folder
    make pinout PINOUT_RUN=rNN          # doc/pinout.rst from the final database
    make power-modes                    # IR drop and electromigration in bypass and shift from simulated activity
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
