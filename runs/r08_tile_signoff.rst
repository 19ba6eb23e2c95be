Tile sign-off (r08)
===================

The first whole sign-off run of ``rast_tile`` failed two checks. ``record``
failed because no figures had been recorded yet. ``slack`` failed hold in
shift mode at every corner, worst at FF:

.. code-block:: text

   fail hold/shift/FF: -0.016573 ns (at least 0), win_bary0_dy[23] to
   u_bary0.dy_s1[23]$_DFF_P_/D; 646 of 3999 endpoints miss, by 7.021 ns in all

The functional constraints already gave the window inputs a minimum delay of
25 ps, the fast clock-to-output of the north band's window registers, which
clock with the tile flops. The shift constraints still had 0 ps on every
input, although the same registers drive the same pins in shift mode. With
25 ps on ``win_*`` in shift mode too, and the tile's shift budget in its
sign-off configuration to match, the second run passed every check and
recorded its figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - hold, shift, FF (ns)
     - -0.0166
     - passes (func FF +0.0084)
   * - setup, func, SS (ns)
     - +0.0227
     - +0.0227
   * - verdict
     - SIGNOFF FAIL (slack, record)
     - SIGNOFF PASS

Other figures of the passing run: 10,563 synthesized cells, 12,334 placed
cells on 1,867 um2 of cell area, utilization 61.1% after the clock tree and
repair, clock latency 157 ps and skew 12 ps at SS, static drop 0.11%, power
1.24 mW on the full-load run, 100% of lines and 97.4% of branches covered,
29 of 30 mutants and 19 of 20 control mutants caught (96.7% and 95%), no router or DRC
violation beyond the kit's stock markers. The run took 12 minutes on 8
cores. Antenna rules do not exist in the kit, and nothing was frozen, so
those checks were not applicable.

After the M5 tracks of the tile moved onto the M3 offset (so that the top can
place mirrored tiles) and the top's walker selects lost their hold term, the
whole run was repeated (r12). It passed again, with setup slack of +32.3 ps at
SS, hold of +8.5 ps at FF, 12,285 placed cells, a static drop of 0.11% and
1.24 mW on the full-load run, and recorded its figures.

Without the tile's ``quad_valid`` output the whole run was made once more at
commit 227a43c (r15). It passed, with +25.7 ps setup at SS, +6.7 ps hold at
FF, 12,668 placed cells on 1,891 um2, utilization 61.8% after the clock tree
and repair, a clock latency of 159 ps, a static drop of 0.10% and 1.23 mW on
the full-load run.
