Slew on the test nets (r84 to r87)
==================================

The sign-off of run r76's layout failed one slew pin, ``max_length13976/A``
at 371.1 ps against 320 ps, while the ECO's own timer read 246 ps there (run
r79). The layout of r76 was built again at commit 1d10e4a and gave the same
figures (-81.4 ps before the ECO, +6.7 ps after it, the same pin at 371.1 ps
in ``signoff run --only slack,electrical``).

Cause
-----

The pin is on the ``test_mode`` net, which runs from its port to the sixteen
tiles and to the clock gates' test pins. The functional constraints hold
``scan_en`` and ``test_mode`` at 0 by case analysis. Under it the router's
timer reads a fraction of the slew on those nets, and its placement estimate
leaves them without wire. OpenSTA, as the sign-off, reads their full slew.
The same routed database and parasitics give, at the ten worst pins of
OpenSTA's reading:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pin (r76, SS)
     - flow's timer, case analysis set
     - flow's timer, case lifted
     - OpenSTA, router's extraction
     - OpenSTA, sign-off's extraction
   * - ``max_length13976/A``
     - 245.2
     - 397.7
     - 397.0
     - 371.1
   * - ``u_packer.g_lane[0].u_lane_gate.u_icg/SE``
     - 192.8
     - 338.3
     - 338.5
     - 313.6
   * - ``max_length17618/A``
     - 185.5
     - 333.0
     - 333.2
     - 307.8
   * - ``load_slew17616/A``
     - 143.5
     - 295.4
     - 295.5
     - 282.1
   * - ``u_packer.g_lane[3].u_lane_gate.u_icg/SE``
     - 138.6
     - 292.3
     - 292.4
     - 279.0
   * - ``u_packer.g_lane[2].u_lane_gate.u_icg/SE``
     - 124.7
     - 283.7
     - 283.9
     - 270.7
   * - ``u_walker.depth[32]$_DFF_P_/SE``
     - 20.6
     - 282.9
     - 283.0
     - 275.4
   * - ``rebuffer782/A``
     - 16.1
     - 282.6
     - 282.7
     - 275.0
   * - ``rebuffer598/A``
     - 15.6
     - 282.5
     - 282.6
     - 274.9
   * - ``u_skid.g_slot[0].data[266]$_DFF_P_/SE``
     - 15.6
     - 282.5
     - 282.6
     - 274.9

All ten are on the two test nets. With the case analysis lifted the flow's
timer reads what OpenSTA reads within 0.7 ps, so the gap is the case
analysis and not a weak driver model, as run r79 had concluded. The sign-off's
own extraction reads 4 to 8% below the router's on these nets.

The placement left the five length repair buffers of that ``test_mode``
branch 9 to 72 um apart. The clock tree stage's setup and hold repairs then
moved two of them beside a third, so that ``max_length13975`` (BUFx2) drove
133 um and 32.4 fF of wire to ``max_length13976``. Those repairs time the
functional mode only, so neither they nor the ECO saw the net.

