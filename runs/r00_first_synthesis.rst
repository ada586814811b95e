Run r00: first synthesis and placement
======================================

The first full-chip run took the complete RTL through synthesis, the floorplan, the power grid and global placement, with every adder mapped as a Kogge-Stone tree and no Booth encoding. Its purpose was the first cell count and the outline.

Cells per unit (``build/flow/1_synth_units.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``u_combiner``
     - 32,599
     - 8,000
   * - ``u_resampler``
     - 15,575
     - 6,500
   * - ``u_despreader``
     - 14,929
     - 6,500
   * - ``u_host_link``
     - 3,647
     - 3,000
   * - ``u_capture``
     - 3,196
     - 8,000
   * - total with pads and wrappers
     - about 70,100
     - 32,000

The floorplan log gave::

    Core 2388.48 x 2388.96 um, die 3098.88 x 3099.60 um, utilization 52.0%

and placement ended at ``wns max -1.52``, ``tns max -415.86`` at the slow corner.

The count was over the specification's ceiling of 64,000 cells. Each 16 x 16 product was about 2,800 cells and each adder a full Kogge-Stone tree, and the combiner's two squarers were full products. The fix that followed was Booth encoding in the coarse synthesis step, the Sklansky adder map in place of Kogge-Stone, and a smaller combiner (three real products for the complex product and a folded squarer). That is run r01.
