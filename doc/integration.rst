Integration
===========

``rast_top`` is the conservative-rasterization fragment packer of one raster
engine, a hard block of sixteen ``rast_tile`` instances and the top logic
around them, built in ASAP7 for a 943 ps core clock at SS, 0.63 V and 100 C.
The chip places it eight times. It takes set-up triangles on a 672-bit
valid/ready link at its north edge and sends packed quads on four 272-bit
credit-based lanes at its south edge. Its configuration registers are reached
over APB at the west edge, and its scan ports lie at the east edge.

These notes describe the layout of release 1.2: the top of run r126, the
flow's draw of the third grid for peak load, with the tile of run r49t. The
top is signed off whole at peak load (run r134, SIGNOFF PASS) and judged by the project's
checks (run r133); the tile's whole run at peak is run r103. Release 1.2 is
made by the release call of its commit (release 1.2 record); until then the
signed-off releases are 1.1 and 1.0, whose notes are in their commits.
Outline, pins, clock structure and scan ports are those of release 1.0 (runs
r40 and r18); the grid inside the block is new. Figures below that were not
measured again on run r126's layout name the run that measured them.

Outline and pins
----------------

The block is a rectangle of 317.304 x 372.6 um with its origin at the lower
left corner. Its abstract obstructs M1 to M9 over the whole outline, so no
chip wire may cross it. The tile is 59.076 x 59.13 um and is only seen inside
the top.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position along the edge
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M5
     - in the middle, x = 158.2 and 159.1 um
   * - ``tri_valid``, ``tri_ready``
     - 2
     - north
     - M5
     - beside ``clk`` and ``rst_n``, x = 156.4 and 160.9 um
   * - ``tri_data[671:0]``
     - 672
     - north
     - M5
     - x = 2.2 to 315.1 um in bit order, bits 335 and 336 on either side of
       the four pins above
   * - ``lane_data[1087:0]``
     - 1,088
     - south
     - M5
     - x = 2.2 to 315.2 um in bit order, each lane over its own quarter of
       the edge
   * - ``lane_valid[k]``, ``lane_credit[k]``
     - 8
     - south
     - M5
     - in the middle of lane k's data, x = 41.0 and 41.3 um (lane 0), 119.3
       and 119.6 um (lane 1), 197.7 and 198.0 um (lane 2), 276.0 and
       276.3 um (lane 3)
   * - ``apb_*`` (with ``apb_pclk`` and ``apb_presetn``)
     - 83
     - west
     - M4
     - clock, reset, ``apb_psel``, ``apb_pwrite``, the responses, read
       data, ten address bits and four write data bits at y = 325.0 to
       333.3 um, ``apb_penable``, two address bits and 28 write data bits
       at y = 2.0 to 4.9 um
   * - ``scan_en``, ``test_mode``, ``scan_out[7:0]``
     - 10
     - east
     - M4
     - y = 186.0 to 190.8 um
   * - ``scan_in[7:0]``
     - 8
     - east
     - M4
     - ``scan_in[1:0]`` at the south end, ``scan_in[6:2]`` at the north end,
       ``scan_in[7]`` beside them
   * - ``VDD``, ``VSS``
     - 2
     - grid
     - M9
     - see Supply

The port names, directions and record layouts are those of the Interface
document, section "Top-level ports".

Supply
------

The block has one supply, ``VDD`` at 0.63 V (SS) with ``VSS``, and no power
switch or isolation. Its grid is a mesh on M8 and M9, with M7 straps down to
the tiles' M6 pins and to the rails of the bands. The block pins are the M9
stripes: vertical, 1.6 um wide, 29 of each net at a pitch of 10.8 um, with
``VDD`` and ``VSS`` 5.4 um apart, from y = 1.07 um to 371.5 um. The M7
straps, 0.288 um wide, repeat every 23.65 um for each net, a third of the
tile column pitch, and each net has one more strap near each core edge (30
in all). Inside the north and south bands, two more M7 stubs of each net
stand in every span over each tile column (40 in all), and the M8 stripes
stand every 5.4 um. All of these lie inside the block and need nothing from
the chip; the specification's "Supply" derives them from the currents at
peak.

The chip grid must connect to every M9 stripe along its length, from the
layer above (Pad) or by straps on M9 that meet them at the block edges. The
sign-off's static drop analysis feeds the nets at all of these pins. With a
strap of each net only every 35.5 um and none in the strips, the top's own
drop was 5.92% on ``VDD`` and 2.83% on ``VSS`` in run r25, against a share of
2% (the tile keeps within its 1%). The denser straps of run r40 were added
for that. A chip grid that feeds fewer stripes adds to the drop.

