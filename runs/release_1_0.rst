Release 1.0
===========

Release 1.0 is the design of commit 7e082f5. On a clean clone of it, with
``build/`` a link to an empty folder, the whole project was rebuilt and
judged by one call::

   SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record make signoff

It synthesized both levels, took the tile through its flow to GDS and views,
ran the sign-off command on the tile, took the top through its flow to GDS
and views with that tile, ran the sign-off command on the top, and ran the
project's own checks on both levels. The call took 78 minutes on this machine with six sign-off jobs, of
which the top's sign-off took 58. The rebuilt top is byte for
byte the layout of run r40 (its DEF and netlist equal those of r40's build);
the tile's stream differs from run r26's only in its time stamps.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=28488 die_area_um2=1.1823e+05 core_area_um2=1.1674e+05 cell_area_um2=12070
   wire_length_um=2.1278e+06 power_mw=37.921 period_ns=0.943 setup_slack_ns=0.017199
   hold_slack_ns=0.014507 timed_endpoints=58577 exceptions=17 excepted_endpoints=457

The record item wrote the run's main figures into runs/signoff.csv, as the
flag asks, and compared none. The tile's lock item passed here, since the
clone lies beside the locked limits; its other items are those of runs r18
and r26 on the same layout.

The worst paths of the top in each mode and corner, from the sign-off's path
tables:

.. code-block:: text

   func  SS  setup +17.2 ps  u_walker.depth[33] D, from u_walker.depth_dx[0]
   func  SS  hold  +16.4 ps  u_skid.tri_ready D, from tri_valid
   func  FF  setup +258.0 ps scan_lockup_19 D, from tile (1,1) scan_out[1]
   func  FF  hold  +14.5 ps  u_walker.bary_dx[2] D, from u_cull.primitive_data[490]
   shift SS  setup +57.5 ps  u_regs.response_data[24] D, from u_apb.request_address[7]

Electrical, clocks and drop from the same run:

.. code-block:: text

   slew/func/SS: 0 pins over; worst tile (1,0) test_mode 0.2551 ns (at most 0.3199)
   port_skew/func/SS/clk: 0.021434 ns (at most 0.04715); 0 of 1770 port registers over
   drop/VDD: 1.7237 % (at most 2), 12.1 mV at clkbuf_leaf_11__12394_ (130.734, 12.15)
   drop/VSS: 1.634 % (at most 2), 11.4 mV at clkbuf_leaf_10__12395_ (143.262, 9.72)

Against run r25 (setup -140.9 ps, hold -11.4 ps at SS and -10.0 ps at FF,
4,176 slew violations, drop 5.92% and 2.83%) every open item of the top's
sign-off is closed.

Project checks
--------------

``make -k checks`` at the end of the call, on the rebuilt layouts:

.. code-block:: text

   rast_top  flat_setup_func_ss_ps 8.01      flat_hold_func_ss_ps 12.39
             flat_setup_func_ff_ps 248.03    flat_hold_func_ff_ps 11.59
             flat_setup_shift_ss_ps 67.78    flat_hold_shift_ss_ps 12.39
             flat_setup_shift_ff_ps 432.82   flat_hold_shift_ff_ps 11.20
             clock_insertion_ps 440.5        scan_flops_on_chains 40561
             gated_flops_pct 99.44           slvt_pct 0.02
             channel_width_um 11.93          die_aspect 1.174
             power_full_ss_mw 35.816         power_partial_ss_mw 34.906    power_idle_ss_mw 2.574
             FAIL: partial load at SS: 34.906 mW, 97.5% of full load, at most 45%
   rast_tile flat_setup_func_ss_ps 21.30     flat_hold_func_ff_ps 11.59
             clock_insertion_ps 177.6        utilization_pct 58.8    gated_flops_pct 99.75
             FAIL: partial load at SS: 0.612 mW, 52.8% of full load, at most 45%

Every check passes at both levels but partial-load power, so the call ended
with make's error status, as the target does when any step fails. The flat
timing of the top is within 9 ps of the sign-off's at SS (setup +8.0
against +17.2 ps, hold +12.4 against +16.4 ps). The flat check times the
tiles' routed netlists with their parasitics, where the sign-off reads their
Liberty views, and uses the flow's extraction; the difference was not traced
further. The
tile's own partial-load share is shown for the record; the limit is the top's.

What stays open
---------------

Partial-load power (97.5% of full load at SS, against 45%) is the one miss,
under its pending row with the three measures that were built and measured
(runs r27 to r29). Three control mutants survive with undecided proofs (the
surviving mutants record).

What was not done
-----------------

The ECO was run on the flow's own placement draw only. The read-back of the
hand-off views is recorded in the hand-off record.

The recorded figures
--------------------

The call above passed the sign-off's ``record`` item only because
``--record`` writes the figures instead of comparing them. Commit 7e082f5
still held run r25's figures in runs/signoff.csv (setup -0.14092 ns, hold
-0.011381 ns, cell area 8,886.4 um2), so a plain ``make signoff`` on a clean
checkout of it gives SIGNOFF PASS for the tile and SIGNOFF FAIL for the top
on ``record``. The recorded figures of this run were committed in 30ed56f,
which changes nothing else in the design or the flow, so 30ed56f is the
commit of release 1.0 whose plain ``make signoff`` is expected to pass. That
call was not run on it. A tag ``v1.0`` was made in the working repository
only and is not part of a clone, so the release is named by its commit.
