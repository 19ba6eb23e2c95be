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

The testbench gained a peak load, one primitive of four quads in every
cycle, and its locked copy now holds it. The peak run is the sign-off's
power workload at both levels over its load window. On the routed top of release 1.1 its sliver shape draws
93.82 mW at SS and 116.61 mW at TT, 2.6 times full load (run r91), and the
static drop at that load is 6.47% on VDD and 5.94% on VSS at the top,
against its share of 2%, and 0.33% in the tile, within its 1% (run r93). The top's grid was designed for full load and is
not yet designed for the peak. Straps every 7.88 um outside the tiles bring
the top to 1.54% and 1.61% (run r94), but their via stacks take the bands'
horizontal tracks and the ECO then misses setup by 31 ps with 12 slew pins,
and a denser grid in the north band did not route (run r99), so the
release's grid stays. These drop-only runs list the tile instances at 0 W
in their power table; at full load the release's whole sign-off gave the
same drop as the drop-only run r89.

The clock tree stage's setup repair no longer rebuilds logic, so no logic
cell lands in a channel. Three placement draws of that flow close after the
ECO and pass the sign-off's slack and electrical items (runs r95 to r98),
but that layout has had no whole sign-off.

## Targets and results

The tile's layout is that of run r49t: the release's core and pin places,
stage-2 copies of the primitive fields only when overtaken, and sums as wide
as their use. The top's layout is that of run r85: column heads with their
trunks and walker feeds placed by script, repeaters placed by script on every
long wire and sized in the ECO, three front-end slots, a trunk for every net
between the bands, M7 straps of each net every 23.7 um, test nets repaired
with their case analysis lifted and length repair buffers sized by their
wires, and an ECO that repairs on extracted wires in up to three rounds and
may swap cells to SLVT. Run r88 is the whole sign-off of that layout.

| Target | Limit | Release 1.0 (r18 tile, r40 top) | Release 1.1 (r49t tile, r85 top) |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +28.1 ps, SIGNOFF PASS | +20.6 ps, SIGNOFF PASS (r88) |
| Hold at FF, tile | 8 ps uncertainty | +11.2 ps | +11.5 ps (r88) |
| Flat timing of the tile | the same | setup +21.3 ps at SS, hold +11.6 ps at FF | setup +20.2 ps at SS, hold +11.5 ps at FF (r88) |
| Core clock, top | 943 ps at SS | +17.2 ps in the sign-off | +18.6 ps in the sign-off (r88); flow's own +11.2 ps (r85), and +10.7 and +13.8 ps in two other placement draws (r86, r87) |
| Hold, top | 8 ps uncertainty, SS and FF | +14.5 ps at FF, +16.4 ps at SS | +16.6 ps in the sign-off (r88) |
| Flat timing of the top, func | the same | setup +8.0 ps and hold +12.4 ps at SS, hold +11.6 ps at FF | setup +18.5 ps and hold +34.1 ps at SS, hold +11.5 ps at FF (r88) |
| Flat timing of the top, shift | 10 ns, the same uncertainty | setup +67.8 ps and hold +12.4 ps at SS, hold +11.2 ps at FF | setup +252.4 ps and hold +34.1 ps at SS, hold +11.5 ps at FF (r88) |
| Maximum slew, capacitance, fanout, top | Liberty and SDC limits | no violation | no violation in the sign-off (r88); worst slew 245.1 ps against 320 ps in the sign-off's extraction, 253.7 ps in OpenSTA on the router's extraction (r85) |
| Window issue to packed quad | 9 cycles | 6 cycles, checked on every uncontended window | the same, and every cycle of the directed schedule streams (`make bench-schedule`) |
| Throughput | ceil(q/4) cycles a window, figure at least 97% | 99.25% (full), 99.22% (partial), 99.20% (mixed), exact cycle counts | the same (r88) |
| Clock insertion at a tile flop | 595 ps | 440.5 ps | 436.5 ps (r88) |
| SLVT share of cells | 25% (10% aimed) | 0.02% (60 cells) | 0.07% (186 cells, r88) |
| Tile utilization and outline | 58%, aspect 1.2, 3,700 um2 | 58.8% placed, 59.1 x 59.1 um (3,493 um2) | 57.4% placed, the same outline (r49t) |
| Die outline, top | aspect 1.2, 123,000 um2 | 317.3 x 372.6 um (118,226 um2), aspect 1.17 | the same, aspect 1.174 (r88) |
| Channels between tiles | 12 um, plain | only repeaters, clock buffers and ties | 11.93 um wide; three logic cells in them (one XOR2, two OR2), a miss (r88) |
| Routing | tile M1 to M6, top M1 to M7 | detailed routes clean; routing, DRC and LVS pass | detailed routes clean; routing, DRC and LVS pass at both levels (r88) |
| Static IR drop at full load | 1% in the tile, 2% in the top | tile 0.10%, top 1.72% and 1.63% | tile 0.088% (VDD) and 0.069% (VSS), top 1.746% and 1.543% (r89, the drop item on r88's layout) |
| Flops behind clock gates | 90% | 99.75% tile, 99.44% top | 99.74% tile, 99.38% top (r88) |
| Scan | every flop on a chain | 40,561 flops on 8 chains, traced and shifted | 39,651 flops on 8 chains, traced and shifted (r88) |
| Idle power | 15% of full | 7.2% (2.57 of 35.82 mW) | 6.8% (2.47 of 36.16 mW, r88) |
| Partial-load power | 45% of full | 97.5% (34.91 mW) | 83.6% (30.23 mW, r88); open |
| Power at peak load | none set | not measured | not measured in the release; 93.82 mW at SS on its layout (r91) |

Power is at SS with the sign-off's extraction of the routed top, on the
testbench's full, partial and idle runs.

## Status

Signed off: release 1.0 and release 1.1 at both levels. Open, in
signoff/pending: the partial-load power target, and the peak load's
testbench patch and static drop.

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
slack and electrical items (runs r95 to r98). That layout has had no whole
sign-off.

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
to r87). Power and drop at peak load were not measured, so the static drop
of the release holds at full load only.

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
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command on each, then the project's own checks; fails if any step fails; `SIGNOFF_FLAGS=--record` records the main figures in runs/signoff.csv |
| `make synth-rast_tile`, `make synth-rast_top` | synthesis of one level |
| `make place`, `make cts`, `make route`, `make gds`, `make views` | the tile's layout stages |
| `make top-place`, `top-stitch`, `top-cts`, `top-detail-route`, `top-eco`, `top-gds`, `top-views` | the top's layout stages, each rerun only when its inputs' content changes |
| `make check-floorplan` | the tile's floorplan and scan targets |
| `make equiv-rast_tile` | placed tile against RTL |
| `make handoff` | the hand-off views of both levels (stream, LEF, netlists, SPEF, SDC of each mode and corner, Liberty at SS, TT and FF, and the top's power figures) in `build/handoff/`, from the routed databases |
| `make -j4 handoff-check` | reads the views back in OpenSTA and KLayout and fails where they differ from the sign-off of the same layout or from each other |
| `make checks` | the project's own checks on both levels: flat timing, insertion delay, scan shift, four-state reset, SLVT share, outline and channels, gated flops, power |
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
