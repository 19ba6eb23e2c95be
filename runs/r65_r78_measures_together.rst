Partial-load measures together (r65 to r78)
===========================================

The four measures of the specification's "Partial-load measures" were first
built and measured one at a time, each against the release's routed top
(tile stage registers r45 to r49, column heads r55 to r58, repeater sizes r50
to r54, front-end slots r60 to r64). Each lowered the partial share, and none
closed the top in every placement draw on its own. They were then merged and
taken through the release's flow together, in three placement draws for each
configuration, and measured the same way as run r40: the routed top after
the ECO and the port buffers, ``make check-power-rast_top`` on the
testbench's full, partial and idle runs, and ``make
report-power-units-rast_top`` for the split. Timing figures below are the
flow's own after the port ECO, at SS for setup and at FF or SS for hold.

What the ECO needed
-------------------

Two faults of the release's ECO stage decided most draws, not the measures.

Any slew violation on the routed top started the design repair on the whole
design, which also buffers routed wires that break nothing. In r65 two slew
violations at walker feed buffers brought 4,019 buffers, and the reroute did
not converge (stopped at 33,696 violations after eight minutes). The repair
now opens only the nets whose pins break a slew, capacitance or fanout limit
(commit f8c1bc8), so the same layout repaired two nets and closed::

   design repair on 2 nets: walker_feed_222_root walker_feed_155_root
   setup 8.2 ps, hold 6.4 ps, 0 slew, capacitance and fanout violations

The ECO repaired setup and hold once and then rerouted every net, which can
move a path past its margin. In r70 setup repair reached +12.2 ps, hold
repair added 1,805 buffers, and the reroute left a packer slot's data at
-36.8 ps. A hold repair that also keeps 12 ps of setup gave the same result,
so the cause is the reroute and not the hold buffers. The ECO now repairs
again on the extracted wires of the last reroute while a miss remains, up to
three rounds (commits 69791ec and 27e4aa6). r70 then closed in two rounds
(r72, +15.9 ps and +11.6 ps), and r78 in three.

The walker feeds of the column heads were built of BUFx4f. In the draw with
seed 2 (r74) the first reroute left ten and the second five slew violations
at the outer feed buffers' inputs, up to 358.2 ps against 320 ps, because
each inner feed buffer drives its own head and the outer buffer about a
column pitch away. Every feed buffer is a BUFx6f since commit a1765b4.

