Run r10: antenna values on the PLL abstract, the random start in the bench, and the release run
==============================================================================================

Release 1.0 left two hand-off items open: the PLL's LEF had no antenna values, so neither the flow's antenna repair nor sign-off's antenna check judged the nets into ``arx_pll``, and the reset sweep from a random start stood outside the listed bench runs. Run r10 rebuilds the chip from an empty build folder with the new abstract, and its release run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` and ``make views`` from a clean checkout of commit ``bbac50c``. A fourth attempt at the clock insertion delay was judged at the clock tree stage and at global route beside it (record r10_clock_attempt4).

PLL antenna values
------------------

The PLL's data sheet gives no antenna values. ``views/arx_pll.lef`` now gives ``REF`` and ``EN`` an ``ANTENNAGATEAREA`` of 0.0975 um2 (``ANTENNAMODEL OXIDE1``, Metal2), the smallest gate area of any input among the kit's standard cells, so that the nets into the block are judged conservatively. ``LOCK`` and ``CLK`` claim no diffusion area: the layout holds the PLL as a black box, so the nets that it drives are judged on their own gates, as they were before. The integration notes (Replacing the PLL views) say how the owners' values replace these.

Rebuild from an empty build folder
----------------------------------

Commit ``c69dad4`` in a scratch checkout, ``make gds build/flow/final.v`` from an empty build folder, 6 threads in every stage (UTC, 25 December: start 16:22, clock tree stage 16:58, detailed route 17:35 to 18:12, ECO stage 18:20 to 18:48, GDS 18:57).

- The synthesized netlist is identical to r09's, and placement, the clock tree and global route give the same figures (global route: setup WNS -0.74 ns, TNS -23.58 ns, hold -0.13 ns, as in r08).
- Detailed route went through the same violation counts to 0, with the same wire length (4,615,357 um), and check_antennas found 0 net and 0 pin violations. ``REF`` is driven by a clock buffer (``sg13g2_buf_16``) and ``EN`` by ``sg13g2_nor2b_1``, whose output diffusion protects both nets, so antenna repair had nothing to add.
- The routed database differs from r09's only in the 120 bytes of the PLL's antenna data, the ECO stage printed the same figures as r09's, and the GDS is byte for byte r09's.

Random start in the reset sweep
-------------------------------

The reset sweep (``+test=reset_sweep``) failed from a random start on the RTL as Yosys reads it, which the mutant check runs: ``BENCH FAIL 1358.0 ns: host_tx_valid is 1 at the first host_tx_clk rise after the power-up chip reset``. A two-state simulator gives no falling edge to a reset net whose random start is already low, so the flops behind a reset synchronizer keep their random start until their first clock edge, where a level-sensitive reset in silicon clears them at once.

The bench now models the reset level at power-up with a first chip reset. It drives every synchronizer's output high (5 us with the reference running, for the PLL's lock and the synchronizers' release), and the power-up case judged afterwards starts from the random state of every flop behind the synchronizers, with a real falling edge on every reset net. The host monitor reads no packet in that interval. The judged reset is now also checked at the pins 5 ns into it and at its end (``irq``, ``host_tx_valid`` and ``adc_cnv`` low), which the single-reset form cannot do. The listed run is ``+test=reset_sweep +verilator+rand+reset+2``; sign-off gives the seed (``+verilator+seed+1`` in bench and mutants), and its gate-level runs put their own random starts after the run's arguments, so they still run from three seeds and from all ones.

.. list-table:: the sweep on the RTL as Yosys reads it (sign-off's mutant bench, no mutant on)
   :header-rows: 1

   * - start
     - result
   * - random, seeds 1 to 10
     - BENCH PASS, 558 reset cases each
   * - all ones
     - BENCH PASS
   * - random, seed 1, single chip reset (``+power_up=single``)
     - BENCH FAIL 1358.0 ns, as before (pending row ``power_up_single_reset``)

``signoff run --only lock,design,bench,coverage,mutants`` with the new run passed (bench 16 of 16, mutants 29 of 30 and 18 of 20 caught, as in r09), and ``--only gatesim`` on r09's netlists passed 24 of 24.

Release run r10
---------------

Commit ``bbac50c``, cloned into an empty folder, with the checkout's files given one old date as in r09, and the build folder a copy of r10's. The bench runs in design.json changed, so synthesis ran again and wrote the same netlist; its new date made the date-based rule for sign-off's timing of the routed database run again, and since that timing's reports hold the checkout's paths and the extraction's date, the ECO stage's stamp changed and the ECO stage ran again too. Its database came out byte for byte r10's, so the final database and the GDS were not written again. The sign-off command, the own checks, ``make views``, ``make power-modes`` and ``make timing-report REPORT_RUN=r10`` ran in that checkout, with an empty HOME and 12 sign-off jobs.

Times (UTC, 25 December): start 18:58; ECO stage 19:06 to 19:39; sign-off command from 19:39 to 22:11, the own checks to 22:24; ``make views`` 19:49 to 19:52 and ``make power-modes`` 19:52 to 20:45, beside the sign-off run.

Sign-off command: **SIGNOFF OPEN**, 27 checks passed, open only on ``routing`` (its pending row marked tool); not applicable: lock, frozen, rebuilt, levels, faults, record. The 16 figures that ``--record`` wrote to runs/signoff.csv are those of r09, digit for digit. The antenna check no longer lists ``arx_pll`` among the cells it cannot judge (``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut16mA, bondpad_70x70``), and passed. DRC passed 3 of 3 items in 9,126 s, LVS 26 of 26.

``make signoff`` then ran the own checks with the same output as r09: 12 of 13 steps passed, and ``check-insertion`` failed (latest register 3.281 ns at ``acc_i[5]`` against 3.0 ns, SRAM lead 0.584 ns). ``make power-modes`` printed the same lines as in r09 (bypass 62.86 mW, shift 44.21 mW, worst drop VSS 0.61% in bypass, worst EM 0.242), and ``make timing-report REPORT_RUN=r10`` wrote the same tables (runs/r10_timing_excerpt.rst). ``make views`` built every view into build/views of the release checkout; none is committed.

The picture of the final database is byte for byte r09's (runs/r09_final.png).

What was not done
-----------------

- The insertion delay limit is missed after four attempts at the tree (pending row ``insertion``); attempt 4 was judged at the clock tree stage and at global route only.
- The PLL's antenna values are the project's assumption, not the data sheet's, and the nets into the output pads are still not judged, since the kit's pad LEF gives no gate area.
- The power-up case from a random start is judged after a first chip reset. The single-reset form stays a listed miss (pending row ``power_up_single_reset``), since a two-state simulator cannot show a reset level that arrives without an edge.
- Every clean checkout runs the ECO stage again (about 30 minutes), since its stamp hashes sign-off reports that hold the checkout's paths and the extraction's date. The database it writes is the same.
- The hold margin is 2 ps at fast on one scan path, as in r09.
- The run was made with ``--record``, not ``--release``, because items are open, and the lock check reads N/A in a clean checkout; ``signoff lock`` in the working tree passes.
