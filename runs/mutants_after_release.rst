Surviving mutants after release 1.0
===================================

Release 1.0 left three control mutants alive with no answer: tile mutant 5 and
top mutant 93, whose equivalence proofs ended undecided after about 950 s, and
tile mutant 107, which was not run (Surviving mutants and reset tests of the
top). This record reads each of them, tries the equivalence checker again with
a longer budget, and proves all three with a second set-up: an induction proof
at cycle level, with the relation between the two designs written out.

The mutants
-----------

The numbers and changes are those of the sign-off's mutants check
(``mutants/mutants.csv`` of the release sign-off).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect
   * - tile 5
     - test pin of ``u_cg_s1`` stuck at 1
     - The stage 1 registers load in every cycle in which the root clock runs.
       Without ``win_active`` they load zeros (operand isolation), where the
       original keeps the last window.
   * - tile 107
     - ``rst_q`` stuck at 1, in every tile
     - The reset no longer clears ``s1_valid``, ``s2_valid`` and
       ``quad_early``, and no longer opens the root clock gate. A window in
       flight when the reset starts drains through the tile instead of being
       dropped, and its record is loaded into ``quad_data``.
   * - top 93
     - ``tile_reset_n`` of tile (0,1) stuck at 1
     - The same for tile (0,1) alone, whose ``rst_q`` is 1 from the first
       cycle.

No port sees mutant 5 while ``test_mode`` is 0, because every register that
reads stage 1 is clocked through the stage 2 gate, whose enable is
``s1_valid``, and ``s1_valid`` is 1 only after a cycle in which both designs
loaded the same window. With ``test_mode`` at 1 the stage 2 gate opens as well
and the differing stage 1 contents reach ``quad_data``, so the mutant is seen
only when the test pin rises after functional traffic. The interface
specification has ``test_mode`` at 0 in functional mode.

No port sees mutants 107 and 93 under the reset rules. The tile's reset is the
north band reset delayed by one register, and the issue and packer registers
take the band reset one cycle earlier. So ``win_active`` and ``hold`` are 0 in
every cycle of a tile reset and ``win_active`` is 0 in the first cycle after
it. The drained flags are therefore 0 within three cycles, and the reset lasts
about 15 cycles at least by the rule at ``rst_n`` (three ``apb_pclk`` periods).
The packer takes ``quad_early`` only outside its own reset, which leads the
tile reset by one cycle, so the one ``quad_early`` pulse that the mutant adds
(two cycles after the reset starts) is never taken. The record that it loads is
read only after a later ``quad_early``, which loads a new record into both
designs first. A reset of one cycle shows the mutant (the cover run below), and
the reset rule forbids it. Four cycles are enough to hide it.

No test can kill these three: each needs either ``test_mode`` rising in
functional traffic or a reset shorter than the rule, which the specification
does not allow, so a bench that did either would check behaviour that is not
specified. An extra bench would also not count at a release (``signoff help
function``).

Equivalence checker, longer budget
----------------------------------

The proofs of Surviving mutants and reset tests of the top ran again with
``budget_wall_s: 4500`` in place of 1,200, on commit 22ae667: top 93 on four
threads and tile 5 on three, at the same time, on a machine shared with other
jobs. Mutant 107 was run on the tile alone, on one thread.

.. code-block:: text

   rast_top_93_tile01  exit 2  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
                       used up its share at 3520 s; no-proof no relation between the registers was found
   rast_tile_5         exit 2  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
                       used up its share at 3372 s; no-proof no relation between the registers was found
   rast_tile_107_alone exit 1  NOT-EQUIVALENT (exit 1)
   rast_tile_107_top_tile00
                       exit 2  INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
                       used up its share at 3315 s; no-proof no relation between the registers was found

.. list-table::
   :header-rows: 1

   * - Mutant
     - Set-up
     - Release 1.0
     - This run
   * - top 93
     - ``rast_proof_top``, tile (0,1) kept, 15 tiles boxed
     - undecided, no relation in 938 s
     - undecided, no relation in 3,520 s
   * - tile 5
     - ``rast_tile``
     - undecided, no relation in 988 s
     - undecided, no relation in 3,372 s
   * - tile 107
     - ``rast_tile`` alone
     - not run
     - different at ``quad_early`` in frame 5, within 20 s
   * - tile 107
     - ``rast_proof_top``, tile (0,0) kept, 15 tiles boxed
     - not run
     - undecided, no relation in 3,315 s

Mutant 107 on the tile alone is different, as it must be, because the tile's
own ports allow a window or a set flag during the reset. Its question needs the
reset rules of the top, and the checker can take them only through the whole
top with one tile kept, which is the set-up of mutant 93 once per tile. The
run with tile (0,0) kept started once top 93 and tile 5 had ended, on three
threads, and was undecided like top 93. The other fifteen were not made.

Induction at cycle level
------------------------

The checker searches for a relation between the registers of the two designs by
itself, and these mutants need one that holds only under a condition (the stage
1 registers alike while ``s1_valid`` is 1, and the record alike after a common
load). The second set-up states that relation and proves it by 1-induction with
SymbiYosys and Yices: every assertion holds at the start, and if all of them
hold in one cycle they hold in the next.

Each proof compares two copies of the tile RTL in one harness. Each gated clock
is taken as the enable of its registers, one proof step per clock cycle
(``tb/rast_clock_gate_cycles.sv``); ``make proof-mutant-N`` makes the copies
and refuses one in which an edge is left. Both tiles take the same inputs, and
``test_mode`` is held at 0.

