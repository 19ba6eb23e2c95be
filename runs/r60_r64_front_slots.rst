Front-end slots (r60 to r64)
============================

The measure "Front-end slots" of the specification's "Partial-load measures"
writes each primitive once, into one of three slots loaded straight from
``tri_data``, in place of the link register, the skid entries and C, and the
walker's row start holds the current row (commit 09ec4f5). Runs r60 to r62
and r64 took it through the top's flow, and r63 took the release's RTL
through the same flow as a baseline.

Schedule and checks
-------------------

The testbench passed all 14 items at the top level (``signoff run
signoff/rast_top.toml --only design,bench``), and every run's log matched the
release's line for line apart from the simulator's own timing lines, so the
cycle counts are unchanged (99.25%, 99.22% and 99.20% for the full, partial
and mixed runs). The schedule bench of rows P1 and P2 passed its p1, p2,
edges and random streams in both simulators, first on the release's RTL
(an export of commit e36dd09 outside the repository) and then on the measure.

``make check-front-rast_top`` runs the ten testbench runs with the slot
checks of ``tb/rast_front_checks.sv`` bound into the RTL, and passed all ten
(795 to 6,002 cycles checked in each). ``tests/front_mutants.py`` makes
twenty mutants of the new logic on a copy of the RTL and runs that target on
each. All twenty were caught, and each of the seven checks of the bound
module fired on at least one of them. One mutant (the write select kept while
``tri_ready`` is 0) was caught by the bound checks alone.

