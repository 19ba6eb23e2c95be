Surviving mutants and reset tests of the top
============================================

The top's whole sign-off of run r25 caught every one of its 30 mutants drawn
over all modules, and 16 of its 20 control mutants. The tile's run r26 caught
29 of 30 and 19 of 20. The sign-off command draws its mutants from the text of
each expression with its own seed, so the frozen RTL gives the same draw every
time, and ``mutants/runs/NUMBER.log.cmd`` repeats a mutant's last run with
``+signoff_mutant=NUMBER``. The front-end runs of this record drew the same 50
mutants at each level as r25 and r26, with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - top
     - 93
     - ``tile_reset_n`` of tile (0,1) stuck at 1
   * - top
     - 102
     - ``u_core_reset_sync.scan_rst_n`` stuck at 0
   * - top
     - 103
     - ``test_mode`` stuck at 0 in ``!test_mode`` of ``u_core_reset_sync.sync_rst_n``
   * - top
     - 104
     - ``core_up`` stuck at 1 in ``!core_up`` of ``u_apb.finish``
   * - tile
     - 5
     - test enable of ``u_cg_s1`` stuck at 1
   * - tile
     - 107
     - ``rst_q`` stuck at 1

Cause
-----

None of the six can change a port while the inputs keep to the reset, mode
and APB rules, so no test was added for them.

Mutants 102 and 103 act only while ``test_mode`` is 1. The mode rules allow
that only in shift, with ``scan_en`` also at 1, where every flop of the
netlist shifts and no functional port carries a value, and the RTL ties
``scan_out`` to 0. Mutant 104 changes only the clock enable of
``apb_prdata``. When an access ends on a core reset the original loads 0 into
the register and the mutant keeps it, but the register already holds 0
outside a read data phase, because the cycle with ``apb_pready`` clears it.

Mutants 93 and 107 leave a tile's valid flags to drain during a core reset
instead of clearing them. The packer's band reset acts two cycles before the
tile's, drops ``hold`` at once and lasts at least 15 core cycles, so the
drained quads arrive while the packer is still in reset and are lost there
as in the original. The tile's data registers then hold other stale values,
which are overwritten before a flag marks them valid. Only a reset shorter than
the rule could show these mutants. Mutant 5 lets the tile's input stage load
in every cycle of its root clock, zeros while ``win_active`` is 0, and that
stage is read only behind ``s1_valid``.

Proofs
------

Each survivor is a patch of the frozen RTL (``tests/cases/mutants``), and
``tools/mutant_proof.py`` proves the listed cases against the RTL with the equivalence
checker in its reset mode, ``test_mode`` and ``scan_en`` held at 0 (the
functional mode), unreset registers powering up alike in both designs, and
every tile but a kept one standing as a black box. At the top,
``tb/rast_proof_top.sv`` holds each reset low for 15 core cycles or 3 APB
cycles once it has started. ``tools/README.rst`` describes the flow and
``tools/mutant_proofs.log`` keeps the verdict lines.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proved on
     - Result
   * - top 102
     - ``rast_proof_top``, all tiles boxed
     - equivalent
   * - top 103
     - ``rast_proof_top``, all tiles boxed
     - equivalent
   * - top 104
     - ``rast_apb``, one reset cycle
     - equivalent
   * - top 93
     - ``rast_proof_top``, tile (0,1) kept
     - undecided: no relation between the registers found in 938 s
   * - tile 5
     - ``rast_tile``
     - undecided: no relation between the registers found in 988 s
   * - tile 107
     - not run
     - the question of 93, for each of the 16 tiles
   * - top 106 (caught, the control)
     - ``rast_apb``, one reset cycle
     - different at ``apb_pslverr`` in frame 10, as it must be

A first proof of mutant 104 with ``test_mode`` left free found a difference in
14 frames, in which ``test_mode`` opens the read data gate and then falls, so
the mode rule is needed there. With the reset rule taken out of the harness
(``--reset-rule-off``), the proof of 93 was undecided as well, after 949 s:
the checker found neither a relation nor a run in which the designs part, so
it did not show the short reset that would expose the mutant. The runs gave
the checker two or three threads beside the other jobs of the four-core
share, and the undecided ones stopped at the budget of 1,200 s per case.

The sign-off configuration has no place for proven mutants: the mutants
settings hold only ``[[mutants.keep]]``, which keeps a whole module free of
mutants, so the proved mutants are listed here and in
``tools/mutant_proofs.json``. The sign-off still counts them as survivors,
because its own proof asks for no change under any inputs, ``test_mode``
included.

