Run r02: despreader admission paths
===================================

In r01 the timing repair worked on one path that it could not fix and stopped there, so nearly all of the -418.7 ns of TNS sat behind it. That path ran from ``cand_user`` through the admission decision into the select of one shared row multiplexer of the delay table (the write check, the job latch and the readiness scan all used it), through the spread compare and ``delay_bad``, into the enables of 130 clock gates that synthesis had inferred on the table.

Fixes, all in ``rtl/despreader.sv``, with no change seen at the pins (the bench passes bit for bit):

- The row select is ``dly_wr ? dly_user : cand_user``, since a delay write and a job latch never fall in one cycle. The readiness scan reads the table through its own multiplexer.
- The first address of each group (``job_start + job_delay[finger]``) is formed a cycle ahead in a register, with an assertion that the job begins in the cycle after its latch.
- A subtracted sample enters its accumulator as a complement with a carry-in, so each lane has one adder.
- The start-sample sum of the readiness scan is split over two scan steps.

The despreader grew from 17,241 to 18,578 cells, mostly for the scan's own multiplexer. Once the admission path was fixed, the same repair settled the combiner, resampler and host-link paths by itself.

.. list-table::
   :header-rows: 1

   * - figure (func, slow corner, placed)
     - r01
     - r02
   * - WNS
     - -1.63 ns
     - -0.91 ns
   * - TNS
     - -418.7 ns
     - -2.12 ns
   * - failing endpoints
     - 526
     - 9
   * - WNS without the ``adc_cnv`` ports
     - -1.63 ns
     - -0.014 ns
   * - cells
     - about 53,900
     - 55,444
   * - max slew / capacitance violations
     - 30 / not counted
     - 16 / 16

Bypass gives the same figures on the same endpoints. The four ``adc_cnv`` outputs are the only misses beyond the 5% target (-0.43 ns). With ideal clocks, CNV is launched by a core edge and captured by the forwarded SCLK edge one core cycle later, while the SCLK path's divider, clock buffer and 4.1 ns output pad are not counted. With clocks propagated in a separate session (before the tree, so the latencies are rough), the same paths pass by +2.8 to +3.3 ns. They are judged again after the clock tree. Fifteen of the slew and capacitance misses are output pads driving the board's 10 pF, which the sign-off configuration holds to the pads' tables instead.

Not run: shift mode after placement, hold (no clock tree yet), global routing.

.. image:: r02_place.png
   :width: 500px
