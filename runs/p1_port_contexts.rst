P1 and P2: partition placement and the choice of CONTEXTS
=========================================================

The first synthesis of the full partition RTL at CONTEXTS 64 gave 33,042
cells without buffers and ties, 12,751 of them flops, against the plan's
estimate of 20,500 and the requirements' 17,000. The write FIFO alone is
about 17,000 cells (8,824 flops and the 128:1 read select), the tag CAM about
6,700 and each row-valid array about 1,300. CONTEXTS only scales the CAM and
the row-valid arrays, so the whole range 32 to 64 stays far above 17,000:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Flops
     - Logic
     - Area (um2, macros aside)
   * - 64
     - 33,042
     - 12,751
     - 20,092
     - 823,368
   * - 32
     - 28,476
     - 11,437
     - 16,872
     - 725,739

We set CONTEXTS to 32, the value nearest the planned size, and keep the FIFO
at 128 records as the plan requires. The specification corrects the planned
partition size from these counts.

P1 placed the 64-context partition on a 1,477.44 x 1,477.98 um outline at
53.0% by the plan's definition. Placement-stage timing repair was needed
because weak gates were left driving long wires (WNS -0.531 ns before it).
P2 placed the 32-context partition on an outline re-derived for 53% (1,395.36
x 1,394.82 um, 153 x 9.12 um and 369 rows):

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (64)
     - P2 (32)
   * - utilization, plan's definition
     - 53.0%
     - 53.6%
   * - clk_port WNS
     - +0.382 ns
     - -0.008 ns
   * - clk_core WNS
     - -0.138 ns
     - +0.388 ns
   * - recovery WNS
     - +1.296 ns
     - +1.360 ns
   * - crossings (max delay) WNS
     - +1.358 ns
     - +1.847 ns

From P2's target check (``make port-check``)::

    utilization 0.536: cells 892199 um2 over 1665998 um2 (rows 1720561 less channels 54563)
    cells in pin channels: 0
    pins: 43 south, 127 north at the core-side corner, 19 test pins north
    scan: 11437 of 11437 scan flops in 8 chains, 11601 enables from scan_en

The worst clk_core path of P1 was ``rec_grant`` (input, 4.8 ns outside)
through the FIFO's fetch-pointer compare to ``rec_req``; in P2 it passes. The
remaining P2 miss of 8 ps on clk_port is within the goal of -0.40 ns. Not
checked yet: hold, the clock tree, routing and the shift mode's timing.
