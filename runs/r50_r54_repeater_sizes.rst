Repeater sizes (r50 to r54)
===========================

The measure "Repeater sizes" of the specification's partial-load measures
gives each hand-placed repeater of the broadcast and the band crossings the
smallest size that its wire and load allow, in place of BUFx12f everywhere.
Every run below took the top of run r40 from its routed database
(``7_route``, unchanged) through the ECO stage with the sizing added, on
four threads, with the tile of the release. Figures are the flow's own
after the ECO, at SS for setup and SS and FF for hold, unless another
source is named. The RTL and the testbench are unchanged.

Before building, the rule was tried on the routed wires of run r40 outside
the flow: the repeaters were resized there without routing again, and the
power was computed from the release's activity. With a slack bound of 40 ps
the partial share fell from 97.5% to 90.8%, and with 150 ps to 92.8%.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Run
     - Change
     - Result
     - What followed
   * - r50
     - Every hand-placed repeater, records included, starts at BUFx2 and
       takes the next size while its output slew is over 100 ps or its
       slack under 40 ps, up to BUFx12f (commit 8b7c993).
     - The ECO stopped at its placement check: three record repeaters
       grown past their placed BUFx6f overlapped their fixed neighbours.
     - No cell grows past its placed size.
   * - r51
     - As r50, capped at the placed size.
     - Setup -76.0 ps (TNS -608.6 ps) and hold -14.5 ps after the reroute,
       against +46.8 ps for the worst path before it. Global route 125
       tracks over on 107 gcell edges, against 9 in r40.
     - Cells kept at the centre of their old footprint, and a slack bound
       of 150 ps.
   * - r52
     - Centred cells and a slack bound of 150 ps.
     - Setup +8.7 ps and hold +5.5 ps, but three trunk buffer inputs over
       the slew limit (350.9, 336.3 and 322.7 ps against 320 ps), although
       their drivers' output slews had been under 100 ps. Global route 77
       tracks over.
     - Slew judged at every pin of the net, and the record repeaters left
       at BUFx6f.
   * - r53
     - Slew at the far end, records kept (commit 7b5cfc5).
     - Setup +6.9 ps, hold +2.5 ps, no slew, capacitance or fanout
       violation, no detailed-route violation. Partial share 92.3%.
     - Kept. Placement draws with seeds 2 and 3.
   * - r54
     - As r53 with the trunk buffers at the band's foot kept at BUFx12f
       (commit ced55b7), after the draw with seed 3 missed setup behind a
       small trunk buffer.
     - Setup +6.2 ps and hold +3.8 ps, but three trunk buffer inputs over
       the slew limit (361.1, 352.8 and 352.0 ps) at the far end of their
       branch nets, whose drivers were BUFx12f as in r40. Global route 62
       tracks over.
     - Not kept; the rule of r53 restored (commit f89c68f).

In r51 the reroute cost this path 123 ps, 25 ps of it in the clock and the
rest in the feed's inverter and the sized trunk stages:

.. code-block:: text

   before the reroute:  column_trunk_1843_repeater_3/Y  slack 46.8 ps
   after:
     max_length13933/Y (BUFx4_ASAP7_75t_R)              106.5  802.8
     broadcast_branch_921/Y (BUFx5_ASAP7_75t_R)          75.3  950.9
     column_trunk_1843/Y (BUFx6f_ASAP7_75t_R)            76.3 1027.1
     column_trunk_1843_repeater_1/Y (BUFx5_ASAP7_75t_R)  97.7 1124.8
     column_trunk_1843_repeater_2/Y (BUFx5_ASAP7_75t_R)  83.1 1208.0
     g_tile_row[3].g_tile_column[0].u_tile/win_bary1_dy[5]  -76.0 slack (VIOLATED)

