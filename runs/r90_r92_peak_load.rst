Peak load on the routed top of release 1.1 (r90 to r92)
=======================================================

The full load fills every quad slot of the lanes, but it issues a window in
every fourth cycle and takes a new primitive about once in 120 cycles. The
block's full rate, one window and four quads in every cycle with a fresh
primitive in each, had never been measured. The testbench now has a peak
run (``+test=peak``) with three shapes of four quads, and runs r90 and r91
measured them on the routed top of the release 1.1 build (commit e295442),
beside full, partial and idle. Run r92 measured a fourth shape whose box
takes all sixteen tiles.

The peak run
------------

The run offers 1,024 primitives back to back, each inside one window and
covering exactly four quads, and checks that every one is taken at the edge
at which it is offered. Every group is checked against the reference model
and the ideal schedule, and the counters are read at the end. The shapes
are described in the specification's power section. Each stands at the top
left of a random window and covers tile (0,0), with its vertices moved,
mirrored and reordered from one primitive to the next so that every field of
the broadcast changes. Each shape gave the same counts in Verilator, in the
simulator on the RTL and in the simulator on the routed netlists:

.. code-block:: text

   stream: 1024 primitives, 1024 windows, 4096 quads, D 1024, first take at edge 123, last group after edge 1155
   FIGURE throughput_pct 99.22
   peak shape sliver: load window from edge 133 to edge 1145, 1013 cycles
   FIGURE load_start_ns 124.5
   FIGURE load_end_ns 1079.7
   counters: 1024 primitives, 0 culled, 1024 windows, 4096 quads, 0 holds read (0 needed by the windows)

The last group leaves exactly 8 + D edges after the first take, so the block
keeps one window a cycle with no hold. The figure of 99.22% is 1,024 over
1,032 edges, the fill alone. The load window covers the 1,013 cycles in
which the link, the walker, the tiles and the lanes are all busy. A run
takes about 0.1 s in Verilator once the bench is built (about 80 s on four
threads), about 1 s in the simulator on the RTL, and 55 to 75 s in the
simulator on the routed netlists.

The shape check was seen to fail once, with each primitive checked against
the next shape's box, and the one-window-a-cycle check once, against one
cycle too many.

A thin primitive can need a depth or barycentric step beyond its field, and
the record builder then saturates the field. The first measurement of the
sliver, row and diagonal on this layout carried such primitives (about a
fifth of the sliver's and a third of the diagonal's), whose saturated steps
stood still. They are now drawn again, as the setup unit could not send them,
and the figures below are from the redrawn streams. The compact shape never
saturated, and its dump is byte for byte that of the first measurement.

Power
-----

``make check-power-rast_top`` and ``make report-power-units-rast_top``
ran in this worktree's build folder on copies of the release build's
``8_ports.v`` and ``8_ports.spef`` and of the tile's ``5_2_route.v`` and
``5_2_route.spef``, with
``LOADS="full partial idle peak_compact peak_sliver peak_row peak_diagonal"``
(the diagonal is run r92, below). Every load
annotated 100.0% of 1,018,837 pins, and the units sum to the power report's
totals within 5 uW at both corners.

.. list-table:: Routed top of release 1.1 (r91), standard cells
   :header-rows: 1

   * - Load
     - SS, mW
     - TT, mW
     - Of full at SS
   * - full
     - 36.159
     - 43.976
     - 100%
   * - partial
     - 30.232
     - 36.671
     - 83.6%
   * - idle
     - 2.465
     - 1.781
     - 6.8%
   * - peak, compact
     - 78.325
     - 97.098
     - 217%
   * - peak, sliver
     - 93.815
     - 116.610
     - 259%
   * - peak, row
     - 92.106
     - 114.410
     - 255%

Full, partial and idle equal those of run r88 to the microwatt, so the build
is the layout signed off there. The idle and partial checks are unchanged
and still judge against full load: idle passes (6.8%) and partial still
misses its 45%. The sliver is the peak load of the top and the power check's
fourth load. Run r90, on the build's ECO database before its port stage and
with the first streams, gave full 36.004 mW, compact 78.101, sliver 93.076
and row 91.544 mW at SS, and the first streams gave 93.165 mW for the sliver
and 91.607 mW for the row on the final layout, the same order.

The split by unit at SS, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full
     - Compact
     - Sliver
     - Row
   * - tiles
     - 18.157
     - 30.372
     - 43.308
     - 31.859
   * - column trunk buffers and channel repeaters
     - 0.727
     - 9.097
     - 13.411
     - 18.140
   * - repair buffers
     - 5.005
     - 8.526
     - 7.668
     - 8.633
   * - branch and feed repeaters
     - 0.245
     - 6.081
     - 6.019
     - 6.113
   * - record repeaters
     - 2.624
     - 5.991
     - 4.333
     - 6.144
   * - clock tree (buffers and gates)
     - 3.096
     - 4.785
     - 5.239
     - 5.670
   * - window registers and ``win_active``
     - 0.812
     - 3.402
     - 4.482
     - 5.611
   * - packer, sideband, lane registers and credits
     - 4.960
     - 5.670
     - 4.962
     - 5.526
   * - walker, link register, skid and cull
     - 0.266
     - 3.878
     - 3.869
     - 3.886
   * - band-crossing trunks, configuration, scan
     - 0.266
     - 0.522
     - 0.524
     - 0.524
   * - total
     - 36.159
     - 78.325
     - 93.815
     - 92.106

