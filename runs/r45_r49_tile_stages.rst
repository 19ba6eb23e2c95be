Tile stage registers (r45 to r49)
=================================

The measure of the specification's "Tile stage registers" copies the steps
and clamp range into stage 2 only when a window is overtaken, and keeps the
stage-2 sums and the stage-3 sign tests only as wide as their use (commits
4ab4311 and d81a569). It keeps every record bit and the schedule: the held
testbench passed every run with the release's figures at both levels, and
the tile's own bench (``rast_tile_stage_tb``) passes on the released RTL and
on the measure. Its three runs were also seen to fail on four altered copies
of the measure's RTL, made outside the repository: the select stuck at the
input register, a range flag of the edge or of a plane that misses one bit,
and the edge's stage-3 range test one bit short.

How it was measured
-------------------

The tile's split by stage comes from the flat power session of
``make check-power-rast_top``: the routed top and sixteen routed tiles, their
parasitics and the testbench's dumps over each load window. A probe session
outside the repository summed every tile cell's power into the stage whose
registers its output reaches, clock-tree cells and gates apart. Activations
are the edges at which a tile has ``win_active`` and no ``hold``, counted from
the dumps: 4,240 at full load and 1,160 at partial load, 1,026 of them
covered, the same in every run. Energy per activation is the tiles' power
less their idle power, times the load window, over the activations. The tile
alone was also measured with ``make check-power-rast_tile`` and the report by
unit with the table ``signoff/checks/units_rast_tile.tcl``, run from the
report script's branch, which this branch does not hold.

Runs
----

r45t took the first RTL through the tile's flow. The cell area grew by 1%,
for the 384 selects, and the derived outline grew to 59.35 x 59.40 um. The
whole sign-off failed on three items:

.. code-block:: text

   fail hold/func/FF: -0.000946 ns (at least 0), scan_in[0] to quad_data[0]$_DFF_P_/SI
   error run: the bench does not build: %Error: tb/rast_tile_stage_bind.sv:8:16:
       Can't find definition of scope/variable: 'u_edge2'
   fail synth_cells: 11868, recorded as 11263 (within 225)

The flow's ECO left 5.2 ps of hold, which it did not repair because it was
not below zero, and the sign-off's derate took 6 ps more. The ECO now
repairs hold below the flow's margin (commit 2bd75c0, run r46t: +13.9 ps).
The bound check of the first attempt read internal names that the mutated
netlist of the mutant check does not keep, and was replaced by a bench that
drives the tile's ports only. The top of run r45 stopped in its tile stage:
``channel south of tile 1,0 is 12.024 um``.

r47t kept the edge sums at 30 bits with a sign and range flag, which took
the cell area below the release's (11,361 cells, 1,580 um2 synthesized).
Its whole sign-off passed (SIGNOFF PASS, 26 passed, die 3,423 um2, setup
+25.7 ps, hold +11.3 ps, 30 of 30 mutants caught). The outline shrank to
58.43 x 58.59 um, and the top with it (run r47) was -163.2 ps in setup and
-17.0 ps in hold after routing, against -36.4 ps and +0.9 ps for the release.
It was stopped in its ECO.

r48t held the release's core of 1,044 sites by 209 rows (commit 0199c0f).
The top of run r48 kept its floorplan but not its closure: the pin placer
had moved 914 of the 920 tile pins, and the top was -160.6 ps after routing
and -50.5 ps and -1.1 ps after its ECO, on paths of the cull and skid gate
enables and the packer's credit counters, which reach no tile pin. Its power
was measured and is given below.

