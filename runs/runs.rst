Runs
====

One row per run that reached a stage. Slack is setup at the slow corner
(1.08 V, 125 C) with 5% OCV, 0.25 ns uncertainty, scan flops and clock gates,
and ideal clocks before the clock tree. Hold, overflow and DRC stay empty
until the stage that measures them has run. Area is the standard-cell area
at floorplan with scan flops, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ``tpr_port``, CONTEXTS 64
     - 4bd7b5d
     - detailed placement
     - clk_port +0.382, clk_core -0.138
     - -0.138
     -
     -
     -
     - 1,008,309 (53.0%)
     - :doc:`p1_port_contexts`
   * - T1
     - ``tpr_top`` on P1's views
     - 527c334
     - detailed placement, global route
     - clk_core -11.190, clk_pN +2.39
     - -4,144.1
     -
     - 0
     -
     - 927,559 (51.8%)
     - :doc:`t1_top_first_place`
   * - P2
     - ``tpr_port``, CONTEXTS 32
     - 027a516
     - detailed placement
     - clk_port -0.008, clk_core +0.388
     - -0.008
     -
     -
     -
     - 892,199 (53.6%)
     - :doc:`p1_port_contexts`
   * - T2
     - ``tpr_top`` on P2's views
     - beeadfb
     - detailed placement, scan stitching, global route
     - clk_core +0.075, clk_pN +2.61
     - 0
     -
     - 0
     -
     - 990,109 (51.9%)
     - :doc:`t2_top_pipelined`
   * - P3
     - ``tpr_port``, SRAMs stacked, 30 um channels
     - working tree before e245af3
     - global route (failed)
     - after tree: clk_core -0.663, clk_port -0.363
     - -
     - +0.041
     - 1,231
     - -
     - 892,433 (53.6%)
     - :doc:`p3_port_first_route`
   * - P4
     - ``tpr_port``, SRAMs stacked, 45 and 60 um channels
     - working tree before e245af3
     - global route (failed)
     - after tree: clk_core -1.256, clk_port -0.361
     - -4.67
     - +0.033
     - 1,624
     - -
     - 892,433
     - :doc:`p3_port_first_route`
   * - P5
     - ``tpr_port``, SRAM row and corner bank
     - 94f9a6e
     - global route; detailed route stopped (DRT-0509)
     - after tree: clk_core +0.202, clk_port +0.017; global route clk_port -0.568
     - -20.05
     - +0.045; global route -0.059
     - 0
     - -
     - 898,442 (53.9%)
     - :doc:`p3_port_first_route`
   * - P6
     - ``tpr_port``
     - facc2ab
     - GDS, full sign-off run
     - signoff: setup -0.287 (func, slow)
     - -3.149
     - -0.033 (fast)
     - 0
     - 0 router, 1 DRC (NW.b1)
     - 898,442 (53.9%)
     - :doc:`p6_port_first_signoff`
   * - P7
     - ``tpr_port``, P6's fixes
     - 8ca2693
     - detailed route (0 violations); ECO stopped
     - after tree: clk_port -0.023, clk_core +0.276; global route clk_port -0.607
     - -21.71 (global route)
     - +0.084; global route +0.189
     - 0
     - -
     - 898,442 (53.9%)
     - :doc:`p6_port_first_signoff`
   * - T3
     - ``tpr_top`` on P2's placed views
     - working tree before baeaf56
     - clock tree trials
     - trunk to partitions 1.61 ns, latest sink 2.81 ns
     - -
     - -
     - -
     - -
     - 990,109
     - :doc:`t3_top_clock_trunk`
   * - T4
     - ``tpr_top`` on P5's placed views
     - working tree before baeaf56
     - repair (failed, DPL-0036)
     - hold -5.944 at the partitions' rx pins
     - -
     - 2,837 hold buffers
     - -
     - -
     - 1,179,057
     - :doc:`t3_top_clock_trunk`
   * - T5
     - ``tpr_top`` on P6's views after the tree
     - 94f1d83
     - global route (not converged, stopped)
     - after repair: clk_core -0.162, clk_p0 -0.257
     - -0.874
     - 1,026 hold buffers
     - see record
     - -
     - 1,179,057 (51.9%)
     - :doc:`t3_top_clock_trunk`
   * - P8
     - ``tpr_port``, MAC input -min -1.1 ns
     - dd90a14 and working tree
     - global route (stopped)
     - after repair clk_port -0.510; global route clk_port -1.110 (306 endpoints)
     - -69.03 (global route)
     - +0.095 (global route)
     - 0
     - -
     - as P7
     - :doc:`p8_port_cam_write`
   * - P9
     - ``tpr_port``, CAM write cone, MAC input -min -0.8 ns
     - ae98b2a
     - GDS, full sign-off run
     - sign-off: setup -0.052 (2 endpoints); flow after the ECO clk_port +0.333
     - -0.075
     - +0.026 (sign-off, fast)
     - 0
     - 0
     - 898,416 (53.9%)
     - :doc:`p8_port_cam_write`
   * - T6
     - ``tpr_top`` on P9's views after the tree
     - ae98b2a to this commit
     - GDS (no ECO); full sign-off run, DRC stopped after about four hours
     - after repair clk_core -0.085; final (flow) clk_core -0.502; sign-off -0.975
     - -5.94 (final); -27.45 (sign-off)
     - 528 hold buffers; final -0.037; sign-off -0.365 (slow), -0.299 (fast)
     - 194 (pin channel mouths)
     - routing 0; DRC not finished (28,836 latch-up markers in one extra-rule tile)
     - 1,179,057 (51.9%)
     - :doc:`t6_top_route`, :doc:`t6_full_signoff`
   * - T7
     - ``tpr_top``, 80 um bank pin channels (trial)
     - working tree
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - 51.8%
     - :doc:`t6_top_route`
   * - T8
     - ``tpr_top``: T6's routed database with the ECO stage, on P9's final views
     - 0674a74 and this commit
     - GDS; sign-off subset (all but DRC, rtl, bench, coverage and mutants)
     - final (flow) clk_core +0.149; sign-off -0.326
     - sign-off -3.133
     - final +0.205; sign-off -0.132 (fast)
     - -
     - routing 0; antennas 0; DRC not run
     - 1,179,057 (51.9%)
     - :doc:`t6_full_signoff`
   * - T9
     - ``tpr_top``: T8's database with a second ECO round (wires scaled per corner, locked legalization)
     - 8985538
     - GDS; full sign-off run (SIGNOFF FAIL: placement, drc); T8 DRC and LVS with the partitions as black boxes
     - final (flow, scaled) and sign-off clk_core -0.078
     - sign-off -0.137
     - sign-off -0.039 (fast, 1 endpoint)
     - -
     - routing 0; antennas 0; DRC 9 markers (6 Act.b, 3 M1.b, nothing else); T8 DRC 0
     - 1,179,057 (51.9%)
     - :doc:`t9_second_eco`
   * - P10
     - ``tpr_port``: P9's ECO database with a second ECO round (wires scaled per corner, locked legalization)
     - 7151f2f (scripts), 8dc8311 (bench)
     - GDS, views; full sign-off run, SIGNOFF PASS
     - sign-off +0.109
     - 0
     - +0.050 (sign-off, fast)
     - -
     - 0
     - 898,416 (53.9%)
     - :doc:`p10_port_signoff`
   * - T10
     - ``tpr_top``: T9's database with a third ECO round (extracted electrical repair, bank clock buffers), on P10's views
     - 7151f2f
     - GDS; sign-off run of every check but drc (drc started beside it)
     - sign-off clk_core -0.021 (1 endpoint)
     - sign-off -0.021
     - sign-off +0.005 (fast)
     - -
     - routing 0; antennas 0; DRC not finished (main deck and four extra tables: 0)
     - 1,179,057 (51.9%)
     - :doc:`t10_third_eco`
   * - T11
     - ``tpr_top``: T10's database with a fourth ECO round (bank clock buffers beside their feed, early gated clocks delayed, hold delay cells off setup paths), on P10's views
     - 1fcd1c6 (scripts), 8d25f37 (sign-off)
     - GDS; full sign-off run
     - sign-off +0.055
     - 0
     - sign-off +0.052 (fast)
     - -
     - routing 0; antennas 0; DRC 0 (3 of 3 items, extra rules)
     - 1,179,057 (51.9%)
     - :doc:`t11_fourth_eco`
   * - P11
     - ``tpr_port`` from synthesis: counter 12's count, Metal5 row straps, shared stage scripts
     - 8af7d1c
     - detailed route (stopped in its first pass for the walker's fix)
     - -
     - -
     - -
     - 0
     - 17,700 after the first pass (P10: 18,272)
     - -
     - :doc:`p12_port_rebuild`
   * - T12
     - ``tpr_top`` from synthesis on P10's views: read select split by bank column, ECO lessons in the stages, edge diodes
     - ce5034e and 1c042f5
     - global route (trial, not routed further)
     - after repair clk_core -0.112 (estimates)
     - -0.491
     - +0.031 after repair; 1,063 hold buffers
     - 2, then 1 with Metal5 at 12% (T6: 194)
     - -
     - 51.9%
     - :doc:`t12_top_rebuild_trial`
   * - T12b
     - T12's tree, repaired again with 0.05 ns of hold margin
     - 1c042f5 and working tree
     - global route (trial)
     - after repair clk_core -0.048 (estimates)
     - -0.184
     - +0.019 after repair; 1,221 hold buffers
     - 1
     - -
     - 51.9%
     - :doc:`t12_top_rebuild_trial`
   * - P12
     - ``tpr_port`` from synthesis on the present RTL (counter 12, walker tags) and scripts, Metal5 row straps
     - 82f8c4c (flow), 53ac7cd (sign-off)
     - GDS, views; full sign-off run, SIGNOFF PASS
     - sign-off +0.077
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 53.9% (P9's outline)
     - :doc:`p12_port_rebuild`
   * - T13a
     - ``tpr_top`` from synthesis on the present RTL and P12's views
     - 7b80443
     - detailed route, stopped: strip 8,135.04 um, over the die-area goal
     - global route clk_core -1.014 (estimates)
     - -19.228
     - -0.326 at global route (slow); 555 hold buffers
     - 0
     - -
     - 51.8%
     - :doc:`t13_top_rebuild`
   * - T13
     - ``tpr_top`` on P12's views, outline of freeze kept, pin channels kept clear
     - cad18fa
     - one ECO round with three antenna rounds; sign-off routing, LVS and antenna checks on the routed database
     - routed -1.483 (flow's extraction); -0.082 after ECO round 1 (finish report, slow)
     - -42.265 (routed)
     - +0.034 routed, +0.242 after ECO round 1 (slow); 1,029 hold buffers at repair
     - 0
     - 0 router violations; sign-off DRC not finished
     - 52.4%
     - :doc:`t13_top_rebuild`
   * - P13
     - ``tpr_port`` from a clean build folder, present RTL and scripts
     - c1f6dee
     - GDS, views; full sign-off run, SIGNOFF PASS
     - sign-off +0.094
     - 0
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 53.9% (P9's outline)
     - :doc:`p13_port_rebuild`
   * - T14
     - ``tpr_top`` on P13's clock-tree views, finished on its hand-off views
     - f978054 to 65f943a
     - three ECO rounds with strict diodes; full sign-off run
     - routed -0.676 (flow's extraction); sign-off +0.088
     - 0 (sign-off)
     - +0.070 (sign-off, fast); 1,335 hold buffers at repair
     - 0
     - 0 router violations; sign-off DRC 8 of 9 deck parts clean, the last unfinished
     - 52.4%
     - :doc:`t14_top_rebuild`
   * - T15
     - ``tpr_top`` on P13's views, abstracts obstructing the whole outline
     - c979a04 to e7f73ca
     - three ECO rounds (the first attempt's third stopped on RSZ-0074 and
       was redone with slow-driver sizing and no pin swaps); ``make
       signoff`` with sign-off, release and own checks
     - routed -0.736 (flow's extraction); sign-off +0.145
     - 0 (sign-off)
     - +0.049 (sign-off, fast); 1,335 hold buffers at repair
     - 0
     - 0 router violations; 0 (sign-off, extra rules included; release 3 of 3); SIGNOFF PASS
     - 52.4%
     - :doc:`t15_top_rebuild`
   * - P14
     - ``tpr_port`` in one ``make signoff`` from an empty build folder, 9 threads
     - f3932d3
     - GDS, views; full sign-off run, SIGNOFF PASS
     - routed -0.014 (flow's extraction); sign-off +0.025
     - 0
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 53.9% (P9's outline)
     - :doc:`t16_clean_signoff`
   * - T16
     - ``tpr_top`` in the same ``make signoff``, 6 threads, on P14's views
     - f3932d3
     - three ECO rounds; full sign-off run and own checks
     - routed -0.736 (flow's extraction); sign-off +0.102
     - 0 (sign-off)
     - +0.049 (sign-off, fast); 1,335 hold buffers at repair
     - 0
     - 0 router violations; 0 (sign-off, extra rules included); SIGNOFF PASS
     - 52.4%
     - :doc:`t16_clean_signoff`
   * - P15
     - ``tpr_port`` from P14's first ECO round, strict diodes in the second
     - ffa5f36
     - GDS, views; full sign-off run, SIGNOFF PASS
     - sign-off +0.030
     - 0
     - +0.052 (sign-off, fast)
     - 0
     - 0; strict deck 2 over 220 (228.6)
     - 53.9% (P9's outline)
     - :doc:`t17_mac_inputs_antenna`
   * - P16
     - P15's second ECO round again, diodes on the three pins nearest the
       mark, 4 threads in a separate clone
     - d936721
     - GDS; strict deck only
     -
     -
     -
     -
     - strict deck 2 over 220 (228.6)
     - 53.9%
     - :doc:`t17_mac_inputs_antenna`
   * - P17
     - P15's second ECO round again, marks traced to the macro pin, 4
       threads in a separate clone
     - 1792f12
     - GDS; strict deck only
     -
     -
     -
     -
     - strict deck 0 over 220 (largest 200.6)
     - 53.9%
     - :doc:`t17_mac_inputs_antenna`
   * - T17
     - ``tpr_top``: T16's routed database, three ECO rounds on P15's views
       with the MAC input delay cells relieved
     - ffa5f36
     - GDS; sign-off ``slack`` only, flat checks and strict deck
     - finish clk_core +0.106 (flow); sign-off +0.106
     - 0
     - +0.048 (sign-off, fast)
     - 0
     - 0 router violations; strict deck 2 over 220 (P15's gate)
     - 52.4%
     - :doc:`t17_mac_inputs_antenna`
   * - P18
     - ``tpr_port`` in one ``make signoff`` from an empty build folder, 9 threads
     - d0f49f8
     - GDS, views; full sign-off run, SIGNOFF FAIL on ``slack``
     - routed -0.009 (flow's extraction); finish clk_core -0.059; sign-off -0.059
     - -0.059 (sign-off)
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 53.9%
     - :doc:`p18_t18_clean_signoff`
   * - T18
     - ``tpr_top`` in the same ``make signoff``, 6 threads, on P18's views
     - d0f49f8
     - three ECO rounds; sign-off unfinished (DRC), own checks
     - routed -0.736 (flow's extraction); finish +0.147; sign-off +0.147
     - 0 (sign-off)
     - +0.049 (sign-off, fast)
     - 0
     - 0 router violations; sign-off DRC not finished
     - 52.4%
     - :doc:`p18_t18_clean_signoff`
   * - P19
     - ``tpr_port``: P18's routed database, both ECO rounds with the
       diodes set aside in ``repair_design``, separate clone
     - 83c90a2
     - GDS, views; sign-off ``slack`` and ``electrical``, strict deck
     - finish clk_core +0.283, clk_port +0.034; sign-off +0.034
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     -
     - strict deck 0 marked
     - 53.9%
     - :doc:`p18_t18_clean_signoff`
   * - P20
     - ``tpr_port`` in ``make signoff`` from an empty build folder, with RTL 3 and the OCV views
     - 34ae399
     - floorplan targets: stopped, utilization 55.01% (more than 0.02 from 0.53)
     -
     -
     -
     -
     -
     - 55.0%
     - :doc:`p20_p22_new_layout`
   * - P21
     - ``tpr_port``, the same with the 6 um SRAM halo
     - 61d1d18
     - global route; stopped
     - clk_port -1.475 (40 endpoints, all in the late-segment counts), clk_core +0.192
     - -17.145
     - +0.230 (estimates)
     -
     -
     - 54.96%
     - :doc:`p20_p22_new_layout`
   * - P22
     - ``tpr_port`` in ``make signoff``, clone moved to bdb3e20 (bench and top only) before its sign-off
     - 9af9593
     - GDS, views; full sign-off run by hand, SIGNOFF FAIL on mutants, crossings, grid, IR, DRC
     - global route -0.344 (144 endpoints); routed -0.191 (flow's extraction); finish clk_port +0.114, clk_core +0.095; sign-off +0.095
     - 0 (sign-off)
     - +0.050 (sign-off, fast)
     - 0
     - 1 NW.b1 (sign-off, extra rules)
     - 54.94%
     - :doc:`p20_p22_new_layout`
   * - T21
     - ``tpr_top`` in the same ``make signoff``, on P22's clock-tree views
     - 9af9593
     - scan: stopped, 12,056 registers for six chains of 2,000
     -
     -
     -
     -
     -
     -
     - :doc:`p20_p22_new_layout`
   * - T22
     - ``tpr_top`` again by hand (``make top-route``), seventh chain
     - bdb3e20
     - global route with congestion, then stopped
     - global route clk_core -0.331 (45 endpoints), clk_p0 -0.122, clk_p3 -0.121
     - -5.640
     -
     - 1,479
     -
     -
     - :doc:`p20_p22_new_layout`
   * - P23
     - ``tpr_port``, separate clone, bench of 905f7ba; resumed from the first ECO round with 7ff737f's ``electrical.tcl``
     - d83c9a1
     - second ECO round stopped (RSZ-0074), again after resuming
     - global route -0.382 (88 endpoints); routed clk_port -0.184, clk_core -0.300 (flow's extraction)
     -
     -
     - 0
     - 0 router violations
     - 54.95%
     - :doc:`p20_p22_new_layout`
   * - P24
     - ``tpr_port`` in ``make signoff`` from an empty build folder, MAC pins spread; sign-off again with the bench of f8992d4
     - a6aa48d
     - GDS, views; full sign-off run twice: FAIL on mutants (25 of 30), then SIGNOFF PASS
     - global route clk_port -0.312 (76 endpoints); routed clk_core -0.136, clk_port -0.048 (flow's extraction); finish clk_port +0.086, clk_core +0.160; sign-off +0.086
     - 0 (sign-off)
     - +0.038 (sign-off, fast)
     - 0
     - 0 (sign-off, extra rules)
     - 916,002 (55.0%)
     - :doc:`p24_t23_new_layout`
   * - T23
     - ``tpr_top`` in the same ``make signoff`` on P24's views; finished from its second ECO round by hand in a copy of the build folder
     - a6aa48d to 2aabdcb
     - GDS; two ECO rounds; full sign-off run by hand, FAIL on electrical (scan port buffers) and constrained (SDC, mended at 1b94416), LVS run again; own checks pass
     - global route clk_core -0.362 (40 endpoints); routed -1.138 (113 endpoints, flow's extraction); before a third round +0.147; sign-off +0.147
     - 0 (sign-off)
     - +0.038 (sign-off, fast, SDC of 1b94416)
     - 0
     - 0 router violations; sign-off DRC no verdict (KLayout killed for memory), 10,240 ``metal1_pin_Offgrid`` marks from its back-end part
     - 1,185,344 (52.2%)
     - :doc:`p24_t23_new_layout`
   * - P25
     - ``tpr_port`` on RTL 4 in ``make signoff`` on P24's build folder, with the new electrical stage after the second ECO round
     - b066db8 to 0cf6c0f
     - GDS, views; sign-off FAIL on electrical (SRAM output at 64.87 fF), then SIGNOFF PASS after the electrical stage, and again on the bench of 8265b6e
     - global route clk_port -0.455 (133 endpoints); routed clk_port -0.445, clk_core -0.152 (flow's extraction); finish clk_port +0.100, clk_core +0.323; sign-off +0.100
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off, extra rules)
     - 914,703 (54.9%)
     - :doc:`p25_t24_new_layout`
   * - T24
     - ``tpr_top`` in the same ``make signoff`` on P25's views; ECO rounds as separate commands
     - b066db8 to 1cc6356
     - GDS; three ECO rounds and finish, the first stopped on DRT-0352 after 113 diodes (mended at 1cc6356) and ran through when run again; sign-off at eff55b2 OPEN on mutants (25 of 30), then SIGNOFF PASS at d8d67db with the counters run; own checks pass
     - routed clk_core -0.893 (112 endpoints, flow's extraction); +0.007 after one round, +0.154 after two, finish +0.153; sign-off +0.153
     - 0 (sign-off)
     - +0.079 (sign-off, fast)
     - 0
     - 0 router violations; 0 (sign-off, extra rules)
     - 1,185,344 (52.2%)
     - :doc:`p25_t24_new_layout`
