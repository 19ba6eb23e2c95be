Top placement with fenced record repeaters (r16)
================================================

The committed flow at commit 7c4260e placed the top with -183.5 ps at SS and
4,516 tracks of global-route overflow. None of the 1,856 second record
repeaters lay inside the south band: they belonged to no fence, so the
legalizer kept them just north of it (up to y = 59.1 um against the band's
edge at 52.38 um), and every buffer that repair put behind them landed in the
channels (1,146) and strips (630). The worst record, from tile (0,3), ran from
its second repeater through 16 buffers up the east pair channel and across a
row channel before it reached ``u_east.g_slot[0].data[204]``.

The repeaters now join the south band's fence, and the scan enable net is
split before global placement into four kept drivers, one for each band and
one for each tile pair, because its port lies in no fence and its 897
buffers had stood in the channels and strips.

.. code-block:: text

   scan enable north: 5402 loads / south: 3223 loads
   [INFO RSZ-0038] Inserted 8251 buffers in 3431 nets.
   [INFO LPN-0116] The worst path runs from u_walker.edge_a[24]$_DFF_P_/CLK
   to u_walker.edge_value[73]$_DFF_P_/D, with slack -2.735.
   6_congestion.rpt: overflow by area (tracks)  none

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - before, draw 1
     - -183.5
     - -13,472
     - 4,516
   * - before, draw 2
     - -208.8
     - -19,328
     - 451
   * - fence only, draws 1 and 2
     - -8.0, -83.0
     - -17.5, -1,476
     - 1, 5,828
   * - fence and split, draw 1 (r16, the committed flow)
     - -2.7
     - -4.3
     - 0
   * - fence and split, draws 2 to 5
     - -5.3, -47.9, +17.3, -38.7
     - -5.3, -271, 0, -1,133
     - 3, 8, 0, 8

Draws 2 to 5 used a scratch copy of the placement script with another seed.
The remaining worst paths are the walker's 42-bit step adder (about 880 ps of
logic), the credit counters behind the ``loaded`` flag, and, in one draw,
``quad_early`` of tile (0,1) into the hold registers (-47.9 ps). The leftover
overflow of other draws is horizontal, at the M7 strap columns just west of
the three channel feet in the south band's top rows.

Not solved: 7,749 maximum-slew violations at SS, 6,003 of them at the tiles'
window inputs, where each column trunk is one buffer driving four tiles (up
to 613 ps against 312 ps), and the rest on the kept record nets. A trial
clock tree from the stock builder gave 991 to 1,230 ps of latency over 16
levels, far from the planned H-tree, so the tree has still to be built as
the plan draws it. Hold at FF, detailed routing, equivalence of the placed
netlist and IR drop were not run.
