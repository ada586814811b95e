Dochart-ARX integration notes
=============================

Dochart-ARX is a flat IHP SG13G2 chip with 68 pads. A PLL hard macro (``arx_pll``) multiplies a 23.5 MHz board reference by five to give the 117.5 MHz core clock. The core reads sixteen SAR converters in four groups of four and talks to a host over two 4-bit links. These notes cover what a board and a chip integrator need beyond the interface note, which defines the pins, protocols and resets and binds wherever the two differ. Pad places and cells are in the Dochart-ARX pinout.

Measured figures name the run that produced them. The current design is run r14 (runs folder, record r14_insertion): the RTL that repairs release 1.1's four faults (commit ``aa3a690``), laid out in the outline of RTL freeze by run r12 (record r12_outline) and changed by the ECO stage of flow commit ``c59000f``, and run through ``make signoff``. The chip is **not signed off**: r14 ended SIGNOFF OPEN, with every check passed but routing, which stays open on its row marked tool (README, Status). Release 1.1 (commit ``bbac50c``, run r10) and release 1.0 (commit ``67cdf42``, run r09) have the layout of before the repair, and their figures are kept below where r14 has none.

Reference clock
---------------

``ref_clk`` carries the 23.5 MHz reference (42.55 ns) in functional operation. The PLL gives the core clock at 117.5 MHz (8.51 ns). The same pad carries the core clock itself in bypass and the scan clock in shift (see Test modes), so a board or tester that uses those modes must supply 117.5 MHz or 20 MHz on it.

What the design assumes of the reference:

- The interface note gives only its frequency. It states no jitter, duty-cycle or edge-rate limit. The PLL views add only a 1.0 ns maximum transition at the PLL's ``REF`` pin, inside the chip.
- The constraints define ``ref_clk`` with the default 50% duty cycle. Every clock gets 0.25 ns of setup and 50 ps of hold uncertainty, and that is the only allowance for reference jitter in bypass and for the PLL's output jitter in func.
- The pad is an ``sg13g2_IOPadIn`` on the IOVDD supply, timed as if driven by the kit's 16 mA output pad.

The limits that the PLL places on its reference (jitter, duty cycle, lock range) belong to the PLL's data sheet, which the project does not hold. They must be taken from the PLL's owners and compared with the board's oscillator.

Power-up, reset and lock
------------------------

The chip has no power-on reset cell, and ``rst_n`` is its only chip reset. In func (``test_mode`` and ``scan_en`` low) the sequence is:

1. VDD, IOVDD and VDDA come up with ``rst_n`` low. ``ref_clk`` and ``host_rx_clk`` must run while ``rst_n`` is low, because its 200 ns minimum length counts on four reference edges and two host clock edges (interface note, Resets).
2. ``rst_n`` rises. The reference domain raises the PLL's ``EN`` at the fourth rising ``ref_clk`` edge after it (plan, Clocks and modes).
3. The PLL acquires lock. Its lock time is the PLL's own and is not in the project's documents. The testbench's PLL model locks after 20 steady reference periods, which is a model setting, not a PLL figure.
4. ``LOCK`` is synchronized on the PLL's clock ahead of the root clock gate. The gate opens and the core reset is released through its synchronizer. ``pll_lock`` rises after its own synchronizer on ``ref_clk``.
5. The first converter frame starts as the core reset ends, with ``adc_cnv`` low for the first two core cycles. The weights are cleared in the next 512 core cycles, and no despread job is admitted before that.
6. The host writes the configuration and then sets ``CTRL.run``.

Note that ``adc_sclk`` and ``host_tx_clk`` are divided from the gated core clock, so they do not toggle before step 4. A converter sees no SCLK edge until the core is out of reset.

A packet that ends while the core is in reset is dropped and counted in ``RX_DROPS``, apart from the packets just after ``rst_n`` rises that the interface note names (Input packets and Resets). The interface note does not fix the delay from ``pll_lock`` rising to the end of the core reset. The host should therefore start configuring only after ``pll_lock`` is high, and read ``RX_DROPS`` to confirm that nothing was lost.