Configurations and draws
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration (flow's figures, setup / hold)
     - Flow's draw
     - Seed 2
     - Seed 3
   * - repeater sizes and front-end slots
     - +19.2 / +9.1 ps (r69)
     - -36.8 ps (r70); +15.9 / +11.6 ps in two rounds (r72)
     - +7.6 / +11.1 ps (r71)
   * - with the column heads
     - +8.2 / +2.9 ps (r65)
     - +24.5 / +6.4 ps (r66)
     - +13.1 / +14.2 ps, one slew violation (r67)
   * - with the tile's stage registers as well
     - +5.6 / +9.4 ps (r73)
     - five slew violations at feed buffers (r74)
     - +5.6 / +4.7 ps (r75)
   * - as above, feed buffers of BUFx6f (kept)
     - +6.7 / +9.4 ps (r76)
     - +7.5 / +10.0 ps (r77)
     - +12.2 / +10.7 ps (r78)

The kept configuration routed at -81.4, -64.5 and -33.7 ps before its ECO in
the three draws, a spread of 47.7 ps, and every draw closed after the ECO
with no slew, capacitance or fanout violation and a clean detailed route.
The flow's draw needed two ECO rounds, seed 2 two and seed 3 three.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Routed top, SS
     - Full, mW
     - Partial, mW (share)
     - Idle, mW (share)
   * - release (r40)
     - 35.82
     - 34.91 (97.5%)
     - 2.57 (7.2%)
   * - repeater sizes and front-end slots (r69)
     - 35.31
     - 31.67 (89.7%)
     - 2.54 (7.2%)
   * - with the column heads (r65)
     - 35.85
     - 30.21 (84.3%)
     - 2.52 (7.0%)
   * - with the tile's stage registers (r73)
     - 35.23
     - 29.17 (82.8%)
     - 2.41 (6.8%)
   * - kept, feed buffers of BUFx6f (r76)
     - 36.28
     - 30.20 (83.2%)
     - 2.47 (6.8%)

The split of a partial-load primitive (513 primitives, 1.90 ns each) by unit,
in pJ at SS, against the specification's budget:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12

   * - Unit
     - r40
     - r76
     - Budget
   * - tiles
     - 21.47
     - 18.84
     - 11.0
   * - column trunk buffers and channel repeaters
     - 15.82
     - 6.64
     - 3.5
   * - branch and feed repeaters (walker feeds in r76), band crossings
     - 3.73
     - 6.72
     - 1.0
   * - repair buffers
     - 7.41
     - 7.80
     - 1.5
   * - link register, skid and cull
     - 2.95
     - 1.51
     - 1.2
   * - walker
     - 3.23
     - 2.84
     - 1.6
   * - window registers (column heads in r76) and ``win_active``
     - 2.07
     - 2.89
     - 1.0
   * - lane registers, credits, packer, sideband, record repeaters
     - 5.30
     - 5.29
     - 5.3
   * - clock tree, configuration, APB, resets, scan
     - 4.37
     - 4.88
     - 4.4
   * - total
     - 66.35
     - 57.41
     - 30.5

Full load rose from 35.23 mW in r73 to 36.28 mW in r76, in the clock tree
(2.57 to 3.10 mW, 784 to 1,105 cells) and the repair buffers (4.70 to 5.16
mW), which the new feed buffers' placement moved. The same RTL moved by about
1 mW of full load between these two layouts, as it did between r55 and r56.

What the measures leave
-----------------------

The kept configuration spends 57.4 pJ on a partial-load primitive against a
budget of 30.6 pJ. The units that switch with each fresh primitive take
about 47 pJ against about 21 pJ, and each is still above its share:

* The tiles (18.8 pJ for 2.26 activations) still load about 1,500 flops for
  each activation, 673 of them with fresh operands, and their stage-2 sums
  switch over their width, where the share allows about 4.9 pJ an
  activation.
* The broadcast's wires (trunks, channel repeaters and walker feeds, 13.4 pJ)
  switch with every fresh operand bit of each active column. Sizing left
  mostly the wires' own charge, and the walker feeds that the column heads
  need switch on every window.
* The repair buffers (7.8 pJ) switch with the data that they delay. At
  partial load in run r40 they drew 3.90 mW (run r41), of which the hold
  buffers drew 1.22 mW when grouped by name (record of runs r55 to r58).
  The hold buffers were not split out in r76.
* The window registers, walker and front end (7.2 pJ) load a new primitive
  every window.

These runs do not show that the rest is out of reach of this architecture,
because these known measures were not built or not tried:

* A clock plan that gives the top's registers a longer path in common with
  the tile flops that they exchange data with, against the hold buffers
  (11,032 after the clock tree stage and 879 in the ECO in run r40), was not
  tried. All repair buffers took 7.8 pJ of each partial-load primitive and
  5.16 mW of full load in r76.
* Stopping each column trunk below the last row that the window's quads
  reach was not sized or built. The trunk buffers and channel repeaters
  took 6.6 pJ against a share of 3.5 pJ in r76.
* The edge test per quad at window issue (review rows C1 and C4) was not
  built. It would remove at most the 134 uncovered activations of 1,160
  (run r41), about 1.2 mW of the tiles' energy net of idle, against about
  0.8 mW of its own logic, less than the layout moved the same RTL.
* Sizing the repeaters before the first route (runs r50 to r54) was not
  tried.
* Sizing the length repair's buffers by the wire that each drives (run r79)
  was not built or tried.

After these runs the walker feed root's output net was renamed (commit
ebd4a11), because the sign-off's gate-level netlist reader refused a net
and an instance of one name (``walker_feed_N_root``) and stopped the
gate-level items of the first sign-off run. The top rebuilt with the new
name has the routed DEF of r76 byte for byte once the old name is put back,
so the three draws stand.

Unchecked here: the project's checks other than power and the flow's own
timing were run on the kept configuration only in the sign-off runs that
follow (release record). The three draws were judged by the flow's own
figures after the port ECO, read by a timing session on the routed database
and its parasitics, not by the sign-off.
