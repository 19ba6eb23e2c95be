Top placed timing (r11 to r14)
==============================

With scan flops swapped in, the tile's slow view loaded for repair and the
walker's selects free of ``hold`` (r11), placed timing of the top at SS with
ideal clocks was -603 ps. The worst endpoints were the four hold registers:

.. code-block:: text

   u_packer.hold_north$_DFF_P_/D   872.52  1475.56  -603.04 (VIOLATED)
   u_packer.u_east.g_slot[0].data[88]$_DFF_P_/D   874.95  1136.24  -261.29
   u_walker.lower_edge[0][41]$_DFF_P_/D           872.52  1117.49  -244.97

The hold prediction read the tiles' ``quad_early`` and the group decision
read their ``quad_valid`` straight from the pins of row 0, about 300 um away.
Because a window enters the record registers only at an edge without hold,
its ``quad_valid`` bits equal the ``quad_early`` bits of the cycle before, so
the packer now takes its mask from a register of ``quad_early`` in the south
band. Synthesis had also shared one adder among the walker's step sums
behind their select, which put the select ahead of the 42-bit carry chain.
Each sum is now kept whole. The timer already takes the tile view's own
clock insertion off the tile's clock pin with ideal clocks, so no latency
correction was set.

A band exception that had moved the QUADS counter's input north sent a reset
path north and back (detour factor 6.1, -243 ps) and was removed. The second
record repeaters had been stacked at each channel's foot, where their inputs
and outputs crossed the same channel (1,090 tracks of overflow there); they
are now spread over three gap widths in the south band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - r11
     - walker selects free of hold
     - -603.0
     - -122,045
     - 1,951
   * - r13
     - arrival mask, whole step sums, exception removed
     - -40.4
     - -133
     - 2,613
   * - r14
     - r13 with the second repeaters spread
     - -104.1
     - -16,367
     - 478

Results move by about 100 ps with the placement draw, even on paths the
repeater change does not touch, so no single run has met both the timing
goal and a clean global route. The remaining paths are records from tiles
(0,3), (1,3) and (0,0) into the selection slots, where buffers take about
390 ps at a detour factor of 2.6, the credit counters behind the held-over
mask select (650 to 750 ps of local logic), and the walker's step adders.
The scan enable tree still puts about 800 buffers into the channels and
strips. The clock tree, hold at FF and detailed routing were not run, and
the patched netlist was not checked for equivalence.