Reset tests
-----------

The requirements ask for each reset alone in mid-traffic and an access at
each port in the first cycle after each reset ends. The core reset's rules
cover ``tri_valid``, ``lane_credit`` and the APB port. The APB reset reaches
only the APB port, and the core ports must carry their traffic through it.
Four checks were added to the runs. The CTRL write that meets the start of a
core reset must end with ``apb_pslverr`` (it was only printed). A primitive
must stand on the link when ``rst_n`` rises, and so in the first core cycle
after it, and must still be waiting 40 cycles later, until ``CTRL.enable`` is
written (it was offered 16 cycles after the release). A primitive must stand
on the link when ``apb_presetn`` rises. The bench drives the link at falling
core edges, so the primitive is offered from the last cycles of the core
reset on, and in either phase of the two clocks it is there for the first
rising edge after the release. Each new check was seen to fail once with its
condition inverted.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - core reset alone, in mid-traffic (lanes full, primitives waiting)
     - core_reset
     - ``lane_valid`` and ``tri_ready`` 0 during the reset (``reset_window_check``),
       no group without an expected quad after it (scoreboard), CTRL, STATUS
       and CREDITS at their reset values, counters from zero
       (``check_counters``), ``apb_prdata`` 0 outside a read data phase
   * - APB access during the core reset
     - core_reset
     - the CTRL write caught by the reset, the CREDITS write and the CTRL read
       end with ``apb_pslverr`` and read data 0
   * - APB access in the first cycle after the core reset
     - core_reset
     - the CREDITS write ends either way and CREDITS reads back 4 or 8 to match
   * - ``tri_valid`` in the first cycle after the core reset
     - core_reset
     - on the link at the release, not taken while CTRL.enable is 0
       (``take``), still waiting 40 cycles later, then taken and checked by
       the scoreboard
   * - ``lane_credit`` in the first cycle after the core reset
     - core_reset
     - credit pulses from that cycle on are ignored: four credits fill lane 0
       and no more (shader overflow check, STATUS busy)
   * - APB reset alone, in mid-traffic (a read in progress)
     - apb_reset
     - ``apb_pready`` 0 during the reset (``apb_ready_check``), every group
       at its scheduled edge, CTRL and STATUS unchanged, exact counters
   * - APB access in the first cycle after the APB reset
     - apb_reset
     - the CREDITS read returns 6 without error
   * - core ports in the first cycle after the APB reset
     - apb_reset
     - a primitive on the link at the release, then the timed scoreboard

Runs
----

Both levels ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 71a0cbb, with the output
in ``build/front_top`` and ``build/front_tile``, after a first pair on commit
59313d2 with the same results. Both ended PARTIAL, which ``--only`` gives. The lock item was not applicable, because this checkout has
no locked folder beside it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 478 s
           note: survivor 93 (control): rtl/top/rast_top.sv:261: g_tile_row[0].g_tile_column[1].tile_reset_n stuck at 1
           note: survivor 102 (control): rtl/lib/reset_sync.sv:21: u_core_reset_sync.scan_rst_n stuck at 0
   SIGNOFF PARTIAL rast_top (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - top
     - r25
     - 30 of 30
     - 16 of 20
     - 100%
     - 100%
   * - top
     - ``build/front_top``
     - 30 of 30
     - 16 of 20
     - 100% (466)
     - 100% (125)
   * - tile
     - r26
     - 29 of 30
     - 19 of 20
     - 100%
     - 100%
   * - tile
     - ``build/front_tile``
     - 29 of 30
     - 19 of 20
     - 100% (80)
     - 100% (36)

Not done
--------

Mutants 93, 107 and 5 stay alive. The proofs of 93 and 5 are undecided, and
107 was not tried, since it asks the question of 93 once for each tile. A
property-directed run of yosys-abc (``pdr``) on a miter of the tile and mutant
5, made by hand outside the committed flow, gave no answer in the ten
minutes it was given either. These three need an invariant that ties each stage's data registers
to its valid flag, which the checker did not find on its own. They are taken
up again, and proved at cycle level, in Surviving mutants after release 1.0.

Gate-level simulation of the changed runs was not part of these runs
(``--only`` left it out). Besides the sign-off's Verilator runs, the changed
runs core_reset and apb_reset passed in the simulator on the RTL.
