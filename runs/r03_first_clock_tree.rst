Run r03: first clock tree and global route
==========================================

The new stages ``make cts`` (flow/cts.tcl) and ``make grt`` (flow/grt.tcl) ran once on the r02 placement with the tree builder's own structure: ``sg13g2_buf_4``, ``_8`` and ``_16``, clusters of eight within 60 um, a 100 um buffer distance, slow and fast corners loaded, a hold margin of 0.05 ns. They are not yet part of ``make flow`` or CI. The tree took 8 minutes and global routing 3.5 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r03
   * - insertion delay from ``u_pll/CLK`` to registers, slow
     - 3.0 ns
     - 1.78 to 5.79 ns
   * - insertion delay to SRAM clock pins, slow
     - about 0.9 ns ahead of the registers
     - 2.94 to 4.14 ns, not ahead
   * - skew, slow
     -
     - 4.01 ns (latency spread)
   * - setup after the tree, after repair
     -
     - WNS -1.05 ns, TNS -74.2 ns
   * - hold after the tree
     -
     - -7.32 ns, 1,247 hold buffers
   * - global-route overflow
     - 0
     - 0 on every layer
   * - setup at global route
     -
     - WNS -4.93 ns, TNS -1,036.7 ns
   * - hold at global route
     -
     - -8.16 ns

The tree misses its budget for a structural reason. The core clock mux was placed at (1557, 1453) um, about 2 mm of wire from the PLL pin at (2523, 2465) um, so 1.7 ns are spent before the root gate, and the builder then stacked about 14 levels of buffers and cloned the mux. The SRAM clock pins were treated like every other sink. Three tool errors had to be worked round on the way: the wrapped kit cells are dont_touch after placement (ODB-0370), ``sg13g2_inv_8`` has no physical view for the builder's dummy loads (CTS-0118, so ``-dont_use_dummy_load``), and ``repair_clock_nets`` broke the clock by buffering the mux input (RSZ-3006 and a debug run showing clk_core at no register), so that wire is left unrepaired.

The worst hold misses are the ``adc_cnv`` and ``host_tx`` ports against their forwarded clocks (-5.9 to -7.3 ns). The port delays are written against the clock at the pin, and the forwarded clocks' latency after this unbalanced tree does not match the launching registers'.

What follows: the designed trunk of the plan (Budgets, Insertion delay), with the bypass mux and the root gate placed beside the PLL, buffers placed along a trunk to the centres of channels A, B and the combiner channel, the tree built below the taps, and the SRAM clock pins hung on early taps. The ports then need the forwarded clocks balanced with their launching registers. No sign-off check has been run on either database.
