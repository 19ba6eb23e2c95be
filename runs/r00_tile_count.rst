Tile count from the first synthesis
===================================

The plan sets the tile count after the first synthesis of both levels at
943 ps, to whichever of 12 or 16 tiles brings tile cells times count plus top
cells nearest 370,000.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - ``rast_tile`` (r07)
     - 10,563
     - 1,997
     - 1,559.3
   * - ``rast_top``, tile as a black box (r05)
     - 27,437
     - 8,609
     - 4,464.6

Sixteen tiles give 10,563 x 16 + 27,437 = 196,445 cells, and twelve give
154,193, so the count stays at 16 (a 4x4-quad, 8x8-pixel window). Both totals
lie far below the estimate of 370,000, because the tile synthesized to about
half of the 22,000 cells that the plan assumed. With scan flops, repair and
the clock tree the routed tile holds 12,285 placed cells (r12). The smaller
tile shrinks the array to 268 x 269 um and with it the M7 tracks over each
tile column, which is what makes the top's wiring tight (r09 to r14).