The power figures handed over are those of the project's power check on
the routed top, each load averaged over its testbench run's load window
(``rast_top/power.txt``). The sign-off judges the static drop at the peak
load, one primitive of four quads in every cycle, and the drop at full load
is only a figure. At its peak one engine draws 92.38 mW of standard-cell
power at SS and 114.82 mW at TT (the sliver shape of the testbench's peak
run, run r133), 2.6 times full load. The chip's power plan should take
these figures, not the full load's, as the engine's peak. At that load the
block's own static drop, with every tile counted at the tile's own peak of
8.665 mW, is 1.849% on ``VDD`` and 1.678% on ``VSS`` with the sliver (12.9
mV at a channel crossing of the centre channel, run r132), and 1.807% at
the worst pin with the row (run r129), within the top's share of 2%. The
tile's own drop at its peak is 0.33% on each net (run r103), within its 1%.
Counting all sixteen tiles at their peak bounds their current from above,
since a four-quad primitive activates at most six tiles.

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Load (run r133)
     - Window, ns
     - SS, mW
     - TT, mW
   * - peak (one four-quad primitive in every cycle)
     - 124.5 to 1079.7
     - 92.38
     - 114.82
   * - full (large triangles)
     - 115.0 to 1123.1
     - 34.95
     - 42.47
   * - partial (small triangles)
     - 116.0 to 1091.1
     - 29.46
     - 35.74
   * - idle (clock running, no primitive)
     - 114.2 to 2000.1
     - 2.42
     - 1.75

Clocks
------

``clk`` (943 ps) and ``apb_pclk`` (5 ns) are asynchronous to each other.
Inside the block every crossing passes a request and acknowledge handshake
with two-flop synchronizers. Their phases need no relation, but ``apb_pclk``
must never be faster than ``clk``.

The top's tree is built from the north ``clk`` pin, down a trunk to the die's
centre and then as an H-tree through the channels to the sixteen tile clock
pins and to the bands. The band registers that exchange data with tiles are
balanced to the tile flops, and the port registers to within 5% of the period
of their clock's mean arrival. The insertion delays from the pin in run r25
are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk``: mean over the tile clock pins
     - 319.4 ps
     - --
     - --
   * - ``clk``: latest tile flop (limit 595 ps)
     - 438.4 ps
     - --
     - --
   * - ``clk``: register at the mean, early and late arrival
     - 434.3 and 504.0 ps
     - 316.9 and 365.6 ps
     - 250.5 and 288.2 ps
   * - ``apb_pclk``: register at the mean, early and late arrival
     - 78.9 and 95.4 ps
     - 55.8 and 66.7 ps
     - 43.0 and 51.0 ps

The first two rows are from ``make check-insertion-rast_top``, the others from
the hand-off constraints of each corner, which name the register that they
count from. The sign-off's mean clock latency of the core clock at SS is
469.4 ps in run r25. In run r40 the clock tree stage reaches the tile clock
pins at 321.1 ps on average at SS, on estimated wires, and balances the band
registers to 478.1 ps. The other rows were not measured on run r40.

The port budgets count from the mean arrival at the block's registers, not
from the clock pin. The chip's clock tree must therefore reach the ``clk``
pin about 470 ps (SS) before it reaches the setup unit's and the shader
launch's registers on these links, or the difference comes out of the
budgets. The same holds for ``apb_pclk`` with about 87 ps and the APB
master's registers.

Resets
------

Both reset pins are active low and are taken asynchronously. Each feeds a
two-flop reset synchronizer on its own clock, and the synchronized core reset
reaches the bands and the tiles through one register stage each.

* ``rst_n`` and ``apb_presetn`` must each be held low for at least three
  periods of ``apb_pclk``, the slower clock (15 ns at 5 ns), with both clocks
  running, so that the other domain's synchronizer sees the reset.
* Either reset may be asserted alone. A core reset drops ``tri_ready`` and
  ``lane_valid``, ignores ``lane_credit`` and returns the registers and
  counters to their reset values. An APB reset leaves the core's registers and
  traffic unchanged.
* After a core reset, software must see an APB access end without
  ``apb_pslverr`` before it programs the block.
* Software must be told of every core reset, because one between its writes
  of ``CREDITS`` and ``CTRL.enable`` returns ``CREDITS`` to 8, and the
  counters then load 8.

