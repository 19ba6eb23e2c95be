Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported only the faults that they could show. A second review
of the revised plan added S1 to S4. The changes that the implementation made
to the plan (the record without position and tag, the packer's arrival mask,
held bubbles in the schedule, the tile pin edges and column trunks, the link
register, the window inputs' minimum delay) were reviewed the same way, which
added A1 to A4. After the first full pass, the plan's changes for closure
were reviewed once more, which added B1 to B5, and the specification's
partial-load measures were reviewed by a reviewer who had only the
requirements and the specification, which added P1 to P7. After release
1.0, the plan for partial-load power was reviewed, which added C1 to C6,
and each partial-load measure was reviewed the same way by a reviewer who
had no part in it, which added D rows for the tile's stage registers, E1 for
the repeater sizes, F1 for the column heads and G1 to G3 for the front-end
slots. Every fix below is part of the Specification, and the last column
names the testbench run, or the record in runs/, that covers it. After
release 1.1's layout was signed off, the workload of its power figures and
static drop was reviewed the same way, which added H1 to H5. Findings on
release 1.1's grid at peak load added J1 to J4, and each was answered in the
plan of the third grid before its layout runs. Findings on runs r103 to r122
added K1 to K3, which the release 1.2 closure answers.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Valid flags and ``win_active`` sat behind isolated or gated registers.
       A 16-quad window followed by a one-tile primitive left the east pair's
       active bits stale, so eight quads were sent twice. A culled primitive
       after a one-window primitive left a stage valid, and its quad was sent
       again in every cycle. With each stage gated by its own valid instead,
       the first window after reset never reached stage 3.
     - serious
     - Valid flags and ``win_active`` load in every cycle without ``hold``,
       so a bubble writes 0. Only data registers are gated, by the arriving
       valid and not ``hold``, and the tile's root gate also opens on
       ``win_active``.
     - edges (a full window, a one-tile and a culled primitive), random with
       seeds 1 and 2
   * - R2
     - The send decision came one stage after selection. A 5-quad window had
       its first four quads selected again from stale masks and sent twice.
       With credits running out, a selected group was blocked after its
       record register had moved on, and its quads were lost.
     - serious
     - The group is decided at selection, credits included. The masks and
       counters update in the same cycle, and the selection registers hold
       exactly the next group.
     - random with seeds 1 and 2 (credits withheld and released at random)
   * - R3
     - A west-first merge across windows let a newer window overtake. A
       window of 3 west and 3 east quads followed by one of 4 west quads sent
       the second window's quads before the first window's last two east
       quads.
     - serious
     - A group never mixes windows. The next window waits until the last
       group of the current one is selected.
     - the order check of every run
   * - R4
     - Windows whose quad count is not a multiple of four leave lanes idle (a
       stream of 5-quad windows gives 2.5 quads per cycle), and neither load
       run would show it.
     - serious
     - The rate is stated as max(1, ceil(q/4)) cycles per window, with
       windows never sharing a group, and the testbench checks the cycle
       count of a steady stream exactly.
     - mixed
   * - R5
     - Counted to its last group, a 16-quad window took 10 cycles, 11 with
       the depth test's slot, against the latency limit of 9.
     - minor
     - Latency is defined to the window's first group, with no ``hold`` in
       force and credits available. Later groups count as contention.
     - the ideal schedule in full, partial and mixed
   * - R6
     - A core reset restored the credit counts while the shader launch still
       held quads, so its buffers overflowed by up to eight per lane.
     - serious
     - Both ends of the credit link share the core reset. The shader launch
       empties its lane buffers while ``rst_n`` is low, and the testbench's
       shader model does the same.
     - core_reset (lanes full when the reset arrives, overflow check)
   * - R7
     - A core-side copy of the APB configuration had no workable reset. Reset
       by ``rst_n`` it disagreed with APB, reset by ``apb_presetn`` an APB
       reset changed live traffic, and without reset it came up unknown.
     - serious
     - The configuration registers exist once, in the core domain, behind
       the handshake. ``enable`` resets to 0, so software sets the credits
       again after a core reset.
     - core_reset (credits reprogrammed to 4, no overflow), apb_reset
       (traffic unchanged)
   * - R8
     - Rounding to 24 or 16 bits before the clamp wrapped values out of
       range. A barycentric of -0.125 became 0.875, a depth of -1000 became
       zmax, and a tie at 2^24 - 0.5 wrapped to 0.
     - serious
     - Each value is rounded at full width with its sign and carry, then
       clamped, then cut.
     - edges, model unit tests
   * - R9
     - The handshakes were reset from one side. After an APB reset alone, a
       request toggle looked new and loaded reset values. A write just
       before a core reset was carried out after it. A core reset of 3.8 ns
       could pass unseen by the APB side.
     - serious
     - Either reset clears the handshake state of both sides. Each reset
       lasts at least three ``apb_pclk`` periods. Accesses end with
       ``apb_pslverr`` until the APB side sees the core reset end, and the
       outcome of the first access after each reset is stated.
     - core_reset and apb_reset (accesses during each reset and in the first
       cycle after it)
   * - R10
     - The tile array was split by 20 um spines of top logic, against plain
       channels of at most 12 um between tiles.
     - serious
     - All space between tiles is plain channel of 11.88 um, holding only
       repeaters, clock buffers and tie cells. The top logic lies in bands
       and strips outside the array.
     - the floorplan check in CI, the first floorplan's record in runs/
   * - R11
     - The worst cut carried about 2,340 wires, not 1,760, and the router
       derates every layer by a quarter. The south band's merge alone needs
       1,088 horizontal wires.
     - serious
     - The cut counts are restated with the derate for the floorplan. A
       global route of the top with tile abstracts must show no overflow
       before the floorplan is accepted. The stated fallback (per-window
       constants out of the tile record) is now taken.
     - the top's global route, recorded in runs/
   * - R12
     - Partial-load power came to 57 to 73% of full load. Full load holds
       the tiles three cycles in four, while partial load pays for the link,
       the skid, the walker and a broadcast in every cycle.
     - serious
     - The partial load is defined (two quads on average, a primitive every
       two cycles). The skid is written only on a stall, each pair has its
       own window register, and the tile input and plane registers are
       isolated. An early estimate of both loads is made on the first placed
       netlist.
     - full and partial, with their power figures in runs/
   * - R13
     - At SS, 25% SLVT makes idle leakage alone 15 to 19% of full load.
     - minor
     - The power figures are judged at SS and reported at TT. SLVT is aimed
       at 10% of cells or less and swapped by slack after routing.
     - idle and full, with the power figures at SS and TT and the SLVT share
       in runs/
   * - R14
     - With the top's registers balanced to the tile pins, the tile flops
       clock 150 to 200 ps later, and hold at FF on 1,380 broadcast bits is
       about 50 ps short.
     - minor
     - The top's registers that exchange data with tiles are balanced to
       the arrival at the tile flops.
     - flat hold timing at FF across the hierarchy, recorded in runs/
   * - R15
     - The 97% throughput bound could be read as a relaxation of one window
       or four quads per cycle.
     - minor
     - The design has no steady-state bubble. The testbench checks the exact
       ideal cycle count, and the 97% figure is a floor over runs long
       enough that the fill costs less than 1%.
     - full, partial and mixed (exact schedule and figure)
   * - S1
     - Uncovered pixels of a sent quad carried stale depth and barycentrics,
       because the per-pixel plane registers were gated by each pixel's own
       outer bit.
     - serious
     - The plane registers are gated by the quad's covered flag, so all four
       pixels of a sent quad are loaded, and the testbench compares all four.
     - edges, random with seeds 1 and 2
   * - S2
     - The bounding-box rule was undefined, and the usual floor and floor
       rounding loses pixels that are only touched. The triangle (8,2),
       (12,2), (8,6) touches pixel (7,3), which a box starting at
       floor(8) = 8 leaves out.
     - serious
     - The box runs from ceil(min) - 1 to floor(max), intersected with the
       scissor. The testbench derives its boxes from the vertices.
     - edges, random with seeds 1 and 2, model unit tests
   * - S3
     - With all tile pins on the edge facing the pair channel, about 1,238
       wires had to enter a 12 um channel whose ends give at most about
       1,150 tracks.
     - serious
     - Broadcast pins are on the tile's north edge and record pins on its
       south edge, on M3 and M5, reached from M7 over the tiles. The quad
       position and the tag travel beside the tiles instead of in the
       record. Each channel end is budgeted. With columns 0 and 2 mirrored
       the broadcast runs as one trunk per tile column, and the records of
       tile rows 0 and 1 leave sideways through repeaters into the channels
       and strips.
     - the top's global route with tile abstracts (runs r09 and r10 in
       runs/: 0 and 1 tracks of overflow); not yet routed in detail
   * - S4
     - Loading a lane's credit count while credits were outstanding
       overflowed the shader launch.
     - serious
     - The counters are loaded only at the first write of ``enable`` = 1
       after a core reset. Later ``CREDITS`` writes are refused with
       ``apb_pslverr`` and no effect, and changes of ``enable`` leave the
       counters alone.
     - core_reset, apb
   * - A1
     - One tile column's bus (673 wires) needs 101 to 105% of the M7 tracks
       over the built 58.2 um tile at a quarter's derate, before any other
       wire; the global route was clean only at a derate of 0.2.
     - serious
     - Open. At a derate of 0.2 the column trunks spilled into the pair
       channels once the scan links were added; at 0.1 the global route
       overflows one track and the detailed route closes with no violation
       (run r19). The routed trunks, 220 um over four tiles with neighbours on
       both sides, leave setup at SS 143 ps short on the broadcast. A
       register stage at each column's trunk foot, which the latency budget
       allows, is the candidate.
     - runs r09 to r14, r19
   * - A2
     - With each pair's window register at the pair's axis, the north band
       carries every operand bit twice across that axis (1,346 wires), and
       the south band 1,480 wires, more than M4 and M6 give in the bands as
       sized.
     - minor
     - Open. The band heights count M2 as well. Placement put both pairs'
       window registers near the die's middle, not at their axes (run r19);
       holding them at the axes by fences or fixed blocks cost more in
       placement, routing or the clock tree than it gained (run r20).
     - top global route, r14; r19, r20
   * - A3
     - Once the packer's mask came from a register of ``quad_early``, the
       tile's ``quad_valid`` output was read by nothing, so its flop and pin
       driver served no function.
     - minor
     - The output and its flop were removed; the records are 233 wires.
     - all runs; tile sign-off
   * - A4
     - The interface said that ``tri_ready`` stays 1 until both skid
       entries are full, but it falls when one entry and the link register
       are occupied.
     - minor
     - The interface states the rule: ``tri_ready`` is 1 in cycle t exactly
       when the block is enabled, not in reset, and the skid entries and the
       link register hold at most one primitive together.
     - random, apb_reset (primitives offered while a window drains)
   * - B1
     - Window registers at each column's head repeat the move of run r20:
       held in place they cost -119 to -170 ps placed, 22,003 tracks of
       overflow, tile flops at 663 ps and 11,613 hold buffers against 6,272;
       left free, the placer gathers them at the walker again.
     - serious
     - Repeaters placed by script in every row channel that a trunk
       crosses, with a branch buffer between the two trunk feet of each
       pair register's bit, come first and need no RTL change. They brought
       the broadcast from -140.9 ps (run r25) to no routed miss, so the
       column heads and their pipeline stage were not built.
     - runs r30 to r37
   * - B2
     - The measures sum on the r17 split to no better than about 57% of full
       load, the tiles' combinational switching on a fresh primitive had no
       measure, and narrower registers lower full load too.
     - serious
     - Each measure was sized on the measured split, built, and measured on
       the placed top with full load measured the same way each time. None
       reaches 45% (P3); the figures stand in the pending list.
     - runs r27 to r29
   * - B3
     - Each net's M7 straps repeat every 35.4 um and the first stand 25 and
       43 um from the core edge, so band rails are fed from one end over up
       to 42 um; straps added in the strips would cover one net only.
     - serious
     - M7 straps of each net every 23.7 um, a third of a tile column, from
       the drop's square law on the r25 map, and one strap of each net
       within 2 um of each core edge. The bands' global route stays within
       16 tracks of overflow and the detailed route is clean.
     - run r37; the IR drop of the sign-off
   * - B4
     - A channel blockage for all cells but buffers cannot be written with
       the placer's commands, and would also push out the strap ties and
       the channel repeaters.
     - serious
     - The setup repairs of the clock tree stage and the ECO build no new
       logic (no remapped cones and no cloned gates). They only size cells
       and add buffers, which the channels may hold, and the placement's
       rebuilt cells join the bands' fences. The outline check enforces the
       rule.
     - ``make check-outline-rast_top``, which failed on run r25's two
       remapped cells and run r88's three, and passes on runs r96 to r98
   * - B5
     - Hold repair in the ECO with a 5 ps margin lost 12 to 16 ps in the
       reroute, a 15 ps margin added 3,035 buffers and 50 routing faults, and
       the flat check's -46.5 ps at the link register was not seen by the
       sign-off's hold check.
     - serious
     - The flat check's miss came from port budgets counted over the tiles'
       flops with both corners loaded; it now reads the constraints as the
       sign-off does, one corner at a time. Hold is repaired in the clock
       tree stage with a 20 ps margin and in the ECO with 18 ps, before the
       ECO's whole reroute, and the design repair runs in the ECO only on
       real violations, so the reroute converges with no fault.
     - flat hold trace record; run r37 and the sign-off's hold at SS and FF
   * - P1
     - With measure B, a degenerate primitive at the head of a backed-up
       queue is dropped but C takes no live primitive at that edge, so the
       next live primitive issues one cycle after the stated schedule
       (stream PA, PB, PC, degenerate PD, PE with credits never short).
     - serious
     - Measure B was not kept in the design. The schedule bench checks the
       stream on every front end, with the degenerate primitive behind walks
       of one to four windows and behind held windows.
     - run r28 (measure B, reverted); the schedule bench's p1 streams
   * - P2
     - With measure B, a degenerate primitive in C at a held edge blocks the
       direct take of the next primitive, which issues one cycle late, if C
       keeps its contents under ``hold`` as the Hold section states.
     - serious
     - As P1: measure B was not kept. The schedule bench offers the
       degenerate primitive at each edge around a hold, followed by a live
       one.
     - run r28 (measure B, reverted); the schedule bench's p2 streams
   * - P3
     - After the three measures partial load is still about 78.7% of full
       load on the r17 split; the tiles and the packer alone take 50.3%, so
       no measure in front of the tiles can reach 45%.
     - serious
     - None of the three reaches the target. The measured figures, the
       attempts and the cause stand in the pending list and the README.
     - runs r27 to r29; the power check on the routed top
   * - P4
     - The rows of the r17 power table sum to 31.30, 26.49 and 1.48 mW, not
       to its totals of 31.62, 27.27 and 1.58 mW.
     - minor
     - The measures' records give a row for the top logic that the units do
       not name, so their tables sum.
     - runs r27 to r29
   * - P5
     - Under measure B, C's inputs come straight from ``tri_data`` and fall
       under the 380 ps input budget, but C is not among the port registers
       that the clock tree balances.
     - minor
     - Measure B was not kept.
     - run r28 (measure B, reverted)
   * - P6
     - Measure A doubles the window registers to 2,692 flops, which the
       north band's sizing and the scan table do not count.
     - minor
     - Measure A was not kept.
     - run r27 (measure A, reverted)
   * - P7
     - The band heights as built assume about 48 derated horizontal tracks
       per um, while the specification gives 27.3 per um on M4 and M6, at
       which figure the bands and the die would be far taller.
     - minor
     - The bands route horizontally on M2, M4 and M6; the floorplan derives
       their heights from the derated tracks of all three, and the top's
       global route with tile abstracts confirms them.
     - run r37, global route
   * - C1
     - The edge test per quad at window issue was sized on a box that
       reaches about twice the tiles a primitive touches. The partial run
       counts 1,160 active tile windows, 134 of them uncovered (2.26
       activations per primitive against 2.00 covered), so the test saves at
       most about 1.2 mW and its own 6,000 cells cost about 0.8 mW.
     - serious
     - Ranked last and not built: its net gain of about 0.4 mW is smaller
       than the 1.4 mW that one RTL moved between two layouts (runs r55 and
       r56).
     - run r41, activation count
   * - C2
     - The plan's figure for the measures together did not recompute; on the
       routed basis the front end, the edge test and column isolation left
       partial load at about 66% to 70% of full load.
     - serious
     - The specification's Power section gives each unit's share of the
       30.6 pJ that a primitive may cost, from the routed split of run r40,
       and every measure is sized against it.
     - runs r41 and r65, split by unit
   * - C3
     - The tile measure of the plan saves nothing once the input register is
       gated, and the tile's own pixel test was measured at -0.02 mW (run
       r29); the tiles take about 20 of the 30 pJ.
     - serious
     - The tile's split by stage came first, and the measure follows from it
       (stage-2 copies only when overtaken, sums as wide as their use).
     - runs r45 to r49 and r68, tile split and sign-off items
   * - C4
     - The edge test in the issue stage is a 42-bit add, a sign, an AND over
       three edges and an OR over four tiles, then about 100 um to the
       column heads, beyond the setup slack that the walker leaves, and a
       new stage would make the latency 7.
     - serious
     - Not built, with the edge test (row C1).
     - none; the measure was not built
   * - C5
     - The held testbench cannot show that the front-end copy keeps the
       schedule, since only runs without degenerate primitives check it.
     - serious
     - Directed streams for the cases of rows P1 and P2 in a new bench,
       checked every cycle against the ideal schedule with credits never
       short, passed on the released RTL and then on the front-end slots.
     - the schedule bench's p1 and p2 streams (``make bench-schedule``)
   * - C6
     - The claim that the tiles and the packer alone exceed 45% came from the
       first split.
     - minor
     - Restated from the routed split of run r40: the tiles, the packer with
       its sideband, the lane registers and the record repeaters take 39.3%
       of full load at partial load.
     - run r41, split by unit
   * - E1
     - The sizing rule holds only flat setup slack, so the top's part of a
       tile path can pass the tile's input budget of 0.40 ns (``win_*``,
       ``win_active``) or its output budget of 0.55 ns (``quad_data``):
       a ``win_e0`` bit to tile (3,3) through the branch, the trunk buffer
       and three channel repeaters, all small, can take well over 400 ps
       while its flat slack stays large.
     - serious
     - No budget bound was added, because no size meets it. With BUFx12f
       throughout, the top's part already reached 678 ps and passed 400 ps
       at 4,592 of 10,784 window pins in run r40. The paths hold because
       the tile's timing view asks a window input only about 30 ps before
       the clock at its clock pin. The Port budgets section now states
       this, and that a tile change lengthening its input path is timed
       with the top through its new views before the top uses them. Record
       repeaters keep their size, so ``quad_data`` is unchanged. The rule's
       slack bound was raised to 150 ps for the reroute (run r51).
     - run r53: setup at the tile pins in the ECO's figures, the flat
       timing check, the top's part measured at every window pin
   * - G1
     - The front-end slots were sized on the placed top of runs r27 and r28
       and applied to the routed top of run r40, whose front end draws
       1.55 mW at partial load, not 2.86 mW. One 672-bit write of about
       1.3 pJ stays with each primitive, so the front end can save at most
       about 0.9 mW and, with the walker's 0.4 mW, the measure about
       1.3 mW, which leaves partial load at 94% of full load or more, not
       92.8%.
     - serious
     - The size on paper is restated from the routed split of run r40, and
       the measure is judged on the routed top against a baseline built by
       the same flow.
     - runs r62 and r63, split by unit
   * - G2
     - The acceptance asked that ``tri_valid`` reach only the slots' gate
       enables through one gate. No correct design passes that, because a
       take must also set the link position's valid flag, the occupancy,
       the write select and the next ``tri_ready``, as ``tri_ready`` did in
       the release.
     - minor
     - The one-gate rule holds for the slot gate enables, and ``tri_valid``
       may also reach the flow control registers, with positive slack
       against the 380 ps budget.
     - runs r62 and r63, endpoints and slack of the ``tri_*`` paths
   * - G3
     - The measure named the streams of rows P1 and P2, which the
       specification did not define, so its first acceptance item could not
       be checked from the specification.
     - minor
     - The subsection states both streams and the rule that each must meet.
     - the schedule bench's p1 and p2 streams, on the release and on the
       measure
   * - F1
     - The acceptance of the column heads named a placed trial as row B1,
       which the specification does not hold, so the stage and run on which
       the insertion, hold-buffer and overflow limits are measured were not
       defined.
     - minor
     - The trial is named as the release's flow through the clock tree
       stage and the global route after it.
     - runs r55 and r56 (trial figures in their record)
   * - D1
     - The edge test of the tile measure was read as E at the quad's origin
       plus up to 2a + 2b at stage 3, which reaches 2^25. For the primitive
       (32768, 0), (0, 32768), (1, 1) at pixel (16383, 16383), E is 2^25 at
       the origin with a_0 = b_0 = -2^23, and a range test at 2^25 would
       make the pixel inner.
     - serious
     - No fault in the design: stage 2 holds E at the first pixel's
       maximizing corner and, less one, at its minimizing corner, so stage
       3 adds only 0, a, b or a + b, at most 2^24 in magnitude. In the case
       above the minimizing sum of pixel 3 is -1 and the pixel is not inner.
       The specification now names the corners that stage 2 holds.
     - the tile bench (rast_tile_stage_tb), with E on every limit of the
       narrow sums and steps of -2^23; it fails on a range test one bit
       short
   * - D2
     - The paper gain left out that stage 3 now reads the input register:
       its sums switch when the input register loads a new window and again
       when stage 2 loads the base, where the release switched them once.
     - serious
     - Confirmed and measured. On the routed top the third stage rose by
       0.47 pJ a partial-load window, against 1.05 pJ less in the copies and
       the quad base. The tile alone with the narrow sums but without the
       copies drew 0.608 mW at partial load against 0.563 mW with both, so
       the copies are kept. The size on paper now counts the second switching.
     - runs r48 and r49, with the tile alone with and without the copies
   * - D3
     - The tile target of about 4.3 pJ did not follow from the budget. The
       tiles' 11.0 pJ a primitive is 4.86 pJ a window gross, or about 3.9 pJ
       net of idle, the measure's own units.
     - minor
     - The target is derived from the budget in the table's units.
     - the split by stage in runs/
   * - H1
     - Making the peak stream the full load of the idle and partial limits
       would read run r88's partial load at 34 to 43% instead of 83.6% with
       nothing built, and raise the idle allowance from 5.4 mW to 10.5 to
       13.5 mW an engine.
     - serious
     - The large-triangle stream stays the reference of both limits. Peak
       load is a fourth load, the workload of the drop at peak, and handed
       over as its own figure. Partial load stays open.
     - the idle and partial checks against the full run (runs r88 and r91);
       the peak-load power record (runs r90 to r92)
   * - H2
     - A sliver covering four quads can activate six tiles in three
       columns, about 17 to 20 mW above a compact four-quad stream.
     - serious
     - The peak is chosen by measuring compact, sliver and row shapes. The
       sliver draws 93.82 mW at SS against 78.33 mW for the compact shape
       and is the top's peak.
     - the peak shapes' power record (run r91, and the diagonal shape in run
       r92)
   * - H3
     - The tile's drop (0.09 to 0.11%) was measured at 1.2 mW. A fresh
       primitive in every cycle costs about 9 mW and about 0.75% of drop.
     - serious
     - Shares stay 1% and 2%. Every peak shape covers tile (0,0), the tile
       that the tile's sign-off reads, so it takes a fresh primitive in
       every cycle. A level over its share at peak gets its grid redesigned
       at that load.
     - drop at peak at both levels (run r93)
   * - H4
     - Release 1.1 hands over 36.2 mW and a drop signed off at about 38 mW,
       while the peak is estimated at 85 to 100 mW.
     - serious
     - Release 1.1 says that its power and drop are at the large-triangle
       stream and that peak was not measured. Release 1.2 is to sign off at
       peak.
     - the README and integration notes of release 1.1; release 1.2 not
       made
   * - H5
     - The mixed stream fills 27 of 36 quad slots and prints no load window,
       and the drop scaled at release 1.0's worst point (south band) misses
       where the peak's extra current flows.
     - minor
     - The mixed stream is not a candidate. The drop is read by region from
       the map at peak.
     - the drop map at peak (run r93)
   * - J1
     - The sliver stands at the window's top left, so column 3's head, feed
       buffers and trunk repeaters and the east strip's records never switch
       (east strip 0.33 mV at peak against 1.39 mV at full load), while the
       row loads four column heads and trunks against three (about 52.6
       against 48.2 pJ a cycle in the top's own cells). A grid reinforced
       only where the sliver's map needs it misses the mirrored places.
     - serious
     - Every measure is applied to every column alike: the spread rows,
       the roots' places, the records' repeaters below every gap and the
       north band's stubs over every tile column. The top's drop at peak is
       measured with the sliver and with the row, and the higher one stands
       as the top's workload.
     - the drop item at peak with both shapes on the kept grid (runs r115 and r116 on the north band's grid, r121 on the
       final grid, which is not kept)
   * - J2
     - The sign-off counts each copy of a hardened block at its own run's
       power, so with the tile's peak workload sixteen tiles count at about
       7 to 8.7 mW each, where a four-quad primitive activates at most six.
       The drop-only runs gave the tiles 0 W, so runs r93 and r94 counted no
       tile current.
     - serious
     - The top's drop comes from a run that has the tile's whole run beside
       it, so that every tile counts at the tile's own peak (8.66 mW), which
       bounds their current from above. The block's power at each load comes
       from the project's power check. Runs with the tiles at 0 W only
       compare grids.
     - the drop item at peak with the tile's whole run present (runs r115,
       r116 and r121)
   * - J3
     - The south band drops 26.3 mV on ``VDD`` (3.76%) at peak at the
       records' repeaters of its west end (12.2 mV at full load). Spreading
       only the north band's and the row channels' cells leaves it 1.76
       points over the share, and more stacks there overflowed the band
       twice.
     - serious
     - The records' repeaters below every gap are spread over five times
       the gap's width, at half a row in every second row. Every candidate
       reports the south band's figure.
     - the drop by region of every candidate (runs r107 to r122)
   * - J4
     - At the worst rail 39.9 of 45.3 mV lie in the rail and the stack. M8
       stripes over the hot rows remove at most the strap's 5.4 mV and M3
       ties add no feed point, so spreading must cut the rail and stack part
       by about 3.1 to 4.8 times before margin.
     - minor
     - The spread was sized from these parts on the placed top before the
       first layout candidate, and every cell that switches with each
       window takes every second row, so that no rail feeds two of its rows.
       M3 ties are not counted as feed points.
     - the solver's comparisons before the layout runs (runs r107 to r109)
   * - K1
     - The placement's setup repair rebuilt an XOR2 in the centre channel on
       the final grid (r120), though its rebuilt cells had stayed in the
       bands' fences on release 1.1's grid (r95 to r98); the channel check
       then fails.
     - serious
     - A rebuilt cell stands by its pins and takes the fence of the band it
       lands in, or none; this cone's inputs came from repeaters in the
       centre channel, so it landed at the channel's foot with no fence and
       the legalizer kept it out of every band (runs r124, r125). Every cell
       other than buffers, ties and fill now joins its nets' band before
       each legalization, and the placement, clock tree, ECO and port stages
       stop if any such cell stands outside the fences.
     - ``make check-outline-rast_top`` on three draws (runs r126 to r128)
   * - K2
     - The flow's timer read +6.3 ps where the sign-off read -3.0 ps (r113,
       r118), so the ECO stops at a slack that the sign-off does not
       confirm.
     - serious
     - The gap lay in the parasitics: the same timer read the missed path
       at +8.7 ps on the router's extraction and -3.1 ps on the sign-off's,
       18.1 ps of it in the launch path's wire delays (run r123). The routed
       stages now extract as the sign-off does, and the ECO's rounds end at
       1 ps or more, above the 0.12 ps by which the timer on the sign-off's
       parasitics read more than the sign-off on four tops (run r124).
     - sign-off slack item on three draws (runs r126 to r128)
   * - K3
     - A drop run without the tile's whole run counts every tile at 0 W and
       says nothing (r93, r94).
     - minor
     - The project's drop target fails, naming the missing run, when a
       block of the level has no whole run with a power figure.
     - the target failing on a build without the tile's run
       (``make check-drop-guard`` in CI)
