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

The picture shows the routed tile of run r08 (see runs/), made by `make doc/images/rast_tile_routed.png`.

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
