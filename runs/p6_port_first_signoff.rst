P6: the partition's first routed database and its first full sign-off run
=========================================================================

P6 is the first partition that went the whole way: P5's floorplan and
repair, then global route (no overflow), four antenna rounds, fill, detailed
route and finishing, at commit e245af3 with the over-length admission of
d4ee708. Detailed routing ended with no violation after starting from
17,982 in its first pass::

    [INFO DRT-0199]   Number of violations = 17982.
    [INFO DRT-0199]   Number of violations = 2147.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The flow's own report on the extracted database (nominal RC, slow corner)
gave clk_core +0.553 ns, clk_port +0.074 ns, recovery +0.329 ns and hold
-0.016 ns. The full ``signoff run`` on P6 (``build/signoff/tpr_port``) then
judged it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - routing, lvs, macros, placement, grid, parasitics
     - pass
     -
   * - bench, coverage, clocks, sdc, constrained, exceptions, corners
     - pass
     -
   * - slack
     - setup -0.287 ns (func, slow, 22 endpoints), hold -0.033 ns (fast)
     - the clock-gating checks of the CAM entry gates, from
       ``u_session.u_bitmap.unit_start[4]``; the bitmap bank's ``A_DIN[63]``
       at the fast corner. Sign-off's slow corner has 12% more capacitance
       than the flow's nominal extraction.
   * - antenna
     - 31 nets over the ratio, up to 272 against 200
     - the detailed routes differ from the global ones that the diodes were
       placed for
   * - electrical
     - 142 ports meet logic with no buffer
     - the partition's ports had no buffers
   * - structure
     - four unread inputs; two drivers on ``scan_out[0]``
     - ``PORT_CFG`` bits 15:13 and ``rx_be[0]`` are unused by design; the tie
       net that synthesis named ``scan_out[0]`` kept that name when the port
       moved to the chain's end
   * - equiv, rtl
     - ``u_record_fifo.head[48]`` and eight ``A_BIST_ADDR`` pins differ
     - the same tie net: in the written netlist the port and the tie net
       became one
   * - gatesim
     - 0 of 24 runs
     - the bench drove ``rst_n`` low from time zero, so from a random start
       no reset edge reached the registers behind closed clock gates and the
       counters read random; the final netlist also carried the tie-net
       short (a message arrived with bit 48 of a word flipped)
   * - crossings
     - 5 of 11
     - the Gray and reset entries named nets that the netlist does not
       have; logic joined ``link_up`` and ``sleep`` ahead of one
       synchronizer; the settings bus also loads while the session logic is
       in reset, which the qualified scheme cannot see
   * - mutants
     - 1 of 2 draws
     - survivors as in the top's run

The fixes went into P7: both port-down levels synchronized on their own,
ports buffered, up to three antenna rounds after detailed routing, repair
margins of 0.3 ns for setup and 0.1 ns for hold, the tie net renamed in the
scan stitching, an explicit reset edge in the bench, and crossing entries
under the netlist's names (the settings bus as ``other`` with its reason).

P7
--

P7 ran the committed partition flow of 6014c9a and 8ca2693, with the
floorplan before the second north SRAM was put on the site grid (6599486),
so the committed scripts will not reproduce it exactly. After the tree and
repair with the new margins: clk_port -0.023 ns, clk_core +0.276 ns, hold
+0.084 ns; at global route clk_port -0.607 ns over 95 endpoints (P6: -0.330
ns) and hold +0.189 ns, from the global router's parasitics. Antenna repair
at global route went from 19 violations to none. The first detailed route
finished with no violation, but its antenna round could not place diodes
among the fill (DPL-0036) and the stage ended unsaved; the rerun, with the
antenna rounds moved into the ECO stage, saved a clean routed database.

Its ECO stage then failed twice and was changed each time: repair_timing
crashed in its first pin swap with no incremental global route open
(signal 11 in ``grt::GlobalRouter::addDirtyNet``), and once that was open,
the incremental detailed route stopped on stubs at the SRAM pins (``[ERROR
DRT-1010] Unsupported non-orthogonal wire``), because extract_parasitics in
the same session had dropped the router's patches. With the extraction in a
session of its own, the repair on the extracted wires read clk_port -0.007
ns before and resized 9 cells, swapped pins on 20 and added 8 hold buffers;
the incremental detailed route had 1,063 violations after its first pass
when it was stopped for the landing. P7 has no GDS and no sign-off run. The
fill clean-up next to the macros removed no cell in P7, so the cause of P6's
NW.b1 marker is not settled.
