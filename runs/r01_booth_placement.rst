Run r01: Booth encoding and the smaller combiner
================================================

Synthesis now runs ``synth -booth`` in its coarse step and maps adders with the Sklansky tree. The combiner computes its complex product with three real products and |z|^2 with a folded squarer. Everything else was as in r00.

.. list-table::
   :header-rows: 1

   * - figure
     - r00
     - r01
   * - cells (total)
     - about 70,100
     - about 53,900
   * - ``u_combiner``
     - 32,599
     - 17,404
   * - ``u_resampler``
     - 15,575
     - 12,655
   * - ``u_despreader``
     - 14,929
     - 17,241
   * - standard-cell area
     - 1.096 mm2
     - 0.924 mm2
   * - core
     - 2,388 x 2,389 um
     - 2,304 x 2,306 um
   * - placed WNS / TNS, slow
     - -1.52 / -415.9 ns
     - -1.63 / -418.7 ns

The despreader grew because its clock-gate enables were rebuilt with the rest of the netlist; its count stays the largest open size item after the combiner. The worst placed path ended at the enable of a clock gate that synthesis inferred in the despreader, starting at the job admission logic (``cand_user``). The ``adc_cnv`` outputs missed by 0.6 to 1.3 ns, but with ideal clocks the forwarded SCLK's pad delay is not counted, so these paths are judged again after the clock tree. Thirty nets still broke the maximum slew.

All stage checks passed: no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected, and the floorplan check (11 passed).
