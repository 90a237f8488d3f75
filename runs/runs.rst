Runs
====

One row per run of the flow that decided something. Slack is the worst
clk_core setup slack at SS with 5% OCV and the specified uncertainty, hold the
worst hold slack at SS, both in ps. Clocks are ideal until the clock tree is
built. Area is the standard-cell area in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - B1
     - 5fdebbc
     - ple_top
     - bench and mutants on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - b1_bench_and_mutants.rst
   * - P1
     - 87b94fa
     - ple_lane
     - placement
     - +28.3
     - 0
     - +20.1
     - not routed
     - not routed
     - 4,333
     - p1_first_placement.rst
   * - P1
     - 87b94fa
     - ple_top
     - placement
     - +28.8
     - 0
     - +21.1
     - not routed
     - not routed
     - 8,057
     - p1_first_placement.rst
   * - R1
     - 9828327
     - ple_lane
     - GDS
     - -14.9
     - -28.4
     - -36.7
     - 0
     - 2 (router's count after detailed route)
     - 4,803
     - r1_lane_routed.rst
   * - T1
     - 9828327
     - ple_top
     - global route
     - -64.1
     - -105
     - -25.9
     - 0
     - not routed
     - 
     - t1_top_clock_trunk.rst
   * - X1, X2
     - a2ee5c0
     - ple_lane
     - global route (X1); clock tree (X2)
     - +23.0
     - 0
     - +11.8
     - 17 (X1)
     - not routed
     -
     - r2_lane_routed.rst
   * - R2
     - a2ee5c0 to 81259db
     - ple_lane
     - GDS, whole sign-off (FAIL)
     - +28.1
     - 0
     - -1.4 (FF)
     - 0
     - 0 (sign-off drc and routing pass)
     - 4,709
     - r2_lane_routed.rst
   * - R3
     - dbc79a7
     - ple_lane
     - ECO by threshold swaps (7), GDS, whole sign-off (FAIL)
     - +28.1
     - 0
     - -0.7 (FF, sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - 4,709
     - r3_lane_eco.rst
   * - R4
     - 4e8a982
     - ple_lane
     - ECO by threshold swaps (209), GDS, whole sign-off (OPEN: electrical)
     - +30.4
     - 0
     - +3.1 (FF)
     - 0
     - 0 (sign-off drc and routing pass)
     - 4,709
     - r3_lane_eco.rst
   * - R5
     - f074c4d to 380f64c
     - ple_lane
     - rebuilt from synthesis with a slew margin at global route; GDS, whole
       sign-off (OPEN: clocks)
     - +26.5
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router; sign-off drc and routing pass)
     - 4,674
     - r5_lane_rerouted.rst
   * - T2
     - f24a4a7 to 41101ab
     - ple_top
     - GDS, whole sign-off
     - -11.8
     - -20.0
     - -8.8 (FF)
     - 0
     - 0 (sign-off drc passes)
     - 8,139
     - t2_top_routed.rst
   * - T3
     - dbc79a7 to 4e8a982
     - ple_top
     - GDS; clock balance aimed at extracted insertion; flat timing
     - -15.8
     - -15.8
     - -33.1 (SS, scan input)
     - 0
     - 0 (router)
     - 
     - t3_top_rebalanced.rst
   * - T4
     - e5bb823
     - ple_top
     - rebuilt from synthesis on R5's final views; GDS; clock report;
       ``--only`` sign-off checks
     - -13.6
     - -14.7
     - -8.5 (FF, scan input)
     - 0
     - 0 (router)
     - 
     - t4_top_on_r5.rst
   * - E1
     - 70bb7a3
     - ple_lane
     - buffer ECO trials on copies of R5's routed lane and windows of it
     - 
     - 
     - 
     - 
     - 
     - 
     - e1_eco_route.rst
   * - V1
     - b42f04a
     - ple_lane
     - timing views against flat timing on T4 with R5
     - 
     - 
     - 
     - 
     - 
     - 
     - v1_lane_view.rst
   * - R6
     - 38ae06f to 7658973
     - ple_lane
     - from placement with the ch_clk domain in a region; GDS; whole
       sign-off (SIGNOFF PASS)
     - +31.7
     - 0
     - +3.0 (FF)
     - 0
     - 0 (sign-off drc passes)
     - 4,699
     - r6_lane_clock_region.rst
   * - T5
     - 3e305ac to 7658973
     - ple_top
     - from scan on R6's global-route views, ECO on R6's final views; GDS;
       flat timing; ``--only`` sign-off checks
     - +28.9
     - 0
     - +5.0 (FF); flat -0.4 (FF)
     - 0
     - 0 (router)
     - 
     - t5_top_output_stages.rst
   * - T6
     - d6e87db to 44b9e8d
     - ple_top
     - from scan on R6's final views, ECO with the lane pin trim; GDS;
       flat timing and clock report; whole sign-off
     - +1.5
     - 0
     - +0.9 (FF); flat +0.9 (FF)
     - 0
     - 0 (router)
     - 9,135
     - t6_top_clock_trim.rst
   * - T7
     - 71ebf1a
     - ple_lane, ple_top
     - both from synthesis in an empty build folder, far register leaves
       split at the top; lane as R6 (whole sign-off PASS), top to its
       final report
     - +1.5
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 
     - t7_top_leaf_split.rst
   * - T8
     - fd81575
     - ple_top
     - from the clock stage on R6: a centre buffer below the root and a
       driver for each tap on the trunk, register aim 518 ps; to its final
       and clock reports
     - +15.7
     - 0
     - -1.1 (FF, a scan shift path)
     - 0
     - 0 (router)
     - 
     - t8_top_trunk_taps.rst
   * - T9
     - 3bce417
     - ple_top
     - ECO and later stages on T8's routed database and R6: trim swaps
       above the lane gates, a buffer round with a load split; to its
       final and clock reports and flat timing; whole sign-off in make
       signoff at 0a726df: SIGNOFF PASS (29 checks)
     - +10.2
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router and sign-off's routing check)
     - 8,536.5
     - t9_top_eco_rounds.rst
   * - V2
     - 21baaf5
     - ple_top
     - hand-off views of T9 (with R6) against flat timing at every port,
       ``scripts/view_check`` (FAIL on the reset inputs)
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff_views_t9.rst
   * - V3
     - ad64b50
     - ple_top
     - the same views with the reset inputs also timed as recovery at
       their clocks' edges, both sessions (within 34.6 ps at SS; the
       check still fails under the SDC's maximum delay)
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff_views_t9.rst
   * - REL1
     - 2a2aa12
     - both
     - release runs (``signoff run --release``) of R6 and T9: SIGNOFF PASS
       at both levels, every recorded figure equal
     - +10.2
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 
     - release_1_0.rst
   * - F1
     - 1ce892b
     - ple_top
     - release 1.1's functional ECO on T9's final database: 32 cells
       added, 8 removed, 74 nets routed again, then final, report, GDS
       and clock report (flow report at SS and FF)
     - +23.0
     - 0
     - +1.4 (FF)
     - 
     - 0
     - 
     - f1_release_1_1_eco.rst
