Runs
====

Times in ps at the slow corner unless noted, area in um2 (cells and macros for synthesis, the
core for layouts). Hold is the worst hold slack at the fast corner once the clock tree exists,
and before it at the slow corner with ideal clocks.

.. csv-table::
   :header: Run, Commit, Stage reached, Setup WNS, Setup TNS, Hold WNS, Overflow, DRC, Area, Record

   R01, fbbc599, synthesis, -1 (estimate), n/a, n/a, n/a, n/a, "9,582", r01_synthesis_holes.rst
   R02, a76c9ba, detailed placement, +44.6, 0, -199.1 (tap inputs), n/a, n/a, "20,701", r02_first_placement.rst
   R03, 8c244e8, full sign-off (failed), slack passed, 0, slack passed, 0 after detailed route, 174 markers in 2 rules, "20,701", r03_first_signoff.rst
   R04, 1a49e4b, full sign-off (failed on drop), passed, 0, passed, 0 after detailed route, 0, "20,701", r04_static_drop.rst
   R05, cb121c9, full sign-off: SIGNOFF PASS, +48.1, 0, +13.5, "1,200 at global route, 0 after", 0, "20,701", r05_signoff_pass.rst
   R06, a4a7a21, final layout, +67.8, 0, +12.1, "69 at global route, 46 handed to detailed routing, 0 after", not run, "20,701", r06_global_route.rst
   R07, ffd2521, full sign-off: SIGNOFF PASS (release build), +67.8, 0, +12.1, "46 handed to detailed routing, 0 after", "0 (5 draws of 48 windows)", "20,701", r07_release.rst
   R08, 4e0242a, "release 1.0 from a clean checkout: SIGNOFF PASS with --release", +67.8, 0, +12.1, "46 handed to detailed routing, 0 after", 0, "20,701", r08_release_check.rst
   R09, 8d57de5, "release 1.1 ECO on the release 1.0 layout: timing, frozen, goals and equivalence pass", +67.6, 0, +11.8, "2 gcell edges over adjusted capacity with free tracks, 0 after", not run, "20,701", r09_eco1.rst
   R10, 5199a20, "make signoff from a clean checkout: release 1.0 SIGNOFF PASS and SIGNED OFF, release 1.1 failed on two unlisted crossings", "+67.8, +67.6", 0, "+12.1, +11.8", "46 handed on, 0 after (1.0); 0 after (1.1)", 0, "20,701", r10_release11.rst
   R11, ce2f3b1, "release 1.1 --release on R10's build: SIGNOFF PASS, nothing open", +67.6, 0, +11.8, 0 after detailed route, 0, "20,701", r10_release11.rst
   R12, 045af6f, "make signoff from a clean checkout beside the lock: both SIGNOFF PASS and SIGNED OFF", "+67.8, +67.6", 0, "+12.1, +11.8", "46 handed on, 0 after (1.0); 0 after (1.1)", 0, "20,701", r12_clean_signoff.rst
   R13, b3e24e2, "release 1.1 ECO with balanced chains: layout checks pass (bench not run)", +67.7, 0, +11.7, 0 after detailed route, 0, "20,701", r13_chain_balance.rst
   R14, b3e24e2, "make signoff from a clean checkout beside the lock: both SIGNOFF PASS and SIGNED OFF; release 1.1 --release: SIGNOFF PASS, nothing open", "+67.8, +67.7", 0, "+12.1, +11.7", "46 handed on, 0 after (1.0); 0 after (1.1)", 0, "20,701", r13_chain_balance.rst
   R15, 0ed096f, "bench, coverage and mutants of bream_ftc, bream_ftc_eco1 (1.176 ns) and bream_ftc_1g (1.0 ns) from a clean checkout, and the project checks at both periods: all pass", n/a, n/a, n/a, n/a, n/a, n/a, r15_grade_bench.rst
   R16, b704a3f + working tree, "1.0 GHz grade, first layout: timing passes, event register clocks late, evt_valid's register shared", +35.3, 0, +12.3, 0, not run, "20,701", r16_grade_closure.rst
   R17, b704a3f + working tree, "grade with event registers one or two levels up: static drop 1.51% against 1.2%, an event port buffer made a delay cell", n/a, n/a, n/a, 0, not run, "20,701", r16_grade_closure.rst
   R18, b704a3f + working tree, "grade with the denser grid: drop 0.94%, grid, routing and DRC pass; capture event clock 293.5 ps", n/a, n/a, n/a, 0, 0, "20,701", r16_grade_closure.rst
   R19, 207d3cd, "grade with event registers at branch level: port skew 55.5 ps against 50", +56.5, 0, +11.6, 0, not run, "20,701", r16_grade_closure.rst
   R20, 207d3cd, "grade with event buffers sized to the mean: all sign-off checks pass but clock slew (68.5 ps at TT against 60) and record", +54.0, 0, +12.2, 0, 0, "20,701", r16_grade_closure.rst
   R21, 207d3cd, "make signoff from a clean checkout, stopped during release 1.1's sign-off once R20 showed the grade's slew miss: release 1.0 SIGNOFF PASS and SIGNED OFF", +67.8, 0, +12.1, "46 handed on, 0 after", 0, "20,701", r22_signoff.rst
   R22, f0bfb39, "make signoff from a clean checkout beside the lock: SIGNOFF PASS and SIGNED OFF for all three configurations; bream_ftc_1g --release: SIGNOFF PASS, nothing open", "+67.8, +67.7, +36.6", 0, "+12.1, +11.7, +12.7", "46 handed on, 0 after (1.0); 0 after (1.1, 1.2)", 0, "20,701", r22_signoff.rst
   R23, 1cb2ff5 (working tree), "scoreboard and merge cones timed in the synthesized and routed netlists at 1.176 and 1.0 ns: synthesis mapped them again, 94 to 186 ps shorter at 1.0 ns", "+47.1 (grade, routed cones)", n/a, n/a, n/a, n/a, n/a, r23_grade_cones.rst
   R24, 1cb2ff5, "derivative at HOLES = 3: synthesis (48,265 cells) and trial placement at 51.3%; RTL frozen, outline kept; FIFO pair 7.568 um outside the row's halo against 8", +53.4, 0, -199.2 (tap inputs before the tree), n/a, n/a, "23,575", r24_holes3_placement.rst
   R25, 3bd5d86, "derivative placed with the FIFO rule: floorplan check, placed-netlist proof and early check pass", +79.0, 0, -199.3 (tap inputs before the tree), n/a, n/a, "23,575", r24_holes3_placement.rst
   R26, 07b7750, "sign-off's ir check alone on the grade's R22 layout at the corrected 1.0% limit: passes, 0.939% VDD and 0.896% VSS", n/a, n/a, n/a, n/a, n/a, "20,701", r26_grade_drop_limit.rst
   R27, c54f5e7, "derivative routed from R25's placement: timing and layout checks of sign-off pass; global route hands on 479 tracks", "+58.3", 0, "+12.6", "767 at global route, 479 handed on (free tracks), 0 after", 0, "23,575", r27_holes3_routing.rst
   R28, 6214bd5, "derivative with three attempts at the junction's overflow, judged at global route; the partial blockage stays; first sign-off run of its layout fails crossings (a synchronizer's first stage ahead of a lockup latch)", "+26.0 (global route)", 0, n/a, "239 at global route, 122 handed on, 0 after", 0, "23,575", r27_holes3_routing.rst
   R29, 3dfda15, "derivative routed with the stitching fix: every sign-off check passes but record (no row yet); project checks pass", "+44.2", 0, "+14.1", "206 at global route, 124 handed on, 0 after", 0, "23,575", r27_holes3_routing.rst
   R30, 319e6d6, "make signoff from a clean checkout beside the lock, four configurations in 115 min: bream_ftc_holes3 and bream_ftc_eco1 SIGNOFF PASS, bream_ftc and bream_ftc_1g FAIL on faults (one fault's message cut from the bench's print); every project check passes", "+67.8, +67.7, +36.6, +44.2", 0, "+12.1, +11.7, +12.7, +14.1", "124 handed on, 0 after (derivative)", 0, "20,701; 23,575", r30_signoff.rst
   R31, 799ef1d on R30's build, "bream_ftc_holes3 --release with the new bench; faults of bream_ftc and bream_ftc_1g again: SIGNOFF PASS with nothing open; faults 6 of 6 and 11 of 11", n/a, n/a, n/a, n/a, n/a, "23,575", r30_signoff.rst
   R32, d70f143, "make signoff from a clean checkout, four configurations in 153 min: SIGNOFF PASS for all four and SIGNED OFF", "+67.8, +67.7, +36.6, +44.2", 0, "+12.1, +11.7, +12.7, +14.1", "as R07, R14, R22 and R29", 0, "20,701; 23,575", r32_signoff.rst
   R33, ddb7f42 to 04947cc, "clock-gated release: trials, placement, trees, routing and the ECO on the routed database; project checks pass but the clock controller netlist bench at SS", "+80.6 (flow)", 0, "+15.5 (flow)", "36 handed on, 0 after", not run, "20,701", r33_lp_layout.rst
   R34, e109883, "bream_ftc_lp --release on R33's layout: every check passes but record (no row yet)", "+88.5", 0, "+14.9", "36 handed on, 0 after", 0, "20,701", r33_lp_layout.rst
   R35, 04947cc, "make signoff from a clean checkout, five configurations: all five layouts rebuilt byte for byte as R32's and R33's; bream_ftc SIGNOFF PASS; stopped for time", "+67.8", 0, "+12.1", "as R32 and R33", 0, "20,701", r32_signoff.rst
   R36, 0efdf67, "bream_ftc_lp --record on R33's layout: SIGNOFF PASS, 30 checks; row of runs/signoff.csv", "+88.5", 0, "+14.9", "36 handed on, 0 after", 0, "20,701", r32_signoff.rst
   R37, cfff1c1, "bream_ftc_lp --release on R33's layout: SIGNOFF PASS, 31 checks, nothing open", "+88.5", 0, "+14.9", "36 handed on, 0 after", 0, "20,701", r32_signoff.rst
   R38, 5767432, "clock-gated release: trees built again from R33's placement with the clock entry cells at the tree's threshold, ECO on the routed database, project checks and the clock controller netlist bench at SS and FF pass; bream_ftc_lp --record: SIGNOFF PASS, 30 checks; row of runs/signoff.csv", "+84.8", 0, "+15.6", "97 handed on, 0 after", 0, "20,701", r38_lp_trees.rst
   R39, 79c1276, "make signoff from a clean checkout, five configurations in 159 min (four threads, 14 jobs): layouts as R32 and R38; 1.0, 1.1 and 1.2 SIGNOFF PASS with all checks; the derivative's sign-off killed out of memory in faults; the clock-gated release's faults failed on a full disk and lp-event-ports against 280 ps; NOT SIGNED OFF", "as R32 and R38", 0, "as R32 and R38", "as R32 and R38", 0, "20,701", r39_signoff.rst
   R40, 79c1276, "bream_ftc_holes3 on R39's build, eight jobs: SIGNOFF PASS, 30 checks", "+44.2", 0, "+14.1", "124 handed on, 0 after", 0, "23,575", r39_signoff.rst
   R41, 95f0675, "bream_ftc_lp --release on R38's layout, eight jobs: SIGNOFF PASS, 31 checks, nothing open", "+84.8", 0, "+15.6", "97 handed on, 0 after", 0, "20,701", r39_signoff.rst
   R42, 5743909, "make signoff from a clean checkout, five configurations in 179 min (four threads, eight jobs): layouts as R32 and R38; SIGNOFF PASS for all five with every project check; SIGNED OFF", "as R32 and R38", 0, "as R32 and R38", "as R32 and R38", 0, "20,701 (23,575 for 1.3)", r42_signoff.rst
   R43, bca9314, "clock controller netlist bench with the clk_cfg tree's leaves on R42's layouts of 1.2, 1.3 and 1.4: passes at SS and FF, every bad input fails it", n/a, n/a, n/a, n/a, n/a, n/a, r42_signoff.rst
   R44, 799a4ac, "clock controller netlist bench with the farthest leaf taken by its latest edge, on the layouts of 1.2, 1.3 and 1.4 (R42's): passes at SS and FF, release 1.4's clk_cfg leaves at up to 348 ps against 350; every bad input fails it", n/a, n/a, n/a, n/a, n/a, n/a, r42_signoff.rst
   R45, 8eee5e2, "global route probe of R38's saved trees: as the flow 97 tracks, without the clock root nets' non-default rules 84, with clocks down to M2 96", n/a, n/a, n/a, "97, 84, 96 over the adjusted capacity", n/a, "20,701", r38_lp_trees.rst
   R46, 8a3c427, "make signoff from a clean checkout, five configurations in 153 min (four threads, eight jobs): layouts as R42; SIGNOFF PASS for all five with every project check, the clock controller netlist benches with the clk_cfg leaves among them; SIGNED OFF", "as R42", 0, "as R42", "as R42", 0, "20,701 (23,575 for 1.3)", r46_signoff.rst
   R47, ff0bfa1 and b6a794b, "release 1.4's power from its placed netlist with the placement's wire estimates (R46's placed database): 77.13 mW on the workload, 64.85 mW at random seed 1 (routed: 76.54, 64.72); the script's three bad inputs fail it", n/a, n/a, n/a, n/a, n/a, "20,701", r46_signoff.rst
   R48, e4c23e7, "five layouts built again from synthesis with the tap ready gated by the tap reset (make signoff-build, 27.5 min); every project check passes but release 1.4's event port check (evt_valid's path shared) and its mode timing (script stopped at a port)", "+50.7, +50.8, +33.2, +34.7, +72.3 (flow)", 0, "+13.7, +10.3, +13.1, +13.0, +16.4 (flow)", "96, 140, 191, 145 handed on, 0 after", 0, "20,701 (23,575 for 1.3)", r48_tap_reset.rst
   R49, 7c8e56f, "release 1.4 with evt_valid's port path kept apart: event port, clock controller netlist, project, gating and macro place checks pass, and mode timing with eba9421's script", "+66.7 (flow)", 0, "+16.3 (flow)", "145 handed on, 0 after", 0, "20,701", r48_tap_reset.rst
   R50, 51ec0c2, "make signoff from a clean checkout, stopped in its build for R48's findings; layouts of 1.0 to 1.3 as R48's", n/a, n/a, n/a, n/a, n/a, n/a, r48_tap_reset.rst
   R51, eba9421, "make signoff --record from a clean checkout, five configurations in 202 min: SIGNOFF PASS for 1.0, 1.1 and 1.3 and every project check; the grade fails ir (1.18% against 1.0%) and release 1.4 electrical (two unbuffered input ports); NOT SIGNED OFF", "+65.5, +65.5, +45.1, +42.2, +76.7", 0, "+13.0, +9.1, +13.1, +10.7, +15.9", "as R48 and R49", 0, "20,701 (23,575 for 1.3)", r48_tap_reset.rst
   R52, c8c5fa0 (working tree), "grade with the core M5 straps at 2.7 um, sign-off's ir check alone: 0.60% and 0.72%", "+36.0 (flow)", 0, "+13.8 (flow)", "142 handed on, 0 after", 0, "20,701", r48_tap_reset.rst
   R53, c8c5fa0, "grade built again from synthesis with the denser M5 straps, its own sign-off run and project checks: 29 checks pass and every project check; frozen could not run without release 1.1's final DEF in the build folder, and passes alone on the same build with R51's DEF", "+45.6", 0, "+13.4", "142 handed on, 0 after", 0, "20,701", r48_tap_reset.rst
   R54, df295d7 (working tree), "release 1.4 with its input ports buffered again after global placement, sign-off's electrical and structure checks alone: pass", "+64.8 (flow)", 0, "+16.8 (flow)", "120 handed on, 0 after", 0, "20,701", r48_tap_reset.rst
   R55, df295d7, "release 1.4 built again with its input ports buffered, its own sign-off run --record and project checks: SIGNOFF PASS, 30 checks, and every project check", "+74.9", 0, "+15.6", "120 handed on, 0 after", 0, "20,701", r48_tap_reset.rst
   R56, 5990165, "make signoff from a clean checkout, stopped early in its build to take the stronger tap reset bench of 25e31aa", n/a, n/a, n/a, n/a, n/a, n/a, r56_signoff.rst
   R57, 25e31aa, "make signoff from a clean checkout, stopped at its first sign-off run: release 1.3's layout differs from R51's, since it takes the grade's grid script, and runs/signoff.csv held R51's figures; the five layouts and views were built (about 24 min)", n/a, n/a, n/a, "96, 142, 203, 120 handed on, 0 after", n/a, "20,701 (23,575 for 1.3)", r56_signoff.rst
   R58, 25e31aa, "release 1.3 on R57's build, sign-off run --record and project checks: SIGNOFF PASS, 29 checks, and every project check", "+41.5", 0, "+13.5", "203 handed on, 0 after", 0, "23,575", r56_signoff.rst
   R59, 5fac4cb, "make signoff from a clean checkout, five configurations in 182 min (four threads, eight jobs): layouts as R57; SIGNOFF PASS for all five with the record check, every project check; SIGNED OFF", "+65.5, +65.5, +45.6, +41.5, +74.9", 0, "+13.0, +9.1, +13.4, +13.5, +15.6", "96, 142, 203, 120 handed on, 0 after", 0, "20,701 (23,575 for 1.3)", r56_signoff.rst
   R60, 25e31aa, "figures for the integration notes on R57's layouts: clock reports, event ports, power script, sign-off's power and ir checks alone for 1.2 and 1.4 (116.82 and 76.54 mW, as R59)", n/a, n/a, n/a, n/a, n/a, n/a, r56_signoff.rst
   R61, 2ce0812, "make signoff from a clean checkout with the locked testbench that allows no lost beat in a tap reset, five configurations in 202 min (four threads, eight jobs): layouts as R59; SIGNOFF PASS for all five with the record check, every project check; SIGNED OFF; test=reset_tap loses 0 beats in 152 windows on the RTL and every netlist", "+65.5, +65.5, +45.6, +41.5, +74.9", 0, "+13.0, +9.1, +13.4, +13.5, +15.6", "96, 142, 203, 120 handed on, 0 after", 0, "20,701 (23,575 for 1.3)", r61_signoff.rst