If ``LOCK`` falls in func, for example because the reference stops, the core is reset at once and restarts from step 4 when lock returns, with its weights cleared again. The host can also reset the core with a core reset packet, or the RX side with a link reset (interface note, Resets). The bench covers each case (runs ``reset_lock``, ``reset_core``, ``reset_link`` and ``reset_all``).

Converter port
--------------

Each converter group g (0 to 3) has one ``adc_sclk[g]``, one ``adc_cnv[g]`` and four data pins ``adc_sdo[4g]`` to ``adc_sdo[4g+3]``. Groups 0 and 1 are on the west side and groups 2 and 3 on the south side, each clock pad between its data pads and next to its CNV pad.

- One SCLK pad drives the SCLK inputs of its four converters, and one CNV pad their CNV inputs. The load on each pad, board trace included, must be at most 10 pF (plan, Pads). The constraints apply exactly 10 pF to every output.
- SCLK runs at 29.375 MHz (34.04 ns), two core cycles high and two low, with all four groups in phase. A frame is 24 SCLK periods (1.224 MS/s).
- CNV is high for 16 core cycles from the middle of SCLK period 0, and the converter drives its MSB after the rising SCLK edge that starts period 7. That leaves 221 ns from the rising CNV edge to the first data edge, which the converter's conversion must fit.

Timing at the pins, against the SCLK of the group at its pad (functional constraints, func and bypass):

.. list-table::
   :header-rows: 1

   * - pins
     - constraint
     - meaning for the board
   * - ``adc_sdo[4g+i]``
     - input delay 18.7 ns max, 0 ns min, against the rising ``adc_sclk[g]``
     - SCLK flight to the converter, its clock-to-output and the SDO flight back must total at most 18.7 ns, and SDO must not change before the SCLK edge at the pad
   * - ``adc_cnv[g]``
     - output delay 3.4 ns max, 0 ns min, against the rising ``adc_sclk[g]``
     - the CNV edge arrives at least 3.4 ns ahead of the next SCLK edge at the pads

SDO is sampled one SCLK period after the edge that launched it (a multicycle of four core cycles). The 18.7 ns and 3.4 ns together are 65% of the SCLK period. The plan estimates the round trip at about 25.2 ns at the slow corner with 10 pF on SCLK, which leaves about 7.3 ns of slack after uncertainty and derate (plan, Converter round trip). The run records give no separate figure for this path.

The kit's Liberty limits the 16 mA output pad to 2.1 pF at slow. The sign-off configuration holds the output pads to the range of their delay tables instead, since every output drives 10 pF (design review, R9).

CNV changes only two core cycles after a rising SCLK edge, and the constraints say so by a multicycle path whose bench check covers both CNV edges. Runs r06 and r07a, timed without it, read an output hold miss of -1.25 ns at slow on ``adc_cnv``. In r08 the output hold of every converter pin is met in every mode and corner, and so is the skew of the port registers.

Host link
---------

Both directions carry 4-bit nibbles framed by a valid pin (interface note, Host link). The receive clock comes from the host and is asynchronous to the core. The transmit clock is forwarded from the core at a quarter of its rate.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - constraint
     - meaning for the board
   * - ``host_rx_valid``, ``host_rx_d[3:0]``
     - ``host_rx_clk``, 25 MHz (40 ns), rising edge
     - input delay 18 ns max, 0 ns min
     - the host's clock-to-output and board skew must total at most 18 ns, and data must not change before the clock edge at the pads
   * - ``host_tx_valid``, ``host_tx_d[3:0]``
     - ``host_tx_clk``, 29.375 MHz (34.04 ns), forwarded
     - output delay 15.3 ns max, 0 ns min
     - the host's setup time and board skew may take up to 15.3 ns, and its hold time must be at most 0 ns at the pads
   * - ``irq``
     - ``host_tx_clk``
     - output delay 13.62 ns max, 0 ns min
     - as for the data pins, with 13.62 ns
   * - ``pll_lock``
     - ``ref_clk`` (func)
     - output delay 17.02 ns max, 0 ns min
     - a status pin, synchronous to the reference

