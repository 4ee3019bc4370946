Runs
====

One row for each run that decided something. Stage is the last stage the run
reached. Timing is at the slow corner in mode ``func`` unless a record says
otherwise; hold is the worst of the slow and fast corners. Overflow is the
global router's total, taken as an estimate where the design was not routed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`r01_trial_placement`
     - 0529dbe
     - global placement, scan stitched
     - -9.90
     - -13,252
     - -0.64
     - 12,310 (estimate)
     - not routed
     - 84,068 cells, 55.1% of the free core
   * - :doc:`r02_placement_repair`
     - 10bb06b
     - global placement, scan stitched, setup repair
     - -3.58
     - -4,109
     - -0.66
     - 11,250 (estimate)
     - not routed
     - 84,627 cells, 57.1% of the free core
   * - :doc:`r03_clock_tree_and_global_route`
     - edc99cb
     - clock tree, hold repair, global route (failed)
     - -2.53 (placement)
     - -758 (placement)
     - 0.08 after repair
     - 9,548
     - not routed
     - 63.1% of the free core after the tree
   * - :doc:`r04_global_route_congestion`
     - 0720907
     - clock tree, hold repair, global route (failed)
     - -1.44 (placement, RTL of 152d794)
     - -148 (placement)
     - 0.06 after repair
     - 20,168; 4,005 with constant nets split by area (10 iterations)
     - not routed
     - core 1,790 um, 1,177,001 um2 of cells after synthesis
   * - :doc:`r05_current_rtl_clock_tree`
     - 23f57ca
     - clock tree, hold repair, global route
     - -1.70 (placement, RTL of a3c771f)
     - -320 (placement)
     - 0.08 after repair
     - not cleared in 30 iterations; 4,246 (estimate)
     - not routed
     - core 1,820 um, 57.3% of the free core at placement
   * - :doc:`r06_bank_stacks`
     - a03a67e
     - clock tree, hold repair, global route (failed)
     - -2.00 (placement); -1.47 with the rebuffer chains removed
     - -256 (placement); -122
     - 0.08 after repair
     - 372 after 60 iterations
     - not routed
     - core 1,820 um, 57.0% of the free core at placement
   * - :doc:`r07_channel_rows`
     - 114bfff (RTL), flow of this record
     - global route and its repair
     - -0.55 (placement, ``clk``); -1.37 at ``tx_data`` with ideal clocks
     - -70 (placement)
     - 0.08 after repair
     - 104 after 30 iterations; 0 after 25 with Metal5 at 0.10
     - 0 after detailed route; antenna repair failed (DPL-0036)
     - core 1,820 um, 57.3% of the free core at placement
   * - :doc:`r08_first_routed_chip`
     - 114bfff (RTL), flow of 4de82d2
     - final views, sealed and filled GDS, full sign-off
     - -5.14 (sign-off, slow; typical -0.23)
     - -2,273 (sign-off, slow)
     - -0.08 (func, slow); -0.51 (shift)
     - 0
     - 0 (router); kit deck: density only (7 rules)
     - core 1,820 um, 63.12% of the free core, 1,520,837 um2 of cells
   * - :doc:`r09_core_2010`
     - e99d998 (RTL), flow of 1d00d74 and 6b573e5
     - final views, GDS, sign-off without DRC, LVS and the bench
     - -5.57 (sign-off, slow; typical -0.20)
     - -1,994 (sign-off, slow)
     - -0.21 (link outputs, fast); -1.63 (shift, scan inputs)
     - 0
     - 0 (router); kit deck not run
     - core 2,010 um, 51.36% of the free core, 1,610,164 um2 of cells
   * - :doc:`r10_wire_capacitance`
     - fceaf06 with ca370e2 (RTL), flow of 93ea5d6 to e204958
     - global route; repair stopped in legalization (DPL-0036)
     - -12.84 (global-route estimate, merged constraints, before repair)
     - -3,058 (same)
     - 0.07 after the tree
     - 0
     - not routed
     - core 2,010 um
   * - :doc:`r11_routed_repair`
     - a950166 (RTL), flow of ebdfe78 (q2: trial global-route stage), ECO of 4c0af12
     - final views, GDS with own fill, sign-off (LVS passes), ECO and a sign-off subset
     - -5.16 (sign-off, slow; typical +0.06); -4.18 after the ECO
     - -1,693 (sign-off, slow); -1,156 after the ECO
     - -1.58 (bank address, slow); -0.10 after the ECO
     - 0
     - 0 (router, and after the ECO)
     - core 2,010 um, 55.28% of the free core after the ECO
   * - :doc:`r12_new_rtl_placement`
     - b3cfd83 and 4c0af12 (RTL), flow of e5c1142
     - placement; global-route stage tried on b3cfd83
     - -4.47 (b3cfd83); -1.89 (4c0af12), placement, slow
     - -1,304; -676
     - not repaired
     - 499 (estimate at placement, 4c0af12)
     - not routed
     - core 2,090 um; 2,100 um
   * - :doc:`r13_timing_driven_placement`
     - 4c0af12 (RTL), flow of eb83dae and b74bd9a, ECO of 8b1dad9
     - final views, GDS with own fill, sign-off (LVS passes), ECO and sign-off without DRC, LVS and mutants
     - -1.164 (sign-off, slow; typical +2.15); -0.727 after the ECO
     - -16.3 (sign-off, slow); -31.6 after the ECO
     - -0.23 (bank data, slow); passes after the ECO
     - 0
     - 0 (router); sign-off: Metal2 density 33.05% against 35%
     - core 2,100 um, 55.23% of the free core after the ECO
   * - :doc:`r14_bank_write_value_and_ring`
     - 7c1cdf6 (RTL and flow), with the frozen outline of the commit that adds this record
     - final views and filled GDS, sign-off subset before the ECO
     - -0.367 (sign-off, slow, before the ECO; MBIST fail compare)
     - -5.77 (sign-off, slow, before the ECO)
     - -0.125 (slow), -0.035 (fast), before the ECO
     - 0
     - 0 (router); sign-off routing: one VDD-VSS short on TopMetal1 at the ring; DRC not run (r13 after the ECO: Metal2 density only)
     - core 2,100 um, 48.4% placed, 93,394 logic cells
   * - :doc:`r15_metal2_straps_and_mbist_pipeline`
     - 4d7be9c (RTL and flow), ECO of f3329b5, fill of 1c2546c after the ECO
     - final views and filled GDS, sign-off without DRC, LVS, bench and mutants before and after the ECO, own checks after it
     - -0.704 (sign-off, slow, before the ECO); -0.758 after the ECO (73 endpoints)
     - -27.17 before the ECO; -11.05 after it
     - func passes after the ECO; shift -0.890 (scan inputs)
     - 0
     - 0 (router, and after the ECO); sign-off DRC passes after the ECO
     - core 2,100 um, 47.9% placed, 53.70% of the free core after the ECO
   * - :doc:`r16_pad_ring_plates_and_rail_vias`
     - 4d7be9c (RTL), flow of b8f45f6, ECO of dcb2d55, final stage of 96abf34
     - final views and filled GDS, sign-off without DRC, LVS, bench and mutants before and after the ECO, LVS, DRC and own checks after it
     - -0.681 (sign-off, slow, before the ECO); -0.330 after the ECO (48 endpoints)
     - -18.25 before the ECO; -7.67 after it
     - func passes after the ECO; shift -0.018 (fast, FIFO chain hops)
     - 0
     - 0 (router, and after the ECO); sign-off DRC after the ECO: 170 slit markers (Slt.c.TM1, Slt.c.TM2) at the pad-ring plates, every other rule passes
     - core 2,100 um, 47.90% placed, 53.65% of the free core after the ECO
   * - :doc:`r17_finger_plates_and_eco_rounds`
     - 4d7be9c (RTL), grid of ccd986c, ECO rounds of d02ae51, d02ae51 and 42db6dc, final stage of d02ae51
     - final views and filled GDS, three ECO rounds each on the extraction of the one before, sign-off without DRC, LVS, bench and mutants after each, LVS and DRC after the second and third rounds, own checks
     - -0.545 (sign-off, slow, before the ECO); -0.157 after the second round (16 endpoints); -0.290 after the third (24)
     - -9.09 before the ECO; -0.805 after the second round; -3.47 after the third
     - passes in every mode after the third round (shift -0.016 after the second)
     - 0
     - 0 (router, and after each round); sign-off DRC after the second and third rounds passes every rule
     - core 2,100 um, 47.90% placed, 53.81% of the free core after the third round
   * - :doc:`r18_rail_via_grid`
     - 4d7be9c (RTL), grid of 5f39ef1, synthesis to scan of build z
     - global route, stopped in its first setup repair
     - -3.57 (global route, after the first repair share)
     - -663 (same)
     - shift hold -0.71 left by the tree stage's shift-mode repair
     - 0
     - not routed
     - core 2,100 um
   * - :doc:`r19_eco_rounds_and_grid_eco`
     - 4d7be9c (RTL), grid of ccd986c, ECO rounds 4 and 5 of b5eb1a6, grid ECO of 689ba73, final stage of 2c984c7
     - final views and filled GDS on r17's third round, two more ECO rounds each on the extraction of the one before, grid ECO, sign-off without bench and mutants, LVS, DRC, own checks
     - +0.036 (sign-off, slow; -0.026 on one endpoint after the fourth round)
     - 0
     - passes in every mode (worst 0.012)
     - 0
     - 0 (router, and after each round); sign-off DRC passes every rule
     - core 2,100 um, 53.83% of the free core
   * - :doc:`r20_whole_run_new_grid`
     - 4d7be9c (RTL), flow of ec75c36 (grid of 5f39ef1 with 8 um bank straps, shift-mode hold repair of 76dd9a3), ``make eco-rounds`` of 58f8b3f
     - whole run from an empty build folder, three ECO rounds, final views and filled GDS, sign-off without bench, coverage and mutants, LVS, DRC, own checks
     - -0.177 (sign-off, slow, one endpoint)
     - -0.177
     - passes in every mode (worst 0.081), shift mode included
     - 0
     - 0 (router, and after each round); sign-off DRC fails M5.k (global Metal5 density 61.28%, maximum 60%)
     - core 2,100 um, 53.86% of the free core
   * - :doc:`r21_fourth_eco_round`
     - 4d7be9c (RTL), r20's third round, ECO and Metal5 fill of f21eb1b
     - fourth ECO round on r20's extraction, final views and GDS, sign-off without DRC, bench, coverage and mutants, LVS, own checks but the netlist runs and the stricter antenna deck; kit density deck alone on the layout streamed with the new fill
     - +0.046 (sign-off, slow)
     - 0
     - passes in every mode (worst 0.081)
     - 0
     - 0 (router); density deck alone: Metal5 51.99%; full DRC not run
     - core 2,100 um, 53.86% of the free core
   * - :doc:`r22_four_rounds_at_19851c6`
     - 4d7be9c (RTL), r20's routed database, ``make eco-rounds`` and final stage of 19851c6
     - four ECO rounds with the rules of f21eb1b, final views and GDS with Metal5 tile fill, sign-off without bench, coverage and mutants, LVS, DRC, own checks
     - +0.040 (sign-off, slow)
     - 0
     - passes in every mode (worst 0.081)
     - 0
     - 0 (router, and after each round); sign-off DRC passes every rule (Metal5 51.98%)
     - core 2,100 um, 53.90% of the free core
   * - :doc:`r23_smaller_repair_buffers`
     - 4d7be9c (RTL), r20's routed database, ``make eco-rounds`` and final stage of 2b4663c
     - four ECO rounds, the first making slack-rich repair buffers smaller, final views and GDS, sign-off without bench, coverage and mutants, LVS, DRC, own checks
     - +0.080 (sign-off, slow)
     - 0
     - passes in every mode (worst 0.081)
     - 0
     - 0 (router, and after each round); sign-off DRC passes every rule (Activ 35.06%, minimum 35%)
     - core 2,100 um, 51.65% of the free core
   * - :doc:`r24_present_rtl_whole_run`
     - 5e9b21f, ``make signoff`` from an empty build folder
     - detailed route with no violation (antenna rounds running when recorded)
     - -1.19 (global route)
     - -322.77 (global route)
     - -0.17 (global route, before routing's repairs)
     - 0
     - router 0 before the antenna rounds
     - core 2,100 um, cell area 2,860,811 um2 at synthesis
   * - :doc:`r25_handoff_and_fill_trial`
     - d3e1ba6 (RTL and flow), ``make final`` from an empty build folder; ``make handoff`` of 6d669e0 and the fill of e9dafa9 on its final database and sealed GDS
     - final views and filled GDS without ECO rounds, hand-off views, kit density deck and FEOL tables on the new fill
     - -0.95 (global route)
     - -99.65 (global route)
     - -0.05 (global route)
     - 0
     - router's check 0 after two antenna rounds; kit density deck passes on the new fill (Activ 39.89%)
     - core 2,100 um, cell area 2,855,682 um2 at synthesis
   * - :doc:`r26_present_rtl_signoff`
     - 5e9b21f (RTL), r24's routed database, ``make signoff`` of a06b4d0 with ``flow/eco.tcl`` of 4ee4931 from the fourth round
     - four ECO rounds, final views and filled GDS, the whole sign-off command, hand-off views, own checks
     - +0.0003 (sign-off, slow)
     - 0
     - passes in every mode (worst 0.070)
     - 0
     - sign-off DRC fails M5Fil.h in three windows, every other rule passes; LVS passes
     - core 2,100 um, 52.81% of the free core
   * - :doc:`r29_sixth_eco_round`
     - 5e9b21f (RTL), r26's fourth round, fifth round of 8da947b (r28), sixth round, final stage and fill of 9979c9e
     - two ECO rounds, final views and filled GDS, sign-off command (a first run stopped by the out-of-memory killer, a second alone: SIGNOFF OPEN, rtl and routing open), own clock tree and utilization checks
     - +0.0171 (sign-off, slow)
     - 0
     - passes in every mode (worst 0.081)
     - 0
     - sign-off DRC passes every rule (Metal5 54.58%); LVS passes
     - core 2,100 um, 52.82% of the free core
   * - :doc:`r30_r31_present_rtl` (r30)
     - 0440257 (RTL), clock tree of 1487470
     - first and second ECO rounds (utilization 50.83% after the first); stopped in the third by the machine's shutdown
     - -0.76 (global route)
     - -74.15 (global route)
     - -0.17 (global route)
     - 0
     - routed with no violation; no sign-off DRC yet
     - core 2,100 um, 52.98% of the free core at global route
   * - :doc:`r30_r31_present_rtl` (r31)
     - 0440257 (RTL), grid of af5a79e, global route of 5ffd122
     - global route; stopped in detailed route by the machine's shutdown
     - -0.72 (global route)
     - -73.74 (global route)
     - -0.08 (global route)
     - 0
     - not routed
     - core 2,100 um, 52.97% of the free core at global route
   * - :doc:`r32_present_rtl`
     - 0440257 (RTL), flow of b31c223 (grid of af5a79e), ECO rounds of 43e2f22 and 9371ba7
     - third ECO round, sign-off (SIGNOFF OPEN, only the rtl and routing rows of signoff/pending); clock tree fails (clk insertion 3.505 ns, skew 0.904 ns); current density 0.738, utilization 50.86%, scan, reset, MBIST and antenna_strict pass
     - 0.0643 (sign-off); -0.74 at global route
     - 0 (sign-off); -99.64 at global route
     - 0.080 (sign-off)
     - 0
     - sign-off DRC passes (863 rules); LVS passes
     - core 2,100 um, 50.86% of the free core
   * - :doc:`r33_present_rtl`
     - 2a3776a (RTL), ECO of a9effdf
     - detailed route and GDS; ECO rounds under way when recorded
     - -0.86 (global route)
     - -64.16 (global route)
     - -0.08 (global route)
     - 0
     - detailed route 0 violations, 0 antenna violations; no sign-off DRC yet
     - core 2,100 um, 53.37% of the free core at global route
   * - :doc:`r34_clock_tree_obstructions`
     - 2a3776a (RTL), flow of edf85f3; clock tree also with 5a5f270
     - clock tree; stopped in global route
     - -0.65 (clock tree; -0.61 without obstruction avoidance)
     - -30.50 (clock tree; -30.05 without)
     - 0.08 (clock tree; 0.07 without)
     - not routed
     - not routed
     - core 2,100 um; clk insertion 3.573 ns, skew 0.872 ns at the clock tree (3.256 and 0.398 without obstruction avoidance)
   * - :doc:`r35_new_tree_global_route`
     - 2a3776a (RTL), flow of 5a5f270, from r34's placement
     - global route; stopped in detailed route
     - -0.80 (global route)
     - -56.69 (global route)
     - 0.05 (global route)
     - 0
     - not routed
     - core 2,100 um, 53.23% of the free core at global route; clk 3.321 ns insertion, 0.588 ns skew
   * - :doc:`r36_trial_of_8b65c03`
     - 8b65c03 (RTL) with CELL_AREA_GROWTH=1.22 on the command line, flow of 5a5f270
     - global route, stopped in its setup repair
     - -0.66 (clock tree); -1.21 before global route's repair
     - -79.58 (clock tree)
     - 0.08 (clock tree)
     - 0
     - not routed
     - core 2,100 um (the RTL needed 2,109.3 um at 52%); clk 3.297 ns insertion, 0.431 ns skew at the clock tree
   * - :doc:`r37_present_rtl`
     - 8ddc160 (RTL), flow of 5a5f270
     - clock tree; global route running when recorded
     - -0.99 (clock tree)
     - -50.56 (clock tree)
     - 0.08 (clock tree)
     - not yet
     - not routed
     - core 2,100 um (2,095.8 um needed at 52%); clk 3.336 ns insertion, 0.479 ns skew at the clock tree
   * - :doc:`r38_size_and_fill`
     - 8ddc160 (RTL), synthesis of 7fcdca3, fill of 6bab1e9
     - three ECO rounds; sign-off stopped before DRC, LVS, levels, faults, goals and records ended; no view kept
     - 0.054 (sign-off extraction, third round)
     - 0
     - 0.077 (sign-off extraction, third round)
     - 0
     - sign-off DRC not finished; kit density deck on the routed GDS clean (Metal2 38.41%)
     - 94,649 synthesized cells (limit 96,000); utilization 51.96%; clk 3.326 ns insertion, 0.624 ns skew
   * - :doc:`r39_rebuild_of_r38`
     - 750a7ac (RTL 8ddc160, synthesis of 7fcdca3, fill of 6bab1e9, three ECO rounds)
     - detailed route (no violation, no antenna marker); first ECO round running when recorded
     - -0.90 (global route)
     - -233.36 (global route)
     - -0.01 (global route)
     - 0
     - not run
     - as r38 at each stage: 94,649 synthesized cells; clk 3.339 ns insertion, 0.363 ns skew at the clock tree
