Release 1.1
===========

Release 1.1 is the design of commit d534729. On a clean clone of it, with
``build/`` a link to an empty folder, the whole project was rebuilt and
judged by one plain call, with no ``--record``::

   make signoff

It synthesized both levels, took the tile through its flow to GDS and views,
ran the sign-off command on the tile with eight jobs, took the top through
its flow to GDS and views with that tile, ran the sign-off command on the
top, and ran the project's own checks on both levels. The call started at
16:39 and ended at 20:20, 3 hours 41 minutes beside other layout runs. The rebuilt top is byte for byte the layout of run r85
(its routed DEF and netlist equal those of the working build, whose flow
figures are r85's: -96.4 ps before the ECO, three rounds, +11.2 and
+16.7 ps after), and the tile's routed DEF equals the working build's, the
layout of run r49t. The ``record`` item compared the run's main figures with
those recorded from run r88 and passed at both levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=28881 die_area_um2=1.1823e+05 cell_area_um2=10593 wire_length_um=2.1994e+06
   power_mw=38.52 setup_slack_ns=0.018627 hold_slack_ns=0.016554 timed_endpoints=61339 exceptions=17

Tile items from the same run:

.. code-block:: text

   setup/func/SS 0.020563 ns, strap_row[0] to u_bary0.base_s2[24]
   hold/func/FF 0.011539 ns, u_bary1.dy_copy[14] to u_bary1.base_s2[18]/SI
   slew/func/SS 0 pins over; worst remap2015/C 0.1883 ns (at most 0.32)
   capacitance/func/SS 0 pins over; worst 3.903 fF (at most 23.04)
   port_skew/func/SS/clk 0.0066529 ns (at most 0.04715); 0 of 901 port registers over

Top items:

.. code-block:: text

   setup/func/SS 0.018627 ns, u_walker.depth_dx[0] to u_walker.depth[34]
   hold/func/SS 0.042629 ns; hold/func/FF 0.016554 ns, u_packer.u_west.g_slot[1].data[8] to g_slot[0].data[1]/SI
   slew/func/SS 0 pins over; worst rebuffer782/A 0.2451 ns (at most 0.32)
   capacitance/func/SS 0 pins over; worst remap24954/Y 5.294 fF (at most 23.04)
   port_skew/func/SS/clk 0.027972 ns (at most 0.04715); 0 of 3120 port registers over
   drop/VDD 1.746 % (at most 2), 12.2 mV at hold52922 (108.513, 1.35)
   drop/VSS 1.5427 % (at most 2), 10.8 mV at clkbuf_leaf_1__13087_ (166.05, 8.1)

The drop equals that of run r89, the drop item alone on the same layout.
The sign-off's power note says that each tile counts with the 1.184 mW of
its own run.

Project checks
--------------

``make -k checks`` at the end of the call, on the rebuilt layouts:

.. code-block:: text

   pass: func setup at SS: worst slack 18.47 ps at u_walker.depth[34]/D
   pass: func hold at FF: worst slack 11.51 ps at tile (3,1) u_bary1.base_s2[18]/SI
   pass: shift setup at SS: worst slack 252.44 ps; shift hold at FF: 11.51 ps
   pass: idle load at SS: 2.465 mW, 6.8% of full load, at most 15%
   FAIL: partial load at SS: 30.232 mW, 83.6% of full load, at most 45%
   FAIL: channels hold 11402 repeater, 64 tie, 527937 physical cells, and 3 others,
         such as remap24925 (XOR2x2), remap24929 (OR2x2), remap24930 (OR2x2)
   FAIL: partial load at SS: 0.533 mW, 48.0% of full load (the tile's share; the limit is the top's)

Every other check passed, so the call ended with make's error status (exit
2), as the target does when any step fails. The misses are those expected
of the release's layout: partial-load power and the channels' contents.

What stays open
---------------

Partial-load power is the one target missed by the release's layout, and the
three logic cells in the channels are a second miss of the project's checks.
Both stand in the pending list of this commit. The release's power figures
and its static drop are taken at full load as specified (the large-triangle
stream). Its peak load, one four-quad primitive in every cycle, was not
measured in the release. It was measured after it on the same layout (runs
r91 and r93).

What was not done
-----------------

The hand-off views were not rebuilt by this call (``make handoff`` is not
part of ``make signoff``). The views of the same layout were built and read
back after run r88 (hand-off record).
