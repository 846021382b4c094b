Runs
====

Each row is one run of the flow. Slack is at SS (0.63 V, 100 C) in func
mode with 5% derates, 10% on the macros and 40 ps setup uncertainty.
Placement timing uses ideal clocks and estimated wires, so hold is not
judged before the clock tree, and routing figures (overflow, DRC) come
only from routed runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit of RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cells
     - cell area (um2)
     - record
   * - 1
     - b261658 (RTL of 01:19)
     - detailed placement
     - −2.4, then +96.7 with a 100 ps repair margin
     - −5.2, then 0
     - not run
     - not run
     - not run
     - 49,555
     - 6,486.1
     - 001_first_placement.rst
   * - 2
     - 439a1aa
     - detailed placement
     - +97.7
     - 0
     - not run
     - not run
     - not run
     - 49,413
     - 6,468.7
     - 002_slot_count.rst
   * - 3
     - this commit's flow, clock tree built before the trunk rule fix
     - global route (detailed route stopped at 27 violations)
     - +10.0
     - 0
     - +4.7 at FF
     - 0
     - 27 (stopped)
     - not counted
     - not counted
     - 003_clock_tree_and_global_route.rst
   * - 4
     - run 3's global route, detailed route capped at 8 iterations
     - detailed route, fill, extraction, GDS
     - −29.8 (extracted)
     - −237.4
     - −7.6 at FF (extracted)
     - 0
     - 27
     - 59,911
     - 7,295
     - 004_detailed_route.rst
   * - 5
     - run 4's layout, sign-off checks and regridded copies
     - sign-off checks without DRC and LVS
     - −29.8
     - −237.4
     - −7.6 at FF, −0.2 at TT
     - 0
     - 27 (signoff routing check)
     - 59,911
     - 7,295.2
     - 005_signoff_on_run_4.rst
   * - 6
     - e4853e7 to routing, 3364b3b after it
     - make signoff from a clean checkout
     - +6.5 (extracted)
     - 0
     - −7.9 at FF (extracted)
     - 0
     - 0
     - 63,383
     - 7,559.5
     - 006_first_full_signoff.rst
   * - 7
     - scratch hold ECO scripts on run 6's routed database
     - detailed route and extraction of the ECO
     - +6.5 (OpenROAD, extracted)
     - 0
     - −3.7 at FF (OpenROAD, extracted)
     - 0
     - 0
     - 63,395
     - not counted
     - 007_hold_eco_trials.rst
   * - 8
     - 4d05fc5 to routing, efff7da to 2abe3ae after it
     - make signoff from a clean checkout, ECO in three rounds, SIGNOFF PASS
     - +5.8 (extracted)
     - 0
     - +7.3 at FF (extracted)
     - 0
     - 0
     - 58,218
     - 7,233.2
     - 008_closure.rst
   * - 9
     - af58164
     - routed with the split-gate tree and the ECO, not signed off (hold −0.1 ps on one scan-in pin, 4 slew misses)
     - +5.0 (extracted)
     - 0
     - −0.1 at FF (extracted)
     - 0
     - 0
     - not counted
     - not counted
     - 009_clock_tree.rst
   * - 10
     - af04371 to routing, 907c776 to 2e49393 after it
     - make signoff from a clean checkout with the leaf trim, ECO with slew repair, SIGNOFF PASS
     - +5.3 (extracted)
     - 0
     - +7.5 at FF (extracted)
     - 0
     - 0
     - 57,516
     - 7,258.4
     - 009_clock_tree.rst
   * - 11
     - 460c1cc
     - routed with the scan chains stitched again by leaf, hold cells and scan link margins of 15 and 12 ps across leaves, ECO in two rounds, not signed off (646 hold cells on scan inputs)
     - +5.7 (flow extraction)
     - 0
     - +4.6 at FF (flow extraction)
     - 0
     - 0
     - not counted
     - not counted
     - 011_hold_cells.rst
   * - 12
     - 364f8b9 from the clock tree stage, 0fd5c5f and later after it
     - make signoff from a clean checkout with scan link margins of 8 and 6 ps across leaves, ECO in two rounds, SIGNOFF PASS
     - +5.4 (extracted)
     - 0
     - +3.3 at FF (extracted)
     - 0
     - 0
     - 53,514
     - 6,988.8
     - 011_hold_cells.rst
   * - 13
     - 126c71c (flow), 835e450 at the release
     - make signoff from a clean checkout: the repeatable base of release 1.3 (chains freed in name order, guides sorted), SIGNOFF PASS; a second clean build gave the same databases byte for byte
     - +2.3 (extracted)
     - 0
     - +4.0 at FF (extracted)
     - 0
     - 0
     - 53,540
     - 6,991.2
     - 013_eco1.rst
   * - 14
     - 32f189d (ECO script), 835e450 at the release
     - ECO 1 on run 13 (flow/eco1.tcl), release 1.3: SIGNOFF OPEN, one goal open (setup +2.3 ps against the ECO's +4 ps), every other check passed; 25 cells added
     - +2.3 (extracted)
     - 0
     - +4.0 at FF (extracted)
     - 0
     - 0
     - 53,565
     - 6,994.9
     - 013_eco1.rst
   * - 15
     - 9dc7f22
     - make signoff from a clean checkout with an empty build folder: ECO 1 on run 13 with the setup target step (one base cell moved from RVT to LVT in place), release 1.3; SIGNOFF PASS for both configurations, the base equal to run 13 byte for byte
     - +6.8 (extracted)
     - 0
     - +4.0 at FF (extracted)
     - 0
     - 0
     - 53,565
     - 6,994.9
     - 015_release_1_3.rst
   * - 16
     - 64fd0f3 through detailed route, ECO and final stages at e05517a
     - GDS, sign-off: the base with 35 spare cell groups, release 1.4's base; SIGNOFF PASS (the first build failed the clock pin slew, mended in the ECO stage)
     - +11.0 (extracted)
     - 0
     - +3.9 at FF (extracted)
     - 0
     - 0
     - 54,261
     - 7,073.0
     - 016_spare_cells.rst
   * - 17
     - b943058 (views written at 54246df)
     - ECO 1 on the spare cells of run 16, metal only (30 spares bound, masks M1 to M5 and V1 to V4); SIGNOFF PASS, views of release 1.4
     - +11.0 (extracted)
     - 0
     - +3.9 at FF (extracted)
     - 0
     - 0
     - 54,261
     - 7,073.0
     - 017_eco1_metal_only.rst
   * - 18
     - 54246df, fast-forwarded to 768e672 during the tree stage (an own check script only)
     - make signoff from a clean checkout with an empty build folder: the base with spare cells and ECO 1 on its spares, release 1.4; SIGNOFF PASS for both configurations, the same cells, places and connections as runs 16 and 17 but wires that part at the tree stage
     - +11.0 (extracted)
     - 0
     - +3.9 at FF (extracted)
     - 0
     - 0
     - 54,261
     - 7,073.0
     - 018_release_1_4.rst
   * - 19
     - 3102ce9 (base) and 5c56a7b (patched), the RTL of the patches as at 622c5b6
     - make gds and make patched_gds side by side from an empty build folder, then sign-off of both: the frozen RTL as the base and the patched RTL, release 1.5; SIGNOFF PASS for both configurations, the views check failed on the patched layout
     - +12.6 (extracted), base +17.6
     - 0
     - +2.1 at FF (extracted), base +3.5
     - 0
     - 0
     - 54,231
     - 7,060.4
     - 019_release_1_5.rst
   * - 20
     - 342d2d6 (layouts), signed off at 69441d0 (run label and renewed views)
     - make gds and make patched_gds side by side from an empty build folder, then make signoff with --record: release 1.6, the views stating each input's load range; the final DEF, netlist and GDS of both layouts equal to run 19's
     - +12.6 (extracted), base +17.6
     - 0
     - +2.1 at FF (extracted), base +3.5
     - 0
     - 0
     - 54,231
     - 7,060.4
     - 020_release_1_6.rst
