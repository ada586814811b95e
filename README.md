# Dochart-ARX

Dochart-ARX is a full chip in IHP SG13G2: a 16-element spread-spectrum array receiver for underwater acoustic modems, serving eight modems at once from a seafloor gateway's hydrophone array. It samples sixteen external 16-bit SAR converters at 1.224 MS/s, brings each channel to complex baseband, resamples all of them for Doppler in one time-shared cubic Farrow interpolator, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. Decisions leave over a 4-bit host link and configuration packets arrive over a second one. The core runs at 117.5 MHz from a PLL hard macro, with twelve SRAMs and 68 pads.

<img src="runs/r14_final.png" width="320" alt="routed chip after the ECO stage and the hold pass, run r14">

The current design repairs four faults of release 1.1 (commit `bbac50c`): the Doppler loop now keeps 16 fractional bits in its integrator, skip packets and read requests are paced by the output queue so that no packet is dropped at legal input, the input queue's read pointer is a single Gray register, and the RX drop and framing events are registered in their own reset domain (interface note, Doppler loop, Output packets and Resets). The RTL repair is commit `aa3a690`. Run r11 laid the chip out from it, and run r12 laid it out again from the floorplan on, in the outline of RTL freeze and with more Metal2 and Metal3 fill (record runs/r12_outline.rst). Run r14 is an ECO on r12's routed database: on the clock tree's late branches the ECO stage moves buffers that stood far from their loads, bypasses the clock gates' tap buffers, puts a gate's first tree buffer beside it, and gives SRAM clock pins earlier taps (record runs/r14_insertion.rst). Run r14's flow and its `make signoff` are commit `c59000f`; later commits change documents, records, runs/signoff.csv (written by `--record`) and the pending list, and add the bench's `count_wrap` test with its own run (`make bench-wrap`); none changes RTL, constraints or the flow.

