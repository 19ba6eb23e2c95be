Surviving control mutants on the measures' RTL
==============================================

The RTL frozen after the partial-load measures differs from release 1.0
(commit 7e082f5) in the tile and around the top's reset registers, so the
mutant proofs of the release no longer covered it. This record maps each
surviving mutant of the release onto the sign-off's current draw, kills the
tile's reset register mutant with a tile reset test, and runs the remaining
proofs again on the current RTL.

What changed
------------

The hash lists of ``make rtl-freeze`` now and at commit 7e082f5 differ in
these files: ``rast_tile.sv``, ``rast_tile_edge.sv``, ``rast_tile_plane.sv``,
``rast_cull.sv``, ``rast_issue.sv``, ``rast_skid.sv``, ``rast_top.sv`` and
``rast_walker.sv``, and ``rast_pair_window.sv`` gave way to
``rast_column_window.sv``. ``clock_gate.sv``, ``reset_sync.sv``,
``sync_2ff.sv``, both rounding units, ``rast_apb.sv``, ``rast_packer.sv``,
``rast_pair_packer.sv``, ``rast_regs.sv`` and ``rast_sideband.sv`` are
unchanged.

The sign-off draws its mutants from each expression's text, so the numbers
moved where lines moved. Each mutant was found again by its module, signal
and kind of change in the tile's whole sign-off of the main build (commit
8ce3c0f) and in the top's front-end run ``build/front_top`` (commit 1d10e4a),
which have the same RTL, benches and sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 26 16

   * - Release 1.0
     - Now
     - Change
     - Modules of the proof, changed
     - Verdict now
   * - tile 5
     - tile 5
     - test pin of ``u_cg_s1`` stuck at 1
     - ``rast_tile``, ``rast_tile_edge``, ``rast_tile_plane``
     - caught (``test=edges``)
   * - tile 107
     - tile 108
     - ``rst_q`` stuck at 1
     - the same three
     - caught (``resets,seed=4``), and proved hidden at the top
   * - top 93
     - top 94
     - ``tile_reset_n`` of tile (0,1) stuck at 1
     - the tile's three, and ``rast_top``, ``rast_issue``, ``rast_walker``
       for the reset rules
     - proved
   * - top 102
     - top 104
     - ``u_core_reset_sync.scan_rst_n`` stuck at 0
     - ``rast_top`` and most of the top around the unchanged synchronizer
     - proved equivalent
   * - top 103
     - top 105
     - ``test_mode`` stuck at 0 in ``!test_mode`` of ``sync_rst_n``
     - as for 104
     - proved equivalent
   * - top 104
     - top 106
     - ``core_up`` stuck at 1 in ``!core_up`` of ``u_apb.finish``
     - none (``rast_apb``, ``sync_2ff``, ``clock_gate``)
     - proved equivalent
   * - top 106 (caught, the control)
     - top 108
     - ``apb_pslverr`` stuck at 0 after ``!core_up``
     - none
     - caught (``test=core_reset``), different in the checker

Tile mutant 5 no longer survives. With the measures, stage 3 reads the
primitive's steps and depth range from stage 1 whenever the next window has
not overtaken it, and the mutant's stage 1 loads zeros in that cycle. The
top bench's ``edges`` run sees it in the tile's sign-off, and so did the
``apb_reset`` run in ``build/front_tile``:

.. code-block:: text

   BENCH FAIL edge 132 (124.476 ns): group 0 of window (64,64) of tag 00000002, 4 quads, lane 0
     expected quad (32,32) tag 002 | p0 outer 1 inner 1 depth 99ce96 bary 0000 8000 | ...
     seen     quad (32,32) tag 002 | p0 outer 1 inner 1 depth 000000 bary 0000 8000 | ...

Its induction proof and its equivalence case were taken out of the project.

Tile reset test
---------------

In the tile's whole sign-off, mutant 108 was the only surviving control
mutant. The tile registers ``rst_n`` once, and the mutant leaves the valid
flags to drain through a reset. The tile bench reset the tile only at power-up
and did not compare ``quad_early`` while the tile's reset register was 0, and
the Interface document said nothing about a tile reset. The outcome is now
given there as the RTL behaves ("Tile reset"). Windows presented from one
cycle before ``rst_n`` falls until the cycle in which it rises are lost,
``quad_early`` is 0 from the third reset cycle until the first window taken
after the reset reaches stage 3, and the first window taken is the one in
the second cycle after ``rst_n`` rises. The specification's reset paragraph
says how the top keeps every tile clear of those cases.

