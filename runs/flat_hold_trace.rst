Flat hold at the link register (top of run r25)
===============================================

The flat timing check times the routed top with its sixteen tiles as their
routed netlists and parasitics. On the top of run r25 it reported hold
misses at the link register's inputs from ``tri_data``, which neither the
ECO stage nor the sign-off command showed on the same layout:

.. code-block:: text

   FAIL: func hold at SS: worst slack -46.51 ps at u_skid.link_data[32]$_DFF_P_/D
   FAIL: func hold at FF: worst slack -26.42 ps at u_skid.link_data[93]$_DFF_P_/D

The sessions were compared on ``8_ports`` of run r25 with the committed
``rast_top_func.sdc``. Each session was run again at four threads,
except the sign-off, whose reports and effective SDC were read as
it left them.

Cause
-----

The capture clock of ``u_skid.link_data[32]`` arrives at 487.97 ps at SS in
every session. The launch differs, because the input delay of ``tri_data``
counts from the register that ``at_mean_arrival`` picks as nearest the
mean clock arrival. On the flat netlist that procedure takes in the tiles'
flops, which sit earlier on the tree than the top's registers:

.. list-table::
   :header-rows: 1

   * - Registers of ``clk``
     - Count
     - Mean at SS (ps)
     - Mean at FF (ps)
   * - top level
     - 8,568
     - 470.6
     - 268.5
   * - tiles
     - 31,936
     - 397.5
     - 233.1
   * - both, as the flat check read them
     - 40,504
     - 413.0
     - 240.6

With both corners loaded, it also picks one register for both. The
old check took ``g_tile_row_2_g_tile_column_0_u_tile/quad_early`` and
launched ``tri_data`` at 373.55 ps at SS:

.. code-block:: text

   373.55 ^ g_tile_row_2_g_tile_column_0_u_tile/quad_early$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   373.55 v input external delay
   453.35 v u_skid.link_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   -46.51   slack (VIOLATED)

The sign-off command reads the tiles by their Liberty views, which are no
sinks of the tree, and reads each corner in a session of its own. Its port
budgets therefore count from the top's own registers at each corner
(``u_packer.g_lane[2].data[21]`` at SS and
``u_issue.g_pair[0].u_window.win_edge_b[61]`` at FF in its effective SDC).
Its path table gives the link register's hold from ``tri_data`` as met:

.. code-block:: text

   slack  min  hold  0  0.014950  u_skid.link_data[32]$_DFF_P_/D  tri_data[32]    (func, SS)
   slack  min  hold  0  0.007717  u_skid.link_data[93]$_DFF_P_/D  tri_data[93]    (func, FF)

The port budgets are those that the sign-off command reads, so its figure is
the right one, and the old flat figure was an error of the check.

The ECO stage reads the SDC before the parasitics, so its reference
register (``south_reset_n``) is picked on unloaded nets, and it loads both
corners together. A session that reads the same layout in that order gives
the stage's figure exactly (-9.52 ps at ``u_skid.link_data[32]``). That
figure is also not a true miss. Reading the SPEF first, as every other
session does, gives +20.9 ps at SS and +0.9 ps at FF with both corners
loaded.

Fix
---

The flat check now runs one session per mode and corner. Each is preceded
by a session that reads the top's netlist and parasitics with the tiles by
their LEF and Liberty views at that corner, reads the SDC after the SPEF,
and writes the constraints out. The flat session reads the written
constraints, so its port budgets are those of the sign-off, while the
tiles are still timed as netlists.

.. list-table::
   :header-rows: 1

   * - Session
     - Hold from ``tri_data``, SS / FF (ps)
     - Worst hold, SS / FF (ps)
   * - flat check before
     - -46.51 / -26.42
     - -46.51 / -26.42 (link register)
   * - ECO stage order, Liberty tiles, SDC before SPEF
     - -9.52 / -5.49
     - -9.80 / -9.60
   * - Liberty tiles, corners together, SPEF first
     - +20.92 / +0.93
     - -9.80 / -9.60
   * - Liberty tiles, corners apart, SPEF first
     - +15.35 / +6.01
     - -9.80 / -9.60
   * - sign-off command, own extraction
     - +14.95 / +7.72
     - -11.38 / -10.04
   * - flat check after
     - +15.35 / +6.01
     - -9.80 / -9.60

In every row after the first, the worst hold is on the scan links into
``u_core_reset_sync.second_stage`` (SS) and
``u_packer.u_west.g_slot[2].data[70]`` (FF), the sign-off's own endpoints.
The other figures of the fixed check on run r25 are setup at SS -143.57 ps
in func (unchanged, at a tile's root clock gate enable) and +54.21 ps in
shift, and setup at FF +216.83 ps in func (189.88 ps before) and +470.32 ps
in shift. The tile level's flat check passes with the new rule (hold +22.49
ps at SS and +11.59 ps at FF).

The fixed check was run once on a broken constraint, a copy of the
functional SDC with a minimum input delay of -60 ps on ``tri_valid`` and
``tri_data``. It failed at the link register by the expected amount:

.. code-block:: text

   FAIL: func hold at SS: worst slack -44.65 ps at u_skid.link_data[32]$_DFF_P_/D
   FAIL: func hold at FF: worst slack -53.99 ps at u_skid.link_data[93]$_DFF_P_/D

Not done
--------

The sign-off command was not run again. The flow was not changed. The ECO
stage should read the parasitics of both corners before ``read_sdc`` in
``flow/top/eco.tcl``, so that its hold repair counts the port budgets from
the same register as the sign-off. With both corners in one session a
single reference remains, which was 5.6 ps optimistic at SS and 5.1 ps
pessimistic at FF on this layout. The setup miss at the tiles' clock gate
enables was not looked into.