The outcome of each reset, and of an access in the first cycle after it, is
given in the Interface document, section "Resets". The path from each pin to
its synchronizer is bounded to 943 ps in both modes.

Registers
---------

The register map (``CTRL``, ``CREDITS``, ``STATUS`` and five event counters,
at byte addresses 0x000 to 0x020) is given in the Interface document, section
"Configuration registers". An access takes several ``apb_pclk`` cycles
because it crosses into the core domain, so the APB master must accept any
number of wait states.

Shader lanes and credits
------------------------

Each lane has a credit counter. A ``lane_valid`` bit uses a credit, and a
one-cycle ``lane_credit`` pulse returns one. The shader launch must keep a
buffer of at least the ``CREDITS`` value (reset value 8, 1 to 15) for each
lane and return one pulse for each quad that it takes, never more than it
has received. A credit may be returned from the cycle after the edge at which
the shader launch takes its quad. The counters are loaded when
``CTRL.enable`` is first written to 1 after a core reset.

The shader launch must empty its lane buffers while ``rst_n`` is low, because
that is the only point at which both ends of the credit count restart. A
credit pulse during a core reset, or before the counters are loaded, is
ignored. A round trip of six cycles lets a lane send in every cycle. The rule
is given in full in the Interface document, section "Shader lanes and
credits", and the round trip in the Specification, section "Credit link".

Port budgets
------------

Each budget is the time that the chip's side of a path may take, counted from
the mean clock arrival at the block's registers, each way. All inputs are
timed with a ``BUFx4_ASAP7_75t_R`` driver.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 14 24

   * - Ports
     - Clock
     - func
     - shift
     - Load
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - ``clk``
     - 380 ps
     - 3.0 ns
     - 5 fF on ``tri_ready``
   * - ``lane_valid``, ``lane_data``, ``lane_credit``
     - ``clk``
     - 470 ps
     - 3.0 ns
     - 10 fF (func), 5 fF (shift)
   * - ``apb_*`` except the clock and reset
     - ``apb_pclk``
     - 2.0 ns
     - 3.0 ns
     - 5 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 380 ps
     - 3.0 ns
     - 5 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 2.0 ns
     - 3.0 ns
     - 5 fF
   * - ``rst_n``, ``apb_presetn``
     - none
     - 943 ps to the synchronizer
     - 943 ps
     - --

In ``shift`` both clocks run at 10 ns. The minimum delay is 0 on every port.

Scan and test
-------------

Scan is full. ``test_mode`` at 1 holds every clock gate open and bypasses the
reset synchronizers, and ``scan_en`` at 1 makes every flop take its scan
input. Both are 0 in functional operation and both are 1 during shift. The
chains are stitched through the tiles with lockup latches between segments,
and a chain keeps to one clock. The kit's scan flop has only an inverted
output, so a chain inverts its data when it holds an odd number of flops.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Chain
     - Clock
     - Flops
     - Inverting
     - Contents
   * - 0
     - ``clk``
     - 5,636
     - no
     - south band (west), tiles (3,0) and (3,1)
   * - 1
     - ``clk``
     - 5,636
     - no
     - south band (east), tiles (3,2) and (3,3)
   * - 2, 3, 5
     - ``clk``
     - 5,846 each
     - no
     - north band, five tile chains each of rows 0 to 2
   * - 4
     - ``clk``
     - 5,847
     - yes
     - north band, five tile chains of rows 0 to 2
   * - 6
     - ``clk``
     - 5,847
     - yes
     - north band (east end), tiles (0,2) and (0,3)
   * - 7
     - ``apb_pclk``
     - 57
     - yes
     - APB block