The chip is **not signed off**. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` of run r14 ended SIGNOFF OPEN in func, bypass and shift at the slow, typical and fast corners: 28 checks passed, DRC with fill, LVS and the outline goals among them, and the routing check is open on its row marked tool. Timing is met in every mode and corner (setup +0.102 ns, hold +0.0005 ns, recovery and removal +0.113 ns). `make signoff` of r14 ended with all 13 of its steps passed, `check-insertion` among them (it has 15 steps since the count wrap run and its fault run joined them, which r14 did not run): the latest register's clock arrives 2.993 ns after the PLL pin at slow, against 3.0 ns, and the SRAM clocks lead the registers by 0.675 ns. What keeps the chip from being signed off is in signoff/pending with its figure and cause:

- sign-off's routing check counts the 50 signal ports, which are the bond pads' pins on TopMetal2, as wires above Metal5 (a row marked `tool:`; `make check-layout` finds no signal wire above Metal5).

A second row, `power_up_single_reset`, lists a bench form and not a design miss (record r10_release).

## Targets and results

Figures come from run r14 (flow commit `c59000f`) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, func and bypass | 8.51 ns | setup WNS +0.102 ns, 0 endpoints failing (sign-off, extracted, 5% OCV); r13 +0.138 ns | r14 |
| hold and removal, all modes and corners | 0 ns | met, worst hold +0.0005 ns (the scan link `stage_q[57]` to `bank_data[104]` in the despreader at fast, in every mode), worst removal +0.113 ns (fast, every mode); r13 +0.0016 ns | r14 |
| despreader cycles per user-chip | at most 64 | 64 | r14, bench `+test=workload` |
| combiner loop | at most 560 cycles | 341 | r14, bench `+test=workload` |
| synthesized cells | planned 32,000, ceiling 64,000 | 56,502 (sign-off size check); r10 55,176 | r14 (r12's netlist) |
| outline | die at most 3,017.76 x 3,020.22 um, 9.1143e6 um2 (goals) | die 3,017.76 x 3,020.22 um, core 2,307.36 x 2,309.58 um, met | r14 |
| routed utilization | | 59.6% (cells 1.344 mm2, SRAMs and PLL 1.834 mm2) | r14, `make check-layout` |
| insertion delay from `u_pll/CLK` | at most 3.0 ns at slow | 2.993 ns at `u_despreader.hold_q[16]`, met; r13 3.245 ns, r10 (release 1.1) 3.28 ns | r14, `make check-insertion` |
| SRAM clock lead | 0.6 to 1.2 ns ahead of the registers on average | 0.675 ns, met; r13 0.610 ns, r10 0.58 ns | r14, `make check-insertion` |
| port-register skew, clock-pin slew | 2% of the period or 300 ps; 150 ps at typical | met in every mode and corner (port skew at most 0.427 ns, clock pin slew at most 130 ps) | r14 |
| slew, capacitance, fanout | Liberty and the constraints | no pin over in any mode or corner | r14 |
| scan | four chains, shift clean | 4 chains of 2,633 to 2,634 flops, 0011 and 1010 flushed through each; the shift exception proved on 10,535 D and 264 GATE pins | r14, `make check-scan`, `make check-shift-capture` |
| PLL keep-out, VDDA isolation, pad sides, macro orientation | the plan's floorplan | 13 of 13 items pass | r14, `make check-layout` |
| antennas | clean | 0 nets over the ratio | r14 |
| DRC | clean | pass with fill, 3 of 3 items (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell) | r14 |
| LVS | clean | pass (26 of 26 items) | r14 |
| power | | 88.0 mW on the workload (func, typical), with the PLL at 3.6 mW; r13 88.0 mW; bypass 63.9 mW, shift 45.7 mW | r14; bypass and shift `make power-modes` |
| static IR drop | at most 3% | func: VDD 0.58 mV, VSS 0.93 mV, VDDA 4.21 mV, VSSA 5.36 mV (0.05 to 0.45%); bypass: VDD 0.25%, VSS 0.47% (5.62 mV), VDDA 0.35%, VSSA 0.45%; shift: VDD 0.07%, VSS 0.19%, VDDA 0.35%, VSSA 0.45% | r14 |
| DC electromigration | LEF current limits | pass, worst 0.280 of the limit (VSS, Metal1), VDD 0.228, VDDA 0.250 and VSSA 0.082 (Metal3); bypass worst 0.305 (VSS, Metal1), shift 0.250 (VDDA, Metal3) | r14, `make check-em` and `make power-modes` |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the review table (doc/design_review.rst); the interface note's open points are closed, and it states the repaired loop arithmetic, the output queue's pacing and what a lock loss does to a packet leaving the input queue;
- the RTL of every unit, the chip top with all 68 pads, the PLL views (views/, with antenna values on its LEF's inputs) and its behavioural model; the repair of release 1.1's faults is commit `aa3a690` (doc/plan.rst, RTL freeze);
- the bit-exact reference model and its case generator (model/), with ten case sets in tests/cases;
- the top-level testbench (tb/), twelve runs of fifteen tests driving the chip's pins only, among them a sweep of 558 reset placements from a random start, the Doppler loop tracking a two-path channel with and without Doppler, and a burst of skip packets beside 20 reads; bench, coverage and mutants pass in sign-off and in CI;
- a sixteenth test of the same bench, `count_wrap`, on a build of its own (`make bench-wrap`, in CI and in `make signoff`): two users run past 256 symbols and the bench judges every packet's symbol count and training bit, across the wrap, in skip packets after it and after a second enable; its 57 ms of chip time (about 40 s on one core) would take the sign-off runs past their 40 s, so it is not one of them, and sign-off's coverage, mutants and gate-level runs do not include it. Its fault run (`make bench-wrap-fault`) plants the combiner fault that marks no wrap, and the run fails at the first symbol after the wrap;
- constraints for func, bypass and shift (sdc/) and the sign-off configuration (signoff/dochart_arx.toml), with clean sdc, constrained and exception checks; the shift mode's hold exception has its proof (`make check-shift-capture`, with a fault run);
- the flow from synthesis to GDS (flow/, Makefile), and `make signoff`, which rebuilds what changed and runs the sign-off command and the own checks as one command; the floorplan keeps the outline of RTL freeze; the ECO stage repairs on sign-off's own parasitics, buffers far clock pins, slow SRAM clock pins and weak drivers, moves late port registers up the clock tree, moves a late leaf buffer off a parent far away to its grandparent's net, joins a late SRAM clock pin that is alone on a tree buffer to that buffer's input net, and on branches whose latest register is late moves tree buffers that stand far from their loads, bypasses clock gates' tap buffers and puts a gate's first tree buffer beside it, then gives SRAM clock pins earlier taps until they lead the registers by 0.65 ns; it holds every mode from sign-off's per-endpoint slack; the hold pass mends on sign-off's timing of the ECO's database what the ECO's own changes left, and gives early port registers a clock buffer (flow/eco_hold.tcl);
- the outline: die and core as frozen at RTL freeze (r12 to r14);
- the clock insertion delay: latest register 2.993 ns against 3.0 ns at slow, and the SRAM clock lead 0.675 ns against 0.6 to 1.2 ns (r14, `make check-insertion`; record r14_insertion);
- timing in every mode and corner (r14): setup, hold, recovery and removal, slew, capacitance, fanout, clock-pin slew and port-register skew;
- the analog supplies: VDDA and VSSA reach their bond pads, grid and ir pass;
- hand-off: `make views`, `make timing-report` and `make power-modes` on r14's database, `make pinout` (doc/pinout.rst, r09's pads, which r14 keeps), and the integration notes (doc/integration.rst) with r14's figures;
- the project's own checks, each with a fault run: scan shift simulation (`make check-scan`), shift exception proof (`make check-shift-capture`), layout (`make check-layout`), insertion delay (`make check-insertion`), floorplan (`make check-floorplan`), four-state reset simulation (`make reset-x`), count wrap run (`make bench-wrap`), DC electromigration (`make check-em`), pinout (`make pinout-fault`), views and reports (`make views-fault`, `make timing-report-fault`, `make power-modes-fault`).

Open (each sign-off miss stands in signoff/pending with its figure and cause):
- the signal ports on the bond pads count as wires above Metal5 (a pending row marked tool, still so with signoff 1.6d in r14);
- the power-up case from a random start with a single chip reset (`+power_up=single`) fails on the RTL as Yosys reads it, a two-state simulator effect on reset nets that start low (row `power_up_single_reset`);
- the lock-loss window of the input queue's read pointer and the link-reset window of the RX events are closed by structure and no simulation shows them, since a zero-delay simulation cannot place an edge inside a flop's setup and hold window;
- the tests of the loop and of the skip burst are shorter than the faults' first reports (4 training symbols, 7 symbols a user; 3 skips a user after about 190 samples of waiting), and in runs that short release 1.1 still decided every symbol right, so its loop fault is caught by the rate word alone; the case generator's timing range for admissions after a skip (2 to 10 cycles) is narrower than the chip's (up to 300), and only the skip burst's case tries the wider range;
- one mutant survives that holds a decision out of the output queue while the queue holds two packets (bit 0 of `count + dec_valid` stuck at 1). In the bench's twelve runs it changes the order or time of no packet at the pins but two skip packets of skip_burst, which leave a few response slots later, as the interface note allows; no bench run makes a despread decision wait for the output queue, so the rules on that wait (at most two packets, read requests held behind it) are not exercised, and the bench checks the combiner loop only against its 560-cycle limit;
- PLL views: the antenna values on its LEF are the project's conservative assumption and must be replaced by the owners'; the nets into the output pads are not judged, since the kit's pad LEF gives no gate area;
- the margins are thin: hold 0.5 ps at fast (the scan link `stage_q[57]` to `bank_data[104]`), and the insertion delay 7 ps (2.993 ns at `u_despreader.hold_q[16]`, a register 420 um from every leaf of its gate's branch, behind its own clock buffer); the hold pass sizes a chain for 0.01 ns where 0.15 ns of setup would not be kept (`square_in[26]`);
- a clean checkout runs the ECO stage and the hold pass again (about 25 minutes), since their stamps hash sign-off reports that hold the checkout's paths and the extraction's date;
- `count_wrap` runs on converter data of zeros, so every y is 0 and the weights stay 0. It judges the training bit and the symbol count past the wrap, not the weights, and the case runs that judge the weights end before 256 symbols, so a fault that changed the training reference after the wrap and left the packet's bit right would pass. It is not among the runs that sign-off's coverage, mutants and gate-level checks repeat;
- the cell count, 1.8 times the plan (doc/plan.rst, Size); the weight clear after a core reset cannot be seen at the pins (interface note, Resets).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang), OpenROAD and its OpenSTA (`sta`, for the shift exception's proof), Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make ci          # the test command: model tests, bench, coverage and mutants, four-state reset, count wrap run, flow to placement, floorplan and scan checks, early sign-off
    make flow        # synthesis, floorplan, power grid, placement and a picture, in build/flow
    make signoff     # the whole flow to GDS (ECO stage and hold pass included), the sign-off command in every mode, and the project's own checks
                     # (releases 1.0 and 1.1 and runs r11 to r14 ran it as: make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12)
    make views       # hand-off views from the final database into build/views
    make bench-wrap  # the bench's count_wrap test on its own build (about 4 minutes); make bench-wrap-fault is its fault run
    make timing-report REPORT_RUN=rNN   # timing by mode and corner from a sign-off folder
    make pinout PINOUT_RUN=rNN          # doc/pinout.rst from the final database
    make power-modes                    # IR drop and electromigration in bypass and shift from simulated activity
    python3 model/gen_cases.py   # regenerates tests/cases

`build/` can be a link to a folder outside the checkout; every result is rebuilt from committed files.
