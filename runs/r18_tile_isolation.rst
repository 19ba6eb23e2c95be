Tile operand isolation (r18)
============================

The early power estimate (r17) put partial load at 86.2% of full on the
placed top, against the specification's 45%. A first change gated the tile's
input stage by its quad lying in the box. It measured the same as before on
the routed tile (partial load 55.7% of full for tile (0,0) at SS) because the
issue stage already sends ``win_active`` only to tiles whose quad lies in the
box, so it was reverted.

The activity of tile (0,0) in the partial run showed the cause inside the
tile. Its operand inputs changed 312 times in the load window while it took
63 windows, because the pair's window register loads whenever any tile of the
pair takes a window. Every operand input is now forced to zero while
``win_active`` is low.

.. list-table::
   :header-rows: 1

   * - Tile (0,0), routed, SS
     - Before
     - After
   * - full load (mW)
     - 1.160
     - 1.158
   * - partial load (mW)
     - 0.646
     - 0.612
   * - partial share of full
     - 55.7%
     - 52.8%
   * - idle share of full
     - 6.5%
     - 6.2%
   * - cells
     - 10,580
     - 11,263
   * - routed setup slack (ps)
     - +30.2
     - +21.3

At partial load the tile's power splits into 44% sequential, 43%
combinational and 13% clock. The 63 windows that it takes each bring a new
primitive, so every operand bit of its wide adders changes, while the
full-load windows of one large triangle differ only in their origin. This
per-primitive cost, and the same cost in the link, skid, cull, walker and
broadcast registers at the top, is what keeps partial load far above 45%.

The whole sign-off run on the tile with the isolation passed every check but
``record``, whose recorded figures (cells, core and die area) were those of
r15. The recorded figures were taken from this run and the tile was run again
whole (see the run table).

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail core_area_um2: 3181.3, recorded as 3087.6 (within 61.8)
           fail die_area_um2: 3493.2, recorded as 3394.9 (within 67.9)
           fail synth_cells: 11263, recorded as 10580 (within 212)
   figures: ... setup_slack_ns=0.028071 hold_slack_ns=0.011188 ...