Data on the transmit side changes after a rising edge of ``host_tx_clk`` and is taken by the host at the next one. Run r07a left an output hold miss on ``host_tx_d`` of -0.16 ns at slow to -0.32 ns at fast against ``host_tx_clk`` at the pins. In r08 the ECO stage put delay cells ahead of those pads, and the worst output hold is +0.05 ns at fast (``host_tx_d[0]``).

Supplies, pads and power
------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pads
     - sides
     - current
   * - VDD
     - 1.2 V (1.08 V slow, 1.32 V fast)
     - 4
     - one on each side
     - not measured by rail
   * - VSS
     - 0 V
     - 4
     - west, south (two), east
     - not measured by rail
   * - IOVDD
     - 3.3 V (3.0 V slow, 3.6 V fast)
     - 4
     - west, south, east (two)
     - not measured
   * - IOVSS
     - 0 V
     - 4
     - west (two), south, east
     - not measured
   * - VDDA
     - 1.2 V
     - 1
     - north
     - 3 mA, from the PLL's data sheet, not measured
   * - VSSA
     - 0 V
     - 1
     - north
     - as VDDA

The voltages are those of the sign-off corners, whose pad library sets IOVDD. Note that the north side has one VDD pad and no VSS, IOVDD or IOVSS pad, so its 14 signal pads are fed through the pad ring from the supply pads of the other sides. Every pad is listed in the pinout.

Sign-off does not split the power by supply. Run r14 gave 84.4 mW of cells and SRAMs on the workload (func, typical corner), to which the sign-off configuration adds 3.6 mW for the PLL, 88.0 mW in all (r09: 86.96 mW). If all but the PLL were drawn from VDD, the VDD current would be about 70 mA. ``make power-modes`` gave 63.9 mW in bypass and 45.7 mW in a 20 MHz scan shift (r14; r09 62.9 and 44.2 mW). These are estimates, not measurements.

Static IR drop, against the specification's 3% (36 mV) on each net:

.. list-table::
   :header-rows: 1

   * - net
     - r14
     - r09 (release 1.0)
   * - VDD
     - 0.58 mV (0.05%)
     - 0.52 mV (0.04%)
   * - VSS
     - 0.93 mV (0.08%)
     - 0.97 mV (0.08%)
   * - VDDA
     - 4.21 mV (0.35%)
     - 4.10 mV (0.34%)
   * - VSSA
     - 5.36 mV (0.45%)
     - 5.36 mV (0.45%)

The drop is sign-off's figure for the on-die grid, fed from the nets' block pins. The package, bond wires and the pads' own current are outside it. In r06 the analog bond pads were joined to no net, so sign-off had no block pin to feed VDDA and VSSA from. The flow since commit ``8b5c9e6`` makes the two nets before the bond pads are placed, and in r07a each is fed from its bond pad.

DC electromigration of the workload (``make check-em``) passes with the worst segment at 0.280 of its limit (VSS, Metal1; run r14). The other two modes come from ``make power-modes`` on r14's final database and netlist (typical corner, sign-off's typical extraction of r14). Shift takes the activity of a 20 MHz shift through all four chains (45.7 mW) and bypass that of the bench's whole bypass run on the final netlist (63.9 mW).

