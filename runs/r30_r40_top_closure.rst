Top closure: repeaters by script, band crossings and grid straps (r30 to r40)
=============================================================================

Run r25 left the routed top 140.9 ps short of setup at SS, most of it on the
broadcast, with 4,176 slew violations, hold misses of 11 ps on scan links
and a static drop of 5.9% on VDD. Each run below was taken from synthesis to
the ECO stage with the tile of run r26 on four threads, and judged first at
placement and the clock tree, then at the routed stage before the ECO
(``7_route``, extracted) and after it (``8_eco``). Figures are the flow's
own, at SS with propagated clocks; the sign-off's are in the record of the
final run.

What r25 showed
---------------

The broadcast's worst path (``win_e0`` of tile (3,3), -119.9 ps) spent
510 ps between the east pair's register and its column's trunk buffer: the
register stood at x = 88.6 um, under the walker's bit that feeds both pair
registers, and the trunk buffer at 274.8 um, and repair had strung eight
BUFx2 cells at 50 to 87 ps of slew along the way (2.7 ps/um). The trunk
itself, one BUFx6f driving 220 um of M7 and four tile pins, took 124 ps
more. ``win_active`` (-144.1 ps) had the same string of small buffers.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - Run
     - Change
     - Result
     - What followed
   * - r30
     - A buffer at each pair's axis for every operand bit, a BUFx6f trunk
       buffer per column and a BUFx4f repeater in every row channel.
     - Global route overflowed 631 tracks, all at the two axes in the north
       band; routed -291 ps, the feeds from registers at the far end of the
       band to the axes at 2.7 ps/um, and 84 to 115 ps a channel span
       (28 fF, mostly coupling to the neighbouring trunks).
     - Axis buffers dropped; BUFx12f trunks and repeaters.
   * - r31
     - A branch buffer per bit placed after global placement between its
       two trunk feet, nearest the register, and a repeater every 60 um on
       the way there.
     - Clock tree -7.7 ps; routed -98.8 ps on the packer's slot data from
       ``held_over``; after the ECO -85.4 ps with 1,670 slew violations,
       1,446 on the lower rows' records (a tile output driving the
       pair-packers' selects) and 224 on the gap wires of the top rows.
     - Record repeaters at every channel crossing and below the lower
       rows.
   * - r32
     - Record repeaters (2,784 at crossings, 1,856 below the lower rows).
     - Four slew violations left after routing; placed -146 ps, because the
       north band's reset register had been voted into the south band and
       its resets ran up and down the die.
     - Each band's reset register assigned to its band.
   * - r33
     - Reset registers in their bands.
     - Routed -185.7 ps and TNS -16.5 ns over many control paths between
       the bands and inside the packer and the walker.
     - Timing-driven global placement tried beside it.
   * - r34
     - As r33 with timing-driven global placement.
     - Clock tree -58.0 ps; routed -107.5 ps, TNS -2.3 ns; the records of
       the top rows were buffered by the placement itself across the die
       and back before they were kept from repair. The ECO's reroute did
       not converge (7,000 violations after 19 minutes) and was stopped.
     - Records kept from the placement's buffering.
   * - r35
     - Records kept from repair before placement.
     - Clock tree -317 ps on nets from the north band to the south band:
       repair buffers took their driver's fence and were pulled back into
       it, so a net went down a channel, up again and down once more.
     - A trunk for every net between the bands.
   * - r36
     - 127 band crossings, each with a repeater in its band's edge rows,
       one in every row channel over a tile column and one in the other
       band.
     - Routed -198 ps on ``lane_valid`` (its pin at the east end of the
       edge, 230 um from its register) and on feeds that the timing-driven
       placement had buffered with BUFx2 strings; the ECO's design repair
       (length limit 70 um) added 4,020 buffers and its reroute did not
       converge (168,000 violations), and was stopped.
     - Valid and credit pins in the middle of their lane, feeds kept from
       the placement, length limit 180 um, enable chains with a repeater in
       every channel.
   * - r37
     - As described.
     - Routed -36.4 ps over 50 endpoints, hold +0.9 ps, no slew,
       capacitance or fanout violation, 16 tracks over in global route.
       With design repair only on real violations the ECO's reroute closed
       with no fault: -7.8 ps, hold +8.1 ps. Setup repair stopped at
       -28.1 ps with 16 cells sized, without and with its finish.
     - Super-low threshold cells open to the ECO's setup repair.
   * - r38
     - The ECO reads the SLVT views too.
     - Setup repair reached +5.2 ps before the reroute, with 78 cells
       changed, 60 of them swapped to SLVT; after the reroute -1.3 ps
       (TNS -2.6 ps), hold +12.3 ps.
     - The ECO's setup repair aims at 12 ps.
   * - r39
     - Setup margin 12 ps in the ECO (commit 1f50601).
     - After the ECO +8.0 ps setup and +8.1 ps hold at SS, no electrical
       violation, global route 12 tracks over, detailed route clean. The
       sign-off's gate-level simulation could not read the netlist: the
       repeater below each lower-row record pin bore its input net's name.
     - Net renamed.
   * - r40
     - The lower rows' record nets named apart (commit 8a1c8e4).
     - The same layout figures as r39, placement to GDS in six minutes.
       Whole sign-off in the release record.
     -

