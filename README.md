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

The picture shows the routed top of run r40, with the supply nets and M7 to
M9 hidden so that the tiles, channels and bands show, made by
`make doc/images/rast_top_routed.png`.

## Release

Release 1.0 is the design of commit 7e082f5. `make signoff` ran as one call on
a clean checkout of it (with `SIGNOFF_FLAGS=--record`), rebuilding both
levels from synthesis to GDS and views; its verdicts and every project check
are in the release record in runs/, and the figures below come from it unless
another run is named. Both levels are signed off:

```
SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

The project's own checks pass on both levels but partial-load power, which
stands in signoff/pending, so the call itself ended with make's error status.
That call wrote its figures into runs/signoff.csv (``--record``) rather than
comparing them; they were committed in 30ed56f, which changes nothing else,
so 30ed56f is the 1.0 commit whose plain `make signoff` should pass. That
plain call was not run on it (the release record says why it matters).

## Targets and results

The tile's layout is that of run r18 (SIGNOFF PASS, again in runs r26 and at
the release). The top's layout is that of run r40, which the release run
rebuilt: repeaters placed by script on every long wire, a trunk for every net
between the bands, M7 straps of each net every 23.7 um, and an ECO that may
swap cells to SLVT (runs r30 to r40 and their record).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +28.1 ps setup slack, SIGNOFF PASS | r18, release |
| Hold at FF, tile | 8 ps uncertainty | +11.2 ps, both modes | r18, release |
| Core clock, top | 943 ps at SS | +17.2 ps setup slack at SS in the sign-off (worst over both modes and all corners); flat over the hierarchy +8.0 ps at SS | r40, release |
| Hold, top | 8 ps uncertainty, SS and FF | +14.5 ps in the sign-off (FF), +16.4 ps at SS; flat +12.4 ps at SS and +11.6 ps at FF | r40, release |
| Maximum slew, capacitance, fanout, top | Liberty and SDC limits | no violation in the sign-off | r40, release |
| Window issue to packed quad | 9 cycles | 6 cycles, checked on every uncontended window | testbench |
| Throughput | ceil(q/4) cycles a window, figure at least 97% | exact cycle count in the full, partial and mixed runs; 99.25% (full), 99.22% (partial), 99.20% (mixed) | testbench |
| Clock insertion at a tile flop | 595 ps | 440.5 ps through the top's tree at SS (tile pins 321.1 ps) | r40, `make check-insertion-rast_top` |
| SLVT share of cells | 25% (10% aimed) | 0.02% over all levels (60 cells, all chosen by the top's ECO) | r40, `make check-slvt-rast_top` |
| Tile utilization and outline | 58%, aspect 1.2, 3,700 um2 | 58.8% placed, 59.1 x 59.1 um (3,493 um2), aspect 1.00 | r18 |
| Die outline, top | aspect 1.2, 123,000 um2 | 317.3 x 372.6 um (118,226 um2), aspect 1.17 | r40 |
| Channels between tiles | 12 um, plain | 11.79 to 11.93 um, holding only repeaters, clock buffers and ties | r40, `make check-outline-rast_top` |
| Routing | tile M1 to M6, top M1 to M7, M8 and M9 power | both as limited; detailed routes clean; the sign-off's routing, DRC and LVS pass | r18, r40 |
| Static IR drop | 3% per rail, 1% in the tile, 2% in the top | tile 0.10%; top 1.72% on VDD and 1.63% on VSS (5.92% and 2.83% in r25) | r15, r40 |
| Flops behind clock gates | 90% | 99.75% tile, 99.44% top | r40, `make check-gated-flops-rast_tile` and `-rast_top` |
| Scan | every flop on a chain | 40,561 flops on 8 chains, each traced and shifted on the routed netlists | r40, `make check-scan-rast_top` |
| Idle power | 15% of full | 7.2% of full at SS (2.57 of 35.82 mW); at TT 1.76 of 43.38 mW; from the testbench's full, partial and idle runs | r40, `make check-power-rast_top` |
| Partial-load power | 45% of full | 97.5% of full at SS (34.91 mW), 98.3% at TT (42.62 mW); open. Three measures reached 79.5% on the placed top and were not kept | r40, r27 to r29 |

## Status

Signed off: the tile and the top, each with SIGNOFF PASS in the release run
of commit 7e082f5. Both rest on the same RTL, frozen since the first full pass
(the RTL freeze record in runs/, checked by `make check-rtl-frozen`).

Open, in signoff/pending: the partial-load power target. The design misses
it by far: a small triangle brings a new primitive into every window, so the
link, walker, broadcast and active tiles switch every operand bit, and the
repeaters that closed setup switch with them (97.5% of full load, against
89.9% in run r25). Three measures were built and measured on the placed top
(runs r27 to r29, best 79.5%); the front-end measure was taken out again,
because the review of the specification found cases in which it delays a
primitive by a cycle (rows P1 and P2) and it cost 190 ps of placed setup, and
the tile's measure saved nothing measurable.

Known weaknesses: of six control mutants that survive at the two levels,
three are proved equal to the frozen RTL at the ports under the reset and
mode rules (the surviving mutants record in runs/); for the other three
(a tile reset register stuck at 1 at the top and in the tile, and the tile's
input clock gate's test enable stuck at 1) the proof ended undecided, so
they stand on reasoning only. The ECO was run on the flow's own placement
draw only; two other draws of the same configuration were 32 to 50 ps worse
before their ECO (runs d2 and d3). The hand-off views were read back on the
layout of run r25 and on the release's layout (the hand-off record in runs/),
where the shift mode's figures still differ in OpenSTA.

## Use

The test command is `make ci`. It runs the reference model's unit tests,
the RTL freeze check, the sign-off command's front-end checks on both levels
(lock, design, testbench, coverage, mutants), the tile's layout flow through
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
