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
tree, and gave partial load at 88.8% of full.

The estimate on the placed top used the netlist placed by the flow of run
r16 (which it reproduced, -2.7 ps), wires estimated from the placement, the
routed tiles with their parasitics, and gate-level activity of the three
runs over each run's load window. The top's clock tree is not built and its
power was estimated apart (0.85 uW per gated flop and enabled cycle, as in
the tile's own subtrees, plus 0.4 to 0.7 mW of trunk); glitches, coupling and
the FF corner were not counted.

.. list-table::
   :header-rows: 1

   * - Unit (placed top, SS, mW)
     - Full
     - Partial
     - Idle
   * - link register, skid, cull register
     - 0.08
     - 1.83
     - 0.02
   * - walker
     - 0.25
     - 2.37
     - 0.02
   * - window registers and column trunks
     - 1.17
     - 6.40
     - 0.06
   * - sixteen tiles
     - 19.30
     - 11.85
     - 1.13
   * - packer: pair-packers, merge, lanes, credits, hold
     - 10.50
     - 4.04
     - 0.25
   * - total
     - 31.62
     - 27.27 (86.2%)
     - 1.58 (5.0%)

At TT the shares are 86.4% and 2.2%, and with the clock-tree estimate 86.4%
and 5.8 to 6.5% at SS. Idle passes the 15% limit; partial load misses 45% by
far, as the review predicted in kind (R12). Full load carries only 14
primitives in 265 windows and holds the tiles in 795 of 1,069 cycles, which
shuts their gates, while partial load brings a new primitive, a new 673-bit
broadcast and new tile operands in every window. The broadcast is the
largest single cost at partial load (6.4 mW, 4.3 mW of it in the column
trunks), and each active tile window costs about twice what it costs at full
load.

A prototype that gives each tile column its own window register and loads
the walker's row registers only for boxes of more than one window row cut
partial load to 25.21 mW (78.7%) with the testbench unchanged, but placed
timing fell to -155.7 to -180.7 ps over three draws. It is not merged. Even
with it, the tiles and the packer alone draw about 43% of full load at
partial load, so the target needs changes inside the tile or a decision on
the target itself.
