Schedule bench for degenerate primitives in the front end
=========================================================

The testbench checks the ideal schedule only in runs without degenerate
primitives, so a front end that takes or issues a live primitive a cycle late
behind a culled one passes it. Measure B did exactly that in run r28 (rows P1
and P2 of the design review). The schedule bench (``tb/rast_schedule_tb.sv``,
``make bench-schedule``) closes that gap before the front-end measure is
built, and the measure will be held to it.

Bench
-----

The bench runs an ideal machine beside the block, built from the Pipeline,
Hold, Packer, Credits and Throughput and latency sections of the
specification and from the ``tri_ready`` rule of the Interface document. The
queue rule that it adds, where the specification gives no cycle for a
degenerate primitive, is stated under Verification in the specification. At
every edge it compares:

* ``tri_ready``, so every link handshake lands on its ideal edge,
* ``win_active``, ``hold`` and the three E operands at the ports of all
  sixteen tiles, so every window issues on its ideal edge,
* ``lane_valid`` and ``lane_data`` against the groups of the reference model,
* the shader launch's overflow count.

The machine also checks that every live primitive's first window issues at
the unheld edge max(u(T) + 3, V + 1) of the Throughput and latency section,
and fails a stream in which a selection would find a lane without credit.
Credits are 8 and the shader launch frees every quad at once. Each stream
starts from a core and APB reset, and the counters are read and compared
after it drains.

.. list-table::
   :header-rows: 1

   * - Group
     - Streams
     - Case
   * - p1
     - 16 walks, 3 held
     - PA, PB, PC, degenerate PD, PE back to back. PA walks one to four
       windows, PB and PC one or two, or PA is one to three full windows,
       which hold
   * - p2
     - 23
     - a window of 8 or 16 quads (one or three held edges), then a degenerate
       primitive offered 0 to 10 cycles after it and two live ones; also a
       2 x 2 block of full windows followed by a queue with three degenerate
       primitives
   * - edges
     - 9
     - degenerate primitive standing on the link before the enable write,
       live one first after reset, degenerate last, runs of two and three,
       runs behind a five-window walk, between one-window primitives back to
       back and with gaps of one and two cycles, degenerate primitives alone
   * - random
     - 1
     - 160 primitives, about a third degenerate, one-window, full-window
       blocks and walks, 80% back to back

The tile probes reach inside the top, which the sign-off's mutant build
flattens, so they are compiled only with ``TILE_PROBES`` defined, as the make
target does. The sign-off configuration lists the bench as an extra bench
without it, and it then checks the link and the lanes alone.

Results on the released RTL
---------------------------

``make bench-schedule`` passes every group in Verilator and in the simulator.
In the p1 stream with PA of one window and PB of two, PD is dropped while C
still holds PC, PE is taken in the same edge and its window follows PC's with
no bubble (``+trace``)::

  p1_walk121 edge 704: primitive 3 taken, degenerate 1, 1 queued
  p1_walk121 edge 705: primitive 3 dropped at the cull
  p1_walk121 edge 705: primitive 4 taken, degenerate 0, 1 queued
  p1_walk121 edge 707: window (24960,9024) of primitive 2 issues, 1 quads
  p1_walk121 edge 708: window (7896,19936) of primitive 4 issues, 3 quads

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-schedule``, Verilator and the simulator
     - 4 of 4 groups pass in each, 52 streams
   * - ``signoff run ... --only design,bench``
     - design 14 of 14, bench 14 of 14; the bench check runs only the
       testbench of the design file, not the extra bench
   * - ``signoff run ... --only design,bench,coverage``
     - coverage 100% of lines and branches; its logs show the extra bench's
       four runs ending in BENCH PASS
   * - ``signoff run ... --only mutants``
     - 30 of 30 and 16 of 20 caught, the survivors 93, 102, 103 and 104 of
       the mutant record, so the new bench catches no further survivor

Bad inputs
----------

Three copies of the RTL outside the repository were each changed in one line
and run with ``make bench-schedule SCHEDULE_RTL=...``. The first keeps a
degenerate primitive at the head of the queue until C is free, as measure B
did. The second keeps it there at a held edge. The third drops ``tri_ready``
one primitive early.

.. list-table::
   :header-rows: 1

   * - Copy
     - p1
     - p2
     - edges
     - random
   * - degenerate waits for C
     - 7 of 19 fail
     - 5 of 23 fail
     - 1 of 9 fails
     - fails
   * - degenerate held by ``hold``
     - pass
     - 5 of 23 fail
     - pass
     - fails
   * - ``tri_ready`` one early
     - fails
     - fails
     - fails
     - fails

Both simulators gave the same verdict for every group, and the third copy
stopped each group at the bench's limit of 30 misses. The first copy reproduces row P1::

  BENCH FAIL p1_walk121 edge 705: tri_ready is 0, the ideal schedule has 1 with 1 primitives queued
  BENCH FAIL p1_walk121 edge 708: win_active is 0000, the ideal schedule has window (7896,19936) of primitive 4 with 0cc0
  BENCH FAIL p1_walk121 edge 714: lane_valid is 0000, the ideal schedule has 0111

In p2 both cull copies fail only where the degenerate primitive sits in the
queue at a held edge (gap 6 behind one held edge, gaps 6 to 8 behind three,
and the backed-up stream).

Open
----

* The sign-off's bench check does not run an extra bench, so the schedule
  bench binds in coverage and mutants, without the tile probes, and through
  ``make bench-schedule``, which CI does not run.
* Gate-level runs of the bench were not made.
* The random stream draws different primitives in the two simulators (50 and
  59 of 160 degenerate) from the same seed. The cause was not traced. Each
  simulator checks its own stream against the machine.
* Window issue is observed as ``win_active`` at the tile ports. A measure
  that changes what ``win_active`` means, such as the edge test per quad at
  window issue (row C1), changes the expected bits with it.