Grid
----

The drop along a band rail grows with the square of its span between straps
of its net. With straps of each net every 35.5 um, r25 dropped 2.8% in the
middle of the south band and 5.9% at its west end, fed from one side. A
third of a column (23.7 um) gives about (23.7 / 35.5)^2 x 2.8% = 1.3% in the
middle of a span, and a strap of each net within 2 um of each core edge
takes away the one-sided ends. The bands' global route stays within 16
tracks of overflow with the added via stacks.

Placement draws
---------------

The configuration of r40 was placed twice more with other seeds of the
global placement and taken through detailed routing (runs d2 and d3). The
broadcast does not appear among the worst paths in any draw; the spread comes
from the control paths of the packer and the APB read path.

.. list-table::
   :header-rows: 1

   * - Draw
     - Placed WNS (ps)
     - Clock tree WNS / TNS (ps)
     - Routed WNS / TNS before the ECO (ps)
     - Overflow (tracks)
   * - flow's seed (r37, r40)
     - -40.8
     - -51.9 / -533
     - -36.4 / -672
     - 16
   * - seed 2 (d2)
     - -65.0
     - -74.5 / -2,193
     - -86.6 / -2,617
     - 15
   * - seed 3 (d3)
     - -87.3
     - -85.0 / -1,431
     - -68.1 / -2,243
     - 3

Runs r16 and r22 to r24 moved by 100 to 300 ps with small netlist changes;
these draws move by 50 ps before the ECO. The ECO was run on the flow's own
draw only.

Project checks on r40
---------------------

``make -k checks`` on the layout of r40, with the tile of r26:

.. code-block:: text

   flat_setup_func_ss_ps 8.01      flat_hold_func_ss_ps 12.39
   flat_setup_func_ff_ps 248.03    flat_hold_func_ff_ps 11.59
   flat_setup_shift_ss_ps 67.78    flat_hold_shift_ss_ps 12.39
   clock_insertion_ps 440.5        scan_flops_on_chains 40561
   gated_flops_pct 99.44           slvt_pct 0.02
   channel_width_um 11.93          die_aspect 1.174
   power_full_ss_mw 35.816         power_partial_ss_mw 34.906
   power_idle_ss_mw 2.574          idle_share_pct 7.2
   FAIL: partial load at SS: 34.906 mW, 97.5% of full load, at most 45%

Every check passes but partial-load power. The channels now hold only
repeaters, clock buffers and ties. Partial load rose from 89.9% of full load
(r25) to 97.5%: full load is unchanged (35.82 against 35.71 mW), while a
fresh primitive in every window now also switches the BUFx12f trunk and
channel repeaters (8,076), the record repeaters and the band crossings.

What was not done
-----------------

The ECO was not run on the other draws. The routed figures of r30 to r36
are from the flow's extraction, not the sign-off's. Smaller trunk repeaters,
which would give back part of the partial-load power, were not tried.
