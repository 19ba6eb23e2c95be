Sign-off of the fixed top (r88)
===============================

``SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record make signoff`` ran in the working
build at commit 4413c1a, whose top is byte for byte the layout of run r85
(the same routed DEF), with the tile of run r49t.

.. code-block:: text

   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   rast_top: setup_slack_ns=0.018627 hold_slack_ns=0.016554 cell_area_um2=10593 power_mw=38.52
             timed_endpoints=61339 exceptions=17 excepted_endpoints=463

The record item wrote these figures into runs/signoff.csv and compared none.

The project's checks (``make -k checks``) at the end of the call:

.. code-block:: text

   rast_top  flat setup func SS +18.47 ps, hold +34.08 ps; FF hold +11.51 ps
             shift setup SS +252.44 ps, hold SS +34.08 ps, FF +11.51 ps
             clock insertion 436.5 ps; 39,651 of 39,651 flops on 8 chains, shifted
             gated flops 99.38%; SLVT 0.07% (186 cells); aspect 1.174; channels 11.93 um
             full 36.159 mW, partial 30.232 mW (83.6%), idle 2.465 mW (6.8%) at SS
             FAIL: channels hold ... 3 others, such as remap24925 (XOR2x2_ASAP7_75t_L)
             FAIL: partial load at SS: 30.232 mW, 83.6% of full load, at most 45%
   rast_tile gated flops 99.74%; insertion 164.8 ps; flat setup +20.21 ps, hold +11.51 ps at FF
             FAIL: partial load at SS: 0.533 mW, 48.0% of full load (the limit is the top's)

The three logic cells in the channels were rebuilt there by the setup repair
of the placement or clock tree stage, which may rebuild logic; only the ECO's
repair skips that. They stand in the pending list. The power split of the
layout (``make report-power-units-rast_top``) gives the clock tree 1,105 cells
and 3.10 mW at full load and the repair buffers 5.01 mW, as in run r76
(runs r73 to r76's trace).

``make -j4 handoff`` and ``make -j4 handoff-check`` ran on this layout after
the sign-off and passed, including every scan input ending a setup and a hold
path in the shift views.

Not done: the plain ``make signoff`` of a clean checkout with these figures,
so release 1.1 was not made.
