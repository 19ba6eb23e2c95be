# Spetses-RAST

Spetses-RAST is the conservative-rasterization fragment packer of a desktop
GPU's pixel front end. It takes set-up triangles from a 672-bit valid/ready
link, culls degenerate ones, walks each bounding box in 8x8-pixel windows,
tests every pixel corner exactly in sixteen tile instances (one 2x2 quad
each), evaluates depth and two barycentrics at the pixel centres, and packs
the covered quads onto four 272-bit credit-based lanes to the shader launch.
It is built on ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C, as
sixteen hardened `rast_tile` instances in `rast_top`.

![routed top](doc/images/rast_top_routed.png)

The routed top of run r126, the layout of release 1.2, with the supply nets
and M7 to M9 hidden so that the tiles, channels and bands show (`make
doc/images/rast_top_routed.png`).

## Release

Release 1.2 is the design of the commit that records the whole sign-off
of run r134 in runs/signoff.csv, once one plain `make signoff` on a clean
checkout of it passes at both levels; that call has not been made yet (the
release 1.2 record). Its layout is the tile of run r49t, unchanged since
release 1.1, and the top of run r126, the flow's draw of the third grid.

Release 1.2 is to be signed off at the peak load, one four-quad primitive in
every cycle: the peak run of the locked testbench, over its load window, is the
power workload of both levels, and the static drop at peak is the signed-off
drop. Its top has the grid and placement derived from the currents at peak
(the specification's "Supply"). Releases 1.0 (commit 7e082f5) and 1.1
(commit d534729) were signed off at full load; their records and the
history of each release are in runs/ (`release_1_0.rst`, `release_1_1.rst`,
`release_1_2.rst`).

## Targets and results

Each figure names its run; all come from the layout that the flow of this
commit builds. The tile is the layout of run r49t, unchanged since release
1.1; its whole sign-off at peak (run r103) stands because every input it
lists is byte-equal to this commit's (`make run-inputs-rast_tile`). The top
is the flow's draw (run r126). Its whole sign-off at peak passed every item
but the pending list's stale row for the drop (run r129), and was made again
with that row out and the sliver as workload: SIGNOFF PASS (run r134). `PLACE_SEED` 2 and 3
are two more draws of the same flow (runs r127 and r128), judged by the
sign-off's slack, electrical and drop items (runs r130 and r131). The
project's checks ran on r126 (run r133).

| Target | Limit | Release 1.2 |
| --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +20.6 ps, SIGNOFF PASS at peak load (r103) |
| Hold at FF, tile | 8 ps uncertainty | +11.5 ps (r103) |
| Flat timing of the tile | the same | setup +20.2 ps at SS, hold +11.5 ps at FF (r133) |
| Core clock at SS, top | 943 ps, the same | +12.3 ps, SIGNOFF PASS at peak load (r134); seed draws +7.8 ps (r130) and +8.2 ps (r131) |
| Hold, top | 8 ps uncertainty, SS and FF | +7.2 ps at FF in the sign-off (r134); seed draws +8.9 ps (r130) and +6.9 ps (r131) |
| Flat timing of the top, func | the same | setup +12.0 ps at SS, hold +16.6 ps at SS and +7.1 ps at FF (r133) |
| Flat timing of the top, shift | 10 ns, the same uncertainty | setup +167.9 ps at SS, hold +16.6 ps at SS and +7.1 ps at FF (r133) |
| Maximum slew, capacitance, fanout, top | Liberty and SDC limits | no violation in the sign-off on all three draws (r129, r130, r131) |
| Window issue to packed quad | 9 cycles | the same, and every cycle of the directed schedule streams (`make bench-schedule`) |
| Throughput | ceil(q/4) cycles a window, figure at least 97% | 99.22% (r129) |
| Clock insertion at a tile flop | 595 ps | 453.9 ps (r133) |
| Clock tree, top | none set | 817 cells (781 buffers, 113 of them delay buffers, 36 gates), 5.36 mW at peak at TT (r126, r132); 803 and 780 cells in the seed draws (r127, r128) |
| SLVT share of cells | 25% (10% aimed) | 0.06% (163 cells, r133) |
| Tile utilization and outline | 58%, aspect 1.2, 3,700 um2 | 57.4% placed, 59.08 x 59.13 um, aspect 1.001 (r49t, r133) |
| Die outline, top | aspect 1.2, 123,000 um2 | 317.30 x 372.60 um, 118,227 um2, aspect 1.174 (r129, r133) |
| Channels between tiles | 12 um, plain | 11.93 um wide; 11,134 repeaters, 64 ties and no other cell (r133); no other cell in the seed draws either (r127, r128) |
| Routing | tile M1 to M6, top M1 to M7 | routing, DRC and LVS pass at both levels (r103, r134) |
| Static IR drop at peak load | 1% in the tile, 2% in the top | tile 0.329% on VDD and VSS (r103); top 1.849% on VDD and 1.678% on VSS with the sliver, the workload (r132, r134), and 1.807% at the worst pin with the row (r129), each tile at 8.665 mW; seed draws with the row 1.665% and 1.935% (r130), 1.609% and 1.772% (r131) |
| Static IR drop at full load, a figure only | none | not run |
| Flops behind clock gates | 90% | 99.74% tile, 99.38% top (r133) |
| Scan | every flop on a chain | 39,651 flops on 8 chains, traced and shifted (r133) |
| Idle power | 15% of full | 6.9% (2.419 of 34.948 mW at SS, r133) |
| Partial-load power | 45% of full | 84.3% (29.464 mW at SS, r133); open |
| Power at full load | none set | 34.948 mW at SS, 42.465 mW at TT (r133) |
| Power at peak load | none set | 92.376 mW at SS, 114.820 mW at TT, sliver (r133) |

Power is the project's power check on the routed top with the sign-off's
extraction, each load averaged over its testbench run's load window: full
load from 115.0 to 1123.1 ns, partial from 116.0 to 1091.1 ns, idle from
114.2 to 2000.1 ns and peak (the sliver) from 124.5 to 1079.7 ns. The
sign-off's own power figure at the top (199.91 mW at TT, run r134)
counts every tile at its own peak run (8.665 mW) and is not the block's
power.

## Open

Open, in signoff/pending: the partial-load power target
(`partial_power_pct`). A partial-load primitive brings a new primitive into
every window, so the active tiles load their operands and every operand bit
of an active column charges its trunk. Four measures are built in since
release 1.0 and took partial load from 97.5% to about 84%; the measures not
tried and not built, and whether 45% can be reached (not shown), are in the
specification's "Partial-load measures".

Not yet done: the release call of release 1.2, which also builds the
hand-off views of this layout and reads them back.

Known weaknesses: seed 2 comes within 0.07 points of the top's drop share
on VSS (1.935%, run r130); seed 3's placement overflows the row channels
(156 tracks) and its first detailed route left 43 violations, which the
ECO's reroute cleared (run r128); hold at FF keeps 6.9 to 8.9 ps in the
sign-off over the three draws; the static drop at full load with the tiles
counted was not run; the flow judges slew with bounds of 160 and 240 ps
that were set from one layout's figures, not swept; five control mutants survive the designs' own benches,
all on reset and mode logic: the four at the top were proved to change no
port under the reset rules (three by the equivalence checker, one by an
induction proof), and the tile's is caught only by its extra bench, which
does not count at a release (the records of the surviving mutants).

## Use

The test command is `make ci`. It runs the reference model's unit tests,
the RTL freeze check, the run table's form, the drop target's refusal of a
top without its tile's run, the sign-off command's front-end checks on both
levels (lock, design, testbench, coverage, mutants), the directed schedule
bench with the front end's and column heads' bound checks (traffic before
and after shift and test mode included), the tile's layout flow through placement with its floorplan and scan
check, the equivalence check of the placed tile against its RTL, and the
early sign-off of both levels.

| Target | What it does |
| --- | --- |
| `make ci` | the landing checks above |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command on each, the project's own checks, then the hand-off views of the same layouts, read back against the sign-off; fails if any step fails; `SIGNOFF_FLAGS=--record` records the main figures in runs/signoff.csv |
| `make synth-rast_tile`, `make synth-rast_top` | synthesis of one level |
| `make place`, `make cts`, `make route`, `make gds`, `make views` | the tile's layout stages |
| `make top-place`, `top-stitch`, `top-cts`, `top-detail-route`, `top-eco`, `top-gds`, `top-views` | the top's layout stages, each rerun only when its inputs' content changes; `PLACE_SEED=N` draws another placement, `TOP=build/DRAW/rast_top` builds it in a folder of its own from a copy of the top's synthesized netlist |
| `make handoff`, `make -j4 handoff-check` | the hand-off views of both levels in `build/handoff/`, and their read-back against the sign-off of the same layout |
| `make checks` | the project's own checks on both levels: flat timing, insertion delay, scan shift, four-state reset, SLVT share, outline and channels, gated flops, power at four loads |
| `make drop-rast_top-SHAPE` | the sign-off's drop item alone with that shape of the peak run (`sliver`, `row`) as the workload; fails if the tile has no whole run under build/signoff |
| `make draw-DRAW-SHAPE` | the sign-off's slack, electrical and drop items on the draw in `build/DRAW/rast_top` |
| `make run-inputs-LEVEL` | whether a level's recorded whole sign-off run still stands on this commit's files |
| `make check-rtl-frozen`, `make rtl-freeze` | the RTL against its frozen hashes; writing the hashes anew |

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD (pictures and the extraction
of the routed top) and KLayout (the stream merge), Verilator, ImageMagick
for the documents' pictures, and Python 3.11 or later with pytest. `build/`
holds every generated file and is never committed. The top's whole sign-off
took 2 hours 26 minutes on eight jobs (run r134).

## Documents

- doc/specification.rst: the design, its arithmetic, pipeline, clocking,
  floorplan, supply and power plan.
- doc/interface.rst: ports, records, registers and the outcome of meeting
  requests.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: what the chip integrator needs: outline, pins, supply,
  clocks, resets, budgets, scan, views and open items.
- runs/: the run table, the release records and a record of each run that
  decided something.
