First routed top (r19)
======================

The first pass of the top through every stage after placement: scan
stitching through the tiles' chains with lockup latches, the clock tree,
global and detailed routing, the ECO stage, the merged stream and the views.
The flow was run at commit 93156c1 with the tile of run r18, all on four
threads.

Stitching
---------

Eight chains, as the specification's "Modes and scan" table lists them: the
longest is 5,860 elements, 39 lockup latches follow the tile exits, and chain
7 holds the 57 APB flops. The scan links first added about 124,000 um of
global-route wire; a buffer at the start of each long link (198 of them)
keeps the functional nets short.

Clock tree
----------

.. code-block:: text

   tile pins: mean arrival 319.1 ps at SS, tile flops 476.1 ps
   clock delay buffers: 104, hold buffers: 6272

The band registers that exchange data with tiles were delayed to 467 to
503 ps mean arrival per gate branch, against the mark of 476 ps (the tile
pins' mean plus the tile's own 157 ps). Of the 6,272 hold buffers about
4,000 sit on scan links.

Routing
-------

With M7 derated by 0.2 over the tiles the global route overflowed about
17,000 derated tracks. The column trunks could not all stay on M7 and
spilled into the pair channels, and after detailed routing setup at SS was
-267 ps. At a derate of 0.1 the global route overflowed one track, and the
detailed router finished with no violation in 73 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
     - Slew, capacitance and fanout violations
   * - routed, before the ECO
     - -142.5
     - -7,950
     - -10.6
     - 4,315
   * - ECO repair, estimated wires
     - -47.1
     - -1,287
     - +5.0
     - not read
   * - after the ECO's reroute
     - -143.2
     - -8,634
     - -7.0
     - 3,467

The ECO's repair met setup within 47 ps on its wire estimates, but the
rerouted trunks gave back all of it: the estimates count a wire's average
capacitance, while each trunk of a 673-wire bus on M7 has neighbours on both
sides for its whole length.

The worst path
--------------

From ``u_issue.g_pair[1].u_window.win_edge_value[53]`` to ``win_e1[11]`` of
tile (3,3), before the ECO:

.. code-block:: text

   clock at the window register                          514.9 ps
   SDFHx1 clock to QN, 15.9 fF                           176.7
   inverter, three buffers and wires, north band         368.2
   column trunk buffer BUFx6f, 49.0 fF                    53.4
   trunk wire to the pin of row 3 (slew 461.6 ps)        152.3
   arrival                                              1265.6
   tile clock pin 268.3 ps after the edge, library setup 66.7 ps
   slack                                                -142.5

The window register of the east pair stood at x = 89.7 um, near the west
pair's axis, and its buffers ran 155 um east along the north band to the
column trunk at x = 243 um. Placement had gathered both pairs' window
registers at the die's middle (their cells' x from 96 to 216 um, median
about 158 um), and the pair-packers likewise (west 89 to 188 um, east 163 to
231 um), not at their pairs' axes as the specification's floorplan places
them. The register's clock also arrived 40 ps after its branch's mean and
the tile's clock pin 51 ps before the tiles' mean, which cost about 90 ps
against the balance that the tree aims at.

Sign-off
--------

A whole sign-off run was started on this layout and stopped after its logic
group: the rtl, structure, crossings and equivalence checks could not read
the exported netlist.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 55 s
        error run: yosys exited with 1: .../layout/final.v:153826: ERROR: Failed
        to detect width for identifier \record_near_5!

The flow's own scripts named 6,672 new nets after the buffer or latch that
they enter or leave (column trunks, record repeaters, scan splits, lockup
latches, clock tree buffers and the scan enable drivers). An instance and a
net may not share a name in one Verilog module, so each such net now takes
its own name (``_out``, or ``record_tile_`` and ``record_mid_`` for the
records). The run was stopped there, since its other checks would have judged
a layout that the fix replaces.