The ECO routes every signal net again, clocks included. Between the routed
database and the end of the ECO, the slack at the 10,784 window pins moved
by -72 ps at the first percentile and by up to -143 ps in run r40, and with
the sized cells of r51 by -102 ps at the first percentile, with 127 pins
losing more than 100 ps. The release's BUFx12f trunks had enough slack to
absorb that, which is why the slack bound is 150 ps.

In r51 the smaller cells kept the origin of the BUFx12f that they replaced,
so their pins stood up to 0.35 um (four trunk pitches) to one side of the trunk
that the placement had put over them. The jogs between the trunks and the
pins overflowed the horizontal tracks. Centring the cells took the overflow
from 125 to 77 and 93 tracks, and it stays well above the release's. Every
overflowing edge lies in the west strip beside tile column 0, between
y = 180 and 260 um, on the records of rows 0 and 1 and the trunks of that
column. All of them have free tracks, and the detailed route closed without
a violation in r51 to r53. The cause of the remaining overflow was not
traced.

The records switch with the quads sent, which do not change with the load.
On the wires of r40 their sizing lowered full load by 0.45 mW and partial
load by 0.14 mW, which raises the share, so r53 leaves them at BUFx6f.

Run r53
-------

.. code-block:: text

   repeater sizes: 9719 of 13222 changed; BUFx6f 1753 BUFx4 1603 BUFx5 3067 BUFx3 1704
       BUFx8 123 BUFx2 509 BUFx12f 3503 BUFx10 960
   setup 6.9 ps, hold 2.5 ps, 0 slew, capacitance and fanout violations
   [INFO GRT-9010] 90 gcell edges exceed the adjusted capacity by 93 tracks; all have free tracks.
   FIGURE power_full_ss_mw 35.442
   FIGURE power_partial_ss_mw 32.708
   FIGURE power_idle_ss_mw 2.491
   FAIL: partial load at SS: 32.708 mW, 92.3% of full load, at most 45%
   FIGURE clock_insertion_ps 437.6
   FIGURE flat_setup_func_ss_ps 6.89
   FIGURE flat_hold_func_ss_ps 10.62
   pass: channels hold 11130 repeater, 64 tie, 512769 physical cells, and 0 others

The power figures are those of ``make check-power-rast_top``, and the units
come from the power-by-unit report on the same dumps.

.. list-table::
   :header-rows: 1

   * - Unit, SS (mW)
     - Full r40
     - Full r53
     - Partial r40
     - Partial r53
     - Idle r40
     - Idle r53
   * - column trunk buffers and channel repeaters
     - 1.140
     - 0.846
     - 8.323
     - 6.445
     - 0.144
     - 0.076
   * - branch and feed repeaters
     - 0.216
     - 0.188
     - 1.643
     - 1.448
     - 0.024
     - 0.019
   * - band-crossing trunks
     - 0.154
     - 0.108
     - 0.322
     - 0.232
     - 0.008
     - 0.004
   * - window registers and ``win_active``
     - 0.428
     - 0.426
     - 1.088
     - 1.069
     - 0.024
     - 0.024
   * - record repeaters
     - 2.552
     - 2.564
     - 0.727
     - 0.729
     - 0.056
     - 0.056
   * - repair buffers
     - 4.417
     - 4.413
     - 3.897
     - 3.890
     - 0.130
     - 0.130
   * - tiles
     - 18.933
     - 18.930
     - 11.297
     - 11.296
     - 1.097
     - 1.097
   * - all other units
     - 7.976
     - 7.967
     - 7.609
     - 7.599
     - 1.091
     - 1.085
   * - total
     - 35.816
     - 35.442
     - 34.906
     - 32.708
     - 2.574
     - 2.491

