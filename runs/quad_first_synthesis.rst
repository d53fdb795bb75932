Quadrant first synthesis and the slot count
===========================================

Run: ORFS synthesis of ``rte_quadrant`` (Yosys with ``read_slang``, IHP slow
library, ``ABC_AREA = 1``), first at ``ACQ_SLOTS = 4`` and then at 2, on
2026-12-22. Counts include the buffers that ABC inserts unless stated.

At four slots the quadrant came to 42,256 cells with 7,027 flops, and 716,000
um2 of cells after scan replacement. On the plan's outline of 1,320 x 1,350
um that is 68% utilization, and the macro placer stopped with MPL-0065 (the
log of that run was not kept). The slot histograms and their update logic were more than half of the cells,
because the kit has no enable flop and every histogram bit takes a
multiplexer in front of its flop. The specification allows 2 to 6 slots, so
the slot count was set to 2, the value nearest to the planned 17,000 cells.

.. list-table::
   :header-rows: 1

   * - ``ACQ_SLOTS``
     - flops
     - cells without ABC buffers
     - cells with them
     - cell area after scan
   * - 4
     - 7,027
     - not recorded
     - 42,256
     - 716,000 um2
   * - 2
     - 4,958
     - 26,054
     - 28,443
     - 498,826 um2

At two slots the core for 53% utilization is 1,348.32 x 1,379.70 um (die
1,357.92 x 1,387.26 um), 2.9% larger each way than the plan. A cold quadrant
now locks its 512 pixels in 256 sub-frames. The planned size in the
specification was corrected to 26,000 cells per quadrant.
