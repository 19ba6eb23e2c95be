Early power estimate (r17)
==========================

The project's power check (``make check-power-rast_tile``) ran the three
testbench runs on the routed tile's netlist, dumped the activity of tile
(0,0) over each run's load window, and read it with the tile's extracted
parasitics. Every pin had its activity from the simulation.

.. list-table::
   :header-rows: 1

   * - Load (tile (0,0), SS)
     - Power (mW)
     - Share of full
   * - full
     - 1.181
     - 100%
   * - partial
     - 0.769
     - 65.1%
   * - idle
     - 0.077
     - 6.5%

At TT the partial share was 63.8%. The tile alone is not what the limits
judge, but it shows why the whole will be hard to bring under 45%: at full
load ``hold`` keeps every tile's clock gates shut three cycles in four, while
at partial load a tile whose quad the small triangles touch works on every
other cycle.

The same path ran once on the synthesized top with the sixteen routed tiles
and a stand-in parasitics file for the top, with no top wires and no clock
tree. It gave partial load at 88.8% of full, against the limit of 45% and
the review's estimate of 57 to 73% (R12). This figure is only an indication.
The top's placed netlist of run r16 has no extracted parasitics and no
clock tree, so no estimate was made on it, and the breakdown by unit that
would show where partial load spends its power is not recorded yet. Idle
power at the top was not estimated.
