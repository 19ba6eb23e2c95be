# Spetses-RAST

Spetses-RAST is the conservative-rasterization fragment packer of a desktop
GPU's pixel front end. It takes set-up triangles from a 672-bit valid/ready
link, culls degenerate ones, walks each bounding box in 8x8-pixel windows,
tests every pixel corner exactly in sixteen tile instances (one 2x2 quad
each), evaluates depth and two barycentrics at the pixel centres, and packs
the covered quads onto four 272-bit credit-based lanes to the shader launch.
It is built on ASAP7 for a 943 ps core clock at SS, 0.63 V, 100 C, as
sixteen hardened `rast_tile` instances in `rast_top`.

![routed tile](doc/images/rast_tile_routed.png)

The picture shows the routed tile of run r15 (see runs/), made by
`make doc/images/rast_tile_routed.png`.

## Targets and results

Figures are from the runs named in runs/runs.csv. The tile figures are from
run r15 at commit 227a43c and the top's from run r16 at commit ebb9f9a. The
tile is signed off. The top is placed and globally routed, with no clock tree
and no detailed route, so most of its targets are still open.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +25.7 ps setup slack, SIGNOFF PASS | r15 |
| Hold at FF, tile | 8 ps uncertainty | +6.7 ps, both modes | r15 |
| Core clock at SS, top | 943 ps | -2.7 ps placed, ideal clocks (-47.9 to +17.3 ps over five draws); no tree, no routing | r16 |
| Window issue to packed quad | 9 cycles | 6 cycles, checked on every uncontended window | testbench |
| Throughput | one window per cycle, ceil(q/4) cycles a window, figure at least 97% | exact cycle count in the full, partial and mixed runs; 99.25% (full), 99.22% (partial), 99.20% (mixed) | testbench |
| Clock insertion at a tile flop | 595 ps | 159 ps inside the tile at SS; the top's tree is not built | r15 |
| SLVT share of cells | 25% (10% aimed) | 0% in the tile | `make check-slvt-rast_tile` |
| Tile utilization and outline | 58%, aspect 1.2 | 58.8% placed (61.8% after the tree and repair), 58.2 x 58.3 um, aspect 1.00 | r15 |
| Channels between tiles | 12 um, plain | 11.88 um drawn, repeaters, ties and taps only | r16 |
| Die outline | near square | 313.8 x 369.4 um, aspect 1.18 | r16 |
| Global route of the top | no overflow | none (M7 derated 0.2, see the specification's Floorplan) | r16 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile as limited (signed off); top global route only | r15, r16 |
| Static IR drop | 3% per rail, 1% in the tile | 0.10% in the tile; top not analysed | r15 |
| Flops behind clock gates | 90% | 99.75% tile, 99.48% top (synthesized) | `make check-gated-flops-rast_tile` and `-rast_top` |
| Idle power | 15% of full | 5.0% of full on the placed top at SS (31.6 mW full), no clock tree | r17 |
| Partial-load power | 45% of full | 86.2% of full on the placed top at SS; open | r17 |
| Maximum slew at the top | Liberty limits | 7,749 violations after placement; open | r16 |

## Status

Closed: the specification, interface and review table; the reference model
and its 112 unit tests; the RTL of both levels; the self-checking testbench
(ten runs, passing in both simulators, 30 of 30 mutants and 17 of 20 control
mutants caught at the top); constraints for both modes at both levels; the
tile's whole flow to GDS and its sign-off (SIGNOFF PASS, run r15); the top's
floorplan, placement with scan flops and clock gates, and a global route
with tile abstracts and no overflow (run r16), with placed slack at SS of
-2.7 ps.

Open, each with its figure in signoff/pending: the top's slew repair, clock
tree (the planned H-tree is not built), detailed routing, power grid
analysis, views and sign-off; the top's scan chains through the tiles with
lockup latches; flat timing across the hierarchy; the partial-load power
target, which the design misses as it stands; review rows A1 and A2 of
doc/design_review.rst; RTL freeze. The project is not signed off.

## Use

The test command is `make ci`. It runs the reference model's unit tests,
the sign-off command's front-end checks on both levels (lock, design,
testbench), the tile's layout flow through placement with its floorplan and
scan check, the equivalence check of the placed tile against its RTL, and
the early sign-off of both levels.

| Target | What it does |
| --- | --- |
| `make ci` | the landing checks above |
| `make synth-rast_tile`, `make synth-rast_top` | synthesis of one level |
| `make place`, `make cts`, `make route`, `make gds`, `make views` | the tile's layout stages |
| `make check-floorplan` | the tile's floorplan and scan targets |
| `make equiv-rast_tile` | placed tile against RTL |
| `make model-test` | reference model unit tests |

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the stream merge, Verilator, and Python 3 with pytest. `build/` holds every
generated file and is never committed.

## Documents

- doc/specification.rst: the design, its arithmetic, pipeline, clocking,
  floorplan and power plan.
- doc/interface.rst: ports, records, registers and the outcome of meeting
  requests.
- doc/design_review.rst: the review findings and what covers each.
- runs/: the run table and a record of each run that decided something.
