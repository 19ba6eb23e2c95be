Tile sign-off with the frozen RTL (r26)
=======================================

The reset synchronizer's source changed after run r18 (commit 86f7117). The
tile lists that file among its design files but does not instantiate it, so
its synthesis gave the same netlist and every later stage kept its content.
The whole sign-off ran again on the same layout, at commit f51f842, in a
checkout of its own (so the lock item found no locked folder beside it and
was not applicable there; it passes in the landing checks), with eight
cores, in about nine minutes:

.. code-block:: text

   SIGNOFF PASS rast_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, goals, faults
   figures: synth_cells=11263 die_area_um2=3493.2 core_area_um2=3181.3
   cell_area_um2=1923 wire_length_um=53440 power_mw=1.2276 period_ns=0.943
   setup_slack_ns=0.028071 hold_slack_ns=0.011188 timed_endpoints=8464

The tile's ECO stage (commit d8523c8) was then added on the routed database.
On this layout it found nothing to repair (setup +21.3 ps, hold +11.6 ps on
its own extraction), and the routed database, its netlist, parasitics,
stream and views stayed byte for byte the same.
