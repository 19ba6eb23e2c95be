Release 1.2 closure: the third grid in three draws (r123 to r135)
=================================================================

The third grid for peak load (runs r107 to r122) brought the top's static
drop at peak within its 2% share with the row and the tiles counted (run
r121), but its flow did not close three draws: the flow's draw of the final
grid left a rebuilt logic cell in the centre channel (run r120), and seed 2
of the north band's grid missed the sign-off's setup by 3.0 ps where the
flow's timer read +6.3 ps (runs r113 and r118). These runs bring that grid
back into the flow (commit 9f36494), find and fix both causes, lay out three
draws and sign off the flow's draw whole at peak load.

The RTL stays at the frozen hash list (``make check-rtl-frozen``) and the
testbench equal to its locked copy; the tile is unchanged.

Start: r120 built again (r125)
------------------------------

With the third grid's placement and grid back in the flow (commit 9f36494,
whose ``flow/`` equals that of commit 9d3b2e0), the flow's draw was built
again from synthesis in a folder of its own, four threads. Placement, scan
stitching, clock tree, global route, detailed route and the router's
extraction came out byte-equal to those of run r120 (``5_place.odb`` to
``7_route.spef``), so the wire (2,208,860 um) and the 817 clock tree cells
are r120's. The ECO took the same three rounds, -114.3, -9.5 and -1.1 ps
before each and +11.7 ps setup and +12.5 ps hold after the last, as in run
r120. Its first attempt stopped at the ECO's DEF when the disk filled; the
stage was run again from its start.

Rebuilt cells in a channel (K1; runs r124, r126)
------------------------------------------------

A probe of the placement stage on r120's netlist (run r124) wrote the
database before the setup repair and listed the cells that the repair
created, with their places and fences, before legalizing:

* The repair rebuilt 368 cones. 336 new cells are ``remap*`` cells; each of
  the 334 that stood in a band had that band's fence, and the two that stood
  outside every band had none: ``remap17346`` (XOR2x2) at (153.306, 54.810)
  um and ``remap17251`` (INVx1) at (153.522, 55.350) um, at the foot of the
  centre channel, 2.4 um above the south band's edge (52.38 um).
* Their fan-in: the XOR's inputs are ``remap17251`` and the length repair
  buffer ``max_length13231`` (153.306, 56.160) um; the inverter's input comes
  from ``rebuffer16791`` (153.306, 85.320) um. Both chains come from repeaters
  in the row channels (y = 117 to 184 um) and run down the centre channel at
  x = 153.3 um, so the cone's inputs arrive in the channel. Its fan-out is three south band cells (``_37302_``,
  ``remap16609``, ``remap17599``) at y = 49.4 to 50.2 um.
* The legalizer moved nothing after the repair (total displacement 0.0), so
  the repair itself put the cells there, by their pins; a cell of no fence is
  kept out of the fences by the legalizer, and the channels' blockages are
  soft, so they stayed.
* The band beside the channel's foot was not full: the south band's top 5.4
  um from x = 140 to 166 um were 40.5% filled before the repair, the records'
  repeaters below the gaps taking 18.9% of that area, against 50.7% and 36.0%
  on release 1.1's placement after its repair. The spread did not crowd the
  cell out.

So the cause is where the repair puts a rebuilt cone and that its cells take
only the fence they land in. The clock tree stage had the same case in run
r88, answered there by leaving rebuilt cones out of that repair.

Fix (``flow/top/fences.tcl``): before each legalization in the placement,
clock tree, ECO and port stages, every placed cell that is not a buffer, tie,
tap, fill or block and has no fence joins the fence of the band that most
cells on its nets belong to (the nearest band if none), and the legalizer
then moves it there. Each of those stages ends with an error if any such
cell stands outside the fences, so no draw can leave one in a channel. On
the probe's database the check failed as it should before the fix (two
cells outside the fences), and after it both cells stood in the south band:
``remap17346`` at (153.306, 52.110) um, ``remap17251`` at (153.900, 52.110)
um. The flow's draw of this commit (r126) is r120's placement with the fix:
its log shows the two cells joining the south band, and ``remap17346``
stands at (153.306, 52.110) um in the routed top. Seed 2 (r127) had one such
cell, ``remap15954`` (INVx1) at (153.630, 53.730) um, which the outline check
would have counted as a repeater; it joined the south band as well.

Every draw passes ``make check-outline-rast_top`` (each with its own check
folder): channels 11.90 to 11.93 um wide, and no cell in them but repeaters,
ties and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Repeaters in the channels
     - Ties
     - Others
   * - r126, flow's draw
     - 11,134
     - 64
     - 0
   * - r127, seed 2
     - 11,337
     - 64
     - 0
   * - r128, seed 3
     - 11,270
     - 64
     - 0