.. list-table::
   :header-rows: 1

   * - net
     - bypass drop
     - bypass worst EM ratio
     - shift drop
     - shift worst EM ratio
   * - VDD
     - 3.04 mV (0.25%)
     - 0.255 (Metal1)
     - 0.90 mV (0.07%)
     - 0.063 (Metal1)
   * - VSS
     - 5.62 mV (0.47%)
     - 0.305 (Metal1)
     - 2.25 mV (0.19%)
     - 0.070 (Metal1)
   * - VDDA
     - 4.15 mV (0.35%)
     - 0.250 (Metal3)
     - 4.15 mV (0.35%)
     - 0.250 (Metal3)
   * - VSSA
     - 5.35 mV (0.45%)
     - 0.083 (Metal3)
     - 5.35 mV (0.45%)
     - 0.083 (Metal3)

In r14 the worst bypass nodes lie on filler cells (``FILLER_320_211`` and ``FILLER_331_3104``), and so do the worst shift nodes (``FILLER_378_2756`` and ``FILLER_248_3106``); in r13 the worst bypass VSS node lay on a clock buffer, and in r09 and r11 the worst bypass nodes lay on filler cells too, and in r07a's database the bypass VSS figure was 12.34 mV on another filler cell. The cause of these single worst nodes has not been looked into. VDDA and VSSA carry the PLL's 3 mA in every mode, so their figures do not depend on the mode.

PLL placement, keep-out and VDDA
--------------------------------

The PLL stands R0 in the north-east corner of the core, with its pins facing south, beside the ``ref_clk``, VSSA and VDDA pads. In the r06 database its lower-left corner is at (2,419.68, 2,460.78) um. The north strip is 280 um deep, so that the PLL's own nets have a lane under its ring.

- A 40 um ring around the PLL carries a hard placement blockage and routing blockages on Metal1 to Metal5. The only opening is a 120 um corridor on the south side, centred under the signal pins, for ``REF``, ``EN``, ``LOCK`` and ``CLK``. The core clock mux and the root gate are locked in that corridor.
- The core power grid is cut out over the PLL, its ring and the columns of the analog pads.
- VDDA and VSSA each run as an 8 um strap from the analog pad's inner pin on TopMetal1, across on TopMetal2 above the PLL, and down on TopMetal1 over the PLL to a via stack on its Metal3 pin (straight down where the pad spans the pin). They never touch VDD, VSS, IOVDD or IOVSS, and the power grid stage stops if they do.

``make check-layout`` checks the keep-out (cells and foreign wires in the ring) and the VDDA isolation (shapes of the analog nets against the others). It passed 13 of 13 items on r06, and its fault runs were rejected. The analog pad cells sit in the common pad ring and take its supplies like every pad. How their protection couples VDDA to the ring was not analysed.

Replacing the PLL views
-----------------------

The PLL's views in views/ are the project's own, written from the pins and size in its data sheet. The views of the PLL's owners replace them under the same names.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds now
     - read by
   * - ``views/arx_pll.lef``
     - 200 x 160 um, CLASS BLOCK; ``REF``, ``EN``, ``LOCK``, ``CLK`` on Metal2 at the south edge; ``VSSA`` and ``VDDA`` on Metal3 at the south edge; obstructions on Metal1 to Metal5 with openings above the supply pins; an antenna gate area of 0.0975 um2 on ``REF`` and ``EN``, and no diffusion area on ``LOCK`` and ``CLK``
     - every flow stage from the floorplan, the GDS stage (as an abstract), sign-off
   * - ``views/arx_pll.v``
     - black-box stub with the six ports, supplies included
     - synthesis
   * - ``views/arx_pll_slow.lib``, ``views/arx_pll_typ.lib``, ``views/arx_pll_fast.lib``
     - pin capacitances, a ``REF`` to ``CLK`` and an ``EN`` to ``LOCK`` arc, no power
     - the flow (slow and fast), sign-off (all three)
   * - ``tb/arx_pll_model.sv``
     - behavioural model, five times the reference, lock after 20 steady periods
     - testbench and gate-level runs

The owners' views must keep the cell name ``arx_pll`` and the six pin names and directions. A view that differs in other respects needs these changes:

