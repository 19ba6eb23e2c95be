Logic cells in the channels (r95 to r98)
========================================

The outline check of run r88 found three logic cells in the pair channel
between tile columns 0 and 1, just above the south band: ``remap24925``
(XOR2x2), ``remap24929`` and ``remap24930`` (OR2x2). The channels may hold
repeaters, clock buffers and tie cells only. The layout of r85 and r88 was
built again at commit bb0aa26 and gave r85's figures at every stage (-96.4 ps
before the ECO, three rounds, +11.2 and +16.7 ps after it), and
``make check-outline-rast_top`` failed on the same three cells:

.. code-block:: text

   FAIL: channels hold 11402 repeater, 64 tie, 527937 physical cells, and 3 others, such as
         remap24925 (XOR2x2_ASAP7_75t_L), remap24929 (OR2x2_ASAP7_75t_L), remap24930 (OR2x2_ASAP7_75t_L)

Cause
-----

The cells were counted on the database of each stage. After placement the
design holds 551 rebuilt cells and none stands in a channel. Every one of
them belongs to a band's fence (440 to the south band, 111 to the north
band). After the clock tree stage it holds 579, and four of the new ones
belong to no fence: the three logic cells above and an INVx2
(``remap24924``). The setup repair of the clock tree stage rebuilt 152 cones
of logic on this placement, and these four cells stand beside the cells that
drive them. Their inputs come from the INVx2 and from repair buffers that stand in the
pair channel at x = 90 to 92 um (``max_length14080``, ``max_length22748``,
``rebuffer2591``, ``rebuffer11528``), and they drive gates of the south band.
A cell in a channel lies in no fence, so the stage's step that adds
unfenced cells to the fence they stand in leaves it there, and legalizing
keeps it. The ECO's setup repair already builds no logic (run r25). The
router's setup tables of both stages are kept in tools/.

Fix
---

Commit 84c80c9 changes the clock tree stage only:

* Its setup repair sizes cells and adds buffers, but rebuilds and clones no
  logic, as the ECO's does. No gate was cloned at either stage before.
* Its last slew and load repair with ``scan_en`` and ``test_mode`` free is
  open only to the nets of the two test trees (from each port through its
  buffers) and to the nets that break a limit. With the first change alone
  (r95) that repair was open to the whole design. The ``quad_early`` net of
  tile (3,2) then ran from the tile's buffer at x = 163 um west to a buffer
  in the pair channel at x = 91 um, y = 80 um, and back east to its loads.
  The repair cut these spans with six small buffers, and the stage ended at
  -261.6 ps (the path below, shortened):

.. code-block:: text

   g_tile_row[3].g_tile_column[2].u_tile/quad_early (rast_tile)    690.68
   max_length17571/Y (BUFx2_ASAP7_75t_L)                          749.60
   load_slew32677/Y .. load_slew32680/Y (BUFx2, four)               994.60
   max_length23068/Y (BUFx2_ASAP7_75t_L)                          1025.64
   max_length32683/Y (BUFx3), max_length32684/Y (BUFx2)            1143.86
   ...
   u_packer.hold_east$_DFF_P_/D                                   1610.18   slack -261.58

The placement is unchanged, and so is its setup repair, which still rebuilds
logic. On r85's placement it stood at -318 ps after sizing and buffering and
at -111 ps after its rebuilds, and its rebuilt cells stayed in the bands in
all three draws (551, 408 and 383 cells).

Three draws
-----------

