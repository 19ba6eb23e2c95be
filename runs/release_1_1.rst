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


History to release 1.1
----------------------

The README's account of release 1.1, kept here as it stood before release
1.2's README replaced it (the table's second column is release 1.1, the
third the layout of commit c6285e2 at peak load, runs r103 to r106):

.. code-block:: text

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

Targets and results in the README of commit c6285e2:

.. code-block:: text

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
