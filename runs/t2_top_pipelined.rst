T2: the top after pipelining the record engine and counters
===========================================================

T1 missed clk_core by 11.19 ns in the record engine and the counters. The RTL
changes, each checked by the full testbench and a new placement:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing
   * - T1, first RTL
     - -11.190
     - -4,144.1
     - 2,025
   * - block state read a cycle early, table writes a cycle late, flush count
       over two cycles, counter select registered
     - -1.452
     - -5.54
     - 4
   * - head port register, block number kept at arrival, counter sum registered
     - -0.499
     - -1.72
     - 4
   * - table read returns each entry's state after the edge
     - -0.094
     - -0.09
     - 1
   * - credit forwarded in the engine
     - +0.211
     - 0
     - 0
   * - T2: late new-session ALLOC counted, six top scan chains, partition of P2
     - +0.075
     - 0
     - 0

T2 is the whole top flow (``make top-place top-scan top-picture``, 12 min 46 s
on four threads) against the 32-context partition's views::

    strip                  7916.16 x 1534.68 um (5.16:1)
    partition              1395.36 x 1394.82 um
    top region             2152.32 x 1534.68 um, x 2881.92 to 5034.24
    cells, scan included    990109 um2 (9868 scan flops)
    utilization               51.9 %

Synthesis gave 43,876 cells without buffers and ties (9,868 flops). All clock
groups pass at placement: clk_core +0.075, clk_p0 to clk_p3 +2.61 to +3.15,
recovery +2.735 and the crossing bounds +4.194 ns. The six chains of the
top's own flops hold 1,643 to 1,645 flops each. Global route had no overflow::

    Metal2          281397        110959           39.43%             0 /  0 /  0
    Metal3          497450        225653           45.36%             0 /  0 /  0
    Metal4          695496        112119           16.12%             0 /  0 /  0
    Metal5          985492        235363           23.88%             0 /  0 /  0
    TopMetal1         159271          1020            0.64%             0 /  0 /  0

The worst remaining setup path is in the E2E checker (Data ID field to the
stored maximum delta). Not run: clock trees, hold, the fast corner, the shift
mode's timing and routing. The top region came out wider than the plan's
1,700 um, because the top's cells are about 2.6 times the planned 15,000, so
the strip is 5.16:1 against the plan's 4.9:1.
