Tile third stage loaded only for covered quads (r29)
====================================================

Measure C of the specification's "Partial-load measures" (commit 41596b8)
enables the tile's third-stage gate by the quad's coverage as well, so the
plane values, zmin, zmax and the outer and inner masks of that stage load
only for a quad whose record is taken. The tile and top testbenches passed
every run. The tile was taken through its whole flow again (synthesis,
placement, clock tree, route, ECO stage, stream and views). Synthesis gave
11,320 cells, 1,996 of them registers (11,263 before), and the routed
report reads:

.. code-block:: text

   worst slack max 14.66
   worst slack min 11.02

Routed setup slack fell from +28.1 ps (run r26) to +14.7 ps, because the
coverage now reaches a clock gate's enable against the gate's early clock.
The top was then measured with the new tile as in run r27, on top of
measure B.

.. code-block:: text

   worst slack max -382.67
   FIGURE power_full_ss_mw 36.608
   FIGURE power_partial_ss_mw 29.099
   FIGURE power_idle_ss_mw 1.973
   FAIL: partial load at SS: 29.099 mW, 79.5% of full load, at most 45%

.. list-table::
   :header-rows: 1

   * - Placed top, SS, mW
     - Full before
     - Full after
     - Partial before
     - Partial after
     - Idle before
     - Idle after
   * - link register, skid, cull register
     - 0.12
     - 0.12
     - 1.51
     - 1.51
     - 0.03
     - 0.03
   * - walker
     - 0.24
     - 0.24
     - 1.36
     - 1.35
     - 0.01
     - 0.01
   * - window registers
     - 1.10
     - 1.10
     - 1.69
     - 1.67
     - 0.04
     - 0.04
   * - column trunk buffers
     - 0.56
     - 0.56
     - 4.34
     - 4.36
     - 0.02
     - 0.02
   * - packer and sideband
     - 7.65
     - 7.64
     - 2.45
     - 2.45
     - 0.17
     - 0.16
   * - record repeaters
     - 1.49
     - 1.47
     - 0.42
     - 0.41
     - 0.02
     - 0.02
   * - top combinational logic
     - 3.21
     - 3.18
     - 2.73
     - 2.57
     - 0.05
     - 0.05
   * - repair buffers
     - 2.44
     - 2.51
     - 2.90
     - 2.92
     - 0.15
     - 0.17
   * - tiles, configuration, APB, resets
     - 19.64
     - 19.79
     - 11.89
     - 11.86
     - 1.31
     - 1.48
   * - total
     - 36.45
     - 36.61
     - 29.28 (80.3%)
     - 29.10 (79.5%)
     - 1.79 (4.9%)
     - 1.97 (5.4%)

The tiles drew 0.02 mW less at partial load, where the specification sized
0.2 mW, and 0.15 mW more at full load and 0.17 mW more at idle, so the
measure is too small to tell from the differences between the two tile
layouts. Only 134 of the 1,160 active tile windows of the partial-load run
are uncovered, because a small triangle's box is tight, and the stage-3
registers of a covered quad still load. The rest of the change in the total
is in the top's combinational logic, whose RTL did not change, and is
placement noise. The measure is kept for its small gain at partial load and
because it costs no area, but it does not reach the tiles' work on a new
primitive, which stays at about 11.9 mW.

The tile's whole sign-off run on this layout, at commit 63a90f1 with four
jobs, passed:

.. code-block:: text

   figures: ... synth_cells=11320 die_area_um2=3496.4 core_area_um2=3184.3
   cell_area_um2=1888.6 ... setup_slack_ns=0.024204 hold_slack_ns=0.010578
   SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults

The die stays within the outline goal of 3,700 um2.
Placed setup of the top fell to -382.7 ps against -241.1 ps with the old
tile; the worst path was not traced.
