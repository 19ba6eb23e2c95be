Tile first layout (r01, r02)
============================

The first tile layout ran from synthesis to a routed database in under two
minutes at 10,400 to 11,100 cells. With the straps given no input delay (r01)
placement met 943 ps with 37.9 ps to spare, but the early sign-off refused a
budget of 0 ns on an input port. The straps were then timed as if a register
beside the tile drove them 100 ps after the edge (r02), and the worst placed
paths all ran from ``tile_col[0]`` and ``tile_row[0]`` into the stage-2 quad
offset sums (``u_edgeK.emin_s2``, ``emax_s2``), 20 to 27 cells deep.

After the clock tree the tile met setup with 27.2 ps and hold with 10.0 ps,
with 1,318 hold buffers. They came from the minimum input delay of 0 ns on
the 670 window inputs. A trial with 25 ps, about the fast clock-to-output of
the north band's window registers, needed 159 buffers and took utilization
after the tree from 66% to 63%. The tile's functional constraints now carry
25 ps.

.. list-table::
   :header-rows: 1

   * - Stage (r02)
     - Setup WNS (ps)
     - Hold (ps)
     - Utilization
   * - placed
     - -8.88
     - -7.58 (ideal clocks)
     - 59.2%
   * - clock tree
     - +27.16
     - +10.00
     - 66%
   * - global route
     - +8.65
     - +11.82
     - 67%, no overflow
   * - routed, sign-off slack and electrical checks
     - +23.2 (SS)
     - +9.9 (FF)
     - 66.5%, 0 router violations

The routed tile had 14,639 cells on 2,077.9 um2, a clock latency of 155.7 ps
and a skew of 12.4 ps. IR drop, power, DRC, LVS, antennas and gate-level
simulation were not run on it.