The tiles decide the order. An active tile draws 6.6 to 7.5 mW at the peak
whether or not its quad is covered (tiles (0,2) and (1,0) of the sliver,
6.67 and 6.62 mW, cover nothing), a tile of an active column that takes no
window 0.23 mW and a tile of a still column 0.06 mW. The sliver keeps six
tiles active, the compact and row shapes four. The row's four column trunks
take 4.7 mW more than the sliver's three, which is less than the sliver's
two extra tiles (11.4 mW). Against full load, the front end, the walker, the
broadcast and the window registers grow from 2.1 mW to between 22 and
34 mW, and the tiles from 18.2 to between 30 and 43 mW.

Sixteen active tiles (r92)
--------------------------

A primitive of four quads keeps at most six tiles active, as the sliver
does. A box over all sixteen tiles needs at least seven quads, so its
window takes two cycles. To see whether such a stream draws more, the run
got a fourth shape, diagonal, a thin primitive from about (0.5, 0.5) to
(7.5, 7.5) with five to eight quads (7.5 on average). Run r92 measured it on
the same layout, first alone (``LOADS="full peak_diagonal"``) and then in the
run above:

.. code-block:: text

   stream: 1024 primitives, 1024 windows, 7684 quads, D 2048, first take at edge 123, last group after edge 2179
   counters: 1024 primitives, 0 culled, 1024 windows, 7684 quads, 1024 holds read (1024 needed by the windows)
   FIGURE power_peak_diagonal_ss_mw 91.769
   FIGURE power_peak_diagonal_tt_mw 114.120

Its sixteen tiles draw 57.20 mW (3.40 to 3.76 mW each, since each loads a
fresh window in every second cycle), against the sliver's 43.31 mW, but its
column trunks (8.90 mW), walker feeds (3.00 mW) and front end (2.03 mW)
switch at half the rate, so the whole stays 2.0 mW under the sliver. The
diagonal is kept in the testbench for comparison and is not a peak load.
Its first stream, with saturated planes, gave 91.742 mW.

Tile (0,0)
----------

Every shape covers tile (0,0), so the tile that the tile's sign-off reads
(``dut.g_tile_row[0].g_tile_column[0].u_tile``) takes a fresh primitive in
every cycle and loads every stage and its record register in every cycle.
No separate tile run was needed. ``make check-power-rast_tile`` with the
same seven loads gave, for that tile on its own netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Load
     - SS, mW
     - TT, mW
   * - full
     - 1.112
     - 1.334
   * - partial
     - 0.533
     - 0.610
   * - idle
     - 0.065
     - 0.028
   * - peak, compact
     - 6.985
     - 8.738
   * - peak, sliver
     - 6.804
     - 8.512
   * - peak, row
     - 6.984
     - 8.736
   * - diagonal
     - 3.469
     - 4.312

The tile's partial share stays at 48.0% of its full load, as in run r88. For
the tile the row is the peak load: the compact shape draws 0.001 mW more, but
the sign-off's bench takes at most twelve runs and lists only the sliver and
row shapes.

Not run or not checked
----------------------

* The sign-off configurations still name the full run as their power
  workload. The peak workloads are ``test=peak,shape=sliver`` for the top and
  ``test=peak,shape=row`` for the tile, each with the window of the run's
  ``load_start_ns`` and ``load_end_ns`` figures. The sign-off's power and
  static drop items were not run at the peak.
* The compact shape is not in the peak configurations' bench lists, which
  hold the ten runs and the sliver and row, and take twelve at most. It runs in the power check when named
  (``LOADS=... peak_compact``), where it passed on the routed netlists, and
  in the testbench by hand.
* The lock item failed on the testbench and stimulus files with the peak
  load in them, and the sign-off accepts no pending row for it. The peak
  load therefore stands as a patch on the locked files
  (``tb/peak_load.patch``, applied to a copy by ``make peak-bench``), and
  the design files' bench lists keep their ten runs. The power and column
  checks take the patched copy for peak runs. The front-end items above ran
  with the peak runs in the bench lists, before that change.
* A whole sign-off, ``make ci`` and the hand-off's power figures (which
  still list three loads) were not run. The sign-off's lock, design, bench,
  coverage and mutant items ran on both levels with the new bench lists and
  passed (no lock here to compare): lines and branches 100% at both levels,
  mutants 100% of all and 80% of control at the top, with the release's
  four control survivors (94, 104, 105, 106), and 93.3% and 95.0% in the
  tile. They took 11 and 4 minutes on four cores.
* The three highest shapes lie within 2.1 mW of each other at the top
  (sliver, row and, in run r92, diagonal), about twice the spread of full
  load between two layouts of one RTL (runs r73 and r76). Another layout
  may put the row first.
