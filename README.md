# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r11_final.png" width="320" alt="routed chip after the ECO stage and the hold pass, run r11">

The current design repairs four faults of release 1.1 (commit `bbac50c`): the Doppler loop now keeps 16 fractional bits in its integrator, skip packets and read requests are paced by the output queue so that no packet is dropped at legal input, the input queue's read pointer is a single Gray register, and the RX drop and framing events are registered in their own reset domain (interface note, Doppler loop, Output packets and Resets). The RTL repair is commit `aa3a690`. Run r11 laid the chip out again from it (record runs/r11_repair.rst): the flow from an empty build folder, an ECO stage with three additions, and a new hold pass on sign-off's timing of the ECO's database, at flow commit `43ba8bb`. Its `make signoff` ran in a checkout of that commit; later commits change documents, records, runs/signoff.csv (written by `--record`) and the pending list only.

The chip is **not signed off**. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` of run r11 ended SIGNOFF FAIL with 26 checks passed, failing on drc and goals, and open on the routing check's row marked tool, in func, bypass and shift at the slow, typical and fast corners. Timing is met in every mode and corner (setup +0.171 ns, hold +0.001 ns, recovery and removal +0.091 ns), and electrical, clocks, LVS, antennas, grid, IR drop, power, bench, gate-level simulation, coverage, mutants, crossings and equivalence pass. `make signoff` ends with 11 of its 13 steps passed: the sign-off command and `check-insertion` fail. What keeps the chip from being signed off, each in signoff/pending with its figure and cause:

- DRC: one 800 x 800 um window at the core's centre has under 25% Metal2 with fill (rule M2Fil.h, row `dochart_arx:drc`); release 1.1's layout passed;
- the outline grew with the repaired RTL's netlist: the die is 3,021.6 x 3,024.0 um against the goal of 3,017.76 x 3,020.22 um from RTL freeze, because the floorplan stage sizes the core from the cell area (row `dochart_arx:goals`);
- the latest register's clock arrives 3.73 ns after the PLL pin at slow, against 3.0 ns (own row `insertion`), 0.45 ns later than in release 1.1;
- sign-off's routing check counts the 50 signal ports, which are the bond pads' pins on TopMetal2, as wires above Metal5 (a row marked `tool:`; `make check-layout` finds no signal wire above Metal5).

A fifth row, `power_up_single_reset`, lists a bench form and not a design miss (record r10_release).

## Targets and results

Figures come from run r11 (flow commit `43ba8bb`) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func and bypass | 8.51 ns | setup WNS +0.171 ns, 0 endpoints failing (sign-off, extracted, 5% OCV); r10 +0.037 ns | r11 |
| hold and removal, all modes and corners | 0 ns | met, worst hold +0.001 ns (`hold_q[38]` to `dv_q[6]` in the despreader at fast, func and bypass), worst removal +0.091 ns (shift, fast) | r11 |
| despreader cycles per user-chip | at most 64 | 64 | r11, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r11, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 56,502 (sign-off size check); r10 55,176 | r11 |
| outline | die at most 3,017.76 x 3,020.22 um, 9.1143e6 um2 (goals) | **missed**: die 3,021.6 x 3,024.0 um, 9.1373e6 um2 (row `dochart_arx:goals`); r10 3,014.88 x 3,016.44 um | r11 |
| routed utilization | | 59.5% (cells 1.347 mm2, SRAMs and PLL 1.834 mm2) | r11, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 3.73 ns at `u_capture.held_odd[139]` (own row `insertion` in signoff/pending); r10 3.28 ns; SRAM clocks 0.79 ns ahead of the registers on average, inside 0.6 to 1.2 ns (r10 0.58 ns) | r11, `make check-insertion` |
| port-register skew, clock-pin slew | 2% of the period or 300 ps; 150 ps at typical | met in every mode and corner | r11 |
| slew, capacitance, fanout | Liberty and the constraints | no pin over in any mode or corner | r11 |
| scan | four chains, shift clean | 4 chains of 2,633 to 2,634 flops, 0011 and 1010 flushed through each; the shift exception proved on 10,535 D and 264 GATE pins | r11, `make check-scan`, `make check-shift-capture` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r11, `make check-layout` |
| antennas | clean | 0 nets over the ratio | r11 |
| DRC | clean | **fails** on M2Fil.h in one window (row `dochart_arx:drc`), 3 of 4 items pass; r10 clean with fill (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell) | r11 |
| LVS | clean | pass (27 of 27 items) | r11 |
| power | | 87.7 mW on the workload (func, typical), with the PLL at 3.6 mW; r10 87.0 mW; bypass 63.4 mW, shift 48.1 mW | r11; bypass and shift `make power-modes` |
| static IR drop | at most 3% | func: VDD 0.74 mV, VSS 1.15 mV, VDDA 4.82 mV, VSSA 5.40 mV (0.06 to 0.45%); bypass: VDD 0.32%, VSS 0.59% (7.03 mV), VDDA 0.40%, VSSA 0.45%; shift: VDD 0.06%, VSS 0.22%, VDDA 0.40%, VSSA 0.45% | r11 |
| DC electromigration | LEF current limits | pass, worst 0.220 of the limit (VSS, Metal1), VDD 0.216, VDDA and VSSA 0.082 (Metal3); bypass worst 0.258 (VSS, Metal1), shift 0.083 | r11, `make check-em` and `make power-modes` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst); the interface note's open points are closed, and it states the repaired loop arithmetic, the output queue's pacing and what a lock loss does to a packet leaving the input queue;
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/, with antenna values on its LEF's inputs) and its behavioural model; the repair of release 1.1's faults is commit `aa3a690` (doc/plan.rst, RTL freeze);
- the bit-exact reference model and its case generator (model/), with ten case sets in tests/cases;
- the top-level testbench (tb/), twelve runs of fifteen tests driving the chip's pins only, among them a sweep of 558 reset placements from a random start, the Doppler loop tracking a two-path channel with and without Doppler, and a burst of skip packets beside 20 reads; bench, coverage and mutants pass in sign-off and in CI;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean sdc, constrained and exception checks; the shift mode's hold exception has its proof (`make check-shift-capture`, with a fault run);
- the flow from synthesis to GDS (flow/, Makefile), and `make signoff`, which rebuilds what changed and runs the sign-off command and the own checks as one command; the ECO stage repairs on sign-off's own parasitics, buffers far clock pins, slow SRAM clock pins and weak drivers, moves late port registers up the clock tree, and holds every mode from sign-off's per-endpoint slack; the hold pass mends on sign-off's timing of the ECO's database what the ECO's own changes left (flow/eco_hold.tcl);
- timing in every mode and corner (r11): setup, hold, recovery and removal, slew, capacitance, fanout, clock-pin slew and port-register skew;
- the analog supplies: VDDA and VSSA reach their bond pads, grid and ir pass;
- hand-off: `make views`, `make timing-report` and `make power-modes` on r11's database, `make pinout` (doc/pinout.rst, r09's pads, which r11 keeps), and the integration notes (doc/integration.rst) with r11's figures;
- the project's own checks, each with a fault run: scan shift simulation (`make check-scan`), shift exception proof (`make check-shift-capture`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`), DC electromigration (`make check-em`), pinout (`make pinout-fault`), views and reports (`make views-fault`, `make timing-report-fault`, `make power-modes-fault`).