The tile bench (``rast_tile_stage_tb``) has a fourth run, ``+resets
+seed=4``, which resets the tile 68 times for 2 to 20 cycles, with covered
windows in the three cycles before each reset, at random through it and in
the two cycles after. It checks the outcomes of the table and compares
``quad_early`` and every record with the model in every cycle after the
first reset. It passes on the RTL in Verilator and in the simulator, in
about 0.1 s. The run was seen to fail on three altered copies of
``rast_tile.sv`` kept in the build folder, run in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - First errors of the reset run
   * - ``rst_q`` stuck at 1 (the mutant's patch)
     - ``cycle 109: quad_early 1, with rst_n falling in cycle 107`` and
       ``quad_early 1, expected 0``
   * - valid flags reset from ``rst_n``, without the register
     - ``cycle 108: the window of two cycles before the reset was not sent``
   * - two reset registers in series
     - ``cycle 109: quad_early 1, with rst_n falling in cycle 107``, then
       ``cycle 121: the window of the second cycle after the reset was not
       taken``

Each ended with ``BENCH FAIL`` in the simulator. In Verilator the runs of
seeds 1 to 3 passed on the first two copies, since they reset the tile only
at power-up, and the reset run stopped at its first error.

Then ``signoff run signoff/rast_tile.toml --only
design,bench,coverage,mutants -j 2 --out build/front_tile`` on commit 122e3a9
caught the mutant with the new run (``mutants/runs/108.log``). The same
command with ``-j 4`` and ``--out build/front_tile_final`` on commit 49cf442,
whose bench differs only in comments, gave the same verdicts in 99 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 127 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   108,control,caught,"rast_tile_stage_tb.resets,seed=4",rtl/tile/rast_tile.sv:126: rst_q stuck at 1

The tile bench is an extra bench, which does not count at a release, and the
top bench is locked. At a release mutant 108 therefore still counts as a
survivor (19 of 20 by the design's own bench), and the proof below says why
the top bench cannot see it.

Proofs on the current RTL
-------------------------

The reset rules that the cycle-level proof assumes were read again in
``rast_top``, ``rast_walker``, ``rast_issue`` and ``rast_packer``. A tile's
reset register still follows the north band's register, the walker's valid
flag, the ``win_active`` flops and the four hold registers are all reset by
the band registers, and the packer still takes ``quad_early`` only out of
its own reset. The column heads added by the measures hold data only.

The proof harness named the tile's stage registers of release 1.0, several
of which the measures removed, so it was brought up to the current tile.
Stage 2 now holds ``overtaken``, and stage 3 reads the steps and depth range
from stage 1 or from the copies according to it. The invariant therefore
also asks for equal stage 1 registers while stage 2 is valid and not
overtaken, and for equal copies while it is overtaken. A first form that
read ``overtaken`` through an alias wire left that wire undriven after the
register connections, and its induction failed in 1 s. Each proof ran on one
thread, two or three side by side, and ``tools/mutant_proofs.log`` keeps the
checker's verdict lines.

.. code-block:: text

   SBY  6:54:01 [rast_tile_reset_proof_mutant_94] summary: successful proof by k-induction.
   SBY  6:54:01 [rast_tile_reset_proof_mutant_94] DONE (PASS, rc=0)
   SBY  7:02:52 [rast_tile_reset_proof_mutant_108] summary: successful proof by k-induction.
   SBY  7:02:52 [rast_tile_reset_proof_mutant_108] DONE (PASS, rc=0)
   SBY  6:51:18 [rast_tile_reset_proof_short_reset_108] summary:   reached cover statement
        rast_tile_reset_proof._witness_.check_cover_rast_tile_reset_proof_sv_193_295 at
        rast_tile_reset_proof.sv:193.5-193.67 step 9
   rast_top_104                 exit 0  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   rast_top_105                 exit 0  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   rast_top_106                 exit 0  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   rast_tile_108_alone          exit 1  NOT-EQUIVALENT (exit 1)
   rast_top_108                 exit 1  NOT-EQUIVALENT (exit 1)

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Target
     - Mutant
     - Release 1.0
     - Now
   * - ``proof-mutant-94``
     - top 94, tile (0,1)
     - proved, 201 s (as 93)
     - proved, 321 s
   * - ``proof-mutant-108``
     - tile 108, every tile
     - proved, 168 s (as 107)
     - proved, 697 s
   * - ``proof-mutant-108_short``
     - tile 108, a reset of one cycle allowed
     - shown in cycle 9, 3 s
     - shown in cycle 9, 3 s
   * - ``tools/mutant_proof.py``, top 104
     - ``rast_proof_top``, all tiles boxed
     - equivalent (as 102)
     - equivalent, 12 s
   * - ``tools/mutant_proof.py``, top 105
     - ``rast_proof_top``, all tiles boxed
     - equivalent (as 103)
     - equivalent, 12 s
   * - ``tools/mutant_proof.py``, top 106
     - ``rast_apb``
     - equivalent (as 104)
     - equivalent, 0.6 s, on the same inputs
   * - controls: top 108, tile 108 alone
     - ``rast_apb``, ``rast_tile``
     - different
     - different, at ``apb_pslverr`` and ``quad_early``

The proofs of 94 and 108 ran first as ``proof-mutant-93`` and
``proof-mutant-107`` with the same harness (365 s and 746 s) and were run
again once the targets took the current numbers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Mutants, all
     - Mutants, control
     - Survivors
   * - tile
     - r26 (release 1.0)
     - 29 of 30
     - 19 of 20
     - 5, 107
   * - tile
     - whole sign-off of the main build
     - 30 of 30
     - 19 of 20
     - 108
   * - tile
     - ``build/front_tile``, with the reset run
     - 30 of 30
     - 20 of 20
     - none (19 of 20 by the design's own bench)
   * - top
     - r25 (release 1.0)
     - 30 of 30
     - 16 of 20
     - 93, 102, 103, 104
   * - top
     - ``build/front_top``
     - 30 of 30
     - 16 of 20
     - 94, 104, 105, 106

The four survivors at the top are proved on the current RTL: 94 at cycle
level under the reset rules that it assumes, 104 and 105 by the equivalence
checker with the tiles boxed, and 106 by the checker on the unchanged APB
unit. The sign-off still counts them, since its own proof asks for no change
under any inputs, ``test_mode`` included.

Not done
--------

The top's front-end run used three jobs and the tile's first one two, to
keep within four threads beside the proofs. The proofs are not part of ``make signoff``
or CI. The reset rules that the cycle-level proofs assume were read from the
RTL, not proved. Gate-level simulation of the new run was not part of these
runs.

With seed 4 the simulator compares its first record in cycle 12 and
Verilator in cycle 61, so the reset run compares 21,339 records in one and
21,290 in the other. The bench before this change does the same with seed 4
(20,000 against 19,951), while seed 1 gives 19,986 in both. Both pass, and
the cause was not traced.
