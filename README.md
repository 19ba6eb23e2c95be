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

The picture shows the routed top of run r88 (the layout of run r85), with
the supply nets and M7 to M9 hidden so that the tiles, channels and bands
show, made by `make doc/images/rast_top_routed.png`.

## Release

Release 1.1 is the design of commit d534729, signed off at both levels
(SIGNOFF PASS for `rast_tile` and `rast_top`) by one plain `make signoff` on
a clean checkout of it, which rebuilt run r85's layout byte for byte
(release 1.1 record in runs/). The table's figures come from the runs of
that layout, each named in the table. The static drop was measured again on
that layout (run r89), since run r88's reports were not kept. Release 1.0 is
the design of commit 7e082f5 (release 1.0 record).

Since release 1.0 the partial-load measures of the specification are built
in (runs r45 to r78), and the slew miss of run r79 is fixed at its cause: the
test nets were judged under their case analysis, which hid their slew from
the flow's timer (runs r84 to r87). The fixed flow closes three placement
draws, each passing the sign-off's slack and electrical items. The draw of
run r85 is the release's layout.

The release's power figures and its static drop are taken at full load as
specified (the large-triangle stream, which covers every quad of every
window but issues one window in four cycles). The block's peak load, one
four-quad primitive in every cycle, was not measured in this release.

## Since release 1.1

The locked testbench now holds a peak load, one primitive of four quads in
every cycle, and the peak run over its load window is the sign-off's power
workload at both levels (the row in the tile; at the top the shape that
drops more, the row on the present grid). From here on the signed-off
static drop is the one at peak load, and the full-load drop is given beside
it only as a figure. The clock tree stage's setup repair no longer rebuilds
logic, so no logic cell lands in a channel (runs r95 to r98).

The flow of this commit builds the tile of run r49t and the top of run
r96's draw. Its whole sign-off at peak load gave SIGNOFF PASS for the tile
(run r103) and failed only the static drop at the top (run r104): with each
tile counted at its own peak of 8.665 mW, the top drops 6.63% on VDD and
6.04% on VSS with the row (run r105) against its share of 2%, worst at the
walker's feed taps in the north band. The tile drops 0.33% against its 1%.
A third grid for the peak (runs r107 to r122) placed the cells that switch
with every window in every second row and added M7 stubs over the tile
columns in both bands. It brought the top to 1.817% on VDD and 1.746% on
VSS with the row and the tiles counted (run r121), but its flow did not
close three placement draws: one draw missed the sign-off's setup by 3.0 ps
(run r118), and the final grid's draw left a rebuilt logic cell in a channel
(run r120). The flow therefore keeps release 1.1's grid, and the drop at
peak stays open (pending row `rast_top:ir`). Release 1.2 has not been made.

## Targets and results

The tile's layout is that of run r49t: the release's core and pin places,
stage-2 copies of the primitive fields only when overtaken, and sums as wide
as their use. The top's layout is that of run r85: column heads with their
trunks and walker feeds placed by script, repeaters placed by script on every
long wire and sized in the ECO, three front-end slots, a trunk for every net
between the bands, M7 straps of each net every 23.7 um, test nets repaired
with their case analysis lifted and length repair buffers sized by their
wires, and an ECO that repairs on extracted wires in up to three rounds and
may swap cells to SLVT. Run r88 is the whole sign-off of that layout. The
last column is the layout that this commit's flow builds, the top of run
r96's draw with the clock tree stage that no longer rebuilds logic, signed
off whole at peak load (runs r103 and r104) and judged by the project's
checks (run r106).

