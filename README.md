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
![routed top](doc/images/rast_top_routed.png)

The pictures show the routed tile of run r15 and the routed top of run r25
(see runs/), made by `make doc/images/rast_tile_routed.png` and
`make doc/images/rast_top_routed.png`.

## Targets and results

Figures are from the runs named in runs/runs.csv and the records beside it.
The tile's are from run r18 at commit 80c0952, signed off there, and from its
whole sign-off run again at commit f51f842, whose RTL is the frozen one, on
the same layout (SIGNOFF PASS). The top's
figures are from run r25: its layout from commit def9774, its whole sign-off
at commit 7178e52 (SIGNOFF OPEN: 25 items pass, and slack, electrical and
IR drop stay open under pending rows), and the project's own checks on it.
The first whole sign-off of the top, run r21 at commit b1f861c, is recorded
beside it. The tile is signed off; the top is routed to GDS with views, and
is not.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, tile | 943 ps, 28 ps uncertainty, 5% OCV | +28.1 ps setup slack, SIGNOFF PASS | r18 |
| Hold at FF, tile | 8 ps uncertainty | +11.2 ps, both modes | r18 |
| Core clock at SS, top | 943 ps | -140.9 ps in the sign-off, 529 endpoints; flat over the hierarchy -143.6 ps | r25 |
| Hold, top | 8 ps uncertainty | -11.4 ps at SS and -10.0 ps at FF in the sign-off, on scan links; flat -9.8 ps at SS and -9.6 ps at FF on the same links | r25 |
| Window issue to packed quad | 9 cycles | 6 cycles, checked on every uncontended window | testbench |
| Throughput | one window per cycle, ceil(q/4) cycles a window, figure at least 97% | exact cycle count in the full, partial and mixed runs; 99.25% (full), 99.22% (partial), 99.20% (mixed) | testbench |
| Clock insertion at a tile flop | 595 ps | 438.4 ps through the top's tree at SS (tile pins 319.4 ps) | r25, `make check-insertion-rast_top` |
| SLVT share of cells | 25% (10% aimed) | 0% over all levels (273,113 cells) | `make check-slvt-rast_top` |
| Tile utilization and outline | 58%, aspect 1.2 | 58.8% placed, 59.1 x 59.1 um abstract, aspect 1.00 | r18 |
| Channels between tiles | 12 um, plain | 11.79 to 11.93 um; two logic cells left in them by the ECO's repair | r25, `make check-outline-rast_top` |
| Die outline | aspect 1.2 | 316.4 x 372.6 um, aspect 1.18 | r25 |
| Routing | tile M1 to M6, top M1 to M7, M8 and M9 power | both as limited; the top's detailed route ends with no violation, and the sign-off's routing, DRC and LVS pass | r18, r25 |
| Static IR drop | 3% per rail, 1% in the tile, 2% in the top | 0.10% in the tile; top 5.92% on VDD and 2.83% on VSS | r15, r25 |
| Flops behind clock gates | 90% | 99.75% tile, 99.44% top | `make check-gated-flops-rast_tile` and `-rast_top` |
| Scan | every flop on a chain | 40,561 flops on 8 chains, each traced and shifted on the routed netlists | r25, `make check-scan-rast_top` |
| Idle power | 15% of full | 7.2% of full at SS (2.57 of 35.71 mW); at TT 1.80 of 43.17 mW; from the testbench's full, partial and idle runs | r25, `make check-power-rast_top` |
| Partial-load power | 45% of full | 89.9% of full at SS (32.09 mW), 90.0% at TT (38.85 mW); open. On the placed top 84.6% before and 79.5% after the front-end and tile measures, routed top not rebuilt | r25, r27 to r29 |
| Maximum slew at the top | Liberty limits | 4,176 pins over at SS, most at the tiles' window inputs; open | r25 |

## Status

Closed: the specification, interface and review table; the reference model
and its 112 unit tests; the RTL of both levels, frozen (the RTL freeze record
in runs/, checked by `make check-rtl-frozen`); the self-checking testbench (ten runs,
passing in both simulators, with coverage and mutants judged by the sign-off
command); constraints for both modes at both levels; the tile's whole flow
to GDS and views, with an ECO stage that found nothing to repair, and its
sign-off (SIGNOFF PASS, run r18, and again on the same layout with the
frozen RTL); the top's whole
flow: floorplan, placement, scan chains stitched through the tiles with 39
lockup latches, the H-tree with the band registers balanced to the tile
flops, global and detailed routing with no violation, an ECO stage, a port
buffer stage, the merged stream and views for three corners.

Open, each with its figure in signoff/pending: the top's setup and hold
slack (the broadcast's column trunks, review row A1; a register stage at
each trunk's foot is the candidate, which the frozen RTL would need an
issue for), maximum slew, the top's static drop (no M7 strap in the strips),
the partial-load power target, which the design misses after three
measures (runs r27 to r29, best 79.5% of full on the placed top), flat
timing over the hierarchy, and the channels' contents after the ECO. The top
is not signed off.

Known weaknesses, found by the sign-off command or by reasoning here:
three control mutants survive at the top (a tile's reset register stuck at
1, the tile's own reset register stuck at 1, and ``u_apb.core_up`` stuck at
1 in the read-data gate's enable). Each was reasoned to be unobservable at
the ports under legal inputs (the tiles' stage valids are cleared without
the reset, and the read data is cleared on every ready), so no test can
kill them; that reasoning is not a proof. The ECO stage reads the SDC before
the parasitics, so its port budgets count from another register than the
sign-off's (see the run record "Flat hold at the link register"). The
placement of the top varies strongly with small changes of the netlist
(runs r16, r22 to r24).

## Use

The test command is `make ci`. It runs the reference model's unit tests,
the RTL freeze check, the sign-off command's front-end checks on both levels
(lock, design, testbench, coverage, mutants), the tile's layout flow through
placement with its floorplan and scan check, the equivalence check of the
placed tile against its RTL, and the early sign-off of both levels.

| Target | What it does |
| --- | --- |
| `make ci` | the landing checks above |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command on each, then the project's own checks; fails if any step fails (its steps were run one by one for the figures above, not yet as one call) |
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
committed. The top's whole sign-off takes about 95 minutes on six cores and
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
