Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The records beside this file give the details.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, LANES 4
     - working tree after 1a478df, before the register, configuration and temporal units were committed
     - synthesis
     -
     -
     -
     -
     -
     - 13,337 (cells and macros)
     - trial_synthesis.rst
   * - first placement, LANES 3
     - 0d70ebf
     - detailed placement
     - +38.5
     - 0
     - not run
     -
     -
     - 13,207 (53%)
     - placement.rst
   * - clock tree and global route
     - placed database of 0d70ebf
     - global route
     - +3.7 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - not run
     - 14,472 (59%)
     - clock_tree_global_route.rst
   * - SRAM clock hook-up, three tries
     - placed database of 94ad218
     - clock tree
     - +10.6 (SS, last try)
     - 0
     - +8.2 (FF)
     -
     -
     -
     - clock_tree_sram_hookup.rst
   * - first ``make signoff`` from a clean clone
     - 58e0e2c (sign-off run in full at 6e5dda5)
     - sign-off
     - -20.9 (SS, sign-off)
     - -848
     - -15.3 (shift, SS)
     - 0
     - 0
     - 13,849 (56%)
     - full_pass.rst
   * - global-route layer adjustments of 0.6, 0.45 and 0.2
     - clock-tree database of 58e0e2c
     - first detailed-route iteration
     - +0.1 (SS, global route)
     - 0
     - not compared
     - 0
     - 20,215 after the first iteration
     -
     - routing_layers.rst
   * - clock tree balance, five tries
     - placed database of 58e0e2c
     - clock tree, before repair
     -
     -
     -
     -
     -
     -
     - clock_tree_balance.rst
   * - threshold-voltage ECO and strap pads, development sign-off
     - routed database of 58e0e2c, flow of 11de8c5
     - sign-off
     - +6.0 (SS, flow)
     - 0
     - -14.8 (shift, SS)
     - 0
     - 0 in the sampled windows
     - 13,849 (56%)
     - routed_eco.rst
   * - second pass to global route
     - bf497f1, CI dry run's stitched database
     - global route
     - +15.2 (SS)
     - 0
     - +7.2 (FF)
     - 0
     - not run
     - 13,924 (56%)
     - second_pass.rst
   * - clean-clone ``make signoff`` through the fixes
     - f9fd705
     - sign-off
     - +5.4 (SS, sign-off)
     - 0
     - -3.8 (FF, sign-off, 15 endpoints)
     - 0
     - 0 in the sampled windows
     - 13,924 (56%)
     - clean_signoff.rst
   * - ``make signoff`` rerun with the ECO's hold step
     - 578800d, on the clean-clone build of f9fd705
     - sign-off
     - +5.4 (SS, sign-off)
     - 0
     - -1.23 (FF, sign-off, one endpoint)
     - 0
     - 0 in the sampled windows
     - 13,924 (56%)
     - clean_signoff.rst
   * - ECO with the capturing-register swap, development sign-off
     - routed database of f9fd705, flow of 1ae19ba
     - sign-off
     - +5.4 (SS, sign-off)
     - 0
     - +0.08 (FF, sign-off)
     - 0
     - 0 in the sampled windows
     - 13,924 (56%)
     - clean_signoff.rst
   * - ECO with the hold step in its own session, on the routed database of f9fd705
     - working tree after 964f4f6 (08da573)
     - final
     - +5.4 (SS, final stage)
     - 0
     - +0.1 (FF, final stage)
     - 0
     - not run
     - 13,924 (56%)
     - eco_timing.rst
   * - clock and scan fixes, development build dev1
     - working tree after 964f4f6 (08da573 without the fitted RC)
     - global route
     - +15.0 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 13,723 (56%)
     - clock_constants.rst, hold_buffers.rst
   * - fitted global-route RC and 30 ps setup margin, dev2 from dev1's clock tree
     - 08da573
     - global route
     - +30.2 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 13,723 (56%)
     - global_route_gap.rst
   * - detailed routing of dev2, five threads
     - 08da573
     - detailed route, stopped in iteration 1
     -
     -
     -
     - 0
     - 26,239 after iteration 0 (f9fd705: 26,621)
     - 13,723 (56%)
     - global_route_gap.rst
   * - detailed routing of dev1, six threads
     - working tree after 964f4f6
     - detailed route, killed in iteration 1 (out of memory)
     -
     -
     -
     - 0
     - 26,048 after iteration 0
     - 13,723 (56%)
     - clock_constants.rst
   * - clean-clone ``make signoff`` (fitted global-route RC, clock and scan fixes, ECO hold step in its own session), twelve threads
     - 750888b, sign-off and own checks at 7b5017b (only signoff/pending differs)
     - sign-off: SIGNOFF FAIL, electrical (slew, 53 pins at SS: 38 scan-enable, 15 in ``u_motion_store``)
     - +12.07 (SS, sign-off); +30.2 at global route
     - 0
     - +0.82 (FF, sign-off); -7.6 routed before the ECO, one endpoint
     - 0
     - 0 after five iterations (26,239 after iteration 0)
     - 13,723 (56%)
     - closure.rst
   * - dev3: the five pin-dense AO/OA masters kept out of synthesis, outline fixed, three threads
     - working tree of 750888b with ``DONT_USE_CELLS`` extended and the outline fixed in flow/floorplan.tcl
     - global route; detailed route iteration 0
     - +13.1 (SS) at global route
     - 0
     - +10.0 (FF)
     - 0
     - 21,390 after iteration 0 (clean run of 7b5017b: 26,239)
     - 14,012 (57%)
     - closure.rst
   * - dev4: scan-enable nets split to at most 32 loads at placement, platform RC put back after global route, eight threads
     - f61d89b, from the clean run's stitched database
     - global route
     - +26.6 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 13,762 (56%)
     - closure.rst
   * - clean-clone ``make signoff`` of 953c420 (scan-enable split, platform RC put back), twelve threads
     - 953c420
     - detailed route, stopped 30 minutes in: its global route gave the ``u_motion_store`` nets that failed in the 7b5017b build the same loads and estimates
     - +26.6 (SS) at global route
     - 0
     - +10.0 (FF)
     - 0
     - not reached
     - 13,762 (56%)
     - closure.rst
   * - dev5: every net held to 24 loads, 18% slew margin at global route, three threads
     - 378e7da, from the stitched database of 953c420
     - global route
     - +20.8 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 13,849 (56%)
     - closure.rst
   * - release build: clean-clone ``make signoff`` of 378e7da, fast-forwarded to d45fe39 during the final stage, twelve threads
     - 378e7da and d45fe39 (only runs/ and ``signoff/pending`` differ)
     - sign-off: SIGNOFF PASS, 28 passed; release sign-off SIGNOFF PASS, 29 passed
     - +10.59 (SS)
     - 0
     - +0.33 (FF)
     - 0
     - 0 after six iterations (19,497 after iteration 0)
     - 13,849 (56%)
     - release_build.rst
   * - rebuild: clean-clone ``make signoff`` of 6e5682f on the replaced machine, twelve threads, then ``make views`` and the release sign-off
     - 6e5682f (no flow or sign-off input changed after 378e7da)
     - sign-off: SIGNOFF PASS, 27 passed (lock not applicable in the clone); release sign-off SIGNOFF PASS, 29 passed; views built
     - +10.59 (SS)
     - 0
     - +0.33 (FF)
     - 0
     - 0 after six iterations (25,438 after iteration 0)
     - 13,849 (56%)
     - release_build.rst
   * - release database rebuilt for release 1.1: ``make final`` in a checkout of eb8dbc8 with an empty build folder, twelve threads
     - eb8dbc8
     - final stage; sign-off ``slack`` alone
     - +10.58 (SS)
     - 0
     - +0.33 (FF)
     - 0
     - 0 after six iterations (25,438 after iteration 0)
     - 13,849 (56%)
     - hold_eco.rst
   * - hold ECO, buffers alone, on that database
     - working tree of c6e3ce0
     - ECO detailed route, stopped by DRT-1231 in its third iteration
     - +10.6 (SS, estimate)
     - 0
     - +8.0 (FF, estimate, 47 buffers)
     -
     - 462 after iteration 0, 385 after iteration 1
     -
     - hold_eco.rst
   * - hold ECO, RVT swaps then buffers, on that database
     - scripts of e22b648, route rule without the listed pin
     - sign-off of the ECO's configuration: all passed but ``frozen`` (an exception that matched nothing) and ``record`` (no row yet)
     - +10.79 (SS)
     - 0
     - +7.20 (FF)
     - no congestion report written by the incremental global route
     - 0 after four iterations in the second route run (406 after iteration 0)
     - 13,850 (56%)
     - hold_eco.rst
   * - release 1.1 build: clean-clone ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1``, stages at fb78003, sign-off steps at 5610a4e
     - fb78003 and 5610a4e (the steps script alone differs)
     - sign-off: SIGNOFF PASS guttera_mrg_hold_eco, 29 passed; SIGNOFF PASS guttera_mrg, 29 passed; own checks 28 passed, 0 failed
     - +10.79 (SS)
     - 0
     - +7.20 (FF)
     - no congestion report written by the incremental global route
     - 0; release route 0 after six iterations, ECO route 0 after four (one run)
     - 13,850 (56%)
     - hold_eco.rst
   * - 870 ps placement trial, one ``repair_timing`` call at a 42 ps margin
     - 75121af
     - placement
     - +15.7 (SS, ideal clocks)
     - 0
     -
     -
     -
     - 13,357 (54%)
     - speed_grade.rst
   * - 870 ps placement trial, repair called again (``repair_setup 44``)
     - working tree of cdef21b, on the trial's stitched database
     - placement
     - +43.6 (SS, ideal clocks)
     - 0
     -
     -
     -
     - 13,357 (54%)
     - speed_grade.rst
   * - 870 ps first build, clean clone of cdef21b
     - cdef21b
     - detailed route, stopped in its third iteration
     - +28.3 at global route (SS), one endpoint under the 34 ps gate
     - 0
     - +10.0 (FF, estimate)
     - 0
     - 3,612 after iteration 2
     - 13,909 after the tree (56%)
     - speed_grade.rst
   * - 870 ps second build, the same clone at 9423687, from global route
     - 9423687
     - detailed route, stopped in its first iteration
     - -0.8 at global route (SS)
     - -0.8
     - +10.0 (FF, estimate)
     - 0
     -
     -
     - speed_grade.rst
   * - 870 ps third build, the same clone at a8aec6a from global route, sign-off steps at bc8702b
     - a8aec6a and bc8702b
     - sign-off: SIGNOFF FAIL guttera_mrg_1g15 and guttera_mrg, 26 passed each, failed ``electrical`` and ``clocks``; own checks 26 passed, 4 failed
     - +34.0 at global route, +8.8 routed, +14.66 at sign-off (SS)
     - 0
     - +7.04 (FF)
     - 0
     - 0 after six iterations; hold ECO route 0 in its second run (DRT-1231 in the first)
     - 8,864.7 cells (56%)
     - speed_grade.rst
   * - 870 ps fourth attempt: slow input buffers moved in the routed hold ECO, on a copy of the third build
     - 9071d2f (reverted in b4349c5)
     - routed hold ECO, stopped by EST-0104
     -
     -
     -
     -
     -
     -
     - speed_grade.rst
   * - 870 ps fifth build: input buffers at their pins, clock leaves beside their sinks; clean clone of 381219f from synthesis, sign-off steps at ae813ab and again at 2168b8e
     - 381219f, ae813ab and 2168b8e
     - sign-off: SIGNOFF PASS guttera_mrg_1g15 and guttera_mrg, 28 passed each; own checks 31 passed, 1 failed (``gates``)
     - +43.6 placed, +22.9 at global route (gate +34 missed), +12.1 routed, +12.14 at sign-off (SS)
     - 0
     - +6.41 (FF)
     - 0
     - 0 after six iterations; hold ECO route 0 in its fourth run (DRT-1231 in the first three)
     - 8,859.0 cells (56%)
     - speed_grade.rst
   * - 870 ps trial at global route on the fifth build's clock tree database: repair buffers on paths under the gate removed
     - 47e27dd (step given in the record, not in the flow)
     - global route
     - +34.0 at global route (SS), from +22.9
     - 0
     - +10.0 (FF, estimate)
     - 0
     -
     -
     - speed_grade.rst
   * - 870 ps sixth build: repair buffers under the gate removed at global route; clean clone of 16d9927 from synthesis to the sign-off steps in one run (release 1.2)
     - 16d9927
     - sign-off: SIGNOFF PASS guttera_mrg_1g15 and guttera_mrg, 28 passed each; own checks 32 passed, 0 failed
     - +43.6 placed, +34.1 at global route, +11.9 routed, +11.47 at sign-off (SS); +84.47 at 943 ps
     - 0
     - +6.81 (FF)
     - 0
     - 0 after six iterations; hold ECO route 0 in its fourth run (DRT-1231 in the first three)
     - 8,861.2 cells (56%)
     - speed_grade.rst
   * - release 1.2 rebuilt: clean clone of 8932f0e to its final database at twelve threads, then both sign-offs from the head's configurations
     - 8932f0e
     - sign-off: SIGNOFF PASS guttera_mrg_1g15 and guttera_mrg, 29 passed each
     - +34.1 at global route, +11.9 routed, +11.47 at sign-off (SS); +84.47 at 943 ps
     - 0
     - +6.81 (FF)
     - 0
     - 0; hold ECO route 0 in its fourth run (DRT-1231 in the first three)
     - 8,861.2 cells (56%)
     - long_term_eco.rst
   * - long-term ECO trial on a copy of the rebuilt 6_final: the lane fix at the stage 1 registers, gated by the list position
     - working tree after 296e685
     - insertion, new logic estimated
     - -325.4 (SS)
     -
     -
     -
     -
     -
     - long_term_eco.rst
   * - long-term ECO on the rebuilt 7_final, the fix in the candidate's nets: first insertion
     - working tree after 65f622c
     - insertion; equiv 5 of 6 and rtl 5 of 6 (nine out-of-range flags differ), frozen 5 of 5
     - +10.6 (SS, new nets estimated)
     -
     - -15.1 (FF, estimated)
     -
     -
     -
     - long_term_eco.rst
   * - long-term ECO on the rebuilt 7_final: second insertion, with paired factors for lane 2
     - 58dbe5a
     - insertion; equiv 6 of 6, rtl 7 of 7, frozen 5 of 5; first route run stopped by DRT-1231 in iteration 2 at a predicted pin; second run, with split ends unrouted, past iteration 2 (6,538 violations) and running at this record
     - +12.0 (SS, new nets estimated)
     -
     - -15.1 (FF, estimated)
     -
     -
     -
     - long_term_eco.rst
   * - long-term ECO: second insertion's route run again, with split ends unrouted (8 threads)
     - 58dbe5a; route script of 82d675d
     - detailed route to its last iteration (10); no DRT-1231; not written
     -
     -
     -
     -
     - 2,570 after iteration 10 (33,116 after iteration 0), 2,328 of them in two 10 um squares of crowded ECO logic
     -
     - long_term_eco.rst
   * - long-term ECO: third insertion, new logic spread to 10 um squares under 70% fill
     - working tree of 2a4dc8f (insert.tcl as committed there)
     - insertion; equiv 6 of 6, rtl 7 of 7, frozen 5 of 5; detailed route stopped after iteration 8 to free memory
     - -26.4 (SS, new nets estimated)
     -
     - -15.1 (FF, estimated)
     -
     - 636 after iteration 8 (27,285 after iteration 0, 2,132 after iteration 3)
     -
     - long_term_eco.rst
   * - long-term ECO: fourth insertion, new logic spread under 70% fill and the start's 90th percentile of pins per square
     - d21f9f0
     - insertion; equiv 6 of 6, rtl 7 of 7, frozen 5 of 5; detailed route in iteration 1 when the session stopped, which ended it
     - -65.3 (SS, new nets estimated)
     -
     - -15.1 (FF, estimated)
     -
     - 28,258 after iteration 0
     -
     - long_term_eco.rst
   * - release 1.3 ECO with the crossing mends, inserted on release 1.2's rebuilt 6_final as a stand-in start (3 threads)
     - working tree after 770acd4
     - insertion; equiv 6 of 6, rtl 7 of 7, crossings 5 of 5; not routed
     - -36.7 (SS, new nets estimated)
     -
     - -14.6 (FF, estimated)
     -
     -
     -
     - crossings.rst
   * - release 1.3 ECO inserted on release 1.2's rebuilt 7_final (12 threads)
     - e02e645's parent (5f9af8b)
     - insertion; detailed route stopped in iteration 0 for the next insertion
     - -65.3 (SS, stage's own); -36.5 (fresh session)
     -
     - -14.5 (FF, stage's own)
     -
     - 17,365 at 60% of iteration 0
     -
     - long_term_eco.rst
   * - release 1.3 ECO, add bits no longer pulling the gates on candidate nets, on release 1.2's rebuilt 7_final (12 threads)
     - e02e645
     - insertion; equiv 6 of 6, rtl 7 of 7, frozen 5 of 5, crossings 5 of 5; detailed route in iteration 3 at the stop
     - -8.1 (SS, stage's own); -86.9 (fresh session)
     -
     - -14.5 (FF, stage's own)
     -
     - 6,300 after iteration 2 (30,514 after iteration 0, 7,946 after iteration 1)
     -
     - long_term_eco.rst
   * - crossing ECO (release 1.3), first insertion with a 30 ps setup margin (8 threads)
     - d434bac's scripts with the margin at 30 ps
     - insertion; stopped in setup repair, which worked on release 1.2's lane paths
     - +11.5 (SS, stage's own)
     -
     - -8.5 (FF, stage's own)
     -
     -
     -
     - crossing_eco.rst
   * - crossing ECO (release 1.3), insertion with a 10 ps setup margin (8 threads)
     - d434bac
     - insertion; equiv 6 of 6, rtl 7 of 7, frozen 5 of 5, crossings 5 of 5
     - +11.5 (SS, stage's own)
     -
     - -7.1 (FF, stage's own)
     -
     -
     - 58 cells added
     - crossing_eco.rst
   * - crossing ECO (release 1.3), detailed route (12 threads)
     - d434bac
     - detailed route, clean at the first attempt (3,310 s); antenna 0
     -
     -
     -
     -
     - 0 after iteration 4 (612 after iteration 0)
     - 13,949 (56%)
     - crossing_eco.rst
   * - crossing ECO (release 1.3), release 1.2's post-route stages and both crossing sign-offs (8 threads; sign-off 8 and 6)
     - d434bac's insertion, post-route stages of release 1.2
     - final database; SIGNOFF PASS at 870 ps and at 943 ps; own layout check fails the chain rule (4 items)
     - +11.71 (SS, 870 ps); +84.71 (943 ps)
     - 0
     - +6.49 (FF)
     -
     - 0
     - 13,949 (56%)
     - crossing_eco.rst
   * - crossing ECO (release 1.3), insertion with each synchronizer pair stitched together (6 threads)
     - 8d4c14c
     - insertion; layout check passes, equiv 6 of 6, rtl 7 of 7, frozen 5 of 5, crossings 5 of 5; not routed
     - +11.5 (SS, stage's own)
     -
     - -7.1 (FF, stage's own)
     -
     -
     -
     - crossing_eco.rst
   * - crossing ECO (release 1.3), detailed route of that insertion (12 threads)
     - e2216ea (insertion of 8d4c14c's script)
     - detailed route, clean at the first attempt (3,786 s); antenna 0
     -
     -
     -
     -
     - 0 after iteration 4 (550 after iteration 0)
     - 13,949 (56%)
     - crossing_eco.rst
   * - crossing ECO (release 1.3), release 1.2's post-route stages, both crossing sign-offs and the own checks (12 threads; sign-off 8 and 6)
     - 996a6ac
     - final database; SIGNOFF PASS at 870 ps and at 943 ps; layout check passes; own checks 33 passed, 0 failed
     - +11.71 (SS, 870 ps); +84.71 (943 ps)
     - 0
     - +7.31 (FF)
     -
     - 0
     - 13,949 (56%)
     - crossing_eco.rst
   * - crossing ECO (release 1.3), both crossing sign-offs again with the shadow crossing's new reason, on the release database (3 threads each)
     - f0b0759
     - SIGNOFF PASS at 870 ps and at 943 ps, 30 passed each, held to their rows
     - +11.71 (SS, 870 ps); +84.71 (943 ps)
     - 0
     - +7.31 (FF)
     -
     - 0
     - 13,949 (56%)
     - crossing_eco.rst
   * - release 1.3 clean-clone ``make signoff`` of f0b0759, twelve threads (not finished: runs ended in the ECO's route)
     - f0b0759
     - release 1.2's final database (netlist and DEF identical to the release database's start) and the ECO's insertion
     - +11.5 (SS, 7_final's own report)
     -
     - +7.2 (FF, 7_final's own report)
     -
     - 0; hold ECO route 0 in its fourth run (DRT-1231 in the first three)
     -
     - crossing_eco.rst
   * - release 1.3 clean-clone ``make signoff`` of 1f2a072, twelve threads, one run from an empty build folder
     - 1f2a072
     - release 1.2 and the crossing ECO rebuilt; SIGNOFF PASS for release 1.2 and for both crossing configurations, each held to its rows; sign-off steps 35 passed, 0 failed; 5 h 59 min
     - +11.71 (SS, 870 ps); +84.71 (943 ps)
     - 0
     - +7.31 (FF)
     -
     - 0; release 1.2's hold ECO route 0 in its fourth run (DRT-1231 in the first three), the ECO's routes clean at their first runs
     - 13,949 (56%)
     - crossing_eco.rst
