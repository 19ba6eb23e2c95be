Top floorplan and global route (r09, r10)
=========================================

The plan counted each pair's broadcast once at the worst cut, about 2,340
wires a pair. With columns 0 and 2 mirrored, the two pins of one operand bit
sit on opposite sides of the pair channel, and a single trunk per pair would
cross every row channel 673 times against about 576 derated tracks. The
broadcast therefore runs as one trunk per tile column, buffered in the north
band right above its pins, and the worst cut (just north of tile row 3)
carries 2 x 673 + 6 x 234 = 2,750 wires a pair. The tile, at 58.2 um, has
only about 680 derated M7 tracks over it, so the records of tile rows 0 and 1
leave sideways through two repeaters each, into the pair channel, the centre
channel or the strip.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
   * - no trunks or repeaters
     - 76,695
   * - column trunks
     - 38,732
   * - trunks and two-stage record repeaters, M7 derated 0.25
     - 31,111
   * - the same, M7 derated 0.2
     - 1,896
   * - M7 straps in step with the tiles, clear of the channel mouths (r09)
     - 0
   * - the tile's own abstract and the current netlist (r10)
     - 1

The router rounds each global-routing cell's tracks down after the derate.
M7 has fewer than nine tracks a cell, so a nominal 0.25 removes about a third
of M7, and 0.2 removes about 23%, the closest to the plan's quarter. The
router still warned that 28% of the die asks for more than detailed routing
can fill, up to 149% over tile column 3, so M7 over the tiles is a risk for
detailed routing.

The first global route (r09) used an abstract made by script from the
placed tile with its M5 pins moved 3 nm, because with the stock track
offsets no position puts a mirrored tile's M3 and M5 pins both on track. The
tile's M5 tracks now share the M3 offset, and with the tile's own abstract
(r10) the route overflows by one track.

Placed timing at SS in r09, before any repair and with ideal clocks, was
-834.5 ps over about 2,600 endpoints, in the walker (a ripple adder of an
older netlist behind 700 ps of wire from the cull register), in the
packer's selection slots (tile clock-to-output of 337 ps into long record
wires) and in hold generation from ``quad_early``. The clock tree, detailed
routing, IR drop and the fast corner were not run.
