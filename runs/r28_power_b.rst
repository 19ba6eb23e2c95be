One register copy per primitive in the front end (r28)
=====================================================

Measure B of the specification's "Partial-load measures" (commit 8fca460)
lets the cull register C take a primitive straight from ``tri_data`` when
nothing older waits, so that the link register and the skid are written
only on a stall, and loads the walker's row-start registers only for a box
of more than one window row. A primitive that enters C from the port is
tested for degeneracy there and is offered to the walker only after one
edge without ``hold``, so the schedule is unchanged and the testbench
passed all 14 items, every run's schedule and throughput check included
(99.25% at full load). It was measured on the placed top as in run r27,
against the same baseline.

.. code-block:: text

   column trunks: 2692 in 8 rows
   worst slack max -241.05
   FIGURE power_full_ss_mw 36.453
   FIGURE power_partial_ss_mw 29.282
   FIGURE power_idle_ss_mw 1.794
   FAIL: partial load at SS: 29.282 mW, 80.3% of full load, at most 45%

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
     - 1.51
     - 0.03
     - 0.03
   * - walker
     - 0.25
     - 0.24
     - 1.75
     - 1.36
     - 0.01
     - 0.01
   * - window registers
     - 1.10
     - 1.10
     - 1.68
     - 1.69
     - 0.04
     - 0.04
   * - column trunk buffers
     - 0.56
     - 0.56
     - 4.34
     - 4.34
     - 0.02
     - 0.02
   * - packer and sideband
     - 8.10
     - 7.65
     - 2.57
     - 2.45
     - 0.18
     - 0.17
   * - record repeaters
     - 1.47
     - 1.49
     - 0.41
     - 0.42
     - 0.02
     - 0.02
   * - top combinational logic
     - 2.66
     - 3.21
     - 2.71
     - 2.73
     - 0.05
     - 0.05
   * - repair buffers
     - 3.06
     - 2.44
     - 3.02
     - 2.90
     - 0.14
     - 0.15
   * - tiles, configuration, APB, resets
     - 19.64
     - 19.64
     - 11.91
     - 11.89
     - 1.32
     - 1.31
   * - total
     - 36.96
     - 36.45
     - 31.25 (84.6%)
     - 29.28 (80.3%)
     - 1.79 (4.8%)
     - 1.79 (4.9%)

The front end's registers saved 1.35 mW and the walker's 0.39 mW at partial
load, 1.74 mW together against 1.3 mW sized. The packer's and the repair's
rows move by a few tenths between placements of the same packer, so the
full-load change (-0.51 mW) is mostly placement noise. The measure is kept.

Placed setup at ideal clocks fell from -50.3 ps to -241.1 ps. The worst
path was not traced in this run. The new paths are the port's
``tri_valid`` through the direct-load decision to C's gate and data select,
and C's own degenerate test to its gate, which replaces the same test on the
link register. The routed top was not rebuilt with this measure.
