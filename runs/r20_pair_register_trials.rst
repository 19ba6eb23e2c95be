Pair registers at the pairs' axes: trials (r20)
===============================================

Run r19 found both pairs' window registers and pair-packers placed near the
die's middle, not at their pairs' axes as the specification's floorplan draws
them, and the east pair's operand bits running 155 um along the north band
before their column trunks. Three ways of holding them at the axes were
tried on the flow of commit b1f861c. None is kept; the flow places these
registers freely, as in run r19.

Fence regions overlapping the bands (r20a)
------------------------------------------

Each pair's window register (674 cells) and pair-packer (944 cells) got a
fence 43.2 um wide, centred on the pair channel, inside its band's fence.
The legalizer keeps a fence's area to its own cells, so the band cells that
global placement had put there were pushed out:

.. code-block:: text

   average displacement        5.2 u
   max displacement           39.2 u
   delta HPWL                   10 %

Setup repair after placement ended at -856 ps (ideal clocks), against
-52.7 ps without the fences. The run was stopped there.

Fence regions cut out of the bands (r20b)
-----------------------------------------

The band fences were made of three boxes each, leaving out the pair fences.
Legalizing moved cells little (average 0.3 um), but the design repair after
placement inserted 33,970 and then 39,095 buffers (8,051 and 53 without the
fences), and setup repair ended at -1,583 ps with a TNS of -2,235 ns, the
worst path from ``u_packer.group_west[0]`` to ``u_packer.g_lane[1].data``
through some 30 buffers. The cause was not found; the run was stopped.

Flops set down at the axes before global placement (r20c, r20d)
---------------------------------------------------------------

The window registers' flops (and in r20c also the pair-packers' slot flops)
were placed in blocks 43.2 um wide at the axes, every second site pair left
free, and fixed before global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS, ideal clocks (ps)
     - Tile pins' mean clock arrival (ps)
     - Global route
     - Detailed route
   * - without (r19, r21)
     - -52.7
     - 319.1
     - 1 track over
     - no violation
   * - window and slot flops (r20c)
     - -119.4
     - 350.7
     - 22,003 tracks over, horizontal, in the south band
     - 7,156 violations left; extraction refused the layout
   * - window flops only (r20d)
     - -169.7
     - 506.0 (tile flops 663.0, over the 595 ps limit)
     - not judged
     - stopped

In r20c the slot blocks stood where the records and the lanes cross the south
band, which overflowed it. In r20d the clock tree builder and the delay
balancing spent 190 ps more on the way to the tile pins, and 11,613 hold
buffers were needed (6,272 without). At placement the window-to-trunk paths
gained about 46 ps in r20c (+114 ps against +68 ps, ideal clocks), but every
trial lost more elsewhere.

What stays open
---------------

The broadcast's routed setup miss (-143 ps, run r19) remains. The trials
suggest that moving the window registers alone costs the clock tree and the
band's other paths more than it gains; the next candidates are a register
stage at each column's trunk foot, which the latency budget allows (6 of 9
cycles used), and balancing the tile pins among themselves.
