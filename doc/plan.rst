Dochart-ARX plan
================

Dochart-ARX is a flat chip in IHP SG13G2 that receives sixteen hydrophone channels from external 16-bit SAR converters, brings them to complex baseband, resamples them for Doppler, despreads eight users with sixteen fingers each on every element, and combines each user's 256 despread values into a QPSK decision with an NLMS-adapted spatial-temporal combiner. The core runs at 117.5 MHz from a PLL hard macro (``arx_pll``), five times the 23.5 MHz board reference. What is seen at the pins and registers is defined in the interface note; this note is the implementation plan, with the floorplan, clocking and budgets.

Levels and names
----------------

We sign off one level, the chip ``dochart_arx``, flat. The PLL is a black box with our own abstract, Liberty and netlist stub (``views/``).

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - chip top, sign-off level
     - ``dochart_arx``
   * - core
     - ``arx_core``, instance ``u_core``
   * - PLL
     - ``arx_pll``, instance ``u_pll``; pins ``REF``, ``EN``, ``LOCK``, ``CLK``, ``VDDA``, ``VSSA``
   * - modes
     - ``func``, ``bypass``, ``shift``
   * - sizing parameter
     - ``DESPREAD_LANES`` (4 to 8)

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module, instance
     - function
   * - capture
     - ``adc_capture``, ``u_capture``
     - SCLK and CNV generation, 16 serial shift registers, fs/4 mixing, decimation to 306 kS/s
   * - resampler
     - ``farrow_resampler``, ``u_resampler``
     - time-shared cubic Farrow interpolator, position accumulator, carrier rotation
   * - despreader
     - ``despreader``, ``u_despreader``
     - staging register and history writes, delay table, job admission, ``DESPREAD_LANES`` complex accumulators, despread bank writes
   * - combiner
     - ``combiner``, ``u_combiner``
     - weight clear, products and energy (pass 1), decision and step divider, weight update (pass 2), Doppler loop filter
   * - host link
     - ``host_link``, ``u_host_link``
     - RX framer and async packet queue, register file, output queue and TX serializer, interrupt
   * - clock and reset
     - ``clock_reset``, ``u_clock_reset``
     - bypass mux, root clock gate, RX clock mux, reset synchronizers, PLL enable and lock

Wrappers: ``sram_1p_512x64``, ``sram_2p_512x32``, ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_2``), ``clock_buf`` (``sg13g2_buf_4``), ``sync_2ff`` and ``reset_sync``. A wrapper around a kit cell names the cell instance ``u_cell``, so that constraints can find its pins.

Sample timeline
~~~~~~~~~~~~~~~

One converter sample is 96 core cycles, one decimated (and resampled) sample 384 cycles, one chip two resampled samples (768 cycles), and one 31-chip symbol 62 samples or 23,808 cycles for each user.

Unit interfaces
---------------

Every core unit has ``clk`` (the gated core clock) and ``rst_n`` (the core reset, active low, asserted asynchronously and released synchronously). Signals are active high and registered at the sender unless noted.

Capture to resampler: ``dec_valid``, ``dec_element[3:0]``, ``dec_i[15:0]``, ``dec_q[15:0]``. Each decimated set ``v[m]`` comes as 16 consecutive valid cycles, elements 0 to 15 in order, at most once in 384 cycles.

Resampler to despreader: ``hist_valid``, ``hist_element[3:0]``, ``hist_i[15:0]``, ``hist_q[15:0]``, and ``stage_free`` back. An output set comes as 16 consecutive valid cycles, elements 0 to 15. The resampler starts a set only while ``stage_free`` is high; the despreader lowers it in the cycle after the first valid and raises it once the set is in all eight banks.

Despreader to combiner:

- ``job_valid`` (one cycle), ``job_user[2:0]``, ``job_skip``, ``job_slot[1:0]``, at admission. At least two cycles separate admissions.
- ``dv_valid``, ``dv_index[7:0]`` (j = 16 f + e), ``dv_i[15:0]``, ``dv_q[15:0]``: the 256 values of the job in increasing j, each in the cycle in which it is written to its despread slot. A skipped job sends none.
- ``admit_ok[7:0]`` from the combiner: user u may be admitted. The combiner lowers bit u in the cycle after ``job_valid`` for u, and raises it after that job's decision has entered the output queue and any pending clear of the user is done.