Open (each sign-off miss stands in signoff/pending with its figure and cause):
- DRC of run r11 on M2Fil.h in one window, and the outline over its goals; both need a new layout run (a floorplan that keeps the frozen outline, and more Metal2 fill in the core's centre), then `make signoff` (about 1.5 hours with DRC);
- the clock tree: latest register 3.73 ns against 3.0 ns (own row `insertion`), 0.45 ns later than release 1.1's 3.28 ns, since the repaired RTL's netlist placed differently and the latest register came 0.47 ns later already at the clock tree stage; attempts: the trunk with the builder's tree (r04 to r06, 4.59 ns), the designed tree with gate taps (r08 to r11), early branches (attempt 3, runs/r08_clock_attempt3.patch, which applies to `flow/cts.tcl` of commit `f787653`), and gate clones with taps on the upper tree (attempt 4, runs/r10_clock_attempt4.patch, which applies to `flow/cts.tcl` and `flow/settings.tcl` of commit `c69dad4`); neither patch is in the flow or in CI;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool, still so with signoff 1.6d in r11);
- the power-up case from a random start with a single chip reset (`+power_up=single`) fails on the RTL as Yosys reads it, a two-state simulator effect on reset nets that start low (row `power_up_single_reset`);
- the lock-loss window of the input queue's read pointer and the link-reset window of the RX events are closed by structure and no simulation shows them, since a zero-delay simulation cannot place an edge inside a flop's setup and hold window;
- the tests of the loop and of the skip burst are shorter than the faults' first reports (4 training symbols, 7 symbols a user; 3 skips a user after about 190 samples of waiting), and in runs that short release 1.1 still decided every symbol right, so its loop fault is caught by the rate word alone; the case generator's timing range for admissions after a skip (2 to 10 cycles) is narrower than the chip's (up to 300), and only the skip burst's case tries the wider range; one mutant that only narrows the output queue's room (bit 0 of `count + dec_valid` stuck at 1) survives, since no packet is lost at the bench's rates;
- PLL views: the antenna values on its LEF are the project's conservative assumption and must be replaced by the owners'; the nets into the output pads are not judged, since the kit's pad LEF gives no gate area;
- the hold margin is thin: +0.001 ns at fast;
- a clean checkout runs the ECO stage and the hold pass again (about 40 minutes), since their stamps hash sign-off reports that hold the checkout's paths and the extraction's date;
- the cell count, 1.8 times the plan (doc/plan.rst, Size); the weight clear after a core reset cannot be seen at the pins (interface note, Resets).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD and its OpenSTA (`sta`, for the shift exception's proof), Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS (ECO stage and hold pass included), the sign-off command in every mode, and the project's own checks
                     # (releases 1.0 and 1.1 and run r11 ran it as: make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12)
    make views       # hand-off views from the final database into build/views
    make timing-report REPORT_RUN=rNN   # timing by mode and corner from a sign-off folder
    make pinout PINOUT_RUN=rNN          # doc/pinout.rst from the final database
    make power-modes                    # IR drop and electromigration in bypass and shift from simulated activity
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
