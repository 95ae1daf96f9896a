P3 to P5: the partition's first clock trees and global routes
=============================================================

P3 took the 32-context partition of P2, with the session writes qualified
by ``session_active``, through the new clock tree, repair and routing
stages. Both clock trees built (insertion 2.49 ns on clk_port, 1.30 ns on
clk_core), but global routing stopped with overflow, and after the tree
both clocks missed setup. P4 and P5 followed from what the reports showed.

Global routing
--------------

P3 stacked the three SRAMs along the west edge with 30 um pin channels, as
the plan has them. The router gave up after 100 extra iterations::

    Metal2          154806        100087           64.65%             0 /  2 / 403
    Metal3          270944        174061           64.24%             3 /  1 / 77
    Metal4          382310        158816           41.54%             0 /  2 / 712
    Metal5          458243        112180           24.48%             3 /  0 / 39
    [ERROR GRT-0116] Global routing finished with congestion.

Binning the congestion report by location put every overflow in the SRAM
column (x below 800 um, y 1,000 to 1,300 um). The two upper channels lie
between two SRAMs, so their wires can only leave sideways. P4 made them 45
and 60 um high from the pin counts and grew the outline by six rows. The
horizontal overflow went, but 1,607 of the remaining 1,624 were vertical
with a capacity of 0, in every global-routing row from 1,000.8 to 1,116 um,
86 to a row: the bitmap bank's full height. The nets were the upper SRAMs'
read data (``u_session.context_rdata``, ``u_session.pointer_rdata``) and
their write data, which the router took straight across the bank, where
Metal2 and Metal4 are blocked.

P5 therefore stops stacking. The pointer and context banks lie side by side
along the north edge, pins south, and the bitmap bank in the south-west
corner, mirrored, pins north, each with a 30 um channel on its pin side; the
outline is back to 369 rows. The MAC pins moved east of the bitmap bank, the
core-side pins into the 150 um east of the SRAM row, and the test pins to
the east edge. Global routing then finished with no overflow::

    Metal2          156250        105494           67.52%             0 /  0 /  0
    Metal3          328496        173084           52.69%             0 /  0 /  0
    Metal4          384196        125523           32.67%             0 /  0 /  0
    Metal5          458792         30144            6.57%             0 /  0 /  0

Antenna repair went from 95 violations to none in four iterations.

Timing
------

P3 after the tree and repair, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ns)
   * - clk_core
     - ``u_record_fifo.fetch[0]`` to ``u_record_fifo.head[21]``: a ``nor2_2``
       decoding the select drives 0.251 pF (1.23 ns), then five levels of
       single and double buffers reach the 2,144 4:1 selects
     - -0.663
   * - clk_port
     - ``u_session.step_index[0]`` to the row gate of
       ``u_record_fifo.g_row[28]``: the write enable is formed from the
       session state and decoded per row, and its last gate drives 0.138 pF
       across the FIFO; the gates' clock arrives 1.2 ns before the session
       flops'
     - -0.363

Both paths end in the write FIFO, so the RTL changed there: the record is
staged for one port cycle, so that the row gates' enables come from
registers, and the read select runs from register copies of the next fetch
value, one for each eighth of the rows at the first level. A first version
with one-hot selects mapped the 4:1 selects to AND-OR gates and added 4,000
cells, so the copies stay binary and the selects stay ``mux4`` cells.

P4's placement then showed clk_core at -1.470 ns on ``rec_grant`` into
``rec_req``: repair_timing had strung 30 ``sg13g2_buf_1`` cells
(``rebuffer17452`` to ``rebuffer17476``) between two gates, 3 ns in all. The
same path also ran through a ripple increment of fetch. Repair now runs
without its buffering move, and fetch + 1 is kept in a register, so that
``rec_grant`` only selects between ready values.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed clk_core / clk_port (ns, ideal)
     - After tree and repair (ns)
     - Hold after repair (ns)
     - Hold buffers
   * - P3
     - -0.290 / +0.103
     - -0.663 / -0.363
     - +0.041
     - 988
   * - P4
     - -1.470 / +0.029
     - -1.256 / -0.361
     - +0.033
     - 713
   * - P5
     - +0.300 / +0.034
     - +0.202 / +0.017
     - +0.045
     - 302

At P5's global route clk_port reads -0.568 ns over 74 endpoints and hold
-0.059 ns, from the global router's parasitics. P5's detailed route stopped
at once on a deprecated option (``[ERROR DRT-0509] -bottom_routing_layer is
deprecated``), so routing is now two stages, and P6 starts from P5's
repaired database.

What was not checked here: the clock-gating and hold paths at the fast
corner beyond the repair's own report, and the partition's internal skew by
the project's own script, which needs the routed netlist.
