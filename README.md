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

The picture shows the routed top of run r76, with the supply nets and M7 to
M9 hidden so that the tiles, channels and bands show, made by
`make doc/images/rast_top_routed.png`.

## Release

Release 1.0 is the design of commit 7e082f5, signed off at both levels
(SIGNOFF PASS for `rast_tile` and `rast_top`) by one `make signoff` on a clean
checkout of it. That call ran with `SIGNOFF_FLAGS=--record`, so it compared no
figures; they were committed in 30ed56f, which changes nothing else, and a
plain `make signoff` of 30ed56f was not run (release 1.0 record in runs/).

Since then the partial-load measures of the specification are built in
(runs r45 to r78), and the slew miss of run r79 is fixed at its cause: the
test nets were judged under their case analysis, which hid their slew from
the flow's timer (runs r84 to r87). The fixed flow closes three placement
draws, each passing the sign-off's slack and electrical items. Both levels
of the fixed layout give SIGNOFF PASS (run r88, commit 4413c1a, figures
recorded in runs/signoff.csv since). The project's checks pass there but
partial-load power (83.6% of full load) and channel contents (three logic
cells). Those cells came from the clock tree stage's setup repair, which now
only sizes and buffers. The changed flow leaves no logic cell in the channels
and passes the sign-off's slack and electrical items in three placement
draws (runs r95 to r98), but its layout has had no whole sign-off. Release 1.1 has not been made: the plain `make signoff` of a clean
checkout with the recorded figures was not run. The table's second column
still gives runs r49t, r76 and r79; run r88's record holds the new figures.

## Targets and results

The tile's layout is that of run r49t: the release's core and pin places,
stage-2 copies of the primitive fields only when overtaken, and sums as wide
as their use. The top's layout is that of run r76: column heads with their
trunks and walker feeds placed by script, repeaters placed by script on every
long wire and sized in the ECO, three front-end slots, a trunk for every net
between the bands, M7 straps of each net every 23.7 um, and an ECO that
repairs on extracted wires in up to three rounds and may swap cells to SLVT.

| Target | Limit | Release 1.0 (r18 tile, r40 top) | Measures built in (r49t tile, r76 top) |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +28.1 ps, SIGNOFF PASS | +20.6 ps, SIGNOFF PASS (r79) |
| Hold at FF, tile | 8 ps uncertainty | +11.2 ps | +11.5 ps |
| Core clock, top | 943 ps at SS | +17.2 ps in the sign-off; flat +17.2 ps | +16.6 ps in the sign-off (r79); flow's own +6.7 ps, and +7.5 and +12.2 ps in two other placement draws (r77, r78); flat not run |
| Hold, top | 8 ps uncertainty, SS and FF | +14.5 ps at FF, +16.4 ps at SS; flat +16.3 and +11.2 ps | +9.6 ps at FF in the sign-off (r79) |
| Maximum slew, capacitance, fanout, top | Liberty and SDC limits | no violation | one slew pin at 371.1 ps against 320 ps (r79); open |
| Window issue to packed quad | 9 cycles | 6 cycles, checked on every uncontended window | the same, and every cycle of the directed schedule streams (`make bench-schedule`) |
| Throughput | ceil(q/4) cycles a window, figure at least 97% | 99.25% (full), 99.22% (partial), 99.20% (mixed), exact cycle counts | the same |
| Clock insertion at a tile flop | 595 ps | 440.5 ps | 439.3 ps on run r73; not measured on r76 |
| SLVT share of cells | 25% (10% aimed) | 0.02% (60 cells) | not measured on r76 |
| Tile utilization and outline | 58%, aspect 1.2, 3,700 um2 | 58.8% placed, 59.1 x 59.1 um (3,493 um2) | 57.4% placed, the same outline |
| Die outline, top | aspect 1.2, 123,000 um2 | 317.3 x 372.6 um (118,226 um2), aspect 1.17 | the same |
| Channels between tiles | 12 um, plain | only repeaters, clock buffers and ties | not checked on r76 |
| Routing | tile M1 to M6, top M1 to M7 | detailed routes clean; routing, DRC and LVS pass | detailed routes clean; DRC and LVS pass (r79); routing item not reached |
| Static IR drop | 1% in the tile, 2% in the top | tile 0.10%, top 1.72% and 1.63% | tile 0.09%; top not reached (r79) |
| Flops behind clock gates | 90% | 99.75% tile, 99.44% top | not checked on r76 (99.46% on the column heads' run r56) |
| Scan | every flop on a chain | 40,561 flops on 8 chains, traced and shifted | not checked on r76 (41,907 flops on run r56) |
| Idle power | 15% of full | 7.2% (2.57 of 35.82 mW) | 6.8% (2.47 of 36.28 mW), `make check-power-rast_top` |
| Partial-load power | 45% of full | 97.5% (34.91 mW) | 83.2% (30.20 mW); open |

## Status

Signed off: release 1.0 at both levels; the tile of run r49t. Open, in
signoff/pending: the top's electrical item on the measures' layout and the
partial-load power target.

Partial load fell from 97.5% of full load (run r40) to 83.2% (run r76) with
the four measures, each sized on paper, reviewed, measured alone and then
with the others. The kept configuration closed after the ECO in three
placement draws (runs r76 to r78, flow's figures). A partial-load primitive
still costs 57.4 pJ against a budget of 30.6 pJ (run r76). The tiles take
18.8 pJ against a share of 11.0 pJ, the broadcast's trunks and feeds 13.4
against 4.5 pJ, and the repair buffers 7.8 against 1.5 pJ. Four known
measures were not tried: a clock plan that could remove hold buffers at their
cause (11,032 after the clock tree stage in run r40), stopping each column
trunk below its last active row, sizing the repeaters before the first route,
and sizing the length repair's buffers by their wires. The edge test per quad was not built,
because its net gain (about 0.4 mW) is smaller than the spread between two
layouts of one RTL. Whether 45% can be reached was not shown. The
specification's "Partial-load measures" gives the figures of each measure
built and of those not tried.

Known weaknesses: the top's sign-off and the flow's timer disagree on the
slew of one long net driven by small repair buffers (371 against 246 ps), so
the ECO cannot see that violation. Five control mutants survive the designs'
own benches, all on reset and mode logic. The tile's (its reset register
stuck at 1) is caught by the tile's extra bench, which does not count at a
release. The four at the top were proved on the current RTL, three equal at
the ports by the equivalence checker and one by a cycle-level induction proof
under the reset rules that it assumes (the records of the surviving
mutants). Full load moved by about 1 mW between two layouts
of the same RTL (runs r73 and r76). The hand-off views were rebuilt and read
back on the release 1.0 layout only.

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