- Size or pin edge. The floorplan places the PLL from its LEF size, centres the corridor on its signal pins and lands the analog straps on its supply pins, all by query, so the flow follows a new LEF. The north strip and the ring must still fit, and ``make check-layout`` must pass again.
- Antenna values. The data sheet gives none, so each input carries the smallest gate area of any input among the kit's standard cells, and the outputs claim no diffusion area, since the layout holds the PLL as a black box and the nets that it drives must stand on their own gates. The owners' values replace these. A larger gate area or a diffusion area on an output only relaxes the check; a smaller gate area needs the routing stage and the sign-off antenna check to run again.
- Obstructions on Metal4, Metal5 or TopMetal1 above ``VDDA`` and ``VSSA``, or on TopMetal1 over the macro. The straps cross the PLL there, so their route in the power grid stage must change.
- Power in the Liberty. The sign-off configuration adds 3.6 mW for the PLL because our Liberty states none. That entry must go if the owners' Liberty states the PLL's power, to avoid counting it twice.
- Jitter. The owners' output jitter must fit within the 0.25 ns setup uncertainty of the core clock.
- Layout. The GDS stage streams the PLL as an abstract from its LEF (pins, labels and no-fill marks), so DRC and LVS treat it as a black box. The owners' GDS must be added to the stage's cell layouts and the LEF dropped from its abstracts, and DRC and LVS must be run on the result.

The flow's stage stamps hash the LEF, the stub and the slow and fast Liberty files, so a replaced view rebuilds the chip from synthesis. The typical Liberty is read by sign-off alone. After the replacement, ``make signoff`` must run in full, and the bench must run with the owners' model in place of ours, or with ours checked against their data sheet.

Test modes
----------

``test_mode`` and ``scan_en`` are static pins that select the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core clock
     - RX domain clock
   * - func
     - 0
     - 0
     - PLL, 117.5 MHz
     - ``host_rx_clk``
   * - bypass
     - 1
     - 0
     - ``ref_clk`` at 117.5 MHz
     - ``host_rx_clk``
   * - shift
     - 1
     - 1
     - ``ref_clk`` at 20 MHz
     - ``ref_clk``

With ``test_mode`` at 1 the PLL's ``EN`` is held low and ``pll_lock`` stays low, the root gate is forced open, and every reset comes from ``rst_n`` alone (the packet reset, the link reset and the lock hold are masked).

Bypass runs the chip without the PLL, for bring-up and for scan capture. The board drives the core clock itself on ``ref_clk`` at 8.51 ns, so every core-domain output changes after a rising ``ref_clk`` edge. Bypass is timed like func at that period, and r08 leaves the same setup miss in both (-1.44 ns at slow). Hold, the ``scan_in[3]`` link and the port-register skew, which r07a missed in bypass, pass in r08.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 4, chain n from ``scan_in[n]`` to ``scan_out[n]``
   * - length
     - 2,610 flops in chains 0 to 2, 2,611 in chain 3
   * - scan flops
     - 10,441, plus 2 lockup latches in chain 3
   * - shift clock
     - ``ref_clk``, 20 MHz (50 ns)
   * - ``scan_in`` timing
     - input delay 20 ns max, 10 ns min, against ``ref_clk``
   * - ``scan_out`` timing
     - output delay 20 ns max, 0 ns min
   * - other inputs
     - ``adc_sdo``, ``host_rx_clk``, ``host_rx_valid`` and ``host_rx_d`` held low for the whole shift
   * - flops left out
     - 52: the 46 of the reset and two-flop synchronizers, and the six host port registers

A full load takes 2,634 shift cycles, 131.7 us at 20 MHz (r14). ``scan_out`` is held low outside shift by an AND with ``scan_en``. During shift the converter and host outputs may toggle with the shifted data, and the constraints hold them to the scan clock's 20 ns budget. With ``scan_en`` low for capture the chip is in bypass, so the core domain captures on ``ref_clk`` but the RX domain on ``host_rx_clk``.

