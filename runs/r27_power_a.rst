Column window registers (r27)
=============================

Measure A of the specification's "Partial-load measures" gave each tile
column its own window register at the issue stage, loaded only when a tile
of that column is active (commit 49e3e6b). The testbench passed every run
with it. On the placed top it raised partial load from 84.6% to 93.3% of
full load, so it was reverted (commit b915e8d), and measures B and C were
built without it.

How the three loads were measured
---------------------------------

Every measure in runs r27 to r29 was measured the same way, and so was the
baseline at commit d584eda, whose RTL is the frozen RTL of run r25: the top
synthesized, taken through the flow to the stitched placement
(``5_stitch``) with the routed tile of run r26, the wires estimated from
the placement and written as parasitics by a short session of the router
outside the repository, and then ``make check-power-rast_top
ROUTED_STAGE_rast_top=5_stitch``, which runs the testbench's full, partial
and idle runs on the netlist and reads their activity over each run's load
window (115.0 to 1123.1 ns, 116.0 to 1091.1 ns and 114.2 to 2000.1 ns in
every run). The clock tree is not built, so clock power is that of the flop
and gate pins only, and the check's parasitics item fails on the 396 to 460
nets that the estimate leaves out (the clocks, ``scan_en``, ``test_mode``
and a few unloaded outputs). Figures are at SS. They are lower than the
routed figures of run r25 (35.71, 32.09 and 2.57 mW), which include the
clock tree.

The split by unit comes from a power report on groups of instances. The top's
synthesis names its combinational cells by number, so a unit's row holds
its registers and clock gates, the top's combinational logic is one row, and
the last row holds the sixteen tiles with the configuration, APB and reset
registers.

Result
------

.. code-block:: text

   column trunks: 0 in 8 rows
   worst slack max -599.33
   FIGURE power_full_ss_mw 40.006
   FIGURE power_partial_ss_mw 37.315
   FAIL: partial load at SS: 37.315 mW, 93.3% of full load, at most 45%

.. list-table::
   :header-rows: 1

   * - Placed top, SS, mW
     - Full before
     - Full after
     - Partial before
     - Partial after
     - Idle before
     - Idle after
   * - link register, skid, cull register
     - 0.12
     - 0.12
     - 2.86
     - 2.87
     - 0.03
     - 0.03
   * - walker
     - 0.25
     - 0.25
     - 1.75
     - 1.78
     - 0.01
     - 0.01
   * - window registers
     - 1.10
     - 2.15
     - 1.68
     - 2.24
     - 0.04
     - 0.04
   * - column trunk buffers
     - 0.56
     - 0
     - 4.34
     - 0
     - 0.02
     - 0
   * - packer and sideband
     - 8.10
     - 8.20
     - 2.57
     - 2.60
     - 0.18
     - 0.18
   * - record repeaters
     - 1.47
     - 1.47
     - 0.41
     - 0.41
     - 0.02
     - 0.02
   * - top combinational logic
     - 2.66
     - 3.07
     - 2.71
     - 3.03
     - 0.05
     - 0.05
   * - repair buffers
     - 3.06
     - 5.09
     - 3.02
     - 12.88
     - 0.14
     - 1.24
   * - tiles, configuration, APB, resets
     - 19.64
     - 19.65
     - 11.91
     - 11.50
     - 1.32
     - 1.32
   * - total
     - 36.96
     - 40.01
     - 31.25 (84.6%)
     - 37.32 (93.3%)
     - 1.79 (4.8%)
     - 2.88 (7.2%)

Cause
-----

The column trunk code of the top's placement script builds a trunk buffer
for each tile column only on a net whose tile pins lie in two or more
columns, and leaves every other net alone. With a register for each column
no window net reaches two columns, so no trunk was built ("column trunks: 0"),
and each register drove its 220 um trunk over four tiles directly. The
placement's repair then buffered those nets wherever it could, which cost
9.9 mW more at partial load than the trunk buffers that it replaced and
left placed setup at -599 ps against -50 ps for the baseline. The window
registers themselves cost what the specification sized (0.56 mW more at
partial load and 1.05 mW more at full), and the tiles drew 0.41 mW less.

The measure cannot be judged on this flow: it needs the trunk code to build
one trunk buffer row for each column net as well, which is a change to the
placement script and was not made here. The trunks' 4.34 mW at partial load
remains the largest single item that A would address.
