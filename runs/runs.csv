run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,2026-12-21,rast_tile,placed,37.9,0,,,,,,straps with no input delay; early sign-off refused the zero budget
r02,2026-12-21,rast_tile,placed,-8.88,-48.21,-7.58,,,,1865,straps at 0.10 ns; worst paths from the straps
r02,2026-12-21,rast_tile,clock tree,27.16,0,10.00,,,,2082,1318 hold buffers on win_* with a zero minimum delay
r02,2026-12-21,rast_tile,global route,8.65,0,11.82,0,,,,
r02,2026-12-21,rast_tile,routed,23.2,0,9.9,0,0,14639,2077.9,sign-off slack and electrical only; SS setup and FF hold
r03,2026-12-21,rast_top,synthesis,-908,,,,,,,reset pins timed with a 2.0 ns input delay against a 943 ps bound
r04,2026-12-21,rast_top,synthesis,-186,-45153,,,,27631,4467.8,normal effort; walker plane adders mapped as ripple chains
r05,2026-12-21,rast_top,synthesis,-12,,,,,27437,4464.6,high effort; worst path the walker's barycentric column step
r06,2026-12-21,rast_tile,placed,-32.89,-712.16,-7.36,,,10397,1554.6,high effort synthesis; worst paths from the straps through the stage-2 sums
r07,2026-12-21,rast_tile,placed,28.77,0,-5.89,,,10563,1559.3,straps registered in the tile; worst path a stage-2 barycentric sum
r08,2026-12-21,rast_tile,signed off,22.7,0,8.4,0,0,10563,1867.2,whole sign-off run: SIGNOFF PASS; first run failed shift-mode hold by 16.6 ps on win_* inputs
r09,2026-12-21,rast_top,global route,-834.5,-1070800,-19.7,0,,,,tile abstract with M5 pins moved; M7 derate 0.2; column trunks and record repeaters; no timing repair
r10,2026-12-21,rast_top,global route,,,,1,,,,tile's own LEF with M5 on the M3 offset; netlist from high-effort synthesis
r11,2026-12-21,rast_top,placed,-603.04,-122045,-6.71,1951,,,,"scan flops, repair with the tile's slow view, walker selects free of hold; ideal clocks; worst paths quad_early to the hold registers"
r12,2026-12-21,rast_tile,signed off,32.3,0,8.5,0,0,10563,1866.0,whole sign-off run after the M5 track offset and the walker change in the bench's RTL: SIGNOFF PASS
r13,2026-12-21,rast_top,placed,-40.4,-133,-6.63,2613,,60138,6759,arrival mask from quad_early and whole walker step sums; quads_sent back in the south band
r14,2026-12-21,rast_top,placed,-104.1,-16367,-6.71,478,,,6575,as r13 with second record repeaters spread below the gaps; another placement draw
r15,2026-12-21,rast_tile,signed off,25.7,0,6.7,0,0,10580,1891.2,"whole sign-off run without the quad_valid output, at commit 227a43c: SIGNOFF PASS"
r16,2026-12-21,rast_top,global route,-2.7,-4.3,-6.6,0,,47206,7279,record repeaters in the south band's fence and scan enable split by band; placement draw 1 of the committed flow; draws 2 to 5 gave -5.3 to +17.3 ps and 0 to 8 tracks; 7749 slew violations left
r17,2026-12-21,rast_top,power estimate,,,,,,,,"placed top of r16 with routed tiles at SS: full 31.62 mW; partial 86.2%; idle 5.0% of full (no clock tree); tile (0,0) alone: partial 65.1%; idle 6.5%"
r18,2026-12-21,rast_tile,signed off,28.1,0,11.2,0,0,11263,1923.0,"operand isolation at the tile's broadcast inputs; tile (0,0) partial load 52.8% of full at SS (55.7% before); whole sign-off run: SIGNOFF PASS after the recorded figures were updated"
r19,2026-12-21,rast_top,routed,-143.2,-8634,-7.0,1,0,59316,,first routed top at commit 93156c1: scan stitched with 39 lockup latches; H-tree and band balance; M7 derate 0.1; ECO with a whole reroute; worst paths window registers to tile win_* pins over the column trunks; sign-off stopped at its logic checks (instances and nets of one name)
r20,2026-12-21,rast_top,trials,,,,,,,,four trials holding the pair registers at the pairs' axes (fences overlapping the bands: placed -856 ps; fences cut out of the bands: placed -1583 ps with 73065 repair buffers; flops set down before placement: -119 ps and 22003 tracks of overflow with the slots; -170 ps and 663 ps tile flop insertion with the window flops only); none kept
r21,2026-12-21,rast_top,routed,-143.2,-8634,-7.0,1,0,59316,,as r19 at commit b1f861c with new nets named apart from their instances; the same layout figures; whole sign-off run (see its record)
r22,2026-12-21,rast_top,routed,-433.0,,-17.4,,0,,,trial: a buffer at every port; placed -231 ps; tile pins' clock arrival 379 ps; routed figures before the ECO; not kept
r23,2026-12-21,rast_top,routed,-282.1,,-22.6,,0,,,reset synchronizer's scan term as a gate of its own (commit 86f7117); placed -229 ps with the sent-quad counter's increment crossing the die; routed figures before the ECO
r24,2026-12-21,rast_top,routed,-213.9,,-14.8,,0,,,sent-quad and held-cycle counters in the south band (commit 170fe04); placed -64.4 ps; routed figures before the ECO; the ECO with a 15 ps hold margin added 3035 hold buffers and its reroute left 50 faults so extraction refused it
r25,2026-12-21,rast_top,signed off open,-140.9,-12480,-11.4,1,0,65609,8886.4,as r24 with the ECO's hold margin at 5 ps (commit def9774) and port buffers on apb_presetn apb_psel and rst_n; whole sign-off at commit 7178e52: SIGNOFF OPEN with 25 passed and ir slack electrical open under pending rows
r26,2026-12-21,rast_tile,signed off,28.1,0,11.2,0,0,11263,1923.0,whole sign-off run again on the layout of r18 with the frozen RTL at commit f51f842: SIGNOFF PASS; the ECO stage added after it found nothing to repair
h1,2026-12-21,rast_top,hand-off views,-140.9,,-11.4,,,,,views of r25 (top) and r18 (tile) built by make handoff and read back: setup at SS and hold at SS and FF equal to the sign-off's; shift figures differ in OpenSTA
r27,2026-12-21,rast_top,placed power,-599.3,,,,,,,column window registers (commit 49e3e6b) on the stitched placement with the tile of r26: full 40.01 mW; partial 37.32 mW (93.3%); idle 2.88 mW (7.2%) against 36.96 / 31.25 (84.6%) / 1.79 mW (4.8%) for the baseline placed the same way (placed -50.3 ps); the trunk code built no trunk and repair buffers took 12.9 mW at partial; reverted
r28,2026-12-21,rast_top,placed power,-241.1,,,,,,,C taking primitives from the port and walker row starts only for several rows (commit 8fca460): full 36.45 mW; partial 29.28 mW (80.3%); idle 1.79 mW (4.9%); kept
r29,2026-12-21,rast_top,placed power,-382.7,,,,,,,tile third stage loaded only for covered quads (commit 41596b8) on top of r28 with the new tile: full 36.61 mW; partial 29.10 mW (79.5%); idle 1.97 mW (5.4%); kept
r29t,2026-12-21,rast_tile,signed off,24.2,0,10.6,0,0,11320,1888.6,third stage gated by coverage (commit 41596b8); whole sign-off run with -j 4: SIGNOFF PASS; die 3496.4 um2 against the 3700 um2 goal
r30,2026-12-21,rast_top,routed,-291.2,-187503,,631,0,,,a buffer at each pair's axis for every operand bit and BUFx4f repeaters in every row channel; global route overflowed at the two axes in the north band; feeds at 2.7 ps/um; stopped after the ECO
r31,2026-12-21,rast_top,routed,-98.8,-10146,-21.5,2,0,,,branch buffers between the trunk feet after global placement and BUFx12f trunks and repeaters; clock tree -7.7 ps; after the ECO -85.4 ps and hold -3.0 ps with 1670 slew violations on records
r32,2026-12-21,rast_top,placed,-146.5,,,,0,,,record repeaters at every channel crossing and below the lower rows; the north band's reset register voted into the south band; stopped after detailed route with 4 slew violations
r33,2026-12-21,rast_top,routed,-185.7,-16476,-1.0,3,0,,,each band's reset register in its band; many control paths between the bands; ECO stopped
r34,2026-12-21,rast_top,routed,-107.5,-2287,3.4,5,0,,,as r33 with timing-driven global placement; the ECO's reroute did not converge and was stopped
r35,2026-12-21,rast_top,clock tree,-317.3,-2048,10.8,,,,,records kept from the placement's buffering; nets between the bands pulled back into their driver's fence; stopped
r36,2026-12-21,rast_top,routed,-198.4,-2417,2.6,49,0,,,127 band crossings with trunks of their own; lane_valid at the east end of the edge; the ECO's design repair added 4020 buffers and its reroute did not converge; stopped
r37,2026-12-21,rast_top,routed,-7.8,-60,8.1,16,0,,,"lane pins by lane, feeds kept from the placement, length limit 180 um, enable chains complete; routed -36.4 ps before the ECO; ECO with design repair only on real violations closed its reroute"
r38,2026-12-21,rast_top,routed,-1.3,-2.6,12.3,12,0,,,the ECO's setup repair with SLVT views: +5.2 ps before the reroute with 60 cells swapped to SLVT
r39,2026-12-21,rast_top,routed,8.0,0,8.1,12,0,74609,12069.7,"the ECO's setup repair aims at 12 ps (commit 1f50601); flow's own figures after the ECO; its sign-off stopped at the gate-level simulation, which could not read an instance and a net of one name"
d2,2026-12-21,rast_top,routed,-86.6,-2617,,15,0,,,placement draw with seed 2 of the configuration of r39: placed -65.0 ps; clock tree -74.5 ps; routed figures before the ECO; the ECO not run
d3,2026-12-21,rast_top,routed,-68.1,-2243,,3,0,,,placement draw with seed 3 of the configuration of r39: placed -87.3 ps; clock tree -85.0 ps; routed figures before the ECO; the ECO not run
r40,2026-12-21,rast_top,signed off,17.2,0,14.5,12,0,74609,12069.7,as r39 with the lower rows' record nets named apart from their repeaters; rebuilt byte for byte by make signoff at commit 7e082f5 (release 1.0): SIGNOFF PASS for both levels; project checks all pass but partial load (97.5% of full at SS); flow's own figures +8.0 ps and +8.1 ps
r41,2026-12-22,rast_top,power split,,,,,,74609,12069.7,power by unit on the routed top of r40 (make report-power-units-rast_top): full 35.82 mW; partial 34.91 mW (97.5%) or 66.4 pJ per primitive; idle 2.57 mW at SS; trunks and channel repeaters 8.32 mW and tiles 11.30 mW at partial load; 1160 tile activations (2.26 per primitive) and 1026 covered
r42,2026-12-22,rast_top,clock tree,-410.5,-8517.7,1.2,99,,,,top synthesis with kept modules optimised over their borders and cells named by unit; floorplan sorted the named logic into bands by module: 191 band crossings against 127; placed -293.3 ps; the ECO's design repair added 4258 buffers and its reroute was stopped at 35862 violations; overflow of the global route in tracks (16 for r40); not kept
r43,2026-12-22,rast_top,routed,-192.3,-3650.9,5.8,17,0,80932,12550.7,as r42 with only registers and clock gates sorted into bands by name: placed -257.4 ps; clock tree -320.8 ps; 13760 and 2792 hold buffers; power at SS full 36.78 mW; partial 36.15 mW (98.3%); idle 2.58 mW; not kept
r44,2026-12-22,rast_top,routed,8.0,0,8.1,12,0,74609,12069.7,synthesis and floorplan scripts as released after r43: synthesis and the top to the port ECO byte for byte as r40
r60,2026-12-22,rast_top,clock tree,-572.0,-10822.1,1.9,,,,,front-end slots (commit 09ec4f5) through the release's flow: synthesis 26339 cells and 4294.5 um2 against 28504 and 4562.6; placed -521 ps; the busy OR and the shared reset and hold term crossed the die three times; stopped after the clock tree
r61,2026-12-22,rast_top,clock tree,-312.3,-1940.1,20.0,,,,,as r60 with logic sorted into the band of the registers it reaches; ports not counted so the inverter behind lane_valid joined the north band; stopped in the detailed route
r62,2026-12-22,rast_top,routed,-88.7,,1.5,20,0,,,as r61 with ports counted at their edge (commit 894811d); clock tree -0.6 ps; figures before the ECO; three slew violations started the ECO's design repair (4356 buffers) and its reroute kept about 16000 faults and was stopped; power before the ECO 36.110/34.418/2.638 mW (95.3%)
r63,2026-12-22,rast_top,routed,-103.7,,,67,0,,,baseline: the release's RTL with the floorplan of r62; clock tree -63.6 ps; figures before the ECO; the ECO not run; power before the ECO 36.261/35.486/2.603 mW (97.9%)
r64,2026-12-22,rast_top,routed,21.1,0,5.4,29,0,73543,,as r62 with placement draw PLACE_SEED=2; clock tree +8.2 ps; flow's own figures after the ECO and the port buffers; insertion 442.0 ps; power 35.967/33.869/2.565 mW (94.2% against 97.5% in r40); overflow of the ECO's global route against 9 in r40
r55,2026-12-22,rast_top,routed power,-63.9,-628.1,3.7,27,0,77993,12464.5,column heads with their trunks and walker feeds (commits baf2c77 and 1995f5c): trial met (latest tile flop 526.3 ps on estimated wires; 10100 hold buffers in the clock tree stage; 2 tracks of global-route overflow); full 36.38 mW; partial 33.37 mW (91.7%); idle 2.65 mW (7.3%); setup misses on the busy flag and held-cycle counter crossing the array three times
r56,2026-12-22,rast_top,routed power,-15.5,-21.4,-0.2,6185,0,81688,12826.3,r55 with the floorplan's band vote by loads (commit 229990a): placed -6.9 ps; trial overflow 55 tracks; the ECO added 3550 hold buffers and left 21 slew violations; full 37.29 mW; partial 34.80 mW (93.3%); idle 2.67 mW; scan chains shifted; insertion 470.8 ps
r57,2026-12-22,rast_top,routed,-75.9,,2.4,17,,,,r56 with placement seed 2: trial 9197 hold buffers and 17 tracks of overflow; the ECO's design repair added 3624 buffers on routed nets and its reroute stayed at 12698 violations after 15 minutes; stopped
r58,2026-12-22,rast_top,clock tree,-105.4,-1043.0,5.0,30052,,,,"r56 with placement seed 3: trial failed with 12477 hold buffers and 30052 tracks of global-route overflow (930% over tile (0,2)); tile pins' mean arrival 352.2 ps; stopped in the detailed route"
r50,2026-12-22,rast_top,eco,,,,,,,,repeaters sized in the ECO from BUFx2 by slew 100 ps and slack 40 ps up to BUFx12f (commit 8b7c993); stopped at the placement check: three record repeaters grown past BUFx6f overlapped their neighbours
r51,2026-12-22,rast_top,routed,-76.0,-608.6,-14.5,125,0,74569,9540.9,as r50 with no cell past its placed size; the reroute took up to 123 ps from sized window paths (row 3); small cells at the old origin stood beside their trunks and overflowed 107 gcell edges; not kept
r52,2026-12-22,rast_top,routed,8.7,0,5.5,77,0,74569,10233.7,cells centred in their old footprint and slack bound 150 ps; three trunk buffer inputs over the slew limit (350.9 ps) at the far end of sized branch nets; not kept
r53,2026-12-22,rast_top,routed,6.9,0,2.5,93,0,74609,10699.7,broadcast and band-crossing repeaters sized in the ECO (slew 100 ps at every pin and slack 150 ps; records kept at BUFx6f; commit 7b5cfc5): full 35.44 mW; partial 32.71 mW (92.3%); idle 2.49 mW; insertion 437.6 ps; flat timing passes; kept
r53s2,2026-12-22,rast_top,routed,-5.7,-15.9,-4.4,14,0,74702,10863.2,placement draw with seed 2 of the configuration of r53 taken through the ECO: misses in the walker (setup) and at the link register (hold) on paths without sized cells; the release's ECO not run on this draw
r53s3,2026-12-22,rast_top,routed,-20.1,-20.1,1.7,15,0,74167,10713.2,placement draw with seed 3 of the configuration of r53: a window path behind a BUFx5 trunk buffer misses setup and one trunk input misses slew (323.2 ps); the release's ECO on the same routed database gives +2.5 ps setup and +6.8 ps hold
r54,2026-12-22,rast_top,routed,6.2,0,3.8,62,0,74609,10939.3,as r53 with the trunk buffers kept at BUFx12f (commit ced55b7): three trunk inputs over the slew limit (361.1 ps) at the far end of branch nets; not kept
r45t,2026-12-22,rast_tile,routed,23.1,0,5.2,0,0,11868,1918.9,tile stage registers (commit 4ab4311): copies of the steps only when overtaken and narrow stage-3 sums; outline grew to 59.35 x 59.40 um; whole sign-off FAIL: hold -0.9 ps at scan_in[0] with the sign-off's derate; the bound check did not build for the mutants; recorded figures
r45,2026-12-22,rast_top,floorplan,,,,,,,,top with the tile of r45t: stopped in its tile stage with a channel of 12.024 um against 12 um
r46t,2026-12-22,rast_tile,routed,23.1,0,13.9,0,0,11868,,the ECO repairs hold below the flow's margin (commit 2bd75c0); superseded by r47t
r47t,2026-12-22,rast_tile,signed off,25.7,0,11.3,0,0,11361,1851.4,edge sums of stage 2 at 30 bits with a sign and range flag (commit d81a569); whole sign-off: SIGNOFF PASS; die 3423.3 um2 (58.43 x 58.59 um); 30 of 30 mutants caught with the tile's own bench
r47,2026-12-22,rast_top,routed,-163.2,,-17.0,,,,,top with the tile of r47t and the smaller outline: routed figures before the ECO against -36.4 ps and +0.9 ps for the release; stopped in the ECO
r48t,2026-12-22,rast_tile,routed,11.4,0,11.0,0,0,11361,,core held at the release's 1044 sites by 209 rows (commit 0199c0f); pins placed by the pin placer
r48,2026-12-22,rast_top,routed,-50.5,-1201.7,-1.1,,0,,,top with the tile of r48t: -160.6 ps before the ECO; failing paths in the cull and skid gate enables and the packer's credit counters; full 35.65 mW; partial 34.17 mW (95.8%); idle 2.52 mW (7.1%); tiles 7.82 pJ a partial-load window against 8.57
r49t,2026-12-22,rast_tile,routed,20.6,0,11.5,0,0,11361,1858.4,"every pin at its place in the release's tile (commits 608c430 and 5a9640b); sign-off with the layout groups and the function groups (--only): every item passed; die 3493.2 um2; tile (0,0) alone partial 0.554 mW against 0.612"
r49,2026-12-22,rast_top,routed,-44.4,-953.7,2.2,1,0,72997,,top with the tile of r49t: -127.4 ps before the ECO; failing paths in the packer's credit counters and the walker's lower rows; insertion 429.5 ps; full 35.35 mW; partial 33.96 mW (96.1%); idle 2.48 mW (7.0%)
r65,2026-12-22,rast_top,routed power,8.2,0,2.9,,0,,,column heads; repeater sizes and front-end slots together with the release's tile and the floorplan's band rule; the ECO's design repair opened only the 2 violating nets (commit f8c1bc8): full 35.85 mW; partial 30.21 mW (84.3%); idle 2.52 mW; flow's figures after the port ECO
r66,2026-12-22,rast_top,routed,24.5,0,6.4,,0,,,r65 with placement seed 2; one ECO round
r67,2026-12-22,rast_top,routed,13.1,0,14.2,,0,,,r65 with placement seed 3: one ECO round left hold at -14.8 ps; a second round on extracted wires closed setup and hold but left one walker feed input at 329.5 ps of slew (limit 320)
r68,2026-12-22,rast_top,routed power,16.8,0,4.4,,0,,,r65 with the tile of r49t: full 35.15 mW; partial 29.09 mW (82.8%); idle 2.41 mW; one ECO round
r69,2026-12-22,rast_top,routed power,19.2,0,9.1,,0,,,repeater sizes and front-end slots only (release tile; no column heads): full 35.31 mW; partial 31.67 mW (89.7%); idle 2.54 mW
r70,2026-12-22,rast_top,routed,-36.8,,3.6,,0,,,r69 with placement seed 2 and one ECO round: the reroute after hold repair left a packer slot's data at -36.8 ps
r71,2026-12-22,rast_top,routed,7.6,0,11.1,,0,,,r69 with placement seed 3
r72,2026-12-22,rast_top,routed,15.9,0,11.6,,0,,,r70 with a second ECO round on extracted wires (commit 69791ec)
r73,2026-12-22,rast_top,routed power,5.6,0,9.4,,0,,,r68 with up to two ECO rounds: full 35.23 mW; partial 29.17 mW (82.8%); idle 2.41 mW; insertion 439.3 ps
r74,2026-12-22,rast_top,routed,14.4,,12.0,,0,,,"r73 with placement seed 2: 10 slew violations after the first reroute and 5 after the second, all at walker feed buffer inputs (up to 358.2 ps against 320); not closed"
r75,2026-12-22,rast_top,routed,5.6,0,4.7,,0,,,r73 with placement seed 3; one ECO round sufficed
r76,2026-12-22,rast_top,routed,6.7,0,9.4,,0,,,r73 with walker feed buffers of BUFx6f (commit a1765b4): clock tree -53.4 ps; routed -81.4 ps before the ECO; two ECO rounds; the configuration kept
r77,2026-12-22,rast_top,routed,7.5,0,10.0,,0,,,r76 with placement seed 2: clock tree -21.1 ps; routed -64.5 ps before the ECO; two ECO rounds
r78,2026-12-22,rast_top,routed,12.2,0,10.7,,0,,,r76 with placement seed 3: routed -33.7 ps before the ECO; after two ECO rounds -4.6 ps; a third round (commit 27e4aa6) closed it
r79,2026-12-22,rast_top,sign-off run,16.6,,9.6,,0,,,whole sign-off of the layout of r76 with the tile of r49t (commit ebd4a11): tile SIGNOFF PASS; top items passed up to corners but electrical (one slew pin at 371.1 ps against 320 ps; the flow's timer read 246 ps); stopped before IR and the later items; nothing recorded
r80t,2026-12-22,rast_top,clock tree,-36.1,-946.1,20.0,,,,,"r73's placement through a scratch copy of the clock tree stage with the tree builder's waits for hold turned off: 621 tree buffers, 100 delay buffers, 10,434 hold buffers"
r81t,2026-12-22,rast_top,clock tree,-56.3,-1076.7,20.0,,,,,"r76's placement with the tree builder's waits for hold turned off: 898 tree buffers (967 as built), 80 delay buffers, 8,108 hold buffers"
r82t,2026-12-22,rast_top,clock tree,-54.4,-1169.5,5.3,,,,,"r73's placement with the tree builder blind to the data paths: 621 tree buffers (626 as built), 100 delay buffers, 10,072 hold buffers"
r83t,2026-12-22,rast_top,clock tree,-41.6,-1129.3,20.0,,,,,"r76's placement with the tree builder blind to the data paths: 626 tree buffers (967 as built), 105 delay buffers, 9,930 hold buffers; the clock tree growth of r76 comes from the builder's timing"
r84,2026-12-22,rast_top,routed,14.7,0,3.5,,0,,,the ECO of commit 8ce3c0f on the routed database of r76: OpenSTA named max_length13976/A and two other test-net pins before the first round; one round closed with no pin over in OpenSTA
r85,2026-12-22,rast_top,routed,11.2,0,16.7,,0,,,"kept configuration with the test-net fix (commit 8ce3c0f), flow's draw: -96.4 ps before the ECO, three ECO rounds; sign-off slack and electrical pass (setup +18.6 ps, hold +16.6 ps); worst slew in OpenSTA 253.7 ps"
r86,2026-12-22,rast_top,routed,10.7,0,16.3,,0,,,"r85 with placement seed 2: -43.3 ps before the ECO, three ECO rounds; sign-off slack and electrical pass (setup +18.1 ps, hold +16.8 ps); full 35.36 mW, partial 29.50 mW (83.4%), idle 2.48 mW; clock tree 798 cells, 2.71 mW"
r87,2026-12-22,rast_top,routed,13.8,0,13.3,,0,,,"r85 with placement seed 3: -40.8 ps before the ECO, two ECO rounds; sign-off slack and electrical pass (setup +20.6 ps, hold +12.3 ps); full 35.32 mW, partial 29.74 mW (84.2%), idle 2.48 mW; clock tree 759 cells, 2.63 mW"
r88,2026-12-22,rast_top,sign-off run,18.6,,16.6,,0,,10593.3,"whole sign-off of the layout of r85 (same routed DEF) with SIGNOFF_FLAGS=--record make signoff at commit 4413c1a: SIGNOFF PASS rast_tile and rast_top; project checks pass but partial load (83.6%) and channel contents (three remap cells); full 36.16 mW, idle 2.47 mW (6.8%); insertion 436.5 ps; clock tree 1,105 cells, 3.10 mW; hand-off views built and read back"
r89,2026-12-22,rast_top,sign-off item,,,,,,,,"the sign-off's drop item alone (signoff run --only ir) on the layout of r88 rebuilt at commit e295442 (flow figures +11.2 and +16.7 ps as r85), at full load: top VDD 1.746% (12.2 mV at hold52922, south band), VSS 1.543%; tile VDD 0.088%, VSS 0.069%; both pass"
r90,2026-12-22,rast_top,routed power,,,,,,,,"the release 1.1 build's ECO database before its port stage, with the tile of r49t: full 36.00 mW; peak load (+test=peak, before primitives with saturated planes were drawn again) at SS compact 78.10 mW, sliver 93.08 mW, row 91.54 mW"
r91,2026-12-22,rast_top,routed power,,,,,,,,"the release 1.1 build (commit e295442, the layout of r85): full 36.16 mW, partial 30.23 mW (83.6%), idle 2.47 mW (6.8%) as in r88; peak load with planes in range at SS compact 78.33 mW, sliver 93.82 mW, row 92.11 mW, and at TT 97.10, 116.61 and 114.41 mW; sliver kept as the top's peak; tile (0,0) 6.99, 6.80 and 6.98 mW at SS"
r92,2026-12-22,rast_top,routed power,,,,,,,,"the layout of r91 with the peak run's diagonal shape (a box over all sixteen tiles, 5 to 8 quads, two cycles a window): 91.77 mW at SS and 114.12 mW at TT; tiles 57.20 mW against 43.31 mW with the sliver; 2.0 mW below the sliver, so not a peak load"
r93,2026-12-22,rast_top,sign-off item,,,,,,,,"the sign-off's drop item at peak load (make drop-peak-LEVEL: sliver at the top, row in the tile) on release 1.1's layout, as r89: top VDD 6.472% (45.3 mV at walker_feed_482_tap_2, north band), VSS 5.943% (41.6 mV); south band 26.3 mV, row channels 21.4 and 22.4 mV; tile VDD 0.329%, VSS 0.329%; the top misses its 2% share, the tile keeps its 1%"
r94,2026-12-22,rast_top,routed,-31.2,-276.7,14.6,755,0,,,"top grid with two more M7 straps of each net in every span outside the tiles (every 7.88 um) and M8 every 5.4 um (commit 07f0523): drop at peak VDD 1.537% (10.8 mV at walker_feed_67_tap_1, north band), VSS 1.610%; global route overflow 755 tracks (27 in r85); detailed route clean; sign-off setup -40.8 ps and 11 slew pins at SS; -51.9 ps before the ECO, three rounds, 12 slew pins up to 494.2 ps on column 0's records; not kept"
r95,2026-12-22,rast_top,clock tree,-261.6,-2746.4,20.0,,,,,"r85's placement through a clock tree stage whose setup repair only sizes and buffers: no logic cell in a channel (three in r85), but the last slew and load repair with the test nets free, open to the whole design, strung six small buffers on tile (3,2)'s quad_early net; stopped at the clock tree stage"
r96,2026-12-22,rast_top,routed,11.7,0,5.5,,0,,,"channel fix (commit 84c80c9), flow's draw: clock tree -48.4 ps (r85 -53.4 ps); -127.8 ps before the ECO, one ECO round; sign-off slack and electrical pass (setup +19.1 ps, hold +12.5 ps); channel check passes; clock tree 1,105 cells, 3.07 mW; full 36.10, partial 30.20 mW (83.6%), idle 2.48 mW"
r97,2026-12-22,rast_top,routed,5.8,0,3.7,,0,,,"r96 with placement seed 2: clock tree -61.5 ps (-21.1 ps before the change, r99t); -73.0 ps before the ECO, one ECO round; sign-off slack and electrical pass (setup +14.5 ps, hold +13.7 ps); channel check passes; clock tree 798 cells, 2.69 mW; full 35.28, partial 29.45 mW (83.5%), idle 2.51 mW"
r98,2026-12-22,rast_top,routed,5.0,0,15.0,,0,,,"r96 with placement seed 3: clock tree -47.9 ps (-28.1 ps before the change, r100t); -81.5 ps before the ECO, two ECO rounds; sign-off slack and electrical pass (setup +14.7 ps, hold +13.3 ps); channel check passes; clock tree 759 cells, 2.64 mW; full 35.37, partial 29.82 mW (84.3%), idle 2.50 mW"
r99t,2026-12-22,rast_top,clock tree,-21.1,-420.4,20.0,,,,,"r97's placement through the clock tree stage of commit bb0aa26 (that of r86): no logic cell in a channel"
r100t,2026-12-22,rast_top,clock tree,-28.1,-287.8,20.0,,,,,"r98's placement through the clock tree stage of commit bb0aa26 (that of r87): no logic cell in a channel"
r101t,2026-12-22,rast_top,clock tree,-61.5,-2463.0,13.4,,,,,"r97's placement through the clock tree stage of r95 (setup repair without rebuilt logic, last slew and load repair on the whole design): the same figures as r97"
r99,2026-12-22,rast_top,detailed route,,,,9296,206,,,"top grid with straps every 7.88 um in the north band and elsewhere a strap beside each strap of the other net (commit 9664c65): solver's drop at peak 1.84% and 1.61% on release 1.1's placement; global route overflow 9296 tracks (row channels 2782), detailed route 206 violations, extraction refused; not kept"
r102,2026-12-22,rast_top,sign-off run,18.6,,16.6,,0,,10593.3,"release 1.1 call: plain make signoff on a clean checkout of commit d534729 (16:39 to 20:20); rebuilt top byte for byte the layout of r85, tile that of r49t; SIGNOFF PASS rast_tile and rast_top, record item passed; drop VDD 1.746%, VSS 1.543% at full load; project checks pass but partial load (83.6%) and channels (three remap cells)"
r107,2026-12-22,rast_top,placed,,,,,,,,"hot cells of the north band over more rows (trunk buffers and channel repeaters in every second row, column heads in every fourth with feed buffers and roots between them, records' repeaters below the gaps over five times the gap's width in every second row), release 1.1's grid: solver at peak with r93's powers north band 30.0 mV (51.3 on release 1.1's placement), south band 20.0, row channels 16.7 and 18.2 mV; worst at the roots, 673 of them within 60 um of the die's middle"
r108,2026-12-22,rast_top,placed,,,,,,,,"every hot cell in every second row, feed buffers and roots in 16 rows each, roots spread up to 28 um either side of the middle, records' repeaters below the gaps at half a row, M8 every 5.4 um: solver north band 19.8 and 18.7 mV (inner feed buffers and roots), south band 10.9, row channels 16.9 and 18.5 mV in the channels' first repeater row, whose rail has no stack"
r109,2026-12-22,rast_top,placed,,,,,,,,"solver alone on r108's placement with M7 stubs over the tile columns inside the north band: two of each net in every span 8.2 and 8.4 mV in the band, one 14.6 and 8.0 mV, one in the band's upper half 14.6 and 16.6 mV (trunk buffers at the foot); stubs in the column channels cut off the short rails between the tiles"
r110,2026-12-22,rast_top,global route,-57.5,-1486.1,5.4,231,,,,"r108 with two stubs of each net in every span over the tile columns in the north band and the channel repeaters from four rows above the tile: solver north band 8.2 and 8.8 mV, south band 10.9 and 9.9, row channels 12.7 and 12.9 mV; clock tree stage -57.5 ps; global route overflow 231 tracks, 162 of them in the row channels at x = 20 to 30 um where column 0's records cross to the west strip (none in the north band); stopped there"
r111,2026-12-22,rast_top,placed,,,,61,,,,"global routes of placed tops to find the row channels' overflow: release 1.1 13 tracks, r110 94, r110 with the channel repeaters in consecutive rows 143, with M8 every 10.8 um 132, release 1.1's placement with r110's grid 183 (north band 122), band crossings' slots from the column's inner edge 61, the same with enables and crossings between the repeater rows 98; the crossings' slots from the inner edge kept"
r112,2026-12-22,rast_top,routed,9.9,0,3.5,190,0,,,"placement for peak load and grid with two M7 stubs of each net in every span over the tile columns inside the north band, M8 every 5.4 um (commits c53ad7e and fce6707), flow's draw: placement -31.8 ps, clock tree -57.3 and +1.2 ps, global route overflow 190 tracks (row channels 119), detailed route clean, -96.6 ps before the ECO, one ECO round; wire 2207782 um; 834 clock tree cells; outline check passes; drop at peak and sign-off items in r115 to r117"
r113,2026-12-22,rast_top,routed,6.3,0,14.5,124,0,,,"r112 with placement seed 2: placement -74.9 ps, clock tree -82.8 and +1.0 ps, overflow 124 tracks (row channels 20, south band 7), detailed route clean, -177.6 ps and 3 slew pins before the ECO, two ECO rounds; wire 2210570 um; 780 clock tree cells; outline check passes"
r114,2026-12-22,rast_top,routed,7.7,0,15.0,144,0,,,"r112 with placement seed 3: placement -30.7 ps, clock tree -53.2 and +4.4 ps, overflow 144 tracks (row channels 46), detailed route clean, -110.1 ps before the ECO, three ECO rounds (the second round's reroute left -36.6 ps at u_packer.u_east.g_slot[0].data[202]); wire 2218815 um; 777 clock tree cells; outline check passes; sign-off items not run"
r115,2026-12-22,rast_top,sign-off item,,,,,,,,"the sign-off's drop item at peak (sliver) on r112 with the tile's whole run present, every tile at 8.66 mW (200.9 mW in all): VDD 1.983% (13.9 mV at rebuffer7766, south band, x = 59.8 um), VSS 1.903% (13.3 mV at a south band clock buffer); north band 8.4 and 9.3 mV (45.3 and 41.6 in r93), row channels 12.3 and 11.6, tiles' pins 6.3 and 11.2 mV"
r116,2026-12-22,rast_top,sign-off item,,,,,,,,"the drop item at peak with the row on r112, tiles at 8.66 mW (212.1 mW in all, top's own 73.5 against 61.4 mW with the sliver): fail VDD 2.128% (14.9 mV at record_far_52, x = 60.3 um, y = 48.33 um), VSS 2.004% (14.0 mV at x = 261.1 um, the mirrored place); the row is the top's peak shape for the drop; the south band's records' repeaters limit it"
r117,2026-12-22,rast_top,sign-off item,15.1,,12.2,,,,,"signoff run --only slack,electrical on r112: pass, 36 of 36 and 13 of 13 items, setup +15.1 ps, hold +12.2 ps (r96 on release 1.1's grid +19.1 and +12.5 ps)"
r119,2026-12-22,rast_top,detailed route,,,,261,451,,,"r112 with the stubs also over the whole south band, up to the array's edge, after the solver on r112's routed top with r116's powers read the south band at 9.6 and 7.2 mV against 17.8 and 16.4 mV: clock tree -53.0 ps, overflow 261 tracks (south band 68, row channels 66), detailed route 451 violations (V6 cut spacing where the records come down at y = 52.5 to 53 um), extraction refused; stopped"
r118,2026-12-23,rast_top,sign-off item,-3.0,,13.7,,,,,"signoff run --only slack,electrical on r113 (seed 2): fail, setup -3.0 ps at SS at one end (tile (0,3) quad_early to u_packer.hold_east, +6.3 ps in the flow's timer), electrical 13 of 13 items pass"
r120,2026-12-23,rast_top,routed,11.7,0,12.5,119,0,,,"r112 with the stubs also in the south band, ending 3.5 um below the array (commit 9d3b2e0), flow's draw: placement -48.1 ps, clock tree -55.7 and +2.1 ps, overflow 119 tracks (row channels 26), detailed route clean, -114.3 ps before the ECO, three ECO rounds; wire 2208860 um; 817 clock tree cells; outline check fails on one cell rebuilt by the placement's setup repair (remap17346, XOR2x2) in the centre channel"
r121,2026-12-23,rast_top,sign-off item,,,,,,,,"the drop item at peak with the row on r120, each tile at 8.66 mW: pass, VDD 1.817% (12.7 mV at record_cross_363_1, channel crossing), VSS 1.746% (12.2 mV at a row channel repeater); south band 8.3 and 7.2 mV, north band 9.6 and 9.0 mV; best figure of the third attempt, 0.02 points over the 1.8% aim; sliver not run"
r122,2026-12-23,rast_top,sign-off item,6.2,,11.3,,,,,"signoff run --only slack,electrical on r120: pass, 36 of 36 and 13 of 13 items, setup +6.2 ps, hold +11.3 ps; seed draws of this grid not laid out; release 1.1's grid stays because r118 misses setup and r120 fails the channel check"
r103,2026-12-22,rast_tile,sign-off run,20.6,,11.5,,0,,1858.4,"whole sign-off of the tile with --record, peak run (row) over its load window 124.5 to 1079.7 ns as the power workload: SIGNOFF PASS (27 passed); 8.665 mW at TT; drop VDD 0.329%, VSS 0.329%"
r104,2026-12-22,rast_top,sign-off run,19.1,,12.5,,0,,10543,"whole sign-off of the top with --record on r96's layout (release 1.1 grid, clock tree stage of r95 to r98), peak run (sliver) over 124.5 to 1079.7 ns, each tile at 8.665 mW: SIGNOFF FAIL, 28 passed, ir failed: VDD 6.566% (46.0 mV, north band feed tap), VSS 5.981%; tile pins 10.0 and 14.8 mV; worst slew 295.8 ps; power 200.77 mW at TT with the tiles"
r105,2026-12-22,rast_top,sign-off item,,,,,,,,"the drop item alone with the row as workload (make drop-rast_top-row) on r104's layout, each tile at 8.665 mW: VDD 6.630% (46.4 mV), VSS 6.044% (42.3 mV); higher than the sliver's on both nets, so the row becomes the top's workload"
r106,2026-12-23,rast_top,project checks,18.8,,11.5,,,,,"make check-power-rast_top and make -k checks on r103's and r104's layouts: all pass but partial load; flat func setup +18.8 ps SS, hold +11.5 ps FF, shift hold +7.6 ps FF; insertion 438.7 ps; channels 11447 repeaters, 64 ties, no logic cell; SLVT 0.07%; each load over its window: peak (sliver) 93.673 mW SS, 116.410 TT; full 36.104, 43.888; partial 30.199 (83.6%, fails 45%), 36.611; idle 2.478 (6.9%), 1.781"
r123,2026-12-23,rast_top,probe,,,,,,,,"timer gap on r113's routed top (r118's miss): the router's timer reads tile (0,3) quad_early to u_packer.hold_east at +8.71 ps on the router's extraction and -3.12 ps on the sign-off's (sign-off -3.04 ps), one or two corners alike; wires +18.1 ps in the launch part, +8.9 ps in the capture part"
r124,2026-12-23,rast_top,probe,,,,,,,,"placement probe on r120's netlist: the setup repair puts remap17346 (XOR2x2) and remap17251 (INVx1) at the centre channel's foot with no fence, the other 334 rebuilt cells in a band with its fence; fences.tcl moves both into the south band; timer on the sign-off's extraction within 0.33 ps of the sign-off's setup on r104, r117, r118 and r122 (at most 0.12 ps above), hold at most 0.22 ps above; the router's extraction is the same with and without cut resistances"
r125,2026-12-23,rast_top,ECO,11.7,,12.5,36,0,,,"r120's flow draw built again with the third grid back in the flow (commit 9f36494): placement to the router's extraction byte-equal to r120's, ECO -114.3, -9.5, -1.1 ps and +11.7 ps after three rounds, routed and port DEF byte-equal"
r126,2026-12-23,rast_top,ECO,12.0,,8.8,46,0,,,"flow's draw with the fences and the sign-off's extraction (commit 431d69d): remap17346 joins the south band; -68.5 ps before the ECO, one round; 817 clock tree cells, wire 2197789 um; outline check passes, no logic cell in the channels"
r127,2026-12-23,rast_top,ECO,7.8,,4.3,52,0,,,"PLACE_SEED 2 of r126's flow: remap15954 (INVx1) joins the south band; -80.2 ps before the ECO, one round; 803 clock tree cells, wire 2206861 um; outline check passes"
r128,2026-12-23,rast_top,ECO,7.7,,9.0,156,0,,,"PLACE_SEED 3 of r126's flow: -91.2 ps before the ECO, one round; 780 clock tree cells, wire 2209675 um; global route overflow 156 (row channels 112, south band 27); the first detailed route left 43 corner-spacing violations on M3 and M4 in the south band, the ECO's whole reroute and the port stage routed clean; outline check passes"
r129,2026-12-23,rast_top,sign-off run,12.3,,7.2,,0,,10311,"whole sign-off of r126 with --record, row as workload, each tile at 8.665 mW: SIGNOFF FAIL, 28 passed, ir failed only on the pending row rast_top:ir (nothing fails under it); drop worst 1.807% (12.65 mV); power 212.11 mW at TT with the tiles"
r130,2026-12-23,rast_top,sign-off item,7.8,,8.9,,,,,"make draw-d2-row on r127 (seed 2): slack 36 of 36, electrical 13 of 13, ir pass: VDD 1.665%, VSS 1.935% (13.5 mV in a row channel)"
r131,2026-12-23,rast_top,sign-off item,8.2,,6.9,,,,,"make draw-d3-row on r128 (seed 3): slack 36 of 36, electrical 13 of 13, ir pass: VDD 1.609%, VSS 1.772%"
r132,2026-12-23,rast_top,sign-off item,,,,,,,,"make drop-rast_top-sliver on r126: VDD 1.849% (12.94 mV at record_cross_297_1, centre channel crossing), VSS 1.678%; higher than the row at the worst pin, so the sliver becomes the top's workload"
r133,2026-12-23,both,project checks,12.0,,7.1,,,,,"make -k checks on r49t and r126: all pass but partial load (top 84.3%, tile 48.0%); flat func setup +11.96 ps SS, hold +16.60 SS and +7.05 FF, shift hold FF +7.05; insertion 453.9 ps; channels 11134 repeaters, 64 ties, no other cell; SLVT 0.06%; peak 92.376/114.820 mW SS/TT, full 34.948/42.465, partial 29.464/35.738, idle 2.419/1.746"
r135,2026-12-23,rast_top,sign-off item,,,,,,,,"make drop-rast_top-row on r126: VDD 1.807% (12.65 mV at record_cross_363_1), VSS 1.760%; the same worst pin as r129"
r134,2026-12-23,rast_top,sign-off run,12.3,,7.2,,0,,10311,"whole sign-off of r126 with --record, the sliver as workload and the pending row rast_top:ir out: SIGNOFF PASS, 29 passed; drop 1.849% (12.94 mV, centre channel crossing); power 199.91 mW at TT with each tile at 8.665 mW; with r103 both levels signed off at peak"