The flow's timer and the sign-off (K2; runs r123, r124)
-------------------------------------------------------

Run r123 timed r113's routed top (the layout of r118's miss) in the router's
timer four ways: with one corner and with the ECO's two corners, each on the
router's extraction (``8_ports.spef``) and on the sign-off's (its
``parasitics/SS.spef`` from run r118), with the same Liberty views, the
tile's SS view and the functional SDC with its 5% derates. The number of
corners changed nothing; the parasitics changed all of it:

.. code-block:: text

   router's parasitics:   worst setup +6.28 ps; r118's path +8.71 ps
   sign-off's parasitics: worst setup -3.12 ps; r118's path -3.12 ps
   the sign-off itself (r118):                   -3.04 ps

The path (tile (0,3) ``quad_early`` to ``u_packer.hold_east``) side by side,
stage by stage (``flow/scripts/path_compare.py``): the delays below include
the derates, which both read from the SDC (late 1.05, early 0.95); the
uncertainty (28 ps) and the library setup time (28.45 ps) are equal.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Router's parasitics
     - Sign-off's
     - Difference
   * - launch clock, ``clk`` to the tile's clock pin
     - 287.41 ps
     - 295.18 ps
     - +7.77 ps, +7.06 ps of it on the wires (up to +2.05 ps into one tile clock buffer)
   * - tile's clock-to-``quad_early`` (its view)
     - 329.34 ps
     - 328.88 ps
     - -0.46 ps (load 1.85 against 1.73 fF)
   * - data, eight repeaters down the channel (``rebuffer1477`` to ``rebuffer16062``)
     - 332.84 ps, wires 23.31 ps
     - 350.51 ps, wires 34.07 ps
     - +17.67 ps: wires +10.76 ps (up to +3.04 ps on one net), cells +6.91 ps from the larger loads and slower slews (up to 62.3 against 54.9 ps)
   * - data, the rebuilt cone and logic to the flop's D
     - 350.14 ps
     - 347.68 ps
     - -2.46 ps (short nets, less capacitance in the sign-off's file)
   * - capture clock, ``clk`` edge to ``u_packer.hold_east``'s clock pin
     - 405.50 ps
     - 415.99 ps
     - +10.49 ps, +8.86 ps of it on the wires (south band clock feeds +0.7 to +1.9 ps each)
   * - common-path credit
     - 16.40 ps
     - 16.55 ps
     - +0.16 ps
   * - slack
     - +8.71 ps
     - -3.12 ps
     - -11.84 ps

Summed over the path the wire delays differ by +18.10 ps in the launch part
and +8.89 ps in the capture part, the cell delays by +4.42 and +1.64 ps.
Over the whole layout the sign-off's file has 3.5% less capacitance and 1.1%
more resistance than the router's, with far fewer RC segments per net, and
the long nets of the channels and the clock feeds get the larger wire delay
from it. The router's extraction also ignores cut resistances set on the
layers: with the kit's per-cut figures set, it wrote the same file as
without them (run r124). Which of its modelling choices makes the long
nets' difference was not traced further.

The same comparison on the four routed tops that have a sign-off slack run
(run r124, the router's timer with two corners as in the ECO):

.. list-table::
   :header-rows: 1

   * - Layout, sign-off run
     - Sign-off setup / hold
     - Timer, router's parasitics
     - Timer, sign-off's parasitics
   * - r96's draw, r104 (release 1.1 grid)
     - +19.09 / +12.49 ps
     - +11.71 / +8.95 ps
     - +18.76 / +12.71 ps
   * - r112, r117 (north band grid)
     - +15.11 / +12.20 ps
     - +9.88 / +6.71 ps
     - +15.23 / +9.43 ps
   * - r113, r118 (seed 2)
     - -3.04 / +13.68 ps
     - +6.28 / -- ps
     - -3.12 / +11.26 ps
   * - r120, r122 (final grid)
     - +6.19 / +11.32 ps
     - +11.70 / +11.70 ps
     - +6.02 / +11.35 ps

On the router's parasitics the timer's setup lay from 7.4 ps below to 9.3
ps above the sign-off's; on the sign-off's it lay within 0.33 ps of it, at
most 0.12 ps above (r117), and its hold at most 0.22 ps above (r104). The
gaps that runs r85 to r98 show between the flow's last setup and the
sign-off's (for instance +11.2 against +18.6 ps in r85 and r88) are of the
first kind; their layouts were not kept, so they were not timed again.

Fix: the detailed route, ECO and port stages write their DEF and extract it
as the sign-off does, with OpenROAD and the kit's cut resistances
(``flow/scripts/extract.tcl``, called by ``flow/top/parasitics.tcl``), and
time on that file. No derate, uncertainty, slew or load bound was changed,
and no endpoint is excepted. What remains is the difference between the two
timers on one file, at most 0.12 ps of setup and 0.22 ps of hold over the
four tops, so the ECO's rounds now end only at 1 ps or more of both
(``flow/top/eco.tcl``), where they ended at 0 before.

Findings of the review of runs r103 to r122
-------------------------------------------

**The drop target with a block's run missing (K3).** ``make
drop-LEVEL-SHAPE`` and ``make draw-DRAW-SHAPE`` now refuse a level with
hardened blocks unless each block has a whole sign-off run under
``build/signoff`` whose report gives a power figure, and name what is
missing. On a folder of runs without the tile's run the target fails:

.. code-block:: text

   FAIL: rast_tile: no whole sign-off run (build/ci/drop_guard/runs/rast_tile/report.json is missing)
   FAIL: the drop of rast_top would count these blocks at 0 W; run their whole sign-off first

and on a folder whose tile run is a ``--only ir`` run it fails with "the run
... is not whole" and the items not run. ``make check-drop-guard`` in
``make ci`` sees the refusal on every landing. With run r103 present it
prints ``rast_tile: counted at 8.665 mW from the whole run in
build/signoff/rast_tile/report.json (PASS)``.

**The flat check's shift-mode hold at FF.** The worst shift-mode hold of
the flat check at FF on release 1.1's grid (run r106) is +7.56 ps at the
output ``lane_data[400]``, against +11.5 ps as the worst in func. The path,
read again in the same session set-up as the check:

.. code-block:: text

   launch:  clk rising, u_packer.g_lane[1].data[128] (south band, behind the lane gate
            u_packer.g_lane[1].u_lane_gate), clock pin at 249.09 ps
            QN 29.05 ps, _31619_ (INVx1) 6.51 ps, rebuffer13255 (BUFx3) 15.93 ps,
            wire 1.99 ps: lane_data[400] at 302.71 ps
   capture: clk rising; the port budget's reference register u_skid.g_slot[0].data[10]
            (north band, behind the skid slot gate) at 290.64 ps
            + 8.00 ps hold uncertainty - 3.49 ps common-path credit + 0 ps output delay
            = 295.15 ps required
   slack:   +7.56 ps

Both ends are on ``clk``; the output's minimum budget is 0 ps from the
reference register's clock, as the constraints of both modes give it. The
same path in func reads +12.44 ps: the functional constraints load the lane
ports with 10 fF, the shift constraints every output with 5 fF, so the last
buffer drives 11.67 against 6.67 fF and takes 19.19 against 15.93 ps, and its
wire 3.60 against 1.99 ps. The shift-mode margin at the lane outputs is
therefore the functional path with a lighter port load, not a shift path of
its own. The flat check on the release 1.2 layout is in run r133.

Three draws (r126 to r131, r135)
--------------------------------

The flow of commit 431d69d, with both fixes, laid out the flow's draw (r126)
and ``PLACE_SEED`` 2 (r127) and 3 (r128) from synthesis to the port stage
and the stream, each in a folder of its own on four threads. Each then had
``make check-outline-rast_top`` (its own check folder) and the sign-off's
slack, electrical and drop items with the row as workload and the tile's
whole run r103 present (``make draw-DRAW-row``, its own ``--out``): r130 on
seed 2, r131 on seed 3. On the flow's draw those items ran inside its whole
sign-off (r129, and r134 after the pending row was taken out), and the drop
item alone with the sliver (r132) and with the row (r135,
``make drop-rast_top-SHAPE``). Figures of r120 to r122 are beside them for
comparison; the summary of each draw comes from
``flow/scripts/draw_summary.py``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - r120 (r121, r122)
     - r126, flow's draw
     - r127, seed 2
     - r128, seed 3
   * - global route overflow (router's total), tracks
     - 36: row channels 26, over the tiles 9, south band 1
     - 46: row channels 28, over the tiles 11, south band 7
     - 52: row channels 37, over the tiles 13, south band 2
     - 156: row channels 112, south band 27, over the tiles 14, west strip 2, north band 1
   * - first detailed route
     - clean
     - clean
     - clean
     - 43 corner-spacing violations on M3 and M4 in the south band; the ECO's whole reroute clean
   * - ECO rounds; flow timer before and after (setup / hold)
     - 3; -114.3 ps; +11.7 / +12.5 ps, router's extraction
     - 1; -68.5 ps; +12.0 / +8.8 ps
     - 1; -80.2 ps; +7.8 / +4.3 ps
     - 1; -91.2 ps; +7.7 / +9.0 ps
   * - flow timer at the port stage, two corners, sign-off's extraction
     - +6.02 / +11.35 ps (run r124)
     - +11.96 / +6.50 ps
     - +7.83 / +5.25 ps
     - +7.74 / +4.44 ps
   * - sign-off setup / hold
     - +6.2 / +11.3 ps (r122)
     - +12.3 / +7.2 ps (r129)
     - +7.8 / +8.9 ps (r130)
     - +8.2 / +6.9 ps (r131)
   * - electrical item
     - pass (r122)
     - pass, 13 of 13 (r129)
     - pass, 13 of 13 (r130)
     - pass, 13 of 13 (r131)
   * - clock tree cells (buffers, of them delay buffers, gates)
     - 817 (781, 113, 36)
     - 817 (781, 113, 36)
     - 803 (767, 97, 36)
     - 780 (744, 115, 36)
   * - clock tree power at peak, TT, sign-off's instance table
     - 5.733 mW, row (r121)
     - 5.736 mW, row (r135); 5.361 mW, sliver (r132)
     - 5.848 mW, row
     - 5.923 mW, row
   * - routed wire
     - 2,208,860 um
     - 2,197,789 um
     - 2,206,861 um
     - 2,209,675 um
   * - drop at peak, row, ``VDD`` / ``VSS``
     - 1.817% / 1.746% (r121)
     - 1.807% / 1.760% (r135; worst 1.807% in r129)
     - 1.665% / 1.935% (r130)
     - 1.609% / 1.772% (r131)
   * - drop at peak, sliver, ``VDD`` / ``VSS``
     - not run
     - 1.849% / 1.678% (r132)
     - not run
     - not run
   * - channels (``make check-outline-rast_top``)
     - fails, one logic cell
     - pass
     - pass
     - pass

Every draw passes the outline check, the sign-off's slack and electrical
items and the drop item at peak with the row within 2% on both nets, so the
flow closes three draws. At the port stage the flow's timer reads setup
0.00 to 0.51 ps below the sign-off's on the three draws, and hold 0.7 to 3.7
ps below it, never above either. The flow's ECO figures are those after its last round, before
the port stage adds its buffers at the input ports; on r128 those buffers
took its hold from +9.0 to +4.4 ps in the flow's timer (+6.9 ps in the
sign-off, at an input port path, ``tri_data[280]`` to
``u_skid.g_slot[1].data[280]``). With the sign-off's extraction the ECO needs
one round where r120 needed three: the first round's repair aims at 12 ps on
wires that the sign-off reads alike, and reaches at least 7.7 ps after the
reroute.

Seed 3 (r128) is the weakest: its placement leaves 112 tracks of overflow in
the row channels and 27 in the south band, where its first detailed route
left 43 violations; the ECO's whole reroute, which every ECO round makes,
routed it clean. Seed 2 (r127) comes closest to the drop share, 1.935% on
``VSS`` in a row channel (13.5 mV, x = 215.7 um).

Drop by region, worst pin in mV (``VDD`` / ``VSS``), row as workload unless
named:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Region
     - r121 (r120)
     - r126 (r135)
     - r126, sliver (r132)
     - r127 (r130)
     - r128 (r131)
   * - north band
     - 9.6 / 9.0
     - 9.0 / 9.9
     - 8.8 / 9.7
     - 9.2 / 11.3
     - 9.2 / 9.5
   * - south band
     - 8.3 / 7.2
     - 8.7 / 7.2
     - 8.5 / 7.2
     - 10.6 / 8.0
     - 7.7 / 8.1
   * - row channels
     - 11.6 / 12.2
     - 11.6 / 12.3
     - 12.7 / 11.8
     - 10.9 / 13.5
     - 11.1 / 12.4
   * - channel crossings
     - 12.7 / 9.6
     - 12.7 / 9.8
     - 12.9 / 11.0
     - 11.7 / 9.7
     - 11.3 / 10.3
   * - tile pins
     - 6.3 / 11.2
     - 6.3 / 11.2
     - 6.3 / 11.2
     - 6.3 / 11.2
     - 6.3 / 11.2
   * - strips (west, east)
     - 5.2, 6.6 / 5.4, 5.4
     - 4.9, 6.7 / 4.9, 4.8
     - 4.6, 0.3 / 4.6, 0.2
     - 4.9, 6.7 / 5.2, 5.0
     - 5.2, 6.6 / 5.8, 5.2

Whole sign-off at peak (r129, r134)
-----------------------------------

The tile is unchanged. Its whole run r103 stands: every one of the 30
inputs that its report lists (netlists, routed DEF, stream, constraints,
design list, RTL and testbench) is byte-equal to this commit's files
(``make run-inputs-rast_tile``), so the tile was not run again.

The flow's draw was moved into ``build/rast_top``, its stage keys rewritten
for the new folder with the same hashes of the same files, so that make
runs none of its stages again, and the top's whole sign-off ran with
``--record`` on eight jobs, the row as workload (run r129, 2 hours 28
minutes beside the seed draws' items and the project's checks):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
           note: each rast_tile counts with the 8.665 mW of its own run
   PASS  grid         7 of 7 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row rast_top:ir: remove the row
   SIGNOFF FAIL rast_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.012323 hold_slack_ns=0.007172 power_mw=212.11 wire_length_um=2.1978e+06
            ir_drop_pct=1.807 ir_drop_mv=12.652

Both drop items passed (worst 1.807%, 12.65 mV); the one failure is the
pending row of the drop, which the sign-off refuses once nothing fails
under it. The row was taken out (commit 7d635fe). The sliver's drop on the
same layout, 1.849% on ``VDD`` against the row's 1.807% at the worst pin
(run r132), made the sliver the top's workload, as row J1 asks (commit
6e94a6d). The whole run was then made again on the same layout with the sliver as
workload (run r134, 2 hours 26 minutes on eight jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
           note: each rast_tile counts with the 8.665 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.012323 hold_slack_ns=0.007172 power_mw=199.91 wire_length_um=2.1978e+06
            ir_drop_pct=1.849 ir_drop_mv=12.94
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With r103 for the tile, both levels are signed off at peak on this layout
(SIGNOFF PASS). The drop equals r132's (1.849%, 12.94 mV at the centre
channel's crossing); the sign-off's power, 199.91 mW at TT, counts each tile
at 8.665 mW. runs/signoff.csv holds r103's and r134's figures.

Project checks (r133)
---------------------

``make -k checks`` on the tile of r49t and the top of r126, while r129 ran:
every check passes but partial-load power, at both levels.

.. code-block:: text

   pass: rast_top over all levels: 163 of 280939 cells SLVT, 0.06% against 25% at most
   pass: 39407 of 39651 flops behind clock gates, 99.38% (placed and stitched netlists)
   pass: 39651 of 39651 flops on the chains; every chain shifted
   pass: channels hold 11134 repeater, 64 tie, 526920 physical cells, and 0 others
   pass: latest clock arrival at SS 453.9 ps at tile (2,2) quad_data[142], at most 595 ps
   pass: func setup at SS: worst slack 11.96 ps at u_packer.u_west.g_slot[1].data[223]/D
   pass: func hold at SS 16.60 ps; at FF 7.05 ps at u_skid.g_slot[1].data[24]/D
   pass: shift setup at SS 167.91 ps, at FF 516.65 ps; shift hold at SS 16.60 ps, at FF 7.05 ps
   pass: idle load at SS: 2.419 mW, 6.9% of full load, at most 15%
   FAIL: partial load at SS: 29.464 mW, 84.3% of full load, at most 45%
   FAIL: partial load at SS: 0.533 mW, 48.0% of full load (the tile's share; the limit is the top's)

Power over each run's load window, SS and TT: peak (sliver) 92.376 and
114.820 mW (124.5 to 1079.7 ns), full 34.948 and 42.465 mW (115.0 to 1123.1
ns), partial 29.464 and 35.738 mW (116.0 to 1091.1 ns), idle 2.419 and
1.746 mW (114.2 to 2000.1 ns). The tile at its peak draws 6.984 and 8.736
mW by the same check. The flat check's worst hold at FF is now the same
path in both modes (+7.05 ps), 0.1 ps below the sign-off's +7.17 ps.

The static drop at full load with every tile counted at the tile's full-load
power was not run: it needs the tile's whole run with the full load as its
workload and the top's drop with it, and only the drop at peak is signed
off.

Not run or not checked
----------------------

* The seed draws were judged with the row, as asked, not with the sliver.
* The hand-off views of r126's layout were not built in these runs; the
  release call builds and reads them back.
* The gaps between the flow's last setup and the sign-off's in runs r85 to
  r98 could not be timed again, because their layouts were not kept.
* Which modelling choice of the router's extraction gives the long nets
  less wire delay was not traced.
