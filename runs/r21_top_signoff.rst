First whole sign-off of the top (r21)
=====================================

The whole sign-off command ran on the routed top of run r21 (the layout of
run r19 with new nets named apart from their instances, commit b1f861c, the
tile of run r18), with six cores, in 94 minutes. The verdict:

.. code-block:: text

   SIGNOFF FAIL rast_top (not signed off): 20 passed; failed: equiv, rtl,
   structure, crossings, routing, ir, levels, record; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, bench, coverage, placement, gatesim, mutants,
lvs, parasitics, corners, power, drc, exceptions, clocks, constrained, sdc,
grid, macros, goals. Main figures:

.. code-block:: text

   synth_cells=28286 die_area_um2=1.1791e+05 core_area_um2=1.1642e+05
   cell_area_um2=8356.4 wire_length_um=2.1049e+06 power_mw=17.115
   period_ns=0.943 setup_slack_ns=-0.12354 hold_slack_ns=-0.009584
   timed_endpoints=58577

The failing items, in short, and what was done about each:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Item
     - What it said
     - Since
   * - structure
     - 31 unread inputs not listed: ``apb_paddr[1:0]``, ``apb_penable``,
       ``apb_pwdata[31:4]``
     - listed with the interface's reason, and the interface says so
       (commit 65cf8f4); passed in a run of its own on this layout
   * - equiv, rtl
     - 32 tile ``scan_in`` pins differ from the synthesized netlist and the
       RTL, which ties them to 0
     - the tiles' scan inputs are held at 0 with ``scan_en``; equiv passed
       in a run of its own on this layout. rtl also reported 170 registers
       undecided "with differences elsewhere"
   * - crossings
     - the handshake's held data unlisted; the core's reset into the APB
       side named wrongly; ``rst_n`` seen reaching ``north_reset_n``,
       ``south_reset_n`` and the port registers through an OA222 that
       synthesis had merged the reset's test multiplexer into
     - qualified entries and the reset's source (commit 65cf8f4); the
       reset synchronizer's scan term is a kept gate (commit 86f7117)
   * - routing
     - ``fail pending/*: nothing fails under the pending row
       rast_top:routing: remove the row``
     - the row is removed: routing passes
   * - ir
     - ``drop/VDD: 5.4836 % (at most 2), 38.4 mV at record_far_189 (1.701,
       51.03)``; ``drop/VSS: 2.6683 %`` in the south band's middle
     - open: the strips have no M7 strap and the band rails are long
   * - levels
     - ``rast_tile: no run of its own has judged this GDS``
     - the tile's whole sign-off is run again on the same GDS and RTL before
       the top's
   * - record
     - ``runs/signoff.csv has no row for rast_top``
     - the next whole run records the top's row
   * - slack (open)
     - ``setup/func/SS: -0.12354 ns ... win_edge_value[56] ... to
       g_tile_row[3].g_tile_column[3].u_tile/win_e1[14]; 177 of 28142
       endpoints miss``; hold at FF -9.6 ps on scan links between slots
     - open
   * - electrical (open)
     - 4,081 pins over the maximum slew at SS, worst
       ``g_tile_row[3].g_tile_column[2].u_tile/win_bary1[13]`` 1.071 ns
       against 0.3144 ns; ``apb_presetn`` and ``apb_psel`` meet logic with
       no buffer
     - open for slew; the port ECO stage adds the two buffers

The exceptions item noted the false path through the lockup latches
(the top's functional SDC) as needing the project's proof; the proof is in
the specification's "Modes and scan" section.

The project's own checks on this layout (the flat names fixed, commit
ac4a918): clock insertion at the tile flops 443.2 ps against 595 ps; flat
setup at SS -143.7 ps and hold -9.6 ps at SS, -8.2 ps at FF in functional
mode; power at SS 35.19 mW full, 31.84 mW partial (90.5%), 2.60 mW idle
(7.4%); every chain traced and shifted (40,561 flops); no control output
unknown after reset, on the RTL and the netlist.
