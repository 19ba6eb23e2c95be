Static drop at peak load (r93, r94, r99)
========================================

Release 1.1's static drop was judged at full load, where the top's worst rail
lay in the south band (1.746% on ``VDD``, run r89). The specification judges
the grid at the peak load, one primitive of four quads in every cycle, and
shares the 3% limit out as 1% for the tile and 2% for the top. Run r93 is the
sign-off's drop item at that load on release 1.1's layout. The top missed its
share, and two grids designed from its map were laid out (runs r94 and r99).
Neither is kept, because neither leaves the flow closing.

Drop on release 1.1's layout (r93)
----------------------------------

``make drop-peak-rast_top`` and ``make drop-peak-rast_tile`` ran on the
release 1.1 build (the layout of run r85 with the tile of run r49t, as in run
r89), with the sliver shape at the top and the row shape in the tile over
their load windows:

.. code-block:: text

   rast_top   drop/VDD: 6.4721 % (at most 2), 45.3 mV at walker_feed_482_tap_2 (178.578, 338.85)
              drop/VSS: 5.943 % (at most 2), 41.6 mV at walker_feed_511_tap_1 (143.586, 338.58)
   rast_tile  drop/VDD: 0.32929 % (at most 1), 2.31 mV at clkbuf_leaf_6__01899_ (36.45, 20.52)
              drop/VSS: 0.32857 % (at most 1), 2.3 mV at clkbuf_leaf_6__01899_ (36.45, 20.79)

The top misses its share by a factor of three, and the tile keeps within
its own with 0.67% to spare. The drop item took 36 minutes for the top on
four jobs and 14 minutes for the tile.

The voltage maps were read by region with ``flow/scripts/drop_regions.py``
(the bands, the strips, the row channels between tile rows, the column
channels between tile columns, their crossings, and the tiles' supply pins at
the top). Full load is the map of run r89 on the same layout:

.. list-table:: Worst drop by region at the top, mV (% of 0.7 V)
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Region
     - ``VDD`` full (r89)
     - ``VSS`` full (r89)
     - ``VDD`` peak (r93)
     - ``VSS`` peak (r93)
   * - north band
     - 7.43 (1.06%)
     - 7.35 (1.05%)
     - 45.30 (6.47%)
     - 41.60 (5.94%)
   * - south band
     - 12.22 (1.75%)
     - 10.80 (1.54%)
     - 26.34 (3.76%)
     - 20.03 (2.86%)
   * - row channels
     - 4.26 (0.61%)
     - 3.28 (0.47%)
     - 21.43 (3.06%)
     - 22.43 (3.20%)
   * - channel crossings
     - 4.65 (0.66%)
     - 4.37 (0.62%)
     - 15.13 (2.16%)
     - 17.28 (2.47%)
   * - column channels
     - 4.01 (0.57%)
     - 3.54 (0.51%)
     - 4.01 (0.57%)
     - 3.47 (0.50%)
   * - west strip
     - 2.04 (0.29%)
     - 1.69 (0.24%)
     - 6.27 (0.90%)
     - 8.72 (1.25%)
   * - east strip
     - 1.39 (0.20%)
     - 1.34 (0.19%)
     - 0.33 (0.05%)
     - 0.30 (0.04%)
   * - tiles' supply pins
     - 0.02
     - 0.05
     - 0.15
     - 0.23

The worst places at peak are the walker's feed taps in the north band
(``walker_feed_482_tap_2`` at (178.58, 338.85)), the record repeaters at the
west end of the south band (``record_far_91`` at (13.82, 48.33)) and the
column trunks' repeaters in the row channel above tile row 2
(``column_trunk_2609_repeater_2`` at (61.56, 185.49)). Inside the tile the
drop is even, 1.7 to 2.3 mV in each quarter, with the worst at a leaf of its
clock tree.

Cause
-----

At peak the top's own cells draw 62.3 mW at TT, against 19.6 mW at full
load. The drop item's instance powers put 31.0 mW in the north band (2.9 mW
at full load), where the column heads and the walker's feeds switch with
every window, 11.9 mW in the row channels (0.7 mW), which hold the trunks'
repeaters, and 15.0 mW in the south band (13.9 mW). The hottest five rows of
the north band, from y = 334.8 to 340.2 um, draw up to 1.4 mW in each
23.65 um span, five times the densest part of the south band at full load.

