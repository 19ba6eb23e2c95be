Power by unit on the routed top, and synthesis named by unit (r41 to r44)
=========================================================================

Run r41 splits the power of the released top (layout r40) by unit at full,
partial and idle load. Runs r42 and r43 took the top through the flow with a
synthesis that names every cell by its unit, and r44 rebuilt the release
after that synthesis was dropped.

How the split is measured
-------------------------

``make report-power-units-rast_top`` reads what ``make
check-power-rast_top`` leaves behind (the dumps and logs of the testbench's
full, partial and idle runs on the routed netlists) with the same routed
netlists, parasitics, constraints, load windows and corners. For r41 these
were the release rebuild's files, copied unchanged. Every cell's power comes
from one instance report for each load and corner, and the cells are summed
into the units of a group table (``signoff/checks/units_rast_top.tcl``),
where a cell takes the first unit whose instance pattern matches its name.
The rows add up to the power check's totals within 0.5 uW at both corners,
and the report fails when they do not.

The release's synthesis numbers the top module's combinational cells, and the
repair's rebuilt logic (``remap*``) is numbered too. Each of these 19,946
cells goes to the unit of the nearest registers that its output reaches
through logic and buffers. The first level of that search that holds a
register decides, the unit with most registers at that level wins, and a
tie goes to the unit listed first (8 cells). A cell that reaches no register
(one that drives only tile pins, ports or clock gates) goes to the unit of the
nearest registers that drive it. Of the 19,946 cells, 17,436 went by their
loads, 2,509 by their drivers and 1 by neither. Clock gates count in the
clock tree. Repair buffers are those of the placement, clock tree and ECO
repairs (``hold*``, ``rebuffer*``, ``max_length*``, ``load_slew*``,
``split*``, ``port_buffer_*``). The sixty-three tie cells beside the tiles
are the top logic row, with no measurable power.

The energy of a partial-load primitive is the unit's power times the load
window (975.1 ns) over the 513 primitives that the testbench log counts,
1.901 ns each. The tile activations were counted from the partial-load dump
by ``signoff/checks/activations.py``, at every rising clock edge in the
window: a tile is activated when its ``win_active`` is high and ``hold``
low, and it hands on a covered quad when ``quad_early`` is high and
``hold`` low.

Result
------

.. code-block:: text

   note: 262167 cells by name, 19946 traced: 17436 by the registers they reach, 2509 by the registers that
   drive them, 1 by neither; 8 ties; 0 cells matched no pattern; 0 s
   pass: partial load at SS: units sum to 34.9065 mW against the total of 34.9060 mW, +0.0005 mW
   FIGURE activations 1160
   FIGURE covered_activations 1026

.. list-table:: Routed top of r40 at SS
   :header-rows: 1

   * - Unit
     - Cells
     - Full, mW
     - Partial, mW
     - Idle, mW
     - Partial, pJ per primitive
   * - clock tree (buffers and gates)
     - 725
     - 2.450
     - 2.155
     - 0.832
     - 4.10
   * - link register, skid and cull
     - 4,991
     - 0.064
     - 1.554
     - 0.022
     - 2.95
   * - walker
     - 5,866
     - 0.192
     - 1.699
     - 0.021
     - 3.23
   * - window registers and ``win_active``
     - 3,456
     - 0.428
     - 1.088
     - 0.024
     - 2.07
   * - column trunk buffers and channel repeaters
     - 10,808
     - 1.140
     - 8.323
     - 0.144
     - 15.82
   * - branch and feed repeaters
     - 1,779
     - 0.216
     - 1.643
     - 0.024
     - 3.12
   * - record repeaters
     - 8,352
     - 2.552
     - 0.727
     - 0.056
     - 1.38
   * - band-crossing trunks
     - 635
     - 0.154
     - 0.322
     - 0.008
     - 0.61
   * - lane registers and credits
     - 4,709
     - 2.277
     - 1.008
     - 0.058
     - 1.92
   * - packer and sideband
     - 8,443
     - 2.841
     - 1.051
     - 0.090
     - 2.00
   * - configuration, APB and resets
     - 1,098
     - 0.123
     - 0.105
     - 0.042
     - 0.20
   * - scan links, lockups and enable
     - 192
     - 0.031
     - 0.038
     - 0.027
     - 0.07
   * - repair buffers
     - 23,491
     - 4.417
     - 3.897
     - 0.130
     - 7.41
   * - top logic not otherwise attributed
     - 64
     - 0.000
     - 0.000
     - 0.000
     - 0.00
   * - tiles (sixteen)
     - 207,504
     - 18.933
     - 11.297
     - 1.097
     - 21.47
   * - total
     - 282,113
     - 35.816
     - 34.906 (97.5%)
     - 2.574 (7.2%)
     - 66.35

Each tile draws 1.159 to 1.212 mW at full load, 0.496 to 0.850 mW at
partial load and 0.068 to 0.072 mW idle. At TT the totals are 43.376, 42.621
and 1.762 mW, and the column trunks and channel repeaters draw 10.42 mW at
partial load.

