Sign-off of the measures' layout (r79)
======================================

The kept configuration of runs r65 to r78 (the tile of run r49t, the top of
run r76) was taken through ``SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record make
signoff`` in the working build at commit dc7f653, with the top's stages
copied from the build of run r76.

The tile passed its whole sign-off:

.. code-block:: text

   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns 0.020563  hold_slack_ns 0.011539  die_area_um2 3493.16  ir_drop_pct 0.0884

Its recorded figures equal those already in runs/signoff.csv, so the file
did not change.

The top's first sign-off stopped its gate-level items: the netlist reader
refused an instance and a net that were both named ``walker_feed_N_root``
(673 of them), the root feed buffers of the column heads and their output
nets. The net is named ``walker_feed_N_inner`` since commit ebd4a11. The
top's placement with the new name equals the old one byte for byte once the
name is put back, and so does its routed DEF after the ECO.

The second sign-off of the top, on that layout at commit ebd4a11, passed
every item that it reached but one:

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, equiv, gatesim, rtl,
         placement, mutants, lvs, crossings, drc, power, grid, parasitics,
         slack (36 of 36), corners
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst max_length13976/A 0.3711 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst max_length13976/A 0.3711 ns (at most 0.32)

From its path tables the core clock's worst slack is +16.6 ps of setup at SS
and +9.6 ps of hold at FF, in the functional mode. The run was stopped
before its IR drop, routing, clocks, SDC, constraint, exception, level, goal,
fault and record items, once the electrical failure was known, so it recorded
nothing and the project's checks were not run after it.

The failing pin is the input of the last of five BUFx2 repair buffers that
the placement's length repair put on one net (``max_length13972`` to
``max_length13976``). Its net carries 29.8 fF in the sign-off's extraction and
32.4 fF in the router's. The flow's own timer reads 246 ps of slew at that pin
on the same database, so the ECO saw no violation. Extracting in the ECO with
the kit's per-cut via resistance, as the sign-off does, changed the flow's
setup and hold by less than 0.1 ps in the draw with seed 2 and left its
largest slew at a repair buffer's input at 213 ps, so that change was taken
out again (commit f53d182). OpenSTA, run on its own with the routed
netlist, the SS Liberty and the SDC, reads 397.0 ps at the pin with the
router's parasitics and 371.1 ps with the sign-off's, so the gap lies in the
flow's timer and not in the extraction: a BUFx2 driving 29.8 fF of wire at
SS. A rule that sizes the repair buffers by the wire that each drives, as the
repeaters are sized, was not built or tried.

Open: the electrical item of the top, the sign-off's remaining items on this
layout, a recorded run of the top, the project's checks on it, and the
release call of a clean checkout.
