First synthesis
===============

The first complete RTL (``BASELINES_IN_FLIGHT`` = 16, ``PAIR_ENTRIES`` = 12) was synthesized with ``make synth`` (ORFS, ABC area script, typical Liberty).
The floorplan stage then removed ABC's buffers and gave every tied pin its own tie cell.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells from Yosys, all
     - 173,639
   * - buffers removed at the floorplan
     - 89,481
   * - cells without buffers and ties
     - 84,147
   * - flops (all swapped to sg13g2_sdfrbpq)
     - 9,626
   * - clock gates (sg13g2_slgcp_1, kept)
     - 278
   * - tie cells after the split (tiehi, tielo)
     - 9,566, 1,575
   * - standard-cell area, buffers removed, ties included
     - 1,244,684 um2
   * - macro area
     - 798,260 um2
   * - core at 50% utilization, 1.4:1
     - 2,391.36 x 1,708.56 um
   * - die (margins of 10.08 um and 11.34 um)
     - 2,411.52 x 1,731.24 um
   * - synthesis run time
     - 8 min 26 s

The plan expected 35,000 to 40,000 cells at N = 16 and a target of 33,000, so the count is 2.5 times the target and the core is 4.09 mm2 against the planned 2.6 to 2.8 mm2.
The outline follows the utilization rule, so it grows with the netlist until N or the structures shrink.

About 9,200 flops have no reset. Each of them holds its reset pin on a tie cell of its own, which costs about 67,000 um2.
