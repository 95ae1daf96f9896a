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