| Target | Limit | Release 1.1 (r49t tile, r85 top) | This commit (r49t tile, r96 top), peak workload |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +20.6 ps, SIGNOFF PASS (r88) | +20.6 ps, SIGNOFF PASS at peak load (r103) |
| Hold at FF, tile | 8 ps uncertainty | +11.5 ps (r88) | +11.5 ps (r103) |
| Flat timing of the tile | the same | setup +20.2 ps at SS, hold +11.5 ps at FF (r88) | setup +20.2 ps at SS, hold +11.5 ps at FF (r106) |
| Core clock, top | 943 ps at SS | +18.6 ps in the sign-off (r88); flow's own +11.2 ps (r85), and +10.7 and +13.8 ps in two other placement draws (r86, r87) | +19.1 ps in the sign-off (r104); +14.5 and +14.7 ps in the sign-off's slack item on two other draws (r97, r98) |
| Hold, top | 8 ps uncertainty, SS and FF | +16.6 ps in the sign-off (r88) | +12.5 ps at FF in the sign-off (r104) |
| Flat timing of the top, func | the same | setup +18.5 ps and hold +34.1 ps at SS, hold +11.5 ps at FF (r88) | setup +18.8 ps and hold +25.1 ps at SS, hold +11.5 ps at FF (r106) |
| Flat timing of the top, shift | 10 ns, the same uncertainty | setup +252.4 ps and hold +34.1 ps at SS, hold +11.5 ps at FF (r88) | setup +236.3 ps and hold +16.4 ps at SS, hold +7.6 ps at FF (r106) |
| Maximum slew, capacitance, fanout, top | Liberty and SDC limits | no violation in the sign-off (r88); worst slew 245.1 ps against 320 ps in the sign-off's extraction, 253.7 ps in OpenSTA on the router's extraction (r85) | no violation in the sign-off (r104); worst slew 295.8 ps against 320 ps |
| Window issue to packed quad | 9 cycles | the same, and every cycle of the directed schedule streams (`make bench-schedule`) | the same |
| Throughput | ceil(q/4) cycles a window, figure at least 97% | the same (r88) | the same bench (r103, r104) |
| Clock insertion at a tile flop | 595 ps | 436.5 ps (r88) | 438.7 ps (r106) |
| SLVT share of cells | 25% (10% aimed) | 0.07% (186 cells, r88) | 0.07% (192 cells, r106) |
| Tile utilization and outline | 58%, aspect 1.2, 3,700 um2 | 57.4% placed, the same outline (r49t) | 57.4% placed, the same layout (r49t, r106) |
| Die outline, top | aspect 1.2, 123,000 um2 | the same, aspect 1.174 (r88) | the same (r104) |
| Channels between tiles | 12 um, plain | 11.93 um wide; three logic cells in them (one XOR2, two OR2), a miss (r88) | 11.93 um wide; 11,447 repeaters, 64 ties and no other cell (r106) |
| Routing | tile M1 to M6, top M1 to M7 | detailed routes clean; routing, DRC and LVS pass at both levels (r88) | routing, DRC and LVS pass at both levels (r103, r104) |
| Static IR drop at peak load | 1% in the tile, 2% in the top | not measured in the release; on its layout tile 0.33%, top 6.47% and 5.94% with the tiles at 0 W (r93) | tile 0.329% (VDD) and 0.329% (VSS) (r103); top 6.630% and 6.044% with the row (r105), 6.566% and 5.981% with the sliver (r104), each tile at 8.665 mW; open |
| Static IR drop at full load, a figure only | none | tile 0.088% and 0.069%, top 1.746% and 1.543% (r89) | not run |
| Flops behind clock gates | 90% | 99.74% tile, 99.38% top (r88) | 99.74% tile, 99.38% top (r106) |
| Scan | every flop on a chain | 39,651 flops on 8 chains, traced and shifted (r88) | 39,651 flops on 8 chains, traced and shifted (r106) |
| Idle power | 15% of full | 6.8% (2.47 of 36.16 mW, r88) | 6.9% (2.478 of 36.104 mW, r106) |
| Partial-load power | 45% of full | 83.6% (30.23 mW, r88); open | 83.6% (30.199 mW, r106); open |
| Power at full load | none set | 36.16 mW at SS, 43.98 mW at TT (r88, r91) | 36.104 mW at SS, 43.888 mW at TT (r106) |
| Power at peak load | none set | not measured in the release; 93.82 mW at SS, 116.61 mW at TT on its layout (r91) | 93.673 mW at SS, 116.410 mW at TT (r106) |

Power is the project's power check on the routed top with the sign-off's
extraction, each load averaged over its run's load window: full load from
115.0 to 1123.1 ns, partial from 116.0 to 1091.1 ns, idle from 114.2 to
2000.1 ns and peak (the sliver, the shape that draws most) from 124.5 to
1079.7 ns. The sign-off's own power figure at the top (200.77 mW at TT in
run r104) counts every tile at its own peak and is not the block's power.

## Status

Signed off: release 1.0 and release 1.1 at both levels, with their drop at
full load. The flow of this commit is not signed off at the top: the
sign-off's drop item at peak load fails (run r104). Open, in
signoff/pending: the partial-load power target (`partial_power_pct`) and
the top's static drop at peak load (`rast_top:ir`).

