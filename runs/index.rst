Runs
====

Every flow run that decided something, failed ones too. Setup is at SS and hold at FF, with 5% OCV,
10% on the typical-only SRAM model and 35/8 ps uncertainty; before the clock tree, clocks are ideal,
and every figure is an estimate. Overflow is the global
router's count. DRC is sign-off's count in the judged rules; the SRAM model is typical only, so
every figure that touches it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - :doc:`bank_place`
     - detailed placement
     - +46.7
     - 0
     - -9.2 at FF (ideal clocks)
     - 0
     - not routed
     - 4,271 um2 cells and macros, 53% of the core
   * - :doc:`top_place_1`
     - detailed placement
     - -516.1 (-1663.2 before repair)
     - -3,232
     - not run
     - 0
     - not routed
     - 5,560 um2 of the top's cells, banks as abstracts
   * - :doc:`top_place_2`
     - detailed placement
     - -386.6 (-1035.2 before repair)
     - -6,243
     - not run
     - 0
     - not routed
     - 32,752 top cells at synthesis, banks as abstracts
   * - :doc:`top_place_3`
     - detailed placement
     - -82.6 (-852.1 before repair)
     - -1,434
     - not run
     - not read
     - not routed
     - banks as abstracts
   * - :doc:`bank_route_1`
     - GDS and full sign-off
     - +16.0 (sign-off: SS func)
     - 0
     - -49.8 (shift, SS; 315 endpoints)
     - 0
     - 0 (router and deck)
     - 2,030 um2 of cells and 2,247 um2 of macros, 53.8% of the core
   * - :doc:`bank_route_2`
     - GDS and full sign-off
     - +36.2 (sign-off: SS func)
     - 0
     - +0.2 (FF)
     - 0
     - 0 (router and deck)
     - 2,046 um2 of cells and 2,247 um2 of macros, 54.0% of the core
   * - :doc:`top_route_1`
     - clock tree, stopped
     - -6.2 at detailed placement; -3,632 with the tree built
     - -6.2 at detailed placement
     - not read
     - 0 (placement estimate)
     - not routed
     - 39,596 top cells placed, banks as abstracts
   * - :doc:`bank_route_3`
     - GDS and full sign-off
     - +36.3 (sign-off: SS func)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router and deck)
     - 2,049 um2 of cells and 2,247 um2 of macros, 54.0% of the core
   * - :doc:`top_route_2`
     - detailed route, first pass (stopped with the session)
     - +3.7 after clock repair (estimated); -122.6 on the global route's wires, unrepaired
     - -5,259 at global route
     - +5.9 after clock repair (estimated); -41.2 at global route
     - 1,086 (scan-out nets), passed for this run
     - 29,292 router violations after the first pass
     - banks as abstracts of the third routed bank
   * - :doc:`bank_route_4`
     - GDS and full sign-off (open: mutants, clock slew)
     - +26.8 (sign-off: SS func)
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router and deck)
     - 2,049 um2 of cells and 2,247 um2 of macros, 54.0% of the core
   * - :doc:`top_route_3`
     - GDS, routed with the router bounded to two rounds
     - +11.1 after clock repair (estimated); -163.7 at global route; -160.1 on the routed wires (SS)
     - -7,258 on the routed wires
     - +7.1 after clock repair (estimated); -38.2 at global route; -11.6 on the routed wires (SS)
     - 72, passed for this run
     - 5,528 router violations
     - 76,487 um2 of the top's cells, 75% of the free core; banks as abstracts of the fourth routed bank
   * - :doc:`bank_route_5`
     - GDS and full sign-off (open: mutants), the fourth run's flow rebuilt
     - +26.3 (sign-off: SS func)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router and deck)
     - 2,048 um2 of cells and 2,247 um2 of macros, 54.0% of the core
   * - :doc:`top_route_4`
     - GDS and sign-off in both modes, DRC apart; routing ECO passed through
     - -102.7 before repair and -56.2 after at global route (estimated); -77.0 in sign-off (func, SS)
     - -4,600 in sign-off (223 endpoints)
     - -24.8 in sign-off (FF, 124 endpoints)
     - 263 (253 of them one net through a bank)
     - 123 router violations, 157 in sign-off's routing check; 15 deck markers on the sample
     - 46,850 top cells, 74.6% of the core with the banks counted; 169,426 cells in all
   * - :doc:`release_1` (bank)
     - ``make signoff`` from a clean checkout: GDS and full sign-off in both modes
     - +30.2 in sign-off (func, SS)
     - 0
     - +4.0 (FF)
     - 0
     - 0 (router and deck)
     - 2,051 um2 of cells and 2,247 um2 of macros, 54.1% of the core
   * - :doc:`release_1` (top)
     - ``make signoff`` from a clean checkout: GDS and full sign-off in both modes, DRC included;
       routing ECO's fallback taken
     - -94.7 before repair and -41.4 after at global route (estimated); -82.2 in sign-off (func, SS)
     - -1,002 in sign-off (39 endpoints)
     - -24.5 in sign-off (FF, 283 endpoints)
     - 267; net14876 taken through a bank
     - 111 router violations, 145 in sign-off's routing check; 7 deck markers on the sample
     - 46,856 top cells, 74.6% of the core with the banks counted
   * - :doc:`bank_route_6` (first route)
     - GDS and full sign-off; leaf moves and split, ECO in one round
     - +31.6 in sign-off (func, SS)
     - 0
     - -13.2 (FF, 4 endpoints at a macro input)
     - 0
     - 0 (router and deck)
     - 2,054 um2 of cells and 2,247 um2 of macros, 54.1% of the core
   * - :doc:`bank_route_6` (ECO round 2)
     - GDS and full sign-off: SIGNOFF PASS
     - +31.4 in sign-off (func, SS)
     - 0
     - +4.0 (FF)
     - 0
     - 0 (router and deck)
     - 2,054 um2 of cells and 2,247 um2 of macros, 54.1% of the core
   * - :doc:`top_route_5`
     - GDS and full sign-off in both modes, DRC included, without the routing ECO (its reroute outlasted the
       session)
     - -71.0 before repair and -150.3 after at global route (estimated); -128.7 in sign-off (func, SS)
     - -1,389 in sign-off (47 endpoints)
     - -35.2 in sign-off (FF, 385 endpoints)
     - 0 before the repairs, 127 after (spine, x 500 to 600 um)
     - 86 router violations, 80 in sign-off's routing check; 8 deck markers on the sample
     - 48,689 top cells, 74.9% of the core with the banks counted
   * - :doc:`top_trial_6`
     - detailed route, on the fifth route's placement with the new grid and repeated bank clock feeds
     - -103.2 at global route (estimated); -83.4 after the detailed route (extracted, flow timing)
     - -2,114 after the detailed route
     - -26.7 after the detailed route (FF)
     - 0 before the repairs, 54 after
     - 36 router violations (86 on the fifth route); not signed off
     - 2,243 hold cells (6,782 on the fifth route)
   * - :doc:`release_1_0` (bank)
     - GDS and full sign-off from a fresh clone: SIGNOFF PASS, also at the release bars
     - +21.7 in sign-off (func, SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router and deck)
     - 2,056 um2 of cells, 54.1% of the core
   * - :doc:`release_1_0` (top)
     - detailed route; ECO and sign-off not recorded
     - -72.1 at global route (estimated); -117.1 on the routed wires before the ECO
     - -3,835 before the ECO
     - -32.3 before the ECO (FF)
     - 74 before the repairs, 144 after
     - 65 router violations
     - 5,544 hold cells
   * - :doc:`top_place_check`
     - detailed placement, five trials from synthesis with release 1.0's bank views
     - +75.1 on the window's count registers with the grant predecode (-3.1 before); the check copy trials
       -1388 and -1038 with regions
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - :doc:`release_1_1`
     - ``make signoff`` from a fresh clone of dce249d: stopped in the top's routing ECO (DRT-0206); both
       levels signed off by hand from their results, the top from its detailed route
     - bank +15.7, SIGNOFF PASS; top -134.1 in sign-off (func, SS; cmp_key through hold buffers)
     - top -27,670 in sign-off
     - bank +4.0, top -15.6 (FF)
     - 285 before the repairs, 379 after
     - top: 92 router violations, 8 DRC markers, 7 LVS shorts; IR 0.86% (2.2% share)
     - 5,919 hold cells; 50,131 top cells
   * - :doc:`release_1_2`
     - ``make signoff`` from a fresh clone of 0a49d5b: stopped in the top's routing ECO (DRT-0206 on three
       port nets); the ECO by hand with every signal net routed again (two rounds), then the top's final,
       stream and sign-off by hand
     - bank +20.1, SIGNOFF PASS; top -21.8 in sign-off (func, SS, 15 endpoints)
     - top -108.8 in sign-off
     - bank +5.0 (FF); top -30.9 (SS), -12.9 (FF), one scan link
     - 0 before and after the repairs
     - top: 29 router violations, 12 DRC markers, 1 LVS short; IR 0.86%
     - 3,064 hold cells from the clock repair; 49,018 top cells placed
   * - :doc:`release_1_3`
     - ``make signoff`` from a fresh clone of 7f35d2d, to its end: the routing ECO's three rounds inside the
       target, every signal net routed again; sign-off at both levels in the target
     - bank +20.1, SIGNOFF PASS; top +0.8 in sign-off (func, SS), SIGNOFF FAIL on clocks, routing, DRC, LVS
     - 0 at both levels
     - bank +5.0 (FF); top +4.1 (FF)
     - 0 before and after the repairs
     - top: 16 router violations, 8 DRC markers, 1 LVS short; IR 0.86%; port skew 69.0 ps at SS
     - 3,292 hold cells from the clock repair; 49,612 top cells placed
   * - :doc:`release_1_4`
     - ``make signoff`` from a fresh clone, the configuration engine's edge synchronizer in: stopped in the
       top's routing ECO (its incremental global route ran 2 h 35 min without finishing); then the routing
       ECO of a5a3e10 on the same detailed route, the final stage, the stream, sign-off at both levels and the
       own checks, step by step
     - bank +28.9, SIGNOFF PASS; top -46.8 in sign-off (func, SS, 5 endpoints), SIGNOFF FAIL (slack,
       electrical)
     - top -91.7 in sign-off
     - bank +4.9 (FF); top +4.5 (FF)
     - 51 after the repairs
     - top: 22 router violations, 6 DRC markers, 4 LVS shorts; IR 0.86%; port skew 41.9 ps at SS
     - 338 hold cells from the clock repair; 48,051 top cells placed; 694, 126 and 33 cells changed in the
       routing ECO's three rounds
   * - :doc:`release_1_5`
     - the top's timing ECO on release 1.4's routing ECO database, two rounds by the stage's commands (d766174,
       a9f96c1), then the final stage, the stream, sign-off at the top and the own checks, step by step; the bank's
       sign-off on release 1.4's bank
     - bank +28.9, SIGNOFF PASS; top -17.8 in sign-off (func, SS, 4 endpoints), SIGNOFF FAIL (slack, routing open);
       flat +1.2
     - top -27.9 in sign-off
     - bank +4.9 (FF); top +5.1 (FF); flat +1.7 (FF)
     - not read (every signal net routed again from the guides)
     - top: 2 router violations, 0 DRC markers, 0 LVS shorts; IR 0.86%; port skew 41.2 ps at SS; clock slew 56.6
       ps at TT
     - 114 and 26 cells changed in the two rounds; 48,615 top cells placed
   * - :doc:`release_1_6`
     - the top's timing ECO, rounds 3 (8d742cc) and 4 (49414a6, dropped) on release 1.5's database, by the
       stage's commands, then the final stage, the stream, sign-off at the top and the own checks, step by step;
       a routing fix of three nets (9fc18d2) stopped at DRT-0206
     - bank +28.9, SIGNOFF PASS; top +4.1 in sign-off (func, SS), SIGNOFF OPEN (routing); flat +17.5
     - 0 at both levels
     - bank +4.9 (FF); top +1.7 (FF); flat +1.4 (FF)
     - not read (every signal net routed again from the guides)
     - top: 4 router violations (3 sign-off findings), 0 DRC markers, 0 LVS shorts; IR 0.86%; port skew 42.4 ps
       at SS; clock slew 56.2 ps at TT
     - 56 and 33 cells changed in rounds 3 and 4; 9 clock delay buffers on 7 input capture registers
   * - :doc:`clean_4104974`
     - ``make signoff`` of 4104974 from a clean checkout: to its end on two other machines; this project's rebuild
       to the timing ECO, whose trial step (850dd81, reverted) ran two rounds
     - bank +37.1, SIGNOFF PASS; top -17.1 in sign-off (func, SS, 3 endpoints), SIGNOFF FAIL (other machines);
       rebuild: routing ECO -93.1, the trial's timing ECO rounds 1 and 2 -31.0 and -22.8 (routed wires)
     - top -29.5 in sign-off (other machines)
     - bank +4.8 (FF); rebuild: the trial's rounds 1 and 2 -7.2 and +4.0 (routed wires)
     - not read
     - not reached in the rebuild
     - 82 capture registers' clock delayed in the trial's round 1 (77 by 4104974's step)
   * - :doc:`dispatch_skid`
     - ``make signoff-layout`` of f89371e (the dispatch skid entry) into a new build folder, the bank's stages
       up to date from the clean build of 4104974; stopped in the top's timing ECO at GRT-0703
     - top: detailed placement -18.1, global route -82.7, routing ECO -14.4 (routed wires); no sign-off
     - routing ECO -28.1 (its extracted wires)
     - routing ECO -10.3 (routed wires)
     - 103 at global route
     - 26 router violations after the routing ECO (143 after the detailed route)
     - 34,419 cells at synthesis with the banks
   * - :doc:`clean_0032699`
     - ``make signoff`` of 0032699 (repairs in the incremental router's window without buffer removal) from a
       clean checkout into an empty build folder; stopped by the session's end in the top's timing ECO, round 1's detailed route (its repairs passed)
     - bank +25.0, SIGNOFF PASS (run of its own on the build); top: clock repair 0.0, global route -110.3, routing ECO -60.1 (routed wires); no sign-off of the top
     - bank 0; top: global route -5,369
     - bank +4.4 (FF); top: global route -97.5, routing ECO -9.9 (routed wires)
     - 93 at global route
     - 25 router violations after the detailed route; 32 after the routing ECO
     - 34,419 cells at synthesis with the banks
   * - :doc:`top_final_eco`
     - trial of the top's final ECO on 7f35d2d's routing ECO database (a copy of its build folder), by hand;
       no final stage or sign-off on it
     - round 1: -16.7 (SS, routed wires); round 2: -91.7 after a stopped partial reroute
     - round 2: -5,847
     - round 1: -17.1 (scan links); round 2: +2.0
     - not read
     - port registers -41.7 to +15.6 ps at SS (-69.0 to +65.4 before); 7 router violations in round 1, 3 at
       the west pins (12 before)
     - 131 clock delay buffers, 5 gates moved, 511 and 259 hold cells

:doc:`flat_timing` sets the flat timing of the fourth top run, of the first ``make signoff`` and of the fifth top route side by side,
for each bank instance and port group, before and after the bank's rebudget.

:doc:`top_grid` measures candidate top grids against sign-off's static IR check on the fifth top route's database.