Every worst rail lies in the middle of the span between two M7 straps of its
net, 23.65 um apart. Along the north band's worst rail (y = 338.85 um, from
the strap at x = 167.43 to the one at 191.08) the current map gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - mV
     - How it was read
   * - rail, from the strap's foot to the middle of the span
     - 20.3
     - 45.2 less 24.9 mV at the foot
   * - via stack from M2 to M7, one cut a layer
     - 19.6
     - 0.297 mA through about 66 ohm (the feet of two rails 0.54 um
       apart differ by 8.5 mV for 0.136 mA)
   * - M7 strap from the M8 stripe at y = 333.99 um
     - 5.4
     - 1.3 mA falling to nothing over 4.9 um of 1.39 ohm/um
   * - M8, M9 and their vias
     - under 0.2
     - the rest

The row channel's worst rail splits the same way (about 11 mV along the
rail, 9 mV in a stack carrying 0.13 to 0.15 mA, 1 mV above). The grid that
kept full load within 1.75% was sized for a south band whose current is
spread over its height. At peak the current of the north band and of the row
channels is packed into a few rows, and each of their stacks carries two to
three times the current of the south band's.

First grid (r94)
----------------

Over the tiles M7 carries the column trunks, so no strap can be added there.
Outside the tiles each net got two more straps in every 23.65 um span, so
that it repeats every 7.88 um over the bands, the channels and the strips.
The rail's part then falls with the square of the span, to a ninth, and each
stack carries a third of the current, with one column of cuts as before. The
M8 stripes of each net were set every 5.4 um instead of 10.8 um, which halves
the M7 run to the nearest stripe and takes no signal track. The added straps
were drawn over the whole core and then cut where they cross a tile, with
their vias there (3,455 vias removed), which gave 81 M7 straps, 51 of them
between the tiles (commit 07f0523).

Before the run the drop alone was solved with the router's solver on release
1.1's placed top, its grid replaced and the drop item's instance powers at
peak. On the release's own grid that solver read 53.1 mV on ``VDD`` where
the drop item read 45.3 mV, so it served only to compare grids:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid on release 1.1's placement, solver alone
     - ``VDD``
     - ``VSS``
     - north band, ``VDD``
   * - release 1.1 (straps every 23.65 um, M8 every 10.8 um)
     - 7.59%
     - 6.91%
     - 53.1 mV
   * - straps every 7.88 um outside the tiles, M8 every 5.4 um (r94)
     - 1.57%
     - 1.59%
     - 11.0 mV
   * - the same with two columns of cuts in each stack
     - 1.23%
     - 1.32%
     - 8.6 mV
   * - every 7.88 um in the north band, elsewhere a strap beside each strap
       of the other net (r99)
     - 1.84%
     - 1.61%
     - 11.0 mV

The stacks were left at one column of cuts, because a wider stack takes
more horizontal tracks in its strap's column, as the specification's supply
section records. The same solver with every tile drawing the tile's own peak
power (8.66 mW) left the worst places where they were, with the tiles' pins
at 2.9 mV (``VDD``) and 6.5 mV (``VSS``).

``make top-eco`` then took the top from its grid to the port stage with the
release's netlist, tile and flow. The drop item at peak on that layout:

.. code-block:: text

   rast_top   drop/VDD: 1.537 % (at most 2), 10.8 mV at walker_feed_67_tap_1 (139.806, 339.39)
              drop/VSS: 1.6101 % (at most 2), 11.3 mV at walker_feed_57_tap_1 (144.342, 339.12)

.. list-table:: Worst drop by region at the top at peak, mV
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - ``VDD`` r93
     - ``VDD`` r94
     - ``VSS`` r93
     - ``VSS`` r94
   * - north band
     - 45.30
     - 10.76
     - 41.60
     - 11.27
   * - south band
     - 26.34
     - 5.82
     - 20.03
     - 5.96
   * - row channels
     - 21.43
     - 5.58
     - 22.43
     - 6.29
   * - channel crossings
     - 15.13
     - 5.80
     - 17.28
     - 3.99
   * - column channels
     - 4.01
     - 4.40
     - 3.47
     - 2.04
   * - west strip
     - 6.27
     - 2.09
     - 8.72
     - 2.30
   * - worst, % of 0.7 V
     - 6.47%
     - 1.54%
     - 5.94%
     - 1.61%

The drop is within the top's share on both nets, 0.39% under it at the
north band's feed taps, which stay the worst place. The drop item took 42
minutes on four jobs. Routing and timing paid for
it. Every added strap brings a via stack on each rail of its net, whose pads
on M4 and M6 close horizontal tracks in the strap's column, and the bands and
row channels got three times as many such columns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - release 1.1 (r85)
     - first grid (r94)
   * - global route overflow, tracks
     - 27 (26 in the row channels)
     - 755 (north band 245, south band 197, row channels 152, over the
       tiles 61)
   * - detailed route
     - clean
     - clean, wire 2,186,883 um against 2,183,118 um
   * - setup and hold before the ECO
     - -96.4 ps, -7.4 ps
     - -51.9 ps, +8.8 ps
   * - after the ECO's three rounds
     - +11.2 ps, +16.7 ps
     - -31.2 ps (TNS -276.7 ps), +14.6 ps
   * - slew, capacitance and fanout in OpenSTA
     - none
     - 12 pins, up to 494.2 ps against 320 ps

