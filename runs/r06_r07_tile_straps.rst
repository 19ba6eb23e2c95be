Tile straps registered (r06, r07)
=================================

With the higher synthesis effort the tile shrank to 10,397 cells, and placed
timing fell to -32.89 ps (r06). Every one of the worst paths again started at
a strap port and ended in a stage-2 register, for example ``tile_row[0]`` to
``u_depth.base_s2[48]`` through 26 cells arriving at 909 ps.

The straps never change, so the tile now registers them once, in four flops
on the free-running clock, and the offset logic starts at those flops. Placed
slack at SS went to +28.77 ps (r07), and the worst path became a stage-2
barycentric sum, ``u_bary1.dx_s1[1]`` to ``u_bary1.base_s2[24]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Cells
   * - r06
     - -32.89
     - -712.16
     - 10,397
   * - r07
     - +28.77
     - 0
     - 10,563