Despread slots: slot k (0 to 3) is bank ``desp[k % 2]``, word ``256 (k / 2) + j``, with ``{z_i, z_q}``. The despreader writes on port A; the combiner reads on port B. Slots are used in turn.

Combiner to host link: ``dec_valid`` (one cycle), ``dec_user[2:0]``, ``dec_skip``, ``dec_train``, ``dec_bits[1:0]``, ``dec_seq[7:0]``, ``dec_yi[15:0]``, ``dec_yq[15:0]``, all registered, and ``dec_waiting`` (a despread decision waits). ``dec_room`` comes back: the output queue, counting the packets entering it, holds at most two.

Combiner to resampler and register file: ``dop[15:0]``.

Register file to units, all from ``host_link``: ``cfg_run``, ``cfg_loop_en``, ``cfg_rotate_en``, ``cfg_mu[15:0]``, ``cfg_delta[15:0]``, ``cfg_dec_amp[14:0]``, ``cfg_kp[4:0]``, ``cfg_ki[4:0]``, ``dop_load`` (one cycle) with ``dop_value[15:0]``, ``user_enable[7:0]``, ``user_phase[47:0]`` (6 bits a user, user 0 lowest), ``user_train[63:0]``, ``user_code[247:0]`` (31 bits a user), ``run_start`` (one cycle when ``run`` goes from 0 to 1), ``enable_start[7:0]`` (one cycle when a user's enable goes from 0 to 1), and the delay write port ``dly_wr``, ``dly_user[2:0]``, ``dly_finger[3:0]``, ``dly_value[8:0]`` with ``dly_reject`` back in the next cycle. Status back: ``skips[15:0]``, ``busy_cycles[31:0]``, ``jobs[31:0]`` and ``skip_event`` from the despreader, ``loop_max[15:0]`` from the combiner.

Host link and clock and reset: ``soft_reset_req`` (one cycle, decoded from the input queue's read pointer) to ``clock_reset``; ``core_rst_n`` (core reset), ``por_rst_n`` (``rst_n`` alone, synchronized to the core clock, for the input queue's read side), ``rx_clk`` and ``rx_rst_n`` (RX domain) from ``clock_reset``.

SRAM wrappers
~~~~~~~~~~~~~

``sram_1p_512x64``: ``clk``, ``cs``, ``we``, ``addr[8:0]``, ``wdata[63:0]``, ``rdata[63:0]``. ``sram_2p_512x32``: ``clk``, ``a_cs``, ``a_addr``, ``a_wdata`` (write port), ``b_cs``, ``b_addr``, ``b_rdata`` (read port). Read data comes from the macro in the cycle after the access and is registered there by the unit, with no logic in front, so an address gives registered data two cycles later. ``BM`` is tied high (whole-word writes), ``A_DLY`` and ``B_DLY`` to 1, and every BIST input inactive. The twelve wrappers are instantiated in ``arx_core`` as ``hist0`` to ``hist7``, ``wgt0``, ``wgt1``, ``desp0`` and ``desp1``.

History bank b holds elements 2b and 2b+1 at address ``k mod 512``, as ``{I(2b), Q(2b), I(2b+1), Q(2b+1)}``. Weight bank ``wgt0`` holds taps 0 to 127 and ``wgt1`` taps 128 to 255, 64 words a user at ``64 u + (j mod 128) / 2``, with the even tap in the upper half.

Despreader schedule
-------------------

A job latches its user's 16 delays, code and start sample at admission. The loop order is finger, then element group, then chip. With four lanes a group is four elements in one bank pair (``hist[2g]``, ``hist[2g+1]``), read at one address for 31 consecutive cycles; a finger takes 4 x 31 = 124 cycles and a user-symbol 16 x 124 = 1,984 cycles, which is 64 cycles a user-chip. Eight users take 15,872 of every 23,808 cycles, two thirds of the clock. With eight lanes a group is two bank pairs and a user-chip takes 32 cycles.

Only ``DESPREAD_LANES`` complex accumulators are live. At the end of a group its results move to a holding register, which drains to the despread slot, one value a cycle, during the next group's 31 cycles.

A sample set arrives every 384 cycles (at most two sets close together when the resampler slips) and waits in one staging register. Each bank pair is written in a cycle in which that pair is not being read, so within 31 cycles at four lanes; a write never stalls the despreader. The idle third of the despreader exists only on average, because it works in 1,984-cycle jobs, so it is not relied on for writes.

Delay bound
~~~~~~~~~~~

A job is admitted when the despreader starts it, and reads all its samples within its own 1,984 cycles (5.2 sample periods), during which at most 7 sets are written, counting one double set from a slip. Its oldest sample ``b + dmin`` therefore survives if it is at most 505 samples behind the write index at admission, and an older one is skipped. A ready user-symbol waits behind at most seven other jobs (13,888 cycles, at most 38 sets) plus the readiness scan (under one sample), and it becomes ready when ``b + dmax + 60`` is written, so at admission its oldest sample is at most ``(dmax - dmin) + 61 + 39`` behind. That stays within 505 for a spread of up to 405. We bound the spread at 400 and every delay at 447, so a skip happens only when a user falls behind, for example after its delays are shortened and several of its symbols become ready at once.

Combiner schedule
-----------------

Pass 1 runs as the despread values are written: for each value the combiner reads its weight and accumulates y and the input energy with one complex multiplier (four 16 x 16 products) and one complex squarer. After the last value the decision, error and step ``MU / D`` follow from a 24-step serial divider. Pass 2 reads the 256 values back from the slot and updates one weight per cycle, alternating between ``wgt0`` and ``wgt1``, so each bank reads and writes one word (two weights) every four cycles; the squarer sums the weight energy for the Doppler loop meanwhile.

Pass 2 of one user-symbol and pass 1 of the next share the weight banks and the multiplier. Pass 1 has priority, and pass 2 waits a cycle whenever a value arrives (one in about eight cycles at four lanes). The loop is then about 16 (pass 1 tail) + 50 (decision and divider) + 290 (pass 2 with waits) + 10 (pipeline) = 366 cycles against the 560-cycle limit.

Two complex products a cycle would need about 12,000 cells, well above the unit's 8,000, so a single multiplier is shared.

Skipped jobs bypass the back end. They wait in an eight-entry skip queue (one per user at most) and are decided in cycles in which the back end is not deciding and the output queue has room, so a run of skips can never hold the hand-off of a despread job. The back end holds a finished user-symbol in its decide state until the output queue has room, and the host link holds read requests meanwhile, so that wait is at most two output packets (104 cycles).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk_core``
     - ``u_pll/CLK`` in func, port ``ref_clk`` in bypass
     - 8.51 ns
     - func, bypass
   * - ``clk_ref``
     - port ``ref_clk``
     - 42.55 ns
     - func
   * - ``clk_core_div4_g0`` to ``_g3``, ``clk_core_div4_tx``
     - divide-by-4 registers, created on the ``clock_buf`` after each
     - 34.04 ns
     - func, bypass
   * - ``adc_sclk0`` to ``adc_sclk3``
     - forwarded on ``adc_sclk[3:0]``
     - 34.04 ns
     - func, bypass
   * - ``host_tx_clk``
     - forwarded on ``host_tx_clk``
     - 34.04 ns
     - func, bypass
   * - ``host_rx_clk``
     - port ``host_rx_clk``
     - 40.0 ns
     - func, bypass
   * - ``clk_scan``
     - port ``ref_clk``
     - 50.0 ns
     - shift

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
     - PLL
     - ``host_rx_clk``
   * - bypass
     - 1
     - 0
     - ``ref_clk`` pad at 8.51 ns
     - ``host_rx_clk``
   * - shift
     - 1
     - 1
     - ``ref_clk`` pad at 50 ns
     - ``ref_clk`` pad

In func, ``EN`` rises at the fourth rising ``ref_clk`` edge after ``rst_n`` rises (the reference reset synchronizer, then two more flops). ``LOCK`` is synchronized on the PLL's own clock ahead of the root clock gate, which opens once lock is seen; the core reset is held while the synchronized lock is low. With ``test_mode`` at 1 every reset comes from ``rst_n`` alone through the same synchronizers, the root gate is forced open, and ``EN`` is held low.

Crossings: ``host_rx_clk`` to ``clk_core`` (Gray write pointer of the packet queue, and the queue words qualified by it), ``clk_core`` to ``host_rx_clk`` (Gray read pointer and the core-in-reset flag), ``clk_ref`` to ``clk_core`` (PLL enable and lock), and the asynchronous ``LOCK`` and ``rst_n``. Each is bounded by one core period.

Pads
----

Sixty-eight pads, 17 a side, listed from the corner where the side starts (north and south west to east, east and west south to north). Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and VDDA and VSSA ``sg13g2_IOPadAnalog``. Pad instances are named ``u_pad_`` and the port name with its index (``u_pad_adc_sdo3``); supply pads as listed.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west
     - iovss_w0, adc_sdo0, adc_sdo1, adc_sclk0, adc_cnv0, adc_sdo2, adc_sdo3, vdd_w, vss_w, adc_sdo4, adc_sdo5, adc_sclk1, adc_cnv1, adc_sdo6, adc_sdo7, iovdd_w, iovss_w1
   * - south
     - iovdd_s, adc_sdo8, adc_sdo9, adc_sclk2, adc_cnv2, adc_sdo10, adc_sdo11, vdd_s, vss_s0, adc_sdo12, adc_sdo13, adc_sclk3, adc_cnv3, adc_sdo14, adc_sdo15, vss_s1, iovss_s
   * - east
     - iovss_e, host_tx_d0, host_tx_d1, host_tx_d2, host_tx_d3, host_tx_valid, host_tx_clk, iovdd_e0, vdd_e, vss_e, host_rx_clk, host_rx_valid, host_rx_d0, host_rx_d1, host_rx_d2, host_rx_d3, iovdd_e1
   * - north
     - scan_in0, scan_in1, scan_in2, scan_in3, scan_en, test_mode, rst_n, vdd_n, scan_out0, scan_out1, scan_out2, scan_out3, irq, pll_lock, ref_clk, vssa, vdda

Each converter group's clock pad sits between its data pads, next to its CNV pad, and drives four converters (at most 10 pF).

Floorplan
---------

The outline comes from the 52% starting utilization: standard-cell area of the synthesized netlist plus the twelve SRAMs (1.802 mm2) and the PLL (0.032 mm2), over the core area. The first synthesis gave about 0.92 mm2 of cells, so the core is about 2,307 x 2,310 um, and with the pad ring (180 um pad cells, bond pads and the space for a seal ring) the die is about 3,018 x 3,020 um. Since run r12 the flow keeps the outline of RTL freeze fixed (``flow/settings.tcl``, FLOORPLAN) and prints the utilization that the current netlist gives in it; the floorplan stage stops above 56% (``flow/floorplan.tcl``). The repaired netlist of runs r11 and r12 has 942,853 um2 of standard cells and fills 52.1% of that core.

SRAMs are horizontal strips with all pins on the bottom edge in Metal2, and they block Metal1 to Metal4. They are placed R0 (pins down) or MX (pins up), never rotated. Vertical routing cannot cross an SRAM row. Each row's west SRAM stands 10 um from the core's west edge and its east SRAM 10 um from the east edge, so that the room between them lines up in every row as one central spine, 695 um wide in the rows of two history banks, which carries the vertical routes and the logic that serves every row. Run r05 started the rows 320 um from the west edge with 40 um between their SRAMs: its nets between channels A and B were routed round the double row of ``hist2`` to ``hist5`` and made its worst paths (runs folder, record r05, Where the routed wires go round). From the top of the core:

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - north strip
     - clock and reset unit, test control; PLL in the north-east corner, R0, pins facing south
   * - row 1
     - ``hist0``, ``hist1``, R0
   * - channel A
     - despreader lanes and bank registers for elements 0 to 7
   * - row 2, row 3
     - ``hist2``, ``hist3`` MX, then ``hist4``, ``hist5`` R0, back to back
   * - channel B
     - despreader lanes and bank registers for elements 8 to 15
   * - row 4
     - ``hist6``, ``hist7``, MX
   * - row 5
     - ``desp0``, ``wgt0``, R0
   * - combiner channel
     - combiner datapath
   * - row 6
     - ``desp1``, ``wgt1``, MX
   * - south strip
     - capture for converter groups 2 and 3

The spine is meant for the logic that reaches every history bank, the despreader and the resampler; no region binds the placer to it, and the run records give where each unit lies. Every history bank faces a despreader channel, and the despread and weight banks face the combiner channel. The north strip is 280 um deep, so that a 40 um lane runs under the PLL ring for the PLL's own nets. The PLL has a 40 um ring with a hard placement blockage and routing blockages on Metal1 to Metal5, except a corridor on its south side for its own nets.

Power
-----

The core grid is on Metal1 (followpins), Metal5 (stripes over the SRAMs, crossing their Metal4 supply pins) and TopMetal1 and TopMetal2, with a core ring on the two top metals fed by the VDD and VSS pads. The grid is cut out over the PLL and its ring. VDDA and VSSA run from the analog pads' pad pins to the PLL as dedicated straps on the top metals and never touch VDD or VSS; the power stage fails if they do.

Size
----

The first synthesis counted about 55,000 cells at four lanes, against a planned 32,000 and the specification's ceiling of 64,000. In this flow a 16 x 16 product is about 1,750 cells with Booth encoding (2,800 without), not the 1,180 that the plan assumed, and the library has no flip-flop with an enable, so every held register costs a multiplexer where no clock gate is inferred. The despreader's delay table alone is 1,152 flip-flops. More lanes only add cells, so ``DESPREAD_LANES`` stays at 4, the setting nearest to 32,000. The counts per unit are in the runs folder.

Budgets
-------

SRAM read and hold
~~~~~~~~~~~~~~~~~~

Clock to ``DOUT`` of both macros is 6.4 to 6.9 ns at the slow corner. Of the 8.51 ns period, 0.25 ns of uncertainty and the 5% derate leave about 1 ns for the setup of a register right at the macro's pins, so read data is registered there with no logic in front. The inputs' hold is 1.05 to 1.08 ns on ``DIN`` and 0.94 to 1.0 ns on ``ADDR`` at slow, against a flip-flop clock-to-output of about 0.35 ns, so the SRAM clock pins are tapped about 0.9 ns ahead of the logic's registers at slow (about 0.45 ns at fast). The read path then has about 2.2 ns of slack, logic in front of the inputs has about 6.3 ns, and hold buffers make up what the early clock leaves.

Converter round trip
~~~~~~~~~~~~~~~~~~~~

SDO is sampled one SCLK period (four core cycles, 34.04 ns) after the core edge that launches the SCLK edge. From that edge the divider's clock-to-output and the ``clock_buf`` take about 0.7 ns, the output pad at 10 pF about 4.3 ns at slow, the converter up to 18.7 ns, and the input pad's falling edge about 0.9 ns, with about 0.6 ns of wire inside the die. That is about 25.2 ns. The clock arrives at the divider and at the capture register with nearly the same insertion delay, since both sit beside the converter group's pads, so the insertion delay cancels. After 0.25 ns of uncertainty and a 5% derate on the 25 ns path (1.3 ns), about 7.3 ns of slack is left. CNV is launched on a core edge between SCLK edges, so its 3.4 ns output budget against the SCLK edge at the pin has half an SCLK period to spare.

Insertion delay
~~~~~~~~~~~~~~~

The limit is 3.0 ns at slow from ``u_pll/CLK`` to the registers. The farthest register is about 4 mm Manhattan from the PLL pin in the north-east corner. A buffered trunk costs about 0.1 ns per 200 um segment at slow, so the trunk to the far channel centres takes about 2 ns and the leaf levels the rest.

The tree as built (``flow/cts.tcl``, ``flow/grt.tcl``) has three parts. The core clock mux and the root gate are locked in the corridor under the PLL's clock pin, since the tree builder otherwise moves the root gate to the sinks' centre. The wire from the root gate to the root of the builder's tree at the core centre, about 1.9 mm, gets a ``sg13g2_buf_16`` beside the gate and one every 400 um, since the builder leaves it unbuffered. Below the centre the builder makes the tree with clusters of eight sinks and buffers every 400 um, and balances the levels of the clock-gated branches. It hangs small gated nets of 16 or 32 registers on one root buffer, so the global route stage splits them into groups of eight behind buffers of their own. Each SRAM clock pin is then moved up its branch to a net that the clock reaches about 0.9 ns before the registers' mean arrival, through a buffer of its own. The first run of this tree gives a mean register arrival of about 3.9 ns, so the limit is not met yet (runs folder, record r04). On the routed chip the latest register is reached after 6.5 ns at slow, behind a clock gate at a leaf of the main tree whose registers spread over two channels (record r05). A designed trunk to the four quadrant centres, built before the tree builder ran on the tap nets, left the clock-gated branches unbalanced by over 1 ns and was dropped, and so was a clone of every clock gate for each group of eight registers, whose enable nets overflowed global routing.

The ECO stage then mends the routed tree (``flow/eco_buffers.tcl``). A register leaf whose parent lies over 300 um farther from it than its grandparent takes the grandparent's net. On branches whose latest register arrives after 2.95 ns at slow, a register-branch buffer that stands over 150 um from the median of its driver's and its loads' pins, and whose latest load the clock reaches over 0.08 ns after it, moves to that median; a clock gate alone on a tap buffer joins the tap's input net; and a gate's single first tree buffer moves beside the gate, whose cell drives weakly. SRAM clock pins then get buffers two levels up the tree until they lead the registers by 0.65 ns in the stage's session. In run r14 the latest register arrives 2.993 ns after the PLL pin at slow and the SRAM clocks lead by 0.675 ns (runs folder, record r14_insertion).

Combiner loop
~~~~~~~~~~~~~

From the last despread value to the last weight write and the decision: pass 1 tail about 16 cycles, the divider 24 cycles plus about 10 for the decision and the gain, pass 2 256 cycles plus one wait for each arriving value of the next job (about 35 at four lanes, 70 at eight), and about 10 cycles of pipeline. That is about 370 cycles at four lanes and 400 at eight. A full output queue adds at most 104 cycles, which gives 504 at eight lanes against 560.

IR drop
~~~~~~~

The limit is 3% of 1.2 V, 36 mV, on each of VDD, VSS, VDDA and VSSA. VDDA carries only the PLL's 3 mA, so its straps from the analog pad are sized for electromigration rather than drop. The core grid is fed through the core ring on the two top metals from one VDD and one VSS pad on the west and east sides, a VDD pad alone on the north side, and a VDD pad with two VSS pads on the south side.

Scan
----

Scan is inserted by ``flow/scan.tcl`` in the placement stage. Before global placement every flip-flop that ``ref_clk`` can clock in shift becomes a ``sg13g2_sdfrbpq_1`` with its enable on the ``scan_en`` pad, and every clock gate that synthesis tied off gets ``scan_en`` on its test enable, so that shifting clocks every register. The root gate keeps ``test_mode`` on its test enable. After global placement the scan flops are ordered in a serpentine over 45 um strips, the clock root with most flops first, and cut into four chains of equal length. A lockup latch (``sg13g2_dllrq_1``, transparent while the launching clock is low) stands wherever a chain passes to another clock root, and each chain's last flop reaches its ``scan_out`` pad through an AND with ``scan_en``, so the pins stay low outside shift. The chains are listed in ``build/flow/scan_chains.tsv``, which the shift simulation reads.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - scan flops
     - 10,441
   * - chains
     - 4 (2,610, 2,610, 2,610, 2,611)
   * - lockup latches
     - 2 (core to RX clock, RX to reference clock, both in chain 3)
   * - clock gates on ``scan_en``
     - 262
   * - flops left out
     - 52

The flops left out are the 46 of the reset and two-flop synchronizers, so that in test mode the resets and the lock status come from their pins alone and no chain ends on a first stage, and the six host port registers (``irq``, ``host_tx_d``, ``host_tx_valid``), whose clock comes from the TX divider's register and would toggle with the shifted data.

RTL freeze
----------

The RTL is frozen at commit ``393d5c7``, the last change to ``rtl/``. The first full pass (runs folder, record r04) called for no RTL change: its misses are in the clock tree, placement and timing repair, and every bench run passes. From here on an RTL change needs a reason from a report, the review table or a failing test, and is recorded with it. Run r05 changed no RTL either. Its bench fix (the converter model now judges the pins only once reset has acted) came from the gate-level runs, and synthesis now keeps each state machine's encoding so that the netlist compares with the RTL register by register.

Run r06 changed the chip top, ``rtl/dochart_arx.sv``, for a report: sign-off's equiv and rtl checks of r05 found the analog pads' ``pad`` pins on the VDDA and VSSA supply nets in the layout but on a signal net in the synthesized netlist and open in the final one. The RTL now leaves those pins and the PLL's ``VDDA`` and ``VSSA`` open. The floorplan stage makes the two supply nets on the pads' pins before it places the bond pads, so that each net has its bond pad as a block pin, and the power grid stage joins the PLL's pins to them. No logic changed. (In r06 itself the power grid stage made the nets, after the bond pads, which left the analog bond pads unconnected; the record of r06 gives what that broke.)

The repair of release 1.1's faults changed ``rtl/`` at commit ``aa3a690``: the Doppler loop's integrator keeps fractional bits, skip packets and reads are paced by the output queue, the input queue's read pointer is a single Gray register, and the RX events are registered beside the pairs they compare. The loop and pacing repairs answer failing bench runs (``loop_still``, ``loop_doppler``, ``skip_burst``). The pointer and event repairs close windows in two reset crossings, which a zero-delay simulation cannot show. The chip was laid out anew from that RTL (runs folder, records r11_repair and r12_outline). The outline goals below stayed as they were. Run r11's floorplan, sized from the larger netlist, exceeded them by about 4 um a side; since run r12 the floorplan keeps the frozen outline, and r12 meets the goals.

The outline comes from the frozen netlist at 52% starting utilization: 932,972 um2 of standard cells and 1,834,324 um2 of SRAMs and PLL give a core of 2,307.36 x 2,309.58 um and a die of 3,017.76 x 3,020.22 um. The sign-off configuration holds both as goals.

Verification
------------

The reference model (``model/``) implements the interface note at transaction level and bit for bit. Its generator builds the scenarios (channels, codes, configuration) and writes the testbench's stimulus and expected decision packets into ``tests/cases``. The self-checking testbench drives only the chip's pins and the PLL's reference, and compares every decision packet with the model's. Runs that reset or disturb the chip check the reset rules of the interface note at the pins.

Timing exceptions
-----------------

Every exception has its reason in a comment beside it in ``sdc/``. Those inside one clock, which the timer cannot prove, are backed as follows.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - backed by
   * - multicycle 4 (setup) and 3 (hold) from ``adc_sdo*`` to ``clk_core``
     - func, bypass
     - an assertion in ``adc_capture`` that the sampling enable fires only four core cycles after the SCLK edge that launched the bit, run in every bench run
   * - multicycle 2 to ``pll_lock``
     - bypass
     - ``EN`` is held low in test mode, so ``pll_lock`` is constant; the bypass bench run checks that it stays low
   * - hold false path through ``u_pll/LOCK``
     - func
     - ``LOCK`` is asynchronous by the PLL's data sheet and reaches only synchronizers, which the crossing check verifies
   * - maximum delay of one core period with no hold check on ``rst_n``, the queue pointers, the queue words and the core-active flag
     - func, bypass, shift
     - the crossing check verifies each synchronizer and the qualified queue words

The clock tree, global route and ECO stages add three settings of their own, which stay out of ``sdc/`` and so out of sign-off:

.. list-table::
   :header-rows: 1

   * - flow setting
     - reason
   * - ``scan_en`` released from case analysis, with a false path from the port
     - hold on the links from each flop to the next flop's scan input is repaired under the functional clocks, which share the tree with the scan clock; every sign-off mode holds ``scan_en`` constant, so its own paths are never timed there
   * - false path to ``scan_out*``
     - in the functional modes the AND with ``scan_en`` blocks these ports, and shift times them against the 50 ns scan clock; freed, they showed a 7.9 ns miss that repair could not fix and that held up the clock tree stage
   * - no hold repair into ``clk_core_div4*``, ``adc_sclk*`` and ``host_tx_clk``
     - with both corners loaded in one session, a divided or forwarded clock takes the slow corner's latency up to its divider at the fast corner too; that showed removal and port hold misses up to 6.5 ns, which sign-off, one corner at a time, does not see, and hold repair put delay cells into the core reset tree for them

.. list-table::
   :header-rows: 1

   * - bench run
     - what it exercises
   * - ``workload``
     - eight aligned users on all sixteen elements, full load; prints ``user_chip_cycles`` and ``combiner_loop_cycles`` and gives the activity for power
   * - ``bypass``
     - the same kind of traffic with the core on ``ref_clk``, a masked core reset packet, core-clock pins following ``ref_clk``
   * - ``doppler``
     - 0.1% Doppler applied to the passband carrier, rate word set, carrier rotation on
   * - ``spread``
     - a user with delays spanning 400 samples, and a rejected write that would make 401
   * - ``delays``
     - delay writes while a symbol waits and while it runs, and a shortening from a spread near 400 to about 20
   * - ``skips``
     - symbols that age past the skip limit while ``run`` is 0, then a short Doppler loop phase
   * - ``reset_core``
     - a core reset packet in mid-traffic, a write in the first frame after it, and a fresh start
   * - ``reset_link``
     - two link resets in mid-traffic, a packet right after, decisions unchanged
   * - ``reset_lock``
     - the reference stopped in mid-traffic, so lock drops and the core is reset; packets during it dropped and counted
   * - ``acquisition``
     - packets during PLL acquisition dropped and counted, framing errors, interrupt, write masks
   * - ``reset_all``
     - ``rst_n`` at its minimum length at a random time in mid-traffic, then a full restart and an access right after
   * - ``reset_sweep``
     - 558 reset placements from a random start of every flop and SRAM word, each reset of the interface note's table alone and together against every transfer between clocks, with an access right after each
   * - ``loop_still``, ``loop_doppler``
     - four users over two paths per element with the Doppler loop on from the start, without Doppler and with 0.136% Doppler and the matching rate word; DOPPLER read every 100 us and held within 3 and 4 of the written value, every data decision equal to the transmitted symbol
   * - ``skip_burst``
     - eight users whose symbols age past the skip limit together, then ``run`` set with 20 reads at 480 ns behind it; each user's packets in order with no gap, every response, ``STATUS`` 0x08 and ``irq`` low with only ``tx_overflow`` enabled
   * - ``count_wrap`` (own build, ``make bench-wrap``)
     - two users on converter data of zeros for 258 symbols and more, one training on its first symbol and one on its first 255; every packet's symbol count (modulo 256) and training bit judged by the rules of Combining, across the wrap of the count, in skip packets after 14 symbol times with ``run`` at 0, and after the first user is disabled and enabled again

A run may name several tests, each from its own power-up, so that the bench keeps to twelve runs: ``reset_link`` runs with ``reset_lock``, ``acquisition`` with ``reset_all``, and ``loop_still`` with ``loop_doppler``. Every run ends by reading back the registers it wrote and the status and counter registers. ``count_wrap`` lasts 57 ms of chip time, about 40 s on one core, which would take the twelve runs past the 40 s that gates and mutants allow, so it runs on a build of its own in CI and in ``make signoff``, and the sign-off's coverage, mutants and gate-level runs do not include it. Its fault run plants the combiner fault that never marks a user's count as wrapped, and the run fails at the first symbol after the wrap. The mutation check of the sign-off run catches 28 of 30 drawn mutants and 19 of 20 control mutants (run r11). The three survivors cannot be seen at the pins in the bench's runs: ``update_count`` is always 0 where one of them assigns it, ``macro_valid`` is loaded with 0 by the clock edges inside every core reset, and bit 0 of ``count + dec_valid`` stuck at 1 in the output queue's room only makes decisions and reads wait for one more free slot when the count is even, which loses no packet and shows at the pins only as later packets.

Release 1.0
-----------

Release 1.0 is commit ``67cdf42``. Its run, r09, is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` and ``make views`` from a clean checkout of that commit, in which the flow stages whose inputs' content had not changed (synthesis to detailed route) came from the build cache, and the ECO stage, the final database, the GDS, the sign-off command, the project's own checks and the views ran anew (runs folder, record r09).

The chip is **not signed off** in release 1.0. Timing, DRC and LVS are met; what stays open, each after the attempts that its record lists, is the clock insertion delay (3.28 ns against 3.0 ns at slow, three attempts at the tree), the sign-off routing check's count of the bond pads' signal pins as wires above Metal5 (a fault of the check, not of the layout), and the reset sweep from a random start (a two-state simulator effect at power-up). The README lists every open item.


Release 1.1
-----------

Release 1.1 is commit ``bbac50c``. It adds antenna values to the PLL's LEF and puts the reset sweep's random start into the listed bench runs. We rebuilt the flow from an empty build folder with the new LEF (run r10), which gave release 1.0's routing and a GDS identical to it byte for byte. The release run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` and ``make views`` from a clean checkout of that commit, on a copy of that build folder (runs folder, record r10_release).

The chip is **not signed off** in release 1.1, for the same two items as in release 1.0: the clock insertion delay (3.28 ns against 3.0 ns at slow, now after four attempts at the tree) and the sign-off routing check's count of the bond pads' signal pins as wires above Metal5. The README lists every open item.