The ECO's second round repaired hold at 823 ends (-12.3 ps at
``lane_data[265]``) with 1,443 buffers, and its reroutes moved setup from
-0.4 ps to -13.3 ps and then to -31.2 ps. The worst ends are a west packer
slot (``u_packer.u_west.g_slot[2].data[27]``) and the walker's edge values
(``u_walker.edge_value[82]``, -28.4 ps). The slew pins are the records of
tiles (0,0) and (1,0), which leave sideways through the row channels to the
west strip, and their repeaters:

.. code-block:: text

   record_near_1148/A                    320.0  494.2 -174.2 (VIOLATED)
   record_near_1154/A                    320.0  474.5 -154.5 (VIOLATED)
   g_tile_row[1].g_tile_column[0].u_tile/quad_data[27]  320.0  437.6 -117.6 (VIOLATED)

The sign-off's slack and electrical items on this layout:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.040845 ns (at least 0), g_tile_row[1].g_tile_column[0].u_tile/quad_data[27]
              to u_packer.u_west.g_slot[2].data[27]$_DFF_P_/D; 14 of 29523 endpoints miss, by 0.1995 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 11 pins over; worst record_near_1148/A 0.5251 ns (at most 0.32)
   figures: setup_slack_ns=-0.040845 hold_slack_ns=0.011525

The worst setup path starts at a record of tile (1,0), the net whose slew
also fails, and the slews fail at every corner in both modes. Hold passes
(+11.5 ps). The items took 46 minutes beside the drop item. The sign-off's grid and routing
items passed on the same layout (7 of 7 and 6 of 6 items, wire 2,270,200 um
in the sign-off's count), so the extra straps and stacks are connected and
the routes around them are clean.

Second grid (r99)
-----------------

To take fewer tracks outside the north band, the second grid kept the
straps every 7.88 um in the north band only and elsewhere put a strap of
each net 1.2 um beside every strap of the other net, a net then repeating
every 10.6 and 13.0 um (commit 9664c65). The solver read 1.84% on ``VDD``,
12.9 mV at the west end of the south band. The two stacks of a pair close
the horizontal tracks of one gcell column between them, and global route
overflowed by 9,296 tracks (row channels 2,782, north band 339, over the
tiles 116, south band 91). The detailed route ended with 206 violations
(50 shorts on M6, 36 end-of-line faults on M4), the extraction refused the
layout, and the run stopped there.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Run
     - top ``VDD``
     - top ``VSS``
     - setup after ECO
     - routing
   * - r89, release 1.1, full load
     - 1.746%
     - 1.543%
     - +11.2 ps
     - clean
   * - r93, release 1.1, peak
     - 6.472%
     - 5.943%
     - +11.2 ps
     - clean
   * - r94, first grid, peak
     - 1.537%
     - 1.610%
     - -31.2 ps, 12 slew pins
     - clean, overflow 755
   * - r99, second grid
     - 1.84% (solver)
     - 1.61% (solver)
     - not reached
     - 206 violations

The tile passes at peak (0.33%, run r93) and keeps its grid. At the top the
grid of release 1.1 stays in the flow (commit da7e154), so that it closes as
in runs r85 to r87, and the drop at peak stays open in the pending list. The
first grid shows that the share can be met with straps every 7.88 um outside
the tiles. It needs back the horizontal tracks that its stacks take, in the
row channels where the records of the outer columns cross to the strips and
in both bands. Neither a stack with fewer pads on M4 and M6, stacks on the
hot rows only, nor a repeater placement that spreads the trunks' repeaters
over more rows of the row channels was tried.

Not run or not checked
----------------------

* The top's drop item gives each tile instance 0 W (the power item's
  instance table lists them at 0 in runs r89, r93 and r94), so the tiles'
  own current through the top's M7 to M9 is not in the top's figures. The
  solver's estimate with the tiles at their peak is above.
* The sign-off's drop of the second grid was not run, since its layout did
  not route. Its figures are the solver's on release 1.1's placement.
* The ECO of the first grid was not tried with other placement draws.
* A whole sign-off, the project's checks and the hand-off views were not run
  on either grid.
* Both grids were laid out with the flow of release 1.1's build, without the
  clock tree stage's change of runs r95 to r98.
