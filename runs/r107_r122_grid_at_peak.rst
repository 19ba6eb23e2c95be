Top grid at peak load, third attempt (r107 to r122)
===================================================

At the peak load release 1.1's top dropped 6.47% on ``VDD`` and 5.94% on
``VSS`` against its 2% share (run r93). Two grids drawn by strap pitch met
the share or came near it but cost the tracks that the ECO needs (runs r94
and r99). This attempt lowers the current density first, by placing the
cells that switch with every window over more rows, and then reinforces the
grid only in the north band, where the map still needed it.

Current at its cause
--------------------

The drop item's instance powers at peak (run r93, sliver) were read on the
placed top by region and by row with ``flow/scripts/drop_regions.py`` and the
router's solver (``flow/scripts/supply_solve.tcl``). The solver reads about
17% above the sign-off (53.1 mV against 45.3 mV on release 1.1's routed top),
so its figures only compare grids.

.. list-table:: Top's own cells at peak (sliver, TT), by region
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - mW
     - Cells that switch with every window
   * - north band
     - 31.0
     - trunk buffers 5.0, column heads 4.5, feed buffers 4.8, roots 2.4
   * - south band
     - 15.0
     - records' repeaters below the gaps, pair-packers, lanes
   * - row channels
     - 11.9
     - trunk repeaters, records' repeaters in the gaps
   * - channel crossings
     - 2.9
     - records' repeaters
   * - west strip
     - 1.3
     - records' repeaters

In release 1.1 the column heads (20 rows) and the feed buffers (8 rows) stood
in consecutive rows at 77% of each row, so every rail between two of their
rows fed both. The worst 1.08 um of the band drew 2.6 mW. Along such a rail
the drop is the rail's part, which grows with the square of the span, and the
stack's part, which grows with the span, and both grow with the current per
unit length of the rail. At the worst rail 39.9 of 45.3 mV were in those two
parts (run r93), so they had to fall by 3.1 to 4.8 times. Placing the hot
cells in every second row halves the current of every rail that they use, and
the same cells at half of a row halve it again.

Candidates
----------

Each candidate was placed with the flow and solved on its placed top with
r93's instance powers. Cells of the routed top that a placed top does not
have yet (clock tree, hold buffers, 10 to 13 mW) draw nothing there, so the
release's own placed top is the reference (51.3 mV in the north band against
53.1 mV routed).

* r107: trunk buffers and channel repeaters in every second row, column heads
  in every fourth with the feed buffers and roots in rows between them, the
  records' repeaters below the gaps over five times the gap's width in every
  second row.
* r108: every hot cell in every second row (heads 40 rows, feed buffers 32,
  roots 32), the roots spread over nine places up to 28 um either side of
  the middle between their inner feed buffers, the records' repeaters below
  the gaps at half a row, M8 stripes every 5.4 um.
* r109: the solver alone on r108's placement with stubs over the tile
  columns in the north band: one of each net in every span, two of each net,
  or one of each net in the band's upper half only.
* r110: r108 with two stubs of each net in every span over the tile columns
  in the north band, and the channel repeaters started two rows higher.