Every sign-off mode holds ``scan_en`` constant, so the paths from ``scan_en`` are not timed, and there is no figure for how close to a ``ref_clk`` edge it may change. No test patterns were generated, and capture was not simulated.

``make check-scan`` shifts 0011 and 1010 through every chain of the r14 netlist (chains of 2,633 and 2,634 flops) and passes. It simulates without delays, so the timing of the shift comes from sign-off alone.

The kit's scan flops and clock gates have hold checks on D and GATE that do not depend on SCE, although with ``scan_en`` at 1 neither pin decides anything in a shift cycle. The shift constraints therefore take hold off those two pins only, and ``make check-shift-capture`` proves on the final netlist that SCE is at 1 on every such cell under the shift mode's case analysis. In run r07a these pins carried every shift hold miss but two, the RX domain's synchronizer inputs in the core (up to -2.35 ns at slow) and the removal of the link reset (-1.15 ns). In r08 and later runs the ECO stage repaired those with delay cells, and shift hold passes at every corner (r14: worst +0.0005 ns at fast).

What was checked and what was not
---------------------------------

``make signoff`` ran on r14 in func, bypass and shift at the slow, typical and fast corners (runs folder, record r14_insertion), as it had on r09 (record r09). Its results in short:

.. list-table::
   :header-rows: 1

   * - item
     - r14
     - r09 (release 1.0)
   * - bench on RTL and netlists, coverage, mutants, crossings, equivalence, unconstrained endpoints, exceptions, constraints (sdc)
     - pass
     - pass
   * - setup, extracted parasitics and 5% OCV
     - pass, worst +0.102 ns at slow in func and bypass
     - pass, worst +0.037 ns
   * - hold, recovery and removal, every mode and corner
     - pass, worst hold +0.0005 ns at fast, worst removal +0.113 ns
     - pass, worst hold +0.002 ns, worst removal +0.158 ns
   * - slew, capacitance and fanout
     - pass in every mode and corner
     - pass
   * - port-register skew; clock-pin slew at typical
     - pass; pass
     - pass; pass (worst 131 ps)
   * - power grid, IR drop
     - pass on all four nets
     - pass
   * - DRC, with fill
     - clean with fill (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell)
     - clean with fill (the check does not count 820 markers inside the pads' black boxes, where a bond pad meets its I/O cell)
   * - LVS
     - pass
     - pass
   * - antennas
     - pass; the nets into the PLL are judged on its LEF's assumed gate areas (Replacing the PLL views), and the nets into the output pads are not judged, since the kit's pad LEF gives no gate area
     - pass
   * - routing
     - open on the row marked tool: the check counts the bond pads' signal pins on TopMetal2 as wires above Metal5
     - the same
   * - insertion delay and SRAM clock lead (``make check-insertion``)
     - pass: 2.993 ns against 3.0 ns at slow; SRAM clocks 0.675 ns ahead of the registers, inside 0.6 to 1.2 ns
     - 3.28 ns; 0.58 ns

Not checked, or resting on models:

- SRAM timing comes from the kit's Liberty models of the two SRAM macros alone. No other characterization was done.
- The PLL's timing, power and pins rest on the project's placeholder views, and its layout is not in the GDS.
- No ESD or latch-up analysis was done, and none of simultaneous switching, bond wires or the package.
- IR drop is static only, and in sign-off for the workload alone.
- Hold at fast is met by 0.5 ps on the closest path (the scan link ``stage_q[57]`` to ``bank_data[104]`` in the despreader, in func, bypass and shift; r14), inside the constraints' uncertainty and derate; no further margin was kept.
- The insertion delay is met by 7 ps (2.993 ns at ``u_despreader.hold_q[16]``, r14).
- The converter and host devices were modelled by the testbench only, from the interface note.

The open items, each with its figure and cause, are in the README (Status) and in the sign-off pending list.