The length repair's chains on r76's routed top (``flow/top/length_chains.tcl``
on ``8_ports``, OpenSTA on the router's extraction): 2,441 chains of 2,870
buffers, by driver size:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Driver
     - Nets
     - Wire, largest (fF)
     - Slew at a load, largest (ps)
     - Nets over 200 ps
   * - BUFx2
     - 823
     - 32.4
     - 397.0
     - 4
   * - BUFx3
     - 1,559
     - 24.5
     - 167.7
     - 0
   * - BUFx4, BUFx4f, BUFx5
     - 332
     - 20.2
     - 121.8
     - 0
   * - BUFx6f to BUFx16f
     - 156
     - 26.8
     - 144.7
     - 0

Every net over 200 ps is driven by a BUFx2 with more than 20 fF of wire, and
the two over the limit are on the ``test_mode`` net.

Fix
---

Commit 8ce3c0f, with the sizes derived from the table above:

* The clock tree stage repairs slew and load once more with the case
  analysis lifted, after its hold repair (9, 7 and 4 nets got buffers in the
  three draws below).
* The placement, the clock tree stage and the ECO size each length repair
  buffer while a load of the net it drives reads over a bound, with the case
  analysis lifted: 160 ps on estimated wires, since the estimate read 243 ps
  where the routed net read 402 ps, and 240 ps on routed wires, which leaves
  a quarter of the limit for the reroute and the sign-off's extraction.
* The ECO counts slew, capacitance and fanout violations with the case
  analysis lifted, and reads the limits again with OpenSTA on the netlist and
  extraction of the routed stage and of each round, in both modes
  (``flow/top/electrical.tcl``). Every net with a pin that OpenSTA names is
  repaired, and where the flow's timer sees no violation on it, a buffer that
  drives it takes two sizes more.
* ``make top-electrical`` reads the final top with OpenSTA in both modes, and
  the stream waits for it to find no violation.

On r76's own final layout the new check fails, as it should:

.. code-block:: text

   max_length13976/A                     320.0  397.0  -77.0 (VIOLATED)
   u_packer.g_lane[0].u_lane_gate.u_icg/SE  320.0  338.5  -18.5 (VIOLATED)
   max_length17618/A                     320.0  333.2  -13.2 (VIOLATED)
   electrical: 3 slew, capacitance and fanout violations in 8_ports, mode func

The new ECO stage alone, on r76's routed database (r84), named the same three
pins before its first round, repaired the two nets that carry them, and
closed in one round with no pin over in OpenSTA:

.. code-block:: text

   opensta: 3 pins over a limit in 7_route: max_length13976/A max_length17618/A {u_packer.g_lane[0].u_lane_gate.u_icg/SE}
   setup -81.4 ps, hold -5.6 ps, 2 slew, capacitance and fanout violations, 3 pins over in OpenSTA
   design repair on 2 nets: net37 net13975
   opensta: 0 pins over a limit in 8_eco:
   setup 14.7 ps, hold 3.5 ps, 0 slew, capacitance and fanout violations, 0 pins over in OpenSTA

Three draws
-----------

The kept configuration with the fix was built in three placement draws at
commit 8ce3c0f, each through the port buffers and the OpenSTA reading of the
final top, and each judged by ``signoff run --only slack,electrical`` with an
output folder of its own. The flow's draw (r85) is byte for byte the layout
that main's build gives at the release commit (same routed DEF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Flow's draw (r85)
     - Seed 2 (r86)
     - Seed 3 (r87)
   * - routed setup before the ECO (flow's timer)
     - -96.4 ps
     - -43.3 ps
     - -40.8 ps
   * - ECO rounds
     - 3
     - 3
     - 2
   * - setup and hold after the ECO (flow's timer)
     - +11.2 and +16.7 ps
     - +10.7 and +16.3 ps
     - +13.8 and +13.3 ps
   * - pins over a limit, flow's timer with the case lifted and OpenSTA
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - worst slew in OpenSTA (router's extraction)
     - 253.7 ps
     - 261.4 ps
     - 300.8 ps
   * - sign-off setup and hold, slack and electrical items
     - +18.6 and +16.6 ps, pass
     - +18.1 and +16.8 ps, pass
     - +20.6 and +12.3 ps, pass
   * - test-net buffers added by the clock tree stage's repair
     - 14 in 9 nets
     - 9 in 7 nets
     - 4 in 4 nets
   * - full, partial and idle load at SS
     - see run r88
     - 35.36, 29.50 (83.4%), 2.48 mW
     - 35.32, 29.74 (84.2%), 2.48 mW
   * - clock tree cells and full-load power
     - see run r88
     - 798, 2.71 mW
     - 759, 2.63 mW

The routed setup before the ECO spread over 55.6 ps, the same order as the
47.7 ps of runs r76 to r78. The electrical items' only failure in the three
runs was the pending row of the electrical item, under which nothing failed
any more; the row was removed.

At the ten worst pins of OpenSTA's reading on the flow's draw (r85), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pin (r85, SS)
     - flow's timer, case analysis set
     - flow's timer, case lifted
     - OpenSTA, router's extraction
     - OpenSTA, sign-off's extraction
   * - ``column_trunk_2663_repeater_1/A``
     - 253.6
     - 253.6
     - 253.7
     - 242.0
   * - ``walker_feed_609_tap_0/A``
     - 252.3
     - 252.3
     - 252.3
     - 238.1
   * - ``rebuffer782/A``
     - 18.5
     - 251.9
     - 252.0
     - 245.1
   * - ``rebuffer598/A``
     - 17.5
     - 251.8
     - 251.9
     - 245.0
   * - ``u_skid.g_slot[0].data[266]$_DFF_P_/SE``
     - 17.3
     - 251.8
     - 251.9
     - 245.0
   * - ``u_skid.g_slot[2].data[266]$_DFF_P_/SE``
     - 16.9
     - 251.8
     - 251.9
     - 245.0
   * - ``rebuffer864/A``
     - 16.5
     - 251.7
     - 251.8
     - 244.9
   * - ``u_skid.g_slot[0].data[294]$_DFF_P_/SE``
     - 15.9
     - 251.7
     - 251.8
     - 244.9
   * - ``u_skid.g_slot[2].data[294]$_DFF_P_/SE``
     - 15.9
     - 251.7
     - 251.8
     - 244.9
   * - ``u_walker.depth[32]$_DFF_P_/SE``
     - 15.0
     - 251.6
     - 251.7
     - 244.8

The worst pin falls from 371.1 to 245.1 ps in the sign-off's extraction, and
the scan enable's loads, still the largest class, keep 68 ps under the
limit. The length repair's chains on r85's routed top: 2,441 chains of 2,882
buffers, largest slew at a load 216.2 ps (one BUFx2 net, 23.8 fF, and one
BUFx4f net, 34.3 fF), none over 240 ps.

What was not checked
--------------------

The bounds of 160 and 240 ps were set from the figures above and not swept.
The shift mode's reading was taken from OpenSTA only. The draws' power and
clock tree figures are those of ``make check-power-rast_top`` and ``make
report-power-units-rast_top`` on each routed top.