* r112: r110 with the band crossings' slots started at the column's inner
  edge (the flow's draw, laid out to the ECO).

.. list-table:: Worst drop by region, solver, mV (``VDD`` / ``VSS``)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Grid and placement
     - north band
     - south band
     - row channels
     - channel crossings
     - worst
   * - release 1.1, placed
     - 51.3 / 47.2
     - 30.6 / 23.3
     - 24.3 / 24.9
     - 16.8 / 19.0
     - 7.33%
   * - r107
     - 30.0 / 28.1
     - 20.0 / 17.9
     - 16.7 / 18.2
     - 13.0 / 12.0
     - 4.28%
   * - r108
     - 19.8 / 18.7
     - 10.9 / 10.5
     - 16.9 / 18.5
     - 11.6 / 11.4
     - 2.83%
   * - r109, one stub of each net
     - 14.6 / 8.0
     - 10.9 / 10.5
     - 16.9 / 18.5
     - 11.6 / 11.4
     - 2.65%
   * - r109, two stubs of each net
     - 8.2 / 8.4
     - 10.9 / 10.5
     - 16.9 / 18.5
     - 11.6 / 11.4
     - 2.65%
   * - r109, one stub, upper half only
     - 14.6 / 16.6
     - 10.9 / 10.5
     - 16.9 / 18.5
     - 11.6 / 11.4
     - 2.65%
   * - r110
     - 8.2 / 8.8
     - 10.9 / 9.9
     - 12.7 / 12.9
     - 12.1 / 10.4
     - 1.85%
   * - r112, tiles at 8.66 mW each
     - 8.4 / 9.3
     - 11.1 / 12.1
     - 12.7 / 13.0
     - 12.2 / 10.4
     - 1.85%

In r107 the roots became the worst place (30.0 mV at ``walker_feed_265_root``,
x = 156.8 um): every root stood at the middle between its inner feed buffers,
so 673 roots shared 60 um around the middle of the die, and the feed buffers
of rows next to a head row shared its rails. Spreading the roots and keeping
every hot row apart (r108) left the feed buffers of the inner columns, which
drive the outer ones, at 15 to 20 mV, and the channels' first repeater row at
16.9 and 18.5 mV. The rail two rows above a tile has no via stack to the
straps of its net, so that row was fed from far away. The channel repeaters
now start four rows above the tile. The south band, row J3, fell from 30.6
to 10.9 mV with the records' repeaters spread, and stayed there.

The rest of the north band needed the grid: stubs of each net over every tile
column, only between the band's edges, cut where the band ends with their
vias and pads. Stubs in the column channels would also join the short rails
between the tiles, which were cut off once the stubs ended (1,001 warnings of
unconnected rails in the first try). Two stubs of each net in every span
bring the band to 8.2 mV, one to 14.6 mV, and one in the upper half alone
leaves the trunk buffers at the band's foot at 16.6 mV on ``VSS``. With every
tile drawing 8.66 mW the tiles' pins reach 2.9 mV (``VDD``) and 6.5 mV
(``VSS``), and the worst places stay in the top's own cells.

Tracks
------

The north band's stubs cost no overflow in the band. With release 1.1's
placement the same grid overflowed the north band by 122 tracks, but the
spread rows carry the feeds' wires over four times the height. The cost
fell on the row channels at x = 20 to 30 um, where the records of tile
column 0 cross to the west strip and where release 1.1 already overflowed
(26 tracks). Placement-level global routes (r111) showed how sensitive that
cut is:

.. list-table:: Global route overflow on the placed top, tracks
   :header-rows: 1
   :widths: 70 30

   * - Placement and grid
     - overflow
   * - release 1.1
     - 13
   * - r110
     - 94
   * - r110 with the channel repeaters in consecutive rows
     - 143
   * - r110 with M8 every 10.8 um
     - 132
   * - release 1.1's placement with r110's grid
     - 183 (north band 122)
   * - r110 with the band crossings' slots from the inner edge (r112)
     - 61
   * - the same with the enables and crossings between the repeater rows
     - 98

Column 0 takes 88 of the 125 band crossings, and their slots started at the
column's outer edge, so their repeaters and stacks stood where the records
leave. They now start at the edge nearer the middle of the die (mirrored in
the east half).

Three draws
-----------

The flow's draw (r112) and ``PLACE_SEED`` 2 (r113) and 3 (r114) were laid
out from the grid to the port stage with the release's netlist and tile and
the channel fix of runs r95 to r98. Every detailed route was clean, and every
draw passed ``make check-outline-rast_top`` (no logic cell in a channel). The
figures of the same draws on release 1.1's grid are those of runs r96 to r98.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - r96
     - r112
     - r97
     - r113
     - r98
     - r114
   * - placement, setup after its repair
     - -58.2 ps
     - -31.8 ps
     - -21.7 ps
     - -74.9 ps
     - -44.0 ps
     - -30.7 ps
   * - clock tree stage, setup and hold
     - -48.4, +20.0 ps
     - -57.3, +1.2 ps
     - -61.5, +13.4 ps
     - -82.8, +1.0 ps
     - -47.9, +10.7 ps
     - -53.2, +4.4 ps
   * - global route overflow, tracks
     - 27
     - 190
     - not recorded
     - 124
     - not recorded
     - 144
   * - overflow by region (report)
     - row channels 26, north band 1
     - row channels 119, over the tiles 9, west strip 3
     -
     - row channels 20, over the tiles 9, south band 7
     -
     - row channels 46, over the tiles 14, south band 2
   * - routed, setup and hold before the ECO
     - -127.8, -6.1 ps
     - -96.6, +0.9 ps
     - -73.0, +1.8 ps
     - -177.6, +3.0 ps
     - -81.5, +1.4 ps
     - -110.1, -1.1 ps
   * - ECO rounds
     - 1
     - 1
     - 1
     - 2
     - 2
     - 3
   * - setup and hold after the ECO (flow's timer)
     - +11.7, +5.5 ps
     - +9.9, +3.5 ps
     - +5.8, +3.7 ps
     - +6.3, +14.5 ps
     - +5.0, +15.0 ps
     - +7.7, +15.0 ps
   * - wire after the port stage
     - 2,199,352 um (main's build)
     - 2,207,782 um
     -
     - 2,210,570 um
     -
     - 2,218,815 um
   * - clock tree cells
     - 1,105
     - 834
     - 798
     - 780
     - 759
     - 777
   * - sign-off slack and electrical items
     - +19.1, +12.5 ps; pass
     - +15.1, +12.2 ps; pass (36 and 13 items)
     - +14.5, +13.7 ps; pass
     - -3.0, +13.7 ps; setup fails at one end
     - +14.7, +13.3 ps; pass
     - not run

The cost of the change is 0.4% to 0.9% more wire and one more ECO round on
each seed draw. Setup after the ECO is 1.8 ps lower on the flow's draw and
0.5 and 2.7 ps higher on the seed draws than on release 1.1's grid. In r114 the second round's hold repair and reroute moved setup to
-36.6 ps at an east packer slot (``u_packer.u_east.g_slot[0].data[202]``),
and the third round repaired it with ten resized cells. In the sign-off r113
misses setup at one end, which the flow's timer had at +6.3 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003041 ns (at least 0), g_tile_row[0].g_tile_column[3].u_tile/quad_early
              to u_packer.hold_east$_DFF_P_/D; 1 of 29523 endpoints miss, by 0.003041 ns in all
   PASS  electrical   13 of 13 items passed

The path is the hold prediction's, from the east tile's ``quad_early`` bit
to the packer's register in the south band, the same kind of path that the
clock tree stage's repair had strung with small buffers in run r95. The clock tree at
peak draws 5.46 mW at TT in r112 (834 cells) against 6.44 mW in release 1.1
(1,105 cells, run r93), from the drop item's instance table.


Drop at peak on the flow's draw
-------------------------------

The drop item ran on r112 with the tile's whole run beside it
(``signoff run --only ir`` on the level's configuration with only its files
replaced), so every tile counts at the tile's own peak, 8.66 mW: 200.9 mW in
all with the sliver and 212.1 mW with the row, where the drop-only runs r93
and r94 had 62.3 mW. The row loads four column heads and trunks and the
records of both strips, 73.5 mW in the top's own cells against 61.4 mW for
the sliver (row J1), and it is the higher:

.. code-block:: text

   sliver (r115)  drop/VDD: 1.9831 % (at most 2), 13.9 mV at rebuffer7766 (59.832, 48.33)
                  drop/VSS: 1.9026 % (at most 2), 13.3 mV at clkbuf_1_0__f__13094_ (120.582, 23.22)
   row (r116)     fail drop/VDD: 2.1281 % (at most 2), 14.9 mV at record_far_52 (60.318, 48.33)
                  fail drop/VSS: 2.0043 % (at most 2), 14 mV at rebuffer12399 (261.09, 46.98)

.. list-table:: Worst drop by region at the top at peak, drop item, mV (``VDD`` / ``VSS``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - r93, sliver, tiles 0 W
     - r115, sliver
     - r116, row
     - r121, row
   * - north band
     - 45.3 / 41.6
     - 8.4 / 9.3
     - 8.5 / 9.4
     - 9.6 / 9.0
   * - south band
     - 26.3 / 20.0
     - 13.9 / 13.3
     - 14.9 / 14.0
     - 8.3 / 7.2
   * - row channels
     - 21.4 / 22.4
     - 12.3 / 11.6
     - 11.2 / 12.2
     - 11.6 / 12.2
   * - channel crossings
     - 15.1 / 17.3
     - 12.6 / 10.9
     - 12.5 / 9.7
     - 12.7 / 9.6
   * - west strip
     - 6.3 / 8.7
     - 5.0 / 4.8
     - 5.3 / 5.3
     - 5.2 / 5.4
   * - east strip
     - 0.3 / 0.3
     - 0.3 / 0.2
     - 6.8 / 5.0
     - 6.6 / 5.4
   * - tiles' supply pins
     - 0.2 / 0.2
     - 6.3 / 11.2
     - 6.3 / 11.2
     - 6.3 / 11.2

The north band is within its part at both shapes. What is left lies in the
south band, where both shapes put the worst place. Along the ``VDD`` rail at
y = 48.33 um, the first row of the records' repeaters below the gaps, the
drop rises from 6.5 and 5.6 mV at the straps (x = 49.18 and 72.83 um) to
13.9 mV between them, where the west strip's and the pair channel's
repeaters meet (x = 60 um, and x = 261 um in the east half with the row).
With the sliver the ``VSS`` worst is a clock buffer of the south band among
the west pair-packer's slot registers (x = 120.6 um, y = 23.22 um), again
7.7 mV above the feet of its straps. The tiles' own current, counted at
their peak, puts 6.3 and 11.2 mV under every tile's pins, which the top's
share carries with the rest.

The solver on r112's routed top with r116's own instance powers read the
row at 17.8 mV (``VDD``), 1.19 times the drop item. The same stubs over the
tile columns in the whole south band brought its south band from 17.8 to
9.6 mV and from 16.4 to 7.2 mV, leaving the channel crossings (15.0 mV) and
the row channels (14.3 mV on ``VSS``) as the worst, which scale to about
12.6 and 12.1 mV in the drop item. Laid out (r119), those stubs ran up to the
array's edge, where the records come down into the band, and the detailed
route ended with 451 violations (V6 cut spacing at y = 52.5 to 53 um), so
the extraction refused the layout. Ending them 3.5 um below the array, above
the records' repeaters below the gaps, gives the solver the same south band
(9.6 and 7.2 mV), and that grid was laid out as r120: clock tree -55.7 and +2.1 ps, overflow 119
tracks (row channels 26, over the tiles 9, south band 1), detailed route
clean, -114.3 ps before the ECO and three rounds to +11.7 and +12.5 ps, wire
2,208,860 um, 817 clock tree cells. With the row (r121):

.. code-block:: text

   drop/VDD: 1.8169 % (at most 2), 12.7 mV at record_cross_363_1 (157.086, 190.89)
   drop/VSS: 1.7457 % (at most 2), 12.2 mV at column_trunk_828_repeater_2 (215.838, 186.84)


Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - ``VDD``
     - ``VSS``
     - setup after the ECO
     - routing
     - outline
   * - r93, release 1.1, sliver, tiles 0 W
     - 6.472%
     - 5.943%
     - +11.2 ps
     - clean
     - fail, three cells
   * - r105, release 1.1, row, tiles counted
     - 6.630%
     - 6.044%
     - +19.1 ps (sign-off, r104)
     - clean
     - pass
   * - r115, north band stubs, sliver
     - 1.983%
     - 1.903%
     - +15.1 ps (sign-off, r117)
     - clean, overflow 190
     - pass
   * - r116, north band stubs, row
     - 2.128%
     - 2.004%
     - as r115
     - as r115
     - pass
   * - r121, stubs in both bands, row
     - 1.817%
     - 1.746%
     - +6.2 ps (sign-off, r122)
     - clean, overflow 119
     - fail, one cell

This third attempt brings the top from 6.63% to 1.817% at peak with the
tiles counted, and the north band, which held the worst place of every
earlier grid, from 46.4 to 9.6 mV. That is within the share on both nets with the row, 0.02 points over the aim of 1.8% on ``VDD`` at the channel crossing of the centre channel (``record_cross_363_1``), and the flow's draw of that grid passes the sign-off's slack and electrical items (setup +6.2 ps, hold +11.3 ps, run r122). The flow of these grids
does not close three draws: the second draw of r112's grid misses the
sign-off's setup by 3.0 ps (r118), the third was not judged by the sign-off,
and the flow's draw of the final grid (r120) left a cell that the
placement's setup repair rebuilt (``remap17346``, XOR2x2) in the centre
channel at (153.3, 54.8) um, so its outline check fails. As in runs r94 and
r99, the grid of release 1.1 therefore stays in the flow, and the drop at
peak stays in the pending list with this attempt's best figure. The
placement and grid of this attempt are in commits c53ad7e, fce6707 and
9d3b2e0.

What limits the figure is the south band and the channels, not the north
band. The records' repeaters below the gaps and the pair-packers switch with
every window, the row channels' repeaters and the records' repeaters at the
channel crossings are spread as far as the channels' rows allow, and the
tiles, each counted at its peak, leave 6.3 and 11.2 mV under their own pins.
The next measures would be the channel crossings' and row channels' rails
(the only places left over 12 mV), a placement's setup repair that keeps its
rebuilt cells in the fences, and a hold path from ``quad_early`` that keeps a
few picoseconds more in the flow's timer.


Not run or not checked
----------------------

* The sign-off's slack and electrical items were not run on r114, and the
  drop item not on r113 and r114. Their flow figures are above.
* The final grid (r120) was laid out in the flow's draw only. Its drop
  with the sliver and its seed draws were not run.
* The clock tree's power was read only on r112, from the drop item's
  instance table at peak (TT). The project's power check, which gives the
  block's power at each load, was not run on any of these layouts.
* No whole sign-off, project check other than the outline check, or hand-off
  view was run on these layouts.
* The stacks keep one column of cuts. More cuts in the stacks of the hot
  rails only, which the solver did not need once the stubs stood, were not
  tried.

