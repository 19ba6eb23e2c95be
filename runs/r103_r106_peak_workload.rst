Peak load as the sign-off's workload (r103 to r106)
===================================================

The locked testbench now holds the peak run, one primitive of four quads in
every cycle, and both bench lists run its sliver and row shapes. Each
level's sign-off configuration takes the peak run as its power workload,
over the load window that the run prints (``load_start_ns`` to
``load_end_ns``): the row in the tile, which covers tile (0,0) in every
cycle, and the sliver at the top. Before this change the workload was the
full run with no window, so the sign-off's power averaged the whole run
(38.52 mW at TT in the release 1.1 call, against 43.98 mW over the full
run's window).

These runs were made on the layout that the flow builds at commit 58158f4:
the tile of run r49t and the top of run r85's placement with the clock tree
stage of runs r95 to r98 (the draw of run r96), on release 1.1's grid.

Tile at its peak (r103)
-----------------------

The tile's whole sign-off with ``--record`` passed:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: activity is counted from 124.5 to 1079.7 ns of the run's 1267.49
           8.665 mW on the run test=peak,shape=row, mode func, corner TT
   PASS  ir           2 of 2 items passed
           0.32929 % (at most 1), 2.31 mV at clkbuf_leaf_6__01899_ (36.45, 20.52)
           0.32857 % (at most 1), 2.3 mV at clkbuf_leaf_6__01899_ (36.45, 20.79)
   SIGNOFF PASS rast_tile: 27 passed

The drop equals that of run r93, the drop item alone with the same
workload, so the tile keeps its grid.

Top at its peak (r104)
----------------------

The top's whole sign-off with ``--record`` and the sliver as workload, with
run r103 under ``build/signoff``, took 2 hours 12 minutes on eight jobs and
failed only on the drop:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.019091 ns, u_walker.lower_depth[3] to u_walker.depth[35]
         hold/func/FF 0.012491 ns, tri_data[87] to u_skid.g_slot[1].data[87]
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst column_trunk_2525_repeater_2/A 0.2958 ns (at most 0.32)
   PASS  power        4 of 4 items passed
           note: activity is counted from 124.5 to 1079.7 ns of the run's 1267.49
           note: each rast_tile counts with the 8.665 mW of its own run
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.5656 % (at most 2), 46 mV at walker_feed_482_tap_2 (178.578, 338.85)
         fail drop/VSS: 5.9806 % (at most 2), 41.9 mV at walker_feed_57_tap_1 (144.018, 338.58)
   SIGNOFF FAIL rast_top (not signed off): 28 passed; failed: ir

This is the first whole sign-off of the flow with the clock tree stage of
runs r95 to r98. Its slack and electrical figures are within a picosecond
of run r96's items on the same draw (+19.1 and +12.5 ps). The sign-off's
``power_mw`` of 200.77 mW at TT holds the sixteen tiles at 8.665 mW each
(138.6 mW) and the top's own cells. The block's power at each load is that
of the project's power check (r106), not this figure.

Tiles counted at the top (r105)
-------------------------------

The top's drop item counts each copy of a hardened block at the power of
the block's own whole run, which it reads under ``build/signoff``. Runs r89,
r93 and r94 were drop-only runs in build folders that held no whole run of
the tile, and they gave every tile 0 W without a note; the drop item's
script lists the sixteen tiles at 0.0 W there. Run r105 is the drop item
alone with the row as the top's workload (``make drop-rast_top-row``) in
the folder of run r103, and its script gives each tile 8.665 mW, the tile's
own peak:

.. code-block:: text

   fail drop/VDD: 6.6304 % (at most 2), 46.4 mV at walker_feed_482_tap_2 (178.578, 338.85)
   fail drop/VSS: 6.044 % (at most 2), 42.3 mV at walker_feed_511_tap_1 (143.586, 338.58)

The row drops more than the sliver on both nets. It loads four column
heads, trunks and feeds, where the sliver leaves column 3 idle, and its
records reach the east strip. The row is therefore the top's workload on
this grid. By region (``flow/scripts/drop_regions.py``), in mV:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - ``VDD`` sliver (r104)
     - ``VDD`` row (r105)
     - ``VSS`` sliver (r104)
     - ``VSS`` row (r105)
   * - north band
     - 45.96
     - 46.41
     - 41.86
     - 42.31
   * - south band
     - 26.99
     - 27.93
     - 20.18
     - 24.02
   * - row channels
     - 22.30
     - 22.73
     - 23.98
     - 24.50
   * - channel crossings
     - 15.21
     - 16.11
     - 18.02
     - 18.55
   * - east strip
     - 1.22
     - 10.33
     - 0.54
     - 9.14
   * - west strip
     - 6.84
     - 6.97
     - 10.08
     - 10.41
   * - tiles' supply pins
     - 10.01
     - 10.14
     - 14.76
     - 14.77

With the tiles counted, their own current leaves 10.0 mV on ``VDD`` and
14.8 mV on ``VSS`` at their supply pins, 2.11% of the supply on ``VSS``,
where runs r89 and r93 read 0.02 to 0.23 mV with the tiles at 0 W. A grid
that mends only the bands and channels therefore still misses the top's
share over the tiles on ``VSS``. Against run r93 (the sliver with the tiles
at 0 W, on the layout before the clock tree change) every other region of
the sliver's map rose by 0.1 to 1.6 mV.

Counting every tile at its own peak bounds the tiles' current from above.
A four-quad primitive activates at most six tiles in a cycle (the sliver
activates six, the row four), while the sign-off counts all sixteen at the
power of tile (0,0) under the row, which covers that tile in every cycle.

Project checks (r106)
---------------------

``make check-power-rast_top`` and then ``make -k checks`` ran on the
layouts of runs r103 and r104. The power check gave each load averaged
over its own window:

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - Load
     - Window, ns
     - SS, mW
     - TT, mW
   * - peak (sliver)
     - 124.5 to 1079.7
     - 93.673
     - 116.410
   * - full
     - 115.0 to 1123.1
     - 36.104
     - 43.888
   * - partial
     - 116.0 to 1091.1
     - 30.199 (83.6%)
     - 36.611
   * - idle
     - 114.2 to 2000.1
     - 2.478 (6.9%)
     - 1.781

Idle passes at 6.9% of full load and partial load misses at 83.6%, as in
release 1.1 (83.6% in run r88). The tile alone draws 6.984 mW at SS and
8.736 mW at TT under the row, and its partial share is 48.0% (judged at the
top only). Every other check passed on both levels:

.. code-block:: text

   pass: latest clock arrival at SS 438.7 ps at g_tile_row_2_g_tile_column_0_u_tile/quad_data[142]$_DFF_P_/CLK, at most 595 ps
   pass: func setup at SS: worst slack 18.76 ps at u_walker.depth[35]$_DFF_P_/D
   pass: func hold at FF: worst slack 11.51 ps at g_tile_row_2_g_tile_column_1_u_tile/u_bary1.base_s2[18]$_DFF_P_/SI
   pass: shift hold at FF: worst slack 7.56 ps at lane_data[400]
   pass: channels hold 11447 repeater, 64 tie, 527757 physical cells, and 0 others
   pass: 39651 of 39651 flops on the chains
   pass: rast_top over all levels: 192 of 282937 cells SLVT, 0.07% against 25% at most

The channels hold no logic cell, where release 1.1 had three.

Hand-off views of the same layout
---------------------------------

``make handoff handoff-check``, the step that ``make signoff`` now ends
with, built the views of both levels from r103's and r104's layouts and
read them back. Every slack read back in static timing is within 1.2 ps of
the sign-off's (2 ps allowed), and each abstract matches its stream:

.. code-block:: text

   pass: rast_top setup_slack_func_SS: 19.1 ps read back, 19.1 ps in the sign-off, +0.00 ps, at most 2
   pass: rast_top hold_slack_func_SS: 34.9 ps read back, 33.7 ps in the sign-off, +1.15 ps, at most 2
   pass: rast_top hold_slack_func_FF: 12.5 ps read back, 12.5 ps in the sign-off, +0.02 ps, at most 2
   pass: rast_top: 1875 pins in the LEF, 1875 in the stream, 0 only in the LEF, 0 only in the stream

Not run
-------


* The compact shape was not run as a workload; it draws 78.3 mW at SS
  against 93.8 for the sliver (run r91).
* No grid other than release 1.1's was signed off whole here. The grid
  study for the peak load is the record of runs r107 onward.