The fixed flow was built in three placement draws, each in a build folder
of its own: the flow's draw (r96) and ``PLACE_SEED`` 2 (r97) and 3 (r98).
The placement's repair ends at the figures recorded for the same draws
(runs r85, r77 and r78), and runs r85 to r87 used the layout scripts of
commit bb0aa26. Each draw was judged by ``make check-outline-rast_top`` and
by ``signoff run signoff/rast_top.toml --only slack,electrical`` with an
output folder of its own, and the clock tree was counted with ``make
check-power-rast_top`` and ``make report-power-units-rast_top`` on each routed
top. The figures before the change are those of r85 to r87, except the clock
tree stage of seeds 2 and 3, which was run again with the old stage on the
placements of r97 and r98 (r99t and r100t).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - r85
     - r96
     - r86
     - r97
     - r87
     - r98
   * - placement, setup after its repair (ideal clocks)
     - -58.2 ps
     - -58.2 ps
     - -21.7 ps
     - -21.7 ps
     - -44.0 ps
     - -44.0 ps
   * - clock tree stage, setup and hold
     - -53.4, +20.0 ps
     - -48.4, +20.0 ps
     - -21.1, +20.0 ps (r99t)
     - -61.5, +13.4 ps
     - -28.1, +20.0 ps (r100t)
     - -47.9, +10.7 ps
   * - clock tree stage, logic cells in channels
     - 3
     - 0
     - 0 (r99t)
     - 0
     - 0 (r100t)
     - 0
   * - routed, setup and hold before the ECO
     - -96.4, -7.4 ps
     - -127.8, -6.1 ps
     - -43.3 ps
     - -73.0, +1.8 ps
     - -40.8 ps
     - -81.5, +1.4 ps
   * - ECO rounds
     - 3
     - 1
     - 3
     - 1
     - 2
     - 2
   * - setup and hold after the ECO (flow's timer)
     - +11.2, +16.7 ps
     - +11.7, +5.5 ps
     - +10.7, +16.3 ps
     - +5.8, +3.7 ps
     - +13.8, +13.3 ps
     - +5.0, +15.0 ps
   * - sign-off setup and hold; slack and electrical items
     - +18.6, +16.6 ps; pass
     - +19.1, +12.5 ps; pass (36 and 13 items)
     - +18.1, +16.8 ps; pass
     - +14.5, +13.7 ps; pass (36 and 13 items)
     - +20.6, +12.3 ps; pass
     - +14.7, +13.3 ps; pass (36 and 13 items)
   * - channel check
     - fail, 3 logic cells
     - pass
     - not run
     - pass
     - not run
     - pass
   * - clock tree cells and full-load power at SS
     - 1,105, 3.10 mW (r88)
     - 1,105, 3.07 mW
     - 798, 2.71 mW
     - 798, 2.69 mW
     - 759, 2.63 mW
     - 759, 2.64 mW
   * - full, partial and idle load at SS
     - 36.16, 30.23 (83.6%), 2.47 mW (r88)
     - 36.10, 30.20 (83.6%), 2.48 mW
     - 35.36, 29.50 (83.4%), 2.48 mW
     - 35.28, 29.45 (83.5%), 2.51 mW
     - 35.32, 29.74 (84.2%), 2.48 mW
     - 35.37, 29.82 (84.3%), 2.50 mW

Every draw closes after the ECO, passes the channel check and passes the
sign-off's slack and electrical items. The clock tree is built before the
setup repair, so its cells are those of the same draw before the change.

Cost
----

At the clock tree stage the change moved setup by +5.0, -40.4 and -19.8 ps
in the three draws. On seed 2 the stage with the first change alone gave the
same -61.5 ps (r101t), so that loss comes from the setup repair without
rebuilt logic and not from the narrower slew repair. The hold repair then stopped short of its 20 ps
margin in seeds 2 and 3 (+13.4 and +10.7 ps), which the old stage reached on
the same placements. Before the ECO every routed draw was 30 to 41 ps
worse than before the change. The ECO's sizing recovered all of it, in one
round in two of the draws, so that it did not repair hold a second time,
and the flow's hold after the ECO fell from +16.7 and +16.3 ps to +5.5 and
+3.7 ps there. In the sign-off, setup moved by +0.5, -3.6 and -5.9 ps and
hold by -4.1, -3.1 and +1.0 ps in the three draws. Power and the clock tree moved by less than the spread
between draws.

Not run
-------

The whole sign-off (``make signoff``) was not run on any of the three new
layouts, nor were the project's other checks (flat timing, insertion, scan,
gated flops, SLVT share). The sign-off of r85's layout was not run again
here, since its figures at every flow stage came out as recorded. The old
clock tree stage of seeds 2 and 3 was run again only through that stage, so
the channel check of r86's and r87's final tops was not run, and their
routed figures before the ECO have no hold in the record. The placement's
rebuilt cells are kept out of the channels by the fences they join, which
the flow does not set itself, and only the outline check on the final top
would find one that landed in a channel.
