Top synthesis (r03 to r05)
==========================

The first synthesis of ``rast_top``, with the tile as a black box, missed the
clock by 908 ps (r03). The reset pins carried the 2.0 ns input delay of the
APB budget under a 943 ps maximum delay. Both reset pins are asynchronous and
sampled by synchronizers, so they now have no input delay, only the bound
and a hold false path.

The next synthesis (r04) missed by 186 ps. Its worst paths ran from
``u_walker.depth_dy[1]`` to ``u_walker.lower_depth[36]`` through 30 full
adder and majority cells, a 49-bit ripple chain. Synthesized alone, the
walker met the clock with 5 ps to spare, so the mapping of the whole top had
settled on slow adders after the clock was judged out of reach. With the
higher synthesis effort (r05) the estimate missed by 12 ps, with the walker's
barycentric column step as the latest path.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - Cells
     - Area (um2)
   * - r04, normal effort
     - -186
     - 27,631
     - 4,467.8
   * - r05, high effort
     - -12
     - 27,437
     - 4,464.6

The estimate has no placement and no clock tree, so the top's timing is open
until the top is placed.
