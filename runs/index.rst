Runs
====

Every run that decided something has a record beside this table. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, in the functional mode, before the clock tree (ideal clocks). Hold, overflow and DRC need a clock tree and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - std-cell area (mm2)
   * - r00
     - global placement
     - -1.52
     - -415.9
     - not run
     - not run
     - not run
     - about 70,100
     - 1.096
   * - r01
     - global placement
     - -1.63
     - -418.7
     - not run
     - not run
     - not run
     - about 53,900
     - 0.924
   * - r02
     - global placement
     - -0.91 (-0.014 without ``adc_cnv``)
     - -2.12
     - not run
     - not run
     - not run
     - 55,444
     - 0.933