A full load or unload takes 5,847 shift cycles, 58.5 us at 10 ns. The
lengths are those of the stitching of run r40. ``make check-scan-rast_top``
traced and shifted all eight chains on the routed netlists of run r126 (run
r133), with every flop of the block on a chain (39,651 flops as that check
counts them) and chains 4, 6 and 7 inverting. No test pattern generation has
been run.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/rast_top/`` and ``build/handoff/rast_tile/`` from the routed
databases, and ``make handoff-check`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - stream of the routed layout merged with the kit's cell streams (the
       top's with the tile's and the kit's SLVT stream)
   * - ``LEVEL.lef``
     - abstract with the outline, signal pins, supply pins on M9 (tile M6)
       and obstructions
   * - ``LEVEL.v``
     - routed gate-level netlist, the tile as a module of its own
   * - ``LEVEL_pg.v``
     - the same netlist with supply connections, for LVS and power-aware
       simulation
   * - ``LEVEL.spef``
     - parasitics extracted with the kit's rules and via resistances. ASAP7
       has one set of rules, so this file serves SS, TT and FF
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, each written in its own session from the routed
       database and the functional constraints without driving cells
   * - ``LEVEL_MODE_CORNER.sdc``
     - plain SDC of mode ``func`` or ``shift`` at SS, TT or FF, with
       propagated clocks and every port delay as a number that includes the
       clock arrival at that corner. In ``shift``, ``test_mode`` is held on
       its loads other than the clock gates' test enables.
   * - ``rast_top/power.txt``
     - peak, full, partial and idle power at SS and TT, with the testbench
       run of each load and the load window it is averaged over

The SDC is per corner because a port delay that counts from the registers'
clock arrival differs between corners. In the block's own sign-off each port
delay counts from a register near the mean, and the timer takes that
register's late arrival for a setup check and its early arrival for a hold
check, at inputs and outputs alike. Each delay in the hand-off SDC includes
the same arrival. For an output this counts the outside register's clock as
late for setup and early for hold, so the chip's budget for every output
must cover the spread of the reference register's arrival (in run r40,
62.2 ps at SS and 35.4 ps at FF on ``clk``, 16.7 and 8.0 ps on
``apb_pclk``).

In ``shift`` the constant 1 of ``test_mode`` is set on the pins that it
reaches through its buffers, except the test enables of the clock gates,
and the paths from ``test_mode`` to those enables are false. With a
constant 1 on its test enable, the kit's clock gate has an arc conditioned
on that enable that passes only the falling clock edge, and OpenSTA then
drops the gate's default arcs. The flops behind the gate are not clocked on
the rising edge, and no shift path reaches their scan inputs. Left free, the
gates pass the clock on both edges, as in the block's sign-off.

Read back in OpenSTA against the sign-off of the same layout, the hand-off
views of run r40 give every setup and hold slack of both modes at SS and FF
to within 0.6 ps. The figures are listed in the run record of the hand-off
in runs/. The views of run r88's layout were built and read back in the same
way and passed, including a check that every scan input ends a setup and a
hold path in the ``shift`` views.

SLVT cells
----------

The top's routed ECO may swap cells to SLVT in its setup repair, and no other
stage chooses them. Run r40 holds 60 of them. The netlist therefore
needs the kit's SLVT Liberty, abstracts and stream beside the regular and low
threshold ones, for timing, LVS and the stream merge, and the views of the
top are written with them. The share stays far below the limit of 25% of
cells.

Open items
----------

The release call of release 1.1 rebuilt both levels and ran the sign-off
command on each: the tile and the top are signed off (SIGNOFF PASS) with
their drop at full load. Since then the sign-off judges the drop at peak
load. On the layout of these notes the whole sign-off at peak load passes
every item of the top but the pending list's stale drop row in run r129,
and passes whole with that row removed (run r134); the tile passes whole
at its peak (run r103). Open:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Figure
     - Cause
   * - partial-load power
     - 84.3% of full load at SS (29.46 of 34.95 mW, run r133; 83.6% in
       release 1.1, run r88), against at most 45%; 97.5% in release 1.0
       (run r40)
     - a small triangle brings a new primitive into every window, so the
       active tiles load their operands and every operand bit of an active
       column charges its trunk; four measures are built in since release
       1.0 (tile stage registers, column heads, repeater sizes, front-end
       slots), and the known measures that were not built or not tried are
       listed in the specification's "Partial-load measures"
   * - release 1.2 call
     - not yet made
     - the release is one plain ``make signoff`` on a clean checkout of the
       commit that records run r134's figures; that call also builds the
       hand-off views of this layout and reads them back, and until then the
       read-back figures above are those of runs r40 and r88

The top's figures at sign-off are in the README's table of targets and
results and in the release record.

Further limitations, found on the views of run r25:

* The timing models leave out path exceptions with ``-through`` or ``-to``
  (the lockup latch paths and the crossing bounds), so they can be tighter
  than the netlist.
* Five control mutants survive the designs' own benches, all on reset and
  mode logic: a tile's reset register stuck at 1, in the tile and at the
  top, and three in the core reset synchronizer and the APB finish logic.
  The tile's extra bench catches the first with a tile reset in
  mid-traffic, which does not count at a release. On the RTL of the
  partial-load measures the last three were proved equal at the ports by
  the equivalence checker, and the other two by cycle-level induction
  proofs under the reset rules that the proofs assume (the records of the
  surviving mutants).