.. list-table::
   :header-rows: 1

   * - Routed top, flow's figures
     - r40
     - r53
   * - setup after the ECO
     - +8.0 ps
     - +6.9 ps
   * - hold after the ECO
     - +8.1 ps
     - +2.5 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - global route overflow after the ECO
     - 12 tracks (9 edges)
     - 93 tracks (90 edges)
   * - detailed-route violations
     - 0
     - 0
   * - latest tile flop
     - 440.5 ps
     - 437.6 ps
   * - flat setup and hold, func, SS
     - +8.01 / +12.39 ps
     - +6.89 / +10.62 ps
   * - cells and area
     - 74,609, 12,069.7 um2
     - 74,609, 10,699.7 um2
   * - partial share at SS
     - 97.5%
     - 92.3%

The worst setup path of r53 ends in the walker and the worst hold at the
``lane_data`` outputs, as in r40. The sized repeaters are no longer far
from the limit: the worst slack at a window pin fell from 36.8 to 9.2 ps.
The top's part to the window pins, counted from the tile registers' mean
arrival, rose from at most 678 to 704 ps (design review row E1).

Placement draws
---------------

The configuration of r53 was placed again with seeds 2 and 3 of the global
placement and taken through the ECO. Up to the routed database both draws
give the figures of runs d2 and d3, since the sizing acts only in the ECO.
The release's ECO script was also run on the routed draw with seed 3, as a
baseline that the release never measured.

.. list-table::
   :header-rows: 1

   * - Draw
     - Routed before the ECO (ps)
     - After the ECO, setup / hold (ps)
     - Slew violations
     - Overflow after the ECO (tracks)
   * - flow's seed (r53)
     - -36.4
     - +6.9 / +2.5
     - 0
     - 93
   * - seed 2
     - -86.6
     - -5.7 / -4.4
     - 0
     - 14
   * - seed 3
     - -68.1
     - -20.1 / +1.7
     - 1
     - 15
   * - seed 3, release's ECO
     - -68.1
     - +2.5 / +6.8
     - 0
     - 5

With seed 2 the misses lie in the walker (setup) and at the link register
(hold), paths without sized cells, and the release's ECO was not run on
that draw for comparison. With seed 3 the miss is a sized path, and the
release's ECO passes on the same routed database:

.. code-block:: text

   broadcast_branch_53/Y (BUFx12f_ASAP7_75t_R)             68.9  755.2
   column_trunk_106/Y (BUFx5_ASAP7_75t_R)                 173.3  928.5
   column_trunk_106_repeater_1/Y (BUFx5_ASAP7_75t_R)       88.0 1016.5
   column_trunk_106_repeater_2/Y (BUFx5_ASAP7_75t_R)      106.8 1123.3
   column_trunk_106_repeater_3/Y (BUFx5_ASAP7_75t_R)       90.5 1213.9
   g_tile_row[3].g_tile_column[3].u_tile/win_depth_dy[4]  -20.1 slack (VIOLATED)
   column_trunk_1509/A   320.00  323.19   -3.19 (VIOLATED)

The trunk buffer takes its input at the far end of the branch net through
the band, and the reroute slowed that slope to over 300 ps, behind which
the BUFx5 took 173 ps. Keeping the trunk buffers at BUFx12f (r54) moved the
fault to the branch nets' far ends instead. The sizing in the ECO therefore
does not hold over the draws: the ECO's reroute is built on wires that were
routed for the old sizes, and it moves both the slack and the far-end slews
of the long band nets by more than the bounds leave. Sizing the repeaters
before the first route, so that the clock tree stage's repair and both
routes see the final cells, would remove that step, and was not tried.

Not run or not checked
----------------------

The sign-off was not run on r53, so its slack, electrical and IR figures
are the flow's and the project checks' only. Power, insertion and the flat
timing were measured on r53 only, not on the draws or on r54. The held testbench was not run
again at RTL, because neither the RTL nor the testbench changed; its three
power runs on the routed netlists passed with the released throughput
(99.25% full, 99.22% partial). Equivalence was not run; the measure only
changes buffer sizes. The views, the GDS and the scan check were not
rebuilt. The global route overflow against the derated tracks is above the
release's and its cause is open.
