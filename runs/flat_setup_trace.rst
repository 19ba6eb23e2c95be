Flat setup at SS against the sign-off (top of run r40)
======================================================

On the release's layout (run r40) the flat timing check gave the top +8.0 ps
of setup slack at SS in ``func``, where the sign-off gave +17.2 ps:

.. code-block:: text

   pass: func setup at SS: worst slack 8.01 ps at u_packer.u_west.g_slot[1].data[198]$_DFF_P_/D
   setup_slack_func_SS_ns 0.017199   (sign-off, at u_walker.depth[33]$_DFF_P_/D)

The flat check's worst path runs from ``u_packer.held_over`` to
``u_packer.u_west.g_slot[1].data[198]`` and stays within the top, so the
tiles' models play no part in it. The sign-off's path table gives the same
endpoint +20.87 ps. That endpoint was compared in three sessions on the
release build: the flat check as it stood, the flat check with the
parasitics that the sign-off extracts, and an OpenSTA session on the
hand-off netlist and parasitics with the tile's Liberty and the committed
constraints, which gives the sign-off's slack of that endpoint to 0.01 ps.
Every session times the same netlist with the same derates (0.95 early,
1.05 late, from the SDC), the same uncertainty and the same cell libraries.

.. list-table::
   :header-rows: 1

   * - ``g_slot[1].data[198]`` at SS (ps)
     - Flat, router's extraction
     - Flat, sign-off's extraction
     - As the sign-off reads it
   * - launch clock at ``held_over``
     - 458.20
     - 467.72
     - 467.77
   * - data arrival
     - 1281.99
     - 1278.00
     - 1277.72
   * - capture clock, less the period
     - 385.24
     - 392.97
     - 392.91
   * - reconvergence credit
     - 27.49
     - 28.15
     - 28.16
   * - library setup
     - 37.74
     - 37.48
     - 37.48
   * - slack
     - 8.01
     - 20.62
     - 20.87
   * - tiles
     - routed netlists
     - routed netlists
     - Liberty
   * - parasitics
     - ``8_ports.spef``, ``5_2_route.spef``
     - hand-off SPEF of each level
     - hand-off SPEF of the top

Cause
-----

The flat check read the SPEF that the router writes with the routed
database. The sign-off extracts the layout again with OpenROAD, the kit's
rules and its via resistances, which the hand-off's extraction repeats. The
router's file gives the data nets of this path about 3% more capacitance
(13.02 against 12.69 fF after ``rebuffer7855``, 13.06 against 12.60 fF after
``rebuffer7860``) and the clock tree less delay, so the launch clock comes
9.5 ps earlier, the capture clock 7.7 ps earlier and the data 4.0 ps later.
The 12.6 ps of slack that this costs is the whole difference. Read with
the sign-off's extraction, the flat check differs from the sign-off by the
tiles' models alone, which move this endpoint by 0.25 ps.

This is an error of the check rather than a difference of method worth
keeping. The flat check exists to show that the sign-off's figures hold
when the tiles are timed as netlists instead of abstracts, so it must read
the parasitics that the sign-off reads. Neither extraction was compared
with a field solver, and the kit has one set of extraction rules, so the
sign-off's extraction is the reference for both.

Fix
---

``check-flat-timing`` now reads the SPEF of each level that the hand-off's
extraction writes (``build/handoff/LEVEL/LEVEL.spef``), making it first
where it is missing or stale, in the constraint session and in the flat
session. The power and insertion checks still read the router's files, so
that their figures stay comparable with earlier runs.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Sign-off
     - Flat before
     - Flat after
   * - top setup, SS, func
     - 17.20
     - 8.01
     - 17.23
   * - top hold, SS, func
     - 16.45
     - 12.39
     - 16.27
   * - top setup, FF, func
     - 258.01
     - 248.03
     - 241.16
   * - top hold, FF, func
     - 14.51
     - 11.59
     - 11.19
   * - top setup, SS, shift
     - 57.47
     - 67.78
     - 53.05
   * - top setup, FF, shift
     - 417.21
     - 432.82
     - 414.75
   * - tile setup, SS, func
     - 28.07
     - 21.30
     - 27.23
   * - tile hold, SS, func
     - 22.28
     - 22.49
     - 21.82
   * - tile setup, FF, func
     - 261.25
     - 256.14
     - 250.24

The top's worst setup at SS is now at the sign-off's own endpoint
(``u_walker.depth[33]``). The worst hold at FF in the flat check lies
inside a tile (a scan input of ``u_depth.base_s1[36]``), which the top's
sign-off does not see and the tile's sign-off gives as +11.19 ps.

The setup at FF differs on the output ``lane_data[998]`` (top) and
``scan_out[1]`` (tile), because the two timers read a port budget that
counts from a reference register differently. The sign-off's timer takes the
late clock arrival at the reference register for an output's setup check
(267.56 ps at FF on the top), the router's timer the early one (232.12 ps)
with its reconvergence credit. The hand-off record covers this.

The fixed check was run once on a broken constraint, a copy of the
functional SDC with a core clock period of 920 ps, and failed by the
expected amount:

.. code-block:: text

   FAIL: func setup at SS: worst slack -5.77 ps at u_walker.depth[33]$_DFF_P_/D
   make: *** [signoff/checks/checks.mk:160: check-flat-timing-rast_top] Error 1

Not done
--------

The sign-off command was not run again, and no stage of the flow was
changed. The shift setup at SS, on the crossing from
``u_apb.request_address[7]`` to ``u_regs.response_data[24]``, is 4.4 ps
below the sign-off's and was not traced. The tile's own setup at SS
remains 0.84 ps below its sign-off, also not traced. The insertion and
power checks were not moved to the new parasitics.