The partial run activates 1,160 tiles, 2.261 for each primitive, and 1,026
of them (2.000 for each primitive) hand on a covered quad, so 134 are
uncovered. The plan's 2.24 and 1.98 do not recompute from these counts over
513 primitives. The tiles spend 9.50 pJ per activation at partial load, or
10.74 pJ per covered quad.

The broadcast (window registers, trunks, channel repeaters, branch and feed
repeaters) takes 21.0 pJ of the 66.4 pJ that a partial-load primitive costs,
nearly as much as the tiles (21.5 pJ). The front end before it (link,
skid, cull and walker) takes 6.2 pJ, the repair buffers 7.4 pJ, the clock
tree 4.1 pJ, and the packer, lanes, sideband and records 5.3 pJ. The trunks
and channel repeaters alone draw 7.3 times their full-load power at partial
load, because a fresh primitive changes nearly every operand bit in every
window while a large triangle's windows differ only in their origin.

Synthesis named by unit
-----------------------

The synthesis script was changed to keep every module of the top, to optimise
over their borders and group each cell into the module that it serves, and to
write a flat netlist whose cells carry their unit path (``u_walker._123_``).
The tile's netlist came out byte for byte as released. The synthesis itself
cost nothing:

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Cells
     - Area, um2
     - Estimate of the layout
     - Ideal-clock WNS, TNS, ps
   * - release
     - 28,504
     - 4,562.6
     - met with 1 ps to spare
     - -60.0, -1,134.5
   * - named, optimised over borders
     - 28,457
     - 4,560.2
     - met with 2 ps to spare
     - -49.4, -1,273.4
   * - named, borders kept (synthesis only)
     - 28,830
     - 4,529.1
     - met with 4 ps to spare
     - -158.9, -18,017.2

The layout did not keep that quality. In r42 the floorplan sorted the newly
named logic into bands by its module's name, as it sorts registers. Logic
that serves the other band moved with its module, band crossings rose from
127 to 191, placed setup fell from -40.8 to -293.3 ps, and after the clock
tree it stood at -410.5 ps (TNS -8,517.7 ps) with 99 tracks of global-route
overflow against 16. The ECO's design repair found 197 slew violations and
3,395 long wires and added 4,258 buffers, and its reroute was stopped at
35,862 violations after ten minutes.

In r43 the floorplan sorted only registers and clock gates by name and let
all logic join the band of its neighbours, which gave back the 127 band
crossings and the overflow (17 tracks). The timing did not come back:

.. code-block:: text

   6_cts.rpt:  worst slack max -320.75
               tns max -4136.41
   8_eco.rpt:  worst slack max -192.32
               g_tile_row[0].g_tile_column[3].u_tile/hold (rast_tile)  996.78 1189.10 -192.32 (VIOLATED)
               u_regs.busy$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1313.18 1476.09 -162.91 (VIOLATED)

The worst path of the clock tree stage runs from ``u_packer.lane_valid[0]`` to
``u_regs.busy``. The logic between the packer's lane state and the busy register now crosses
the array three times through band-crossing trunks, and the tiles' ``hold``
misses by 192 ps after the ECO.

.. list-table::
   :header-rows: 1

   * - Top
     - r40 (release)
     - r43 (named)
   * - placed setup (worst path of the placement), ps
     - -40.8
     - -257.4
   * - clock tree setup, TNS, ps
     - -51.9, -533.3
     - -320.8, -4,136.4
   * - hold buffers of the clock tree and the ECO
     - 11,032 and 879
     - 13,760 and 2,792
   * - after the ECO: setup, TNS, hold, ps
     - +8.0, 0, +8.1
     - -192.3, -3,650.9, +5.8
   * - detailed-route violations
     - 0
     - 0
   * - cells, area (um2)
     - 74,609, 12,069.7
     - 80,932, 12,550.7
   * - full, partial, idle at SS, mW
     - 35.816, 34.906, 2.574
     - 36.781, 36.151, 2.584
   * - partial share
     - 97.5%
     - 98.3%

In r43 the repair buffers drew 0.99 mW more at partial load and the clock
tree 0.26 mW more. The testbench passed all three runs on its routed
netlist. The named synthesis costs 200 ps of routed setup and 1.25 mW at
partial load, so the synthesis script and the floorplan script stay as released,
and the split is taken by connectivity. Run r44 then rebuilt the top with
both scripts as released, and its synthesis, placement, clock tree report,
ECO report and routed netlist, parasitics and DEF are byte for byte those
of r40.

Checks and gaps
---------------

The report was seen to fail on bad inputs: a group table with a misspelled
command stopped it with ``FAIL: reading the group table ...: invalid command
name "unti"``, and a partial-load log without its ``load_end_ns`` line gave
``FAIL: .../partial.log: no load window`` and ``7 passed, 1 failed``, both
with a non-zero exit. It was also run at the tile level on the release's tile
dumps with a trial table, where its rows summed to the tile check's totals.
Glitches are not counted, because the activity comes from simulations
without cell delays. The connectivity rule gives shared logic to the nearest
registers, so logic that feeds two units at once is counted once, in one
of them. The named synthesis was judged on one placement draw each, and the
variant that keeps the borders was synthesized only.
