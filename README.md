# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r08_final.png" width="320" alt="routed chip after the ECO stage, run r08">

The chip is **not signed off**. The last whole sign-off run is r08 (flow of commit `6a46dab` to detailed route and ECO stage of `23b4686`, sign-off configuration at `fbfbecf`, record runs/r08_routed_signoff.rst): SIGNOFF FAIL, 23 checks pass, routing, slack and clocks stay open on their pending rows, and antenna, drc, electrical and record fail. Antenna and drc fail only because their pending rows no longer cover anything: the chip has no antenna violation and a clean DRC with fill, and LVS passes. Electrical fails on 26 SRAM data pins that the ECO stage's hold chains left with too much slew, and record because the run was not recorded (record r08). Its hold and removal pass in every mode and corner, and so do capacitance, fanout and port-register skew. Setup at slow misses by 1.44 ns on 148 endpoints, most of them clock gating checks that the ECO stage made worse (record r08, ECO stage). The latest register's clock arrives 3.18 ns after the PLL pin, against 3.0 ns. Every miss stands in signoff/pending with its figure and cause. The RTL is frozen (doc/plan.rst, RTL freeze).

## Targets and results

Figures come from run r08 unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func | 8.51 ns | setup WNS -1.44 ns, TNS -62.8 ns, 148 endpoints (sign-off, extracted); before the ECO stage -0.82 ns on 91 endpoints; -0.74 ns at global route on the fitted wire estimates; with the ECO stage at HEAD -0.25 ns on 14 endpoints (sign-off's timing only) | r08, r08c |
| hold and removal, all modes and corners | 0 ns | met, worst +0.05 ns (output hold on `host_tx_d[0]` at fast) | r08 |
| despreader cycles per user-chip | at most 64 | 64 | r05, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r05, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 55,176 (sign-off size check) | r06, r08 |
| outline | die area at most 9.1143e6 um2 (locked goal) | die 3,014.88 x 3,016.44 um, 9.0942e6 um2 | r08 |
| routed utilization | | 59.5% (cells 1.325 mm2, SRAMs and PLL 1.834 mm2) | r08, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 3.18 ns on sign-off's extraction (own row `insertion` in signoff/pending); r07a 4.59 ns | r08, `make check-insertion` |
| port-register skew, clock-pin slew | 2% of the period or 300 ps; 150 ps at typical | skew met in every mode and corner; 7 clock pins over 150 ps, worst 300 ps | r08 |
| slew, capacitance, fanout | Liberty and the constraints | 26 SRAM data pins over the slew limit at slow (worst 1.66 ns against 0.595 ns), from the ECO's hold chains; none before the ECO | r08 |
| scan | four chains, shift clean | 4 chains of 2,610 to 2,611 flops, 0011 and 1010 flushed through each; the shift exception proved on 10,441 D and 264 GATE pins | r08, `make check-scan`, `make check-shift-capture` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r08, `make check-layout` |
| global-route overflow | 0 | 0 on every layer | r08 |
| antennas | clean | 0 nets over the ratio | r08 |
| DRC | clean | clean, fill density included | r08 |
| LVS | clean | pass | r08 |
| power | | 86.5 mW on the workload, with the PLL at 3.6 mW | r06 |
| static IR drop | at most 3% | func: VDD 0.66 mV, VSS 0.98 mV, VDDA 4.10 mV, VSSA 5.36 mV (0.06 to 0.45%); bypass: worst VSS 12.3 mV (1.03%); shift: worst VSS 2.18 mV (0.18%) | r08; bypass and shift r07a, `make power-modes` |
| DC electromigration | LEF current limits | pass, worst 0.242 of the limit (VDDA, Metal3); VDD 0.206, VSS 0.227 (Metal1) | r08, `make check-em` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst);
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/) and its behavioural model; the RTL is frozen (doc/plan.rst, RTL freeze);
- the bit-exact reference model and its case generator (model/), with seven case sets in tests/cases;
- the top-level testbench (tb/), twelve runs driving the chip's pins only, among them a sweep of 558 reset placements (every reset of the interface note's table, alone and together, against every transfer between clocks) and the DOPPLER read-back held to the model's range; bench, coverage and mutants pass in sign-off and in CI;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean sdc, constrained and exception checks; the shift mode's hold exception on scan flop D pins and clock gate GATE pins has its proof (`make check-shift-capture`, with a fault run);
- the flow from synthesis to GDS (flow/, Makefile), and `make signoff`, which rebuilds what changed and runs the sign-off command and the own checks as one command; the ECO stage repairs on sign-off's own parasitics and, from sign-off's per-endpoint slack, the hold of every mode (flow/mode_hold.tcl);
- hold, removal, capacitance, fanout and port-register skew in every mode and corner, antennas, DRC with fill, and LVS (r08);
- the analog supplies: VDDA and VSSA reach their bond pads, grid and ir pass;
- hand-off: `make views` (GDS, LEF abstract, Liberty at three corners from one-corner sessions, netlists with and without power pins, SPEF per corner, SDC per mode), `make timing-report` (per mode and corner from sign-off's reports), `make pinout` (doc/pinout.rst), `make power-modes` (bypass and shift IR drop and EM from simulated activity), and the integration notes (doc/integration.rst);
- the project's own checks, each with a fault run: scan shift simulation (`make check-scan`), shift exception proof (`make check-shift-capture`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`), DC electromigration (`make check-em`), pinout (`make pinout-fault`), views and reports (`make views-fault`, `make timing-report-fault`, `make power-modes-fault`).

Open (each sign-off miss stands in signoff/pending with its figure and cause):
- setup -1.44 ns at slow in func and bypass, mostly clock gating checks: the ECO stage's repair_design counts the router's antenna diodes as loads and buffered 13 nets with `sg13g2_buf_1`, two of them on a gate's enable, and its setup repair had no parasitics for those nets (record r08). The ECO stage at HEAD drops repair_design, repairs setup by sizing alone and places its hold chains at their pins: sign-off's timing of that ECO on r08's routed database (run r08c) read setup -0.25 ns on 14 endpoints (host link `tx.slots`), hold met and no slew, capacitance or fanout miss; it has had no whole sign-off run;
- slew on 26 SRAM data pins in r08, from the ECO's hold chains at the SRAM's origin; gone in r08c's timing;
- the sign-off run r08 was not recorded in runs/signoff.csv, so the record check compares with r07a's figures and fails;
- the clock tree: latest register 3.18 ns against 3.0 ns (own row `insertion`); attempts: the trunk with the builder's tree (r04 to r06, 4.59 ns), the designed tree with gate taps (r08, 3.18 ns routed), and early branches (attempt 3, 2.68 ns on placement estimates at the clock tree stage only, kept as runs/r08_clock_attempt3.patch, not in the flow); the largest gated subtree (about 2,560 registers of the resampler window) is what remains; seven clock pins over 150 ps at typical;
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool);
- PLL views: no antenna values on the LEF's pins yet;
- the reset sweep from a random start (every flop and SRAM word random at time zero) passes on the RTL but fails at power-up on the RTL as Yosys reads it, a simulator effect on reset nets that start low; it is out of the listed runs and stands in signoff/pending (row reset_random_start);
- the cell count, 1.7 times the plan (doc/plan.rst, Size); the weight clear after a core reset cannot be seen at the pins (interface note, Resets);
- release 1.0 is not declared, since closure has not landed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD and its OpenSTA (`sta`, for the shift exception's proof), Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS, the sign-off command in every mode, and the project's own checks
    make views       # hand-off views from the final database into build/views
    make timing-report REPORT_RUN=rNN   # timing by mode and corner from a sign-off folder
    make pinout PINOUT_RUN=rNN          # doc/pinout.rst from the final database
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
