Column-head checks in shift mode
================================

The column-head checks (``tb/rast_column_checks.sv``), bound into
``rast_issue``, failed as soon as ``test_mode`` rose. After traffic with
two live primitives, one covering pixels (64..79, 64..79) and one covering
(8..11, 8..11), and with every quad sent and every credit back, ``shift``
(``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns) gave within a few
cycles:

.. code-block:: text

   column 3: head changed with no tile of its column active or under hold

``test_mode`` alone at the rated clocks failed the same way, ``scan_en``
alone did not.

Cause and fix
-------------

The check predicted a head load from ``!hold`` and its column's active bits
only. ``rast_column_window`` gates the head's clock with ``test_mode`` on the
gate's test-enable pin, so in test mode the head loads the walker's operands
at every edge, which is the specified behaviour. The check's load term now
includes ``test_mode``. The RTL is unchanged.

The other bound module, the front end's slot checks
(``tb/rast_front_checks.sv``), reads only the skid's bookkeeping and C's
slot, which are clocked by ``clk`` without a gate, and held in both new
streams. The proof wrappers ``tb/rast_proof_tile.sv`` and
``tb/rast_proof_top.sv`` check nothing themselves, and every mutant proof
that uses the top's wrapper sets ``test_mode`` and ``scan_en`` to 0. The
tile reset proof (``tb/rast_tile_reset_proof.sv``) ties ``test_mode`` to 0
and takes the record register as loading on ``quad_early`` without
``hold``, so it covers ``func`` only, which is the mode of the tile reset
rules. The cycle model of the gate (``tb/rast_clock_gate_cycles.sv``) opens
on either pin. None of these was changed.

Bench
-----

The schedule bench (``make bench-schedule``) now compiles both bound
modules in and has two more streams. Stream ``shift`` runs the traffic
above, raises ``test_mode`` and ``scan_en``, moves both clocks to 10 ns,
runs 40 cycles with a new ``scan_in`` in each, then lowers ``scan_en``,
holds both resets low, lowers ``test_mode``, returns to the rated clocks
and runs eight primitives (three degenerate) against the ideal machine.
Stream ``test_mode`` does the same with ``test_mode`` alone at the rated
clocks. Each bound module prints the cycles that it checked, and a run
passes only when both report a count above zero, so a check that is not
bound fails the run. The bench's Verilator build takes ``--assert``.

With the check before the fix, both new streams fail in both simulators
(exit 1):

.. code-block:: text

   [3250000] %Error: rast_column_checks.sv:64: Assertion failed in
     rast_schedule_tb.dut.u_issue.u_column_checks.g_column[2]: column 2: head
     changed with no tile of its column active or under hold
   %Error: .../rast_column_checks.sv:64: Verilog $stop

The simulator reports columns 2 and 3 at 325.434 ns and all four columns
10 ns later in ``shift``, and columns 2 and 3 in ``test_mode``. With the
check's file before the fix put back in ``tb/``, ``make bench-schedule``
with streams p1, shift and test_mode failed all three: the new ones on the
assertion, p1 because that file prints no count.

With the fix, all twelve runs pass (six streams in Verilator and in the
simulator, 1 minute 47 seconds from an empty folder):

.. list-table::
   :header-rows: 1

   * - Stream
     - Column cycles checked (Verilator / simulator)
     - With the check before the fix
   * - p1
     - 5,709 / 5,705
     - no assertion failed
   * - p2
     - 7,384 / 7,380
     - not run
   * - edges
     - 2,851 / 2,847
     - not run
   * - random
     - 597 / 683
     - not run
   * - shift
     - 736 / 732
     - fail, columns 2 and 3
   * - test_mode
     - 756 / 752
     - fail, columns 2 and 3

The fixed check was seen to fail on two broken copies of the RTL, made
outside the repository: with the head gate's test pin tied to 0, stream
``shift`` fails with ``column 2: head did not load the walker's operands in
test mode or with a tile active``, and with ``!hold`` left out of the head's
enable, stream ``p2`` fails with ``column 0: head changed out of test mode
with no tile of its column active or under hold`` in both simulators.
``make check-columns-rast_top`` (the testbench's seven runs with the column
checks) passes with the fix.

Not covered
-----------

* ``make check-columns-rast_top`` does not yet require the checks' count
  line, so it would pass a run in which the module is not bound.
* The ``random`` stream draws a different stream in Verilator and in the
  simulator (59 against 50 culled primitives), as it did before this change.
  The cause was not traced.
* In RTL simulation ``scan_en`` and ``scan_in`` reach nothing, because the
  chains are stitched in the layout, so these streams check the open gates
  and the reset bypass, not a shift. The chains are shifted on the routed
  netlists by ``make check-scan-rast_top``.
* In the simulator the 1 ps time precision rounds away the bench's half
  picosecond offset between the two clocks.