``tb/rast_tile_mutant_proof.sv`` proves mutant 5 for any inputs, from any
power-up in which the two tiles start alike. It asserts that the ports are
equal, that every register but those of stage 1 is equal, and that the stage 1
registers are equal while ``s1_valid`` is 1.

``tb/rast_tile_reset_proof.sv`` proves mutants 107 and 93 from any power-up of
either tile, once a reset of four cycles or more has passed. It assumes these
rules of the top for each tile:

* while ``rst_n`` is 0, ``win_active`` and ``hold`` are 0;
* in the first cycle after a reset, ``win_active`` is 0;
* a reset lasts at least four cycles.

It asserts what the packer can see: ``quad_early`` in every cycle before one
with ``rst_n`` at 1, and ``quad_data`` in every cycle in which the packer may
read it (after a ``quad_early`` without ``hold``, and on through ``hold``,
outside the reset). The invariant ties the flags, the stage registers and the
record of the two tiles to the number of reset cycles just passed.

The proofs ran on commit 5344140, one thread each, beside the checker runs:

.. code-block:: text

   SBY  2:11:49 [rast_tile_mutant_proof] summary: successful proof by k-induction.
   SBY  2:11:49 [rast_tile_mutant_proof] DONE (PASS, rc=0)
   SBY  2:14:38 [rast_tile_reset_proof_mutant_107] summary: successful proof by k-induction.
   SBY  2:14:38 [rast_tile_reset_proof_mutant_107] DONE (PASS, rc=0)
   SBY  2:18:01 [rast_tile_reset_proof_mutant_93] summary: successful proof by k-induction.
   SBY  2:18:01 [rast_tile_reset_proof_mutant_93] DONE (PASS, rc=0)
   SBY  2:18:05 [rast_tile_reset_proof_short_reset_107] summary:   reached cover statement
        rast_tile_reset_proof._witness_.check_cover_rast_tile_reset_proof_sv_191_256 at
        rast_tile_reset_proof.sv:191.5-191.67 step 9

.. list-table::
   :header-rows: 1

   * - Target
     - Mutant
     - Result
     - Time
   * - ``proof-mutant-5``
     - tile 5
     - proved (k-induction, depth 1)
     - 122 s
   * - ``proof-mutant-107``
     - tile 107, every tile
     - proved (k-induction, depth 1)
     - 168 s
   * - ``proof-mutant-93``
     - top 93, tile (0,1)
     - proved (k-induction, depth 1)
     - 201 s
   * - ``proof-mutant-107_short``
     - tile 107, a reset of one cycle allowed
     - shown: the packer takes a ``quad_early`` that the two tiles disagree
       on, in cycle 9
     - 3 s

Both proofs were seen to fail on a bad input. An earlier form of the mutant 5
proof, with the same assertions, failed its induction step on mutant 107, which
shows at the tile's own ports. With the reset length rule taken out
(``107_short``), the proof of mutant 107 fails in its induction step, and a
cover run finds the failure itself: after a reset of four cycles, a window in
cycle 5 and a reset of one cycle in cycle 6, the original drops the window and
the mutant sends its ``quad_early`` in cycle 8, which the packer takes in cycle
9. A first run of the mutant 5 proof with ``test_mode`` free failed as well,
with ``test_mode`` rising onto stage 1 registers that differed, which is the
case described above.

Results
-------

* Proved: tile 5 (cycle level, ``test_mode`` at 0), tile 107 for every tile,
  and top 93 (both at cycle level, under the reset rules of the top).
* Killed: none. No legal test shows them.
* Undecided in the equivalence checker: top 93 (search share of 3,520 s used,
  59 minutes in all), tile 5 (3,372 s, 56 minutes) and tile 107 on the top
  with tile (0,0) kept (3,315 s, 55 minutes on three threads).
* Not run: tile 107 on the top with each of the other fifteen tiles kept.

What the proofs rest on
-----------------------

The cycle-level proofs take each clock gate as an ideal enable: the gate's
latch holds the enable that was present before the rising edge, and every input
of the tile comes from a register on the same clock. The reset rules of the
tile and the cycles in which the packer reads ``quad_early`` and ``quad_data``
were taken from the top's RTL (``rast_top``, ``rast_issue``, ``rast_walker``
and ``rast_packer``) by reading, and are assumed in the proof, not proved. A
reset of four cycles is assumed where the rule at the pin gives about fifteen.
``test_mode`` is held at 0 and ``scan_en`` is free.

The sign-off still counts the three as survivors, since its own proof asks for
no change under any inputs, ``test_mode`` included, and has no place for a
proof made elsewhere. Both levels stay within the mutant bars (tile 29 of 30
and 19 of 20, top 30 of 30 and 16 of 20, runs r25 and r26).

Not done
--------

Fifteen of the sixteen checker proofs of mutant 107 on ``rast_proof_top`` were
not run. Given top 93's result on the same set-up, each would need more than an
hour of four threads, and the cycle-level proof covers every tile. The
cycle-level proofs are not part of ``make signoff`` or CI. The release
documents (the README and the integration notes) still call the proofs of
these three undecided.

Later RTL
---------

These proofs ran on the RTL of release 1.0. Surviving control mutants on the
measures' RTL maps the mutants onto the sign-off's draw of the RTL frozen
after the partial-load measures, where tile mutant 5 is caught, tile mutant
107 (now 108) is caught by a tile reset test, and the others are proved
again.