.. code-block:: text

   caught: mutant 9 (write select held while tri_ready is 0), 10 of 10 runs failed
   caught: mutant 13 (C's slot freed in every cycle), 9 of 10 runs failed
   caught: mutant 15 (row start loaded only for one-row boxes), 7 of 10 runs failed
   20 caught, 0 survived

Synthesis gave 26,339 cells, 7,969 of them registers, and 4,294.5 um2,
against the release's 28,504, 8,625 and 4,562.6.

Layout
------

Run r60 took the measure through the release's flow. Placement ended at
-521 ps and the clock tree stage at -572 ps, on paths that crossed the die
three times through band-crossing trunks: the OR over the units' busy flags
into ``u_regs.busy``, and the term of ``north_reset_n`` and ``hold_north``
that the issue stage and the held-cycle counter share. The floorplan had
sorted their numbered gates by a vote of their neighbours, and the vote
alternated between the bands. The run was stopped after the clock tree.

The floorplan now gives logic whose outputs reach registers and ports of one
band to that band, and lets the vote sort the rest, with ports counted at
their edge (commit 894811d). In r61 the rule did not count ports, so the
inverter behind ``lane_valid`` joined the north band with the busy OR, and
the clock tree stage ended at -312 ps at ``lane_valid``. Run r62 counted
ports:

.. code-block:: text

   logic joined by the registers it reaches: 16868, left to the vote: 1468
   6_cts.rpt: worst slack max -0.63
   eco.log:   setup -88.7 ps, hold 1.5 ps, 3 slew, capacitance and fanout violations

The routed top of r62 had three slew violations (a band-crossing trunk's
input, a scan link and a window register output), none in the front end.
They started the ECO's design repair, which added 4,356 buffers on 3,955 nets,
and 3,161 hold buffers followed. The reroute kept about 16,000 faults and
was stopped. A second ECO without the repair's length limit added 3,032
buffers and 3,574 hold buffers, and its reroute also kept about 13,000 faults
and was stopped; that change was not kept. Power was therefore measured on
the routed database before the ECO (``7_route``), for r62 and for the
baseline r63, with ``make check-power-rast_top ROUTED_STAGE_rast_top=7_route``
and the split by unit of run r41.

Run r64 repeated r62 with another placement draw (``PLACE_SEED=2``). Its
routed top had no slew violation, the ECO ran as in the release, and the top
closed:

.. code-block:: text

   6_cts.rpt:  worst slack max 8.22, hold buffers: 8115
   eco.log:    setup -41.3 ps, hold 2.8 ps, 0 slew, capacitance and fanout violations
   eco.log:    Inserted 1804 hold buffers.
   eco.log:    setup 21.1 ps, hold -5.8 ps, 0 slew, capacitance and fanout violations
   8_ports:    WNS 21.05 ps, TNS 0, worst hold 5.44 ps at u_skid.g_slot[0].data[641]/D (FF)
   insertion:  latest clock arrival at SS 442.0 ps, at most 595 ps

The ECO's hold misses, all at slot inputs from ``tri_data``, were closed by
the port buffers of the next stage. Detailed routing ended with no fault
after the ECO. The ECO's global route exceeded the derated capacity by 29
tracks on 29 gcell edges, all with free tracks, against 9 in run r40. The
hold buffers came to 8,115 in the clock tree stage and 1,804 in the ECO,
against 11,032 and 879 in run r40, and the top has 73,543 cells against
74,609.

The ``tri_*`` inputs on the routed top of r62 at SS:

.. code-block:: text

   endpoints of tri_data*:
     2016  u_skid.g_slot[N].data[N]$_DFF_P_/D
   endpoints of tri_valid:
     3  u_skid.g_slot[N].u_slot_gate.u_icg/ENA
     1  u_skid.link_valid$_SDFF_PP0_/D
     3  u_skid.occupied[N]$_DFF_P_/D
     1  u_skid.tri_ready$_DFF_P_/D
     3  u_skid.write_select[N]$_DFF_P_/D
   u_skid.g_slot[0].data[558]$_DFF_P_/D                 131.67 (MET)
   u_skid.g_slot[0].u_slot_gate.u_icg/ENA                126.14 (MET)
   u_skid.g_slot[2].data[641]$_DFF_P_/D (hold)           39.59 (MET)

The walker's take path, which missed by 7.7 ps at ``lower_edge`` before the
ECO in r63, has 135 ps to spare in r62 through the read select. The new row
path has 4.8 ps, the row-start gate enable 91 ps and the path from the slots'
degenerate tests to the write select 31.5 ps. The worst walker path of r62
before the ECO (-9.4 ps) is the column step from ``edge_a``, as in the
release.

Power
-----

Routed top before the ECO, at SS, mW, r63 (release RTL) and r62 (measure),
both with the floorplan of commit 894811d:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full, r63
     - Full, r62
     - Partial, r63
     - Partial, r62
     - Idle, r63
     - Idle, r62
   * - clock tree
     - 2.495
     - 2.418
     - 2.269
     - 2.012
     - 0.870
     - 0.891
   * - link register, skid and cull (slots)
     - 0.065
     - 0.054
     - 1.549
     - 0.788
     - 0.022
     - 0.037
   * - walker (with the read select)
     - 0.193
     - 0.196
     - 1.723
     - 1.427
     - 0.021
     - 0.021
   * - window registers and ``win_active``
     - 0.427
     - 0.427
     - 1.087
     - 1.097
     - 0.024
     - 0.024
   * - trunks, channel, branch, feed, record and crossing repeaters
     - 4.320
     - 4.278
     - 11.216
     - 11.197
     - 0.227
     - 0.228
   * - lanes, credits, packer and sideband
     - 5.142
     - 5.044
     - 2.049
     - 2.087
     - 0.149
     - 0.144
   * - configuration, APB, resets, scan links
     - 0.152
     - 0.149
     - 0.144
     - 0.134
     - 0.066
     - 0.066
   * - repair buffers
     - 4.493
     - 4.569
     - 4.138
     - 4.366
     - 0.126
     - 0.128
   * - tiles
     - 18.975
     - 18.975
     - 11.310
     - 11.310
     - 1.097
     - 1.097
   * - total
     - 36.261
     - 36.110
     - 35.486 (97.9%)
     - 34.418 (95.3%)
     - 2.603 (7.2%)
     - 2.638 (7.3%)

Routed top after the ECO, at SS, mW, run r40 (the release, split by run
r41) and r64 (measure):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full, r40
     - Full, r64
     - Partial, r40
     - Partial, r64
     - Idle, r40
     - Idle, r64
   * - clock tree
     - 2.450
     - 2.526
     - 2.155
     - 2.034
     - 0.832
     - 0.845
   * - link register, skid and cull (slots)
     - 0.064
     - 0.054
     - 1.554
     - 0.794
     - 0.022
     - 0.037
   * - walker (with the read select)
     - 0.192
     - 0.194
     - 1.699
     - 1.408
     - 0.021
     - 0.021
   * - window registers and ``win_active``
     - 0.428
     - 0.418
     - 1.088
     - 1.013
     - 0.024
     - 0.024
   * - trunks, channel, branch, feed, record and crossing repeaters
     - 4.062
     - 3.994
     - 11.015
     - 10.962
     - 0.232
     - 0.228
   * - lanes, credits, packer and sideband
     - 5.118
     - 4.985
     - 2.059
     - 2.026
     - 0.148
     - 0.135
   * - configuration, APB, resets, scan links
     - 0.154
     - 0.148
     - 0.143
     - 0.140
     - 0.069
     - 0.066
   * - repair buffers
     - 4.417
     - 4.778
     - 3.897
     - 4.213
     - 0.130
     - 0.111
   * - tiles
     - 18.933
     - 18.870
     - 11.297
     - 11.280
     - 1.097
     - 1.097
   * - total
     - 35.816
     - 35.967
     - 34.906 (97.5%)
     - 33.869 (94.2%)
     - 2.574 (7.2%)
     - 2.565 (7.1%)

Partial load fell by 1.07 mW (2.0 pJ a primitive) and full load by 0.15 mW,
so the share fell from 97.9% to 95.3%. The front end and the walker gave
1.06 mW of it, against the 1.3 mW of the size on paper, and C's clock branch
0.26 mW. The repair buffers rose by 0.23 mW at partial load, which was not
traced to a cause. Idle rose by 0.04 mW, mostly in the front end, where each
``tri_data`` bit now drives three slot inputs. Against the release itself
(r64 against r40, with the floorplan change and another placement draw
between them), partial load fell by 1.04 mW and full load rose by 0.15 mW,
so the share fell from 97.5% to 94.2%. The front end and the walker gave
1.05 mW of it, as between r63 and r62, and the repair buffers again rose by
about 0.3 mW. The measure is kept: it lowers partial load by about 2 pJ a
primitive, with the top closed in r64.

Not done or not checked
-----------------------

The routed top of r62 did not pass the ECO, and r63 was not taken through
it, so the like-for-like comparison of r62 and r63 stands before the ECO. No
baseline was built with the floorplan change and the placement draw of r64.
The ECO's global-route overflow of r64 (29 tracks) is above that of r40 (9
tracks), against the acceptance item that asked for no more. The four-state
check (``make check-xprop-rast_top``) passed on the RTL and on r64's placed
netlist. The sign-off's mutants and a whole sign-off at either level were
not run.