r49t places every pin where the release's tile has it (commits 608c430 and
5a9640b; a pin made longer to its layer's least area first stood 1 nm beyond
the north edge and made the top's detailed placement 3,388 sites short). The
top of run r49 was taken through its ECO with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tile stage, sixteen tiles, SS
     - Full r40, pJ
     - Full r49, pJ
     - Partial r40, pJ
     - Partial r49, pJ
     - Partial r40, mW
     - Partial r49, mW
   * - input register and isolation
     - 0.75
     - 0.74
     - 2.52
     - 2.53
     - 3.25
     - 3.22
   * - stage-2 copies of the steps and clamp range
     - 0.37
     - 0.36
     - 0.80
     - 0.08
     - 0.99
     - 0.12
   * - quad base (stage 2)
     - 0.87
     - 0.74
     - 2.04
     - 1.70
     - 2.75
     - 2.26
   * - third stage, with the selects
     - 0.71
     - 0.76
     - 1.43
     - 1.91
     - 1.82
     - 2.39
   * - rounding and clamping
     - 0.17
     - 0.17
     - 0.31
     - 0.32
     - 0.43
     - 0.42
   * - record
     - 0.47
     - 0.47
     - 0.45
     - 0.45
     - 0.55
     - 0.55
   * - clock tree and gates
     - 0.90
     - 0.84
     - 0.98
     - 0.73
     - 1.42
     - 1.16
   * - valid flags and scan
     - 0.01
     - 0.01
     - 0.05
     - 0.05
     - 0.09
     - 0.10
   * - sixteen tiles
     - 4.24
     - 4.09
     - 8.57
     - 7.75
     - 11.30
     - 10.22

The copies fell by 0.72 pJ a partial-load window, the quad base by 0.34 pJ
and the clock by 0.25 pJ, and the third stage rose by 0.47 pJ: its sums now
switch when the input register loads and again when the base arrives (review
row D2). Run r48, with the same RTL and the pin placer's pins, gave 7.82 and
4.14 pJ. The tile
alone shows which change does what (tile (0,0), SS, mW):

.. list-table::
   :header-rows: 1

   * - Tile (0,0) alone
     - Full
     - Partial
     - Idle
   * - release
     - 1.158
     - 0.612
     - 0.072
   * - narrow sums only, without the copies (built outside the repository from commit 608c430)
     - 1.144
     - 0.608
     - 0.095
   * - r49t, both changes
     - 1.112
     - 0.554
     - 0.065

So the copies carry most of the gain at partial load, and the narrow sums
lower full load about as much as partial load. Both are kept.

.. list-table::
   :header-rows: 1

   * - Routed top, SS
     - r40 (release)
     - r48
     - r49
   * - full, mW
     - 35.82
     - 35.65
     - 35.35
   * - partial, mW
     - 34.91 (97.5%)
     - 34.17 (95.8%)
     - 33.96 (96.1%)
   * - idle, mW
     - 2.57 (7.2%)
     - 2.52 (7.1%)
     - 2.48 (7.0%)
   * - setup and hold after the ECO, flow's figures
     - +8.0 ps, +8.1 ps
     - -50.5 ps, -1.1 ps
     - -44.4 ps, +2.2 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
     - 0
   * - global-route overflow, tracks
     - 16
     - not kept
     - 1
   * - cells of the top's own netlist
     - 74,609
     - not kept
     - 72,997
   * - tile-flop insertion, at most 595 ps
     - 440.5 ps
     - not run
     - 429.5 ps

The tiles' energy per partial-load window fell from 8.57 to 7.75 pJ (1.08
mW at partial load), against about 3.9 pJ net of idle that the budget
allows, and the top's partial load fell by 0.94 mW. A fresh window still
loads its 673 input bits and switches its stage-2 sums, so the tile alone
does not reach its share of the budget.

What failed or went unchecked
-----------------------------

The top was not closed with the new tile. After its ECO, r48 stood at
-50.5 ps and r49 at -44.4 ps, on the packer's credit counters, the walker's
lower-row registers and the cull and skid gate enables, paths that reach no
tile pin:

.. code-block:: text

   u_packer.credit_count[3][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1318.70 1363.15  -44.45 (VIOLATED)
   u_walker.lower_depth[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1333.89 1376.70  -42.81 (VIOLATED)

With the same outline and pins the top still reads the tile's new timing
views, whose clock insertion is about 7 ps shorter (112 against 119 ps), and
its placement and clock tree came out elsewhere; the release reached +8.0 ps
only after the tuning of runs r30 to r40, and its other placement draws
stood at -65 to -87 ps placed. Whether the top closes with this tile was not
shown, so the measure's condition that every other target stays reachable
is open. The top's other units
were not split, since the report by unit is on another branch, and their
change between runs includes the placement's own spread. Two whole tile
sign-off runs were made, the first on the layout of r45t; the final layout
(r49t) was checked with the layout groups and the function groups separately
(``--only``), each with SIGNOFF PARTIAL and every item passed. The top's
sign-off was not run.