Partial load fell from 97.5% of full load (run r40) to 83.2% (run r76) with
the four measures, each sized on paper, reviewed, measured alone and then
with the others, and stands at 83.6% in the release (run r88). A
partial-load primitive still costs 57.5 pJ against a budget of 30.6 pJ. In
run r76 the tiles took 18.8 pJ against a share of 11.0 pJ, the broadcast's
trunks and feeds 13.4 against 4.5 pJ, and the repair buffers 7.8 against
1.5 pJ. Three known measures were not tried: a clock plan that could remove
hold buffers at their cause (11,032 after the clock tree stage in run r40),
stopping each column trunk below its last active row, and sizing the
repeaters before the first route. Sizing the length repair's buffers by
their wires was built for the slew fix and did not lower partial load. The
edge test per quad was not built, because its net gain (about 0.4 mW) is
smaller than the spread between two layouts of one RTL. Whether 45% can be
reached was not shown. The specification's "Partial-load measures" gives the
figures of each measure built and of those not tried.

The release's channels hold three logic cells that the setup repair of the
clock tree stage rebuilt there (`remap24925`, `remap24929`, `remap24930`),
beside 11,402 repeaters and 64 ties. Since the release that repair only
sizes and buffers, as the ECO's does, and three placement draws of the
changed flow leave no logic cell in the channels and pass the sign-off's
slack and electrical items (runs r95 to r98). The whole sign-off of the
first of those draws passed every item but the drop at peak load (run
r104).

Known weaknesses: the slew gap between the flow's timer and the sign-off is
closed for the test nets, but the flow still judges slew with the bounds of
160 and 240 ps that were set from one layout's figures, not swept. Five
control mutants survive the designs' own benches, all on reset and mode
logic. The tile's (its reset register stuck at 1) is caught by the tile's
extra bench, which does not count at a release. The four at the top were
proved on the current RTL, three equal at the ports by the equivalence
checker and one by a cycle-level induction proof under the reset rules that
it assumes (the records of the surviving mutants). Full load moved by about
1 mW between placement draws of the same RTL (35.32 to 36.16 mW, runs r85
to r87). The release's static drop holds at full load only.

## Use

The test command is `make ci`. It runs the reference model's unit tests,
the RTL freeze check, the sign-off command's front-end checks on both levels
(lock, design, testbench, coverage, mutants), the directed schedule bench,
the tile's layout flow through
placement with its floorplan and scan check, the equivalence check of the
placed tile against its RTL, and the early sign-off of both levels.

| Target | What it does |
| --- | --- |
| `make ci` | the landing checks above |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command on each, the project's own checks, then the hand-off views of the same layouts, read back against the sign-off; fails if any step fails; `SIGNOFF_FLAGS=--record` records the main figures in runs/signoff.csv |
| `make synth-rast_tile`, `make synth-rast_top` | synthesis of one level |
| `make place`, `make cts`, `make route`, `make gds`, `make views` | the tile's layout stages |
| `make top-place`, `top-stitch`, `top-cts`, `top-detail-route`, `top-eco`, `top-gds`, `top-views` | the top's layout stages, each rerun only when its inputs' content changes |
| `make check-floorplan` | the tile's floorplan and scan targets |
| `make equiv-rast_tile` | placed tile against RTL |
| `make handoff` | the hand-off views of both levels (stream, LEF, netlists, SPEF, SDC of each mode and corner, Liberty at SS, TT and FF, and the top's power figures) in `build/handoff/`, from the routed databases |
| `make -j4 handoff-check` | reads the views back in OpenSTA and KLayout and fails where they differ from the sign-off of the same layout or from each other |
| `make checks` | the project's own checks on both levels: flat timing, insertion delay, scan shift, four-state reset, SLVT share, outline and channels, gated flops, power |
| `make drop-rast_top-sliver`, `make drop-rast_top-row` | the sign-off's drop item alone with that shape of the peak run as the workload, for comparing shapes on one layout; the top counts each tile at the tile's own whole run under build/signoff |
| `make check-rtl-frozen`, `make rtl-freeze` | the RTL against its frozen hashes; writing the hashes anew |
| `make model-test` | reference model unit tests |

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the stream merge, Verilator, ImageMagick for the documents' pictures, and
Python 3 with pytest. `build/` holds every generated file and is never
committed. The top's whole sign-off takes about an hour on six cores and
about 11 GB.

## Documents

- doc/specification.rst: the design, its arithmetic, pipeline, clocking,
  floorplan and power plan.
- doc/interface.rst: ports, records, registers and the outcome of meeting
  requests.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: what the chip integrator needs: outline, pins, supply,
  clocks, resets, budgets, scan, views and open items.
- runs/: the run table and a record of each run that decided something.
