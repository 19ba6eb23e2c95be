Whole sign-off of the final top layout (r25)
============================================

The layout of run r25 (commit def9774: the reset synchronizer's scan term as
a gate of its own, the sent-quad and held-cycle counters in the south band,
the ECO's hold margin at 5 ps, and the port ECO stage, which added buffers at
``apb_presetn``, ``apb_psel`` and ``rst_n``) was signed off whole at commit
7178e52, whose sign-off inputs are those of def9774 with the pending rows of
run r21. It ran in a checkout of its own with six cores, in 88 minutes, after
the tile's whole run r26 on the same tile GDS, and with ``--record``:

.. code-block:: text

   SIGNOFF OPEN rast_top (not signed off): 25 passed; open: ir, slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=28488 die_area_um2=1.1791e+05 core_area_um2=1.1642e+05
   cell_area_um2=8886.4 wire_length_um=2.134e+06 power_mw=37.318
   period_ns=0.943 setup_slack_ns=-0.14092 hold_slack_ns=-0.011381
   timed_endpoints=58577

Against run r21, structure, equiv, rtl, crossings, routing and levels now
pass, and record wrote the top's first row. The lock item was not applicable
in that checkout; it passes in the landing checks. The open items, each
under a pending row:

.. code-block:: text

   fail setup/func/SS: -0.14092 ns (at least 0), u_issue.tile_active[8]$_DFFE_PP_/QN
     to g_tile_row[2].g_tile_column[0].u_tile/win_active; 529 of 28142 endpoints miss
   fail hold/func/SS: -0.011381 ns, u_cull.primitive_data[353]$_DFF_P_/QN
     to u_core_reset_sync.second_stage$_DFF_P_/SI; 2 of 28137 endpoints miss
   fail hold/func/FF: -0.010041 ns, u_packer.u_west.g_slot[1].data[23]$_DFF_P_/QN
     to u_packer.u_west.g_slot[2].data[70]$_DFF_P_/SI; 50 of 28137 endpoints miss
   fail slew/func/SS: 4176 pins over; worst _39775_/A3 0.7108 ns (at most 0.32)
   fail drop/VDD: 5.9167 % (at most 2), 41.4 mV at record_far_189 (1.701, 51.03)
   fail drop/VSS: 2.8331 % (at most 2), 19.8 mV at u_packer.g_lane[3].data[62]$_DFF_P_

The exceptions item again noted the false path through the lockup latches as
needing the project's proof, which the specification's "Modes and scan"
section gives. The port buffers item of electrical passes now.

The project's own checks on this layout: insertion at the tile flops 438.4
ps (595 ps limit); flat setup at SS -143.6 ps in func and +54.2 ps in shift,
flat hold -46.5 ps at SS and -26.4 ps at FF in both modes at the link
register; power at SS 35.71 mW full, 32.09 mW partial (89.9%), 2.57 mW idle
(7.2%), at TT 43.17, 38.85 and 1.80 mW; 40,561 flops on eight chains, each
traced and shifted; no control output unknown after reset on the RTL or the
netlist; SLVT 0 of 273,113 cells; 99.44% of flops gated; die 316.4 x 372.6
um, aspect 1.18; channels 11.79 to 11.93 um, with two logic cells
(``remap19180``, ``remap27449``) that the ECO's repair left in them.
