P20 to P22, T19 to T22: the new layout with RTL 3 and the OCV views
====================================================================

The mends of record RTL 3 and the OCV on the views' check arcs (34ae399)
need one new layout of both levels. Each attempt below is ``make signoff``
from a fresh clone with an empty build folder and the Makefile's pinned
thread counts (partition 9 threads on cores 0 to 8, top 6 threads on cores
9 to 14). The first two stopped in the partition and the third in the top,
each on a cause that the new RTL brought.

P20: utilization at floorplan
-----------------------------

At 34ae399 the partition's floorplan targets failed 8 minutes in::

    utilization 0.550: cells 916419 um2 over 1665813 um2 (rows 1719875 less channels 54063)
    FAIL utilization 0.550 is not within 0.02 of 0.53

The late-segment counts and release mask add 140 flops (11,537 to 11,677)
and about 730 logic cells at synthesis, so the cell area at floorplan rose
from 898,442 to 916,419 um2 (55.01%). The outline cannot grow, because the
partition's die area is at its goal. The 10 um halo east of each SRAM had
no stated reason; a floorplan at 10, 6 and 4 um gave 1,719,875, 1,721,417
and 1,722,143 um2 of rows, and 61d1d18 takes 6 um (54.96%).

P21: the late-segment counts at global route
--------------------------------------------

At 61d1d18 the floorplan passed, and global route read clk_port -1.475 ns
on 40 endpoints (repair had left -0.637 ns on 7). A path report on the
global-route database showed all of them in the new logic::

    u_session.work_pending$_DFF_PN0_/D   9.526   11.109   -1.583 (VIOLATED)
    u_session.late_pending[2]$_DFF_PN0_/D   9.464   10.884   -1.420 (VIOLATED)
    u_session.late_count[95]$_DFF_PN0_/D   9.500   10.683   -1.183 (VIOLATED)

The path runs from ``fifo_used`` through the FIFO grant into a 32-bit adder
whose operand the grant chose, and through a zero detect of the sum into
the flags. 9af9593 forms count + 1 and count - 1 from the register and
selects at the end, and takes the nonzero flags from the registered count,
so the grant passes one select. The run was stopped during detailed
routing; ``make port-bench``, both sign-off benches and ``make
reset-check`` pass on the change.

P22 and T21: the top's scan chains
----------------------------------

At 9af9593 the partition's global route read clk_port -0.344 ns (144
endpoints), within the range that P13 closed from (-0.521 ns), with the
worst paths from ``u_session.pending`` into the row-valid clears and the
late counts. The top stopped in its scan stage::

    Error: scan.tcl, 23 12056 registers need chains of 2010, over 2000

The seven-deep beat FIFO brought the top's registers to 12,056, which six
chains of at most 2,000 cannot hold, so bdb3e20 gives the top a seventh
chain (``scan_in[38]``, ``scan_out[38]``). The clone was moved to f4b8893
(bench cases only) and then to bdb3e20 while the partition ran; neither
changes a file that the partition's stages read, so P22 went on, and the
top's stages were started again by hand (``make top-route``, T22).

P22's partition
---------------

The partition closed timing in its two ECO rounds, as P13 did:

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - P13
     - P22
   * - global route (estimates)
     - -0.521 ns (98 endpoints)
     - -0.344 ns (144 endpoints)
   * - extracted, before the first ECO round
     - -0.009 ns
     - clk_port -0.191 ns (3), clk_core -0.200 ns (2), hold -0.051 ns
   * - extracted, before the second round
     - +0.029 ns
     - clk_port +0.113 ns, clk_core +0.109 ns, hold +0.052 ns
   * - finish
     - +0.105 ns
     - clk_port +0.114 ns, clk_core +0.095 ns, hold +0.191 ns

Its sign-off was started by hand once the partition's views were written
(``make signoff`` had stopped on the top's scan stage and does not go on to
the partition's sign-off then). It passed 24 checks, among them ``slack``
(+0.095 ns, hold +0.050 ns at the fast corner), ``electrical``, ``bench``,
``gatesim``, ``equiv``, ``rtl``, ``lvs``, ``routing`` and ``corners``, with
33.7 mW on the workload, and failed five::

    FAIL  grid         6 of 7 items passed, 95 s
          fail connected/VSS: 74 pins and shapes are cut off: _40277__split1284/VSS, ...
    FAIL  crossings    8 of 10 items passed, 196 s
          fail unlisted/func: 2 crossings with no [[crossing]] entry: link_up (asynchronous) to request_sync_n (clk_port), ...
    ERROR ir           1 of 2 items passed, 733 s
          error drop/VSS: VSS is not in one piece; see the check grid
    FAIL  mutants      1 of 2 items passed, 1245 s
          fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  drc          3 of 4 items passed, 1820 s
          fail rule/NW.b1: 1 of '5.1.NW.b1 : ...' at (421.32, 1271.25) in tpr_port

The cut-off pins lie at x 428 to 434 um, y 1,326 to 1,387 um: the 6 um halo
left 8 um of rows in the 20 um gap between the two north SRAMs, and no
strap reaches their Metal1 rails there; the IR error follows from it.
d83c9a1 drops row pieces narrower than the SRAM gap. The crossing entry
named the request flop by its old hierarchy (``u_reset.request_sync_n``),
which synthesis now names ``request_sync_n`` because the settings mend
made it an output of the reset module; d83c9a1 names it. The NW.b1 marker
is a placement buffer (``place11472``) in the row just below the pointer
bank's south-east corner, east of its pin channel; 654269a takes a 4 um
halo above and below each SRAM as well. Of the six mutant survivors, four
are the known ones of P18's draw (a ``tpr_sync`` flop, ``s2_last`` and
``scan_due`` without reset, the request chain's ``request_sync_n &
chain3_n`` stuck at 1) and two sit in the late-segment logic (the EVENT
code of a late OFFSET drop and the release of a session that a late
segment hit); 905f7ba adds bench cases for both.

T22's global route
------------------

The top, placed and routed on P22's clock-tree views, ended global routing
with congestion::

    Metal2    303693   140645   46.31%   0 / 2 / 479
    Metal3    537884   280808   52.21%   5 / 0 / 824
    Total    2833384   873795   30.84%   8 / 5 / 1479

against none in T16. The congestion report puts 1,327 of its 1,377
entries in gcells of no capacity at y below 150 um, on 392 nets, as many as
the partitions' inputs that get an edge diode. The partitions lie at y 18
to 1,413 um, so those gcells are the 18 um strip under them and the
partitions' southern 130 um, whose abstract obstructs every layer. Placing
the edge diodes again on T22's repaired database (a probe session) put 172
of them, the MAC inputs', in that strip and the rest at y 1,100 um and
above. The cause is not traced; the run was stopped during the antenna
repair that follows global routing, to free its cores.

P23
---

P23 ran the partition at d83c9a1 (no row pieces between the north SRAMs,
the crossing entry mended) with the bench cases of 905f7ba copied into the
clone, in a clone of its own while T22 ran. Its floorplan read 54.95%
(1,666,832 um2 placeable), global route clk_port -0.382 ns (88 endpoints),
and the routed database clk_port -0.184 ns (33), clk_core -0.300 ns (2).
The second ECO round then stopped in the ``repair_design`` after hold
repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32053_/Y' and net '_13022_' at grid (406800, 997200): found route to 1 pins, expected 2

after GRT-0304 warnings that the guides of several nets no longer covered
their pins, strict diodes among them. ``repair_design_diodes_aside`` of
83c90a2 disconnected the diodes of nets over the fanout limit while the
incremental global route was open, so 7ff737f kept such nets dont-touch
for the repair instead. The new ``electrical.tcl`` was copied into the
clone and ``make`` resumed from the first ECO round, whose stamp it
changes.

The resumed first round ran through (12 nets kept out, setup +0.126 ns,
hold +0.052 ns after repair), and the second round stopped again with the
same error on the same net. Net ``_13022_`` carries no diode (the
``sg13g2_nand2_1`` ``_32053_`` driving ``_33443_`` and ``place11056`` at
about (407, 998) um), so the diode handling was not the cause, and
07faaad reverts 7ff737f. A trial of the second round alone on P23's
first-round database, with 83c90a2's diode handling and pin swaps turned
off in the setup repair (``-skip_pin_swap``, in the clone only), made no
swap and no resize and stopped at the same net again, after one hold
buffer at ``u_session.u_bitmap.u_bank.u_macro/A_DIN[15]``. The guides of
``_13022_`` in the first round's database therefore already miss a pin,
and the GRT-0304 warnings of that round name several nets whose guides no
longer cover a pin. The stop is not traced further; P22's two rounds ran
through on the same scripts.

Not run
-------

- No top was laid out on the new partition beyond T22's global route, so
  the top's sign-off, flat timing, the clock trees across the hierarchy,
  the scan shift simulation (now 39 chains), the four-state reset
  simulation and the strict antenna deck did not run on the new RTL.
- The corner halo of 654269a is in no layout yet.
- T22's congestion at the south edge is not traced.
- The setup repair in ``func`` alone (d721183) has not run in a top ECO.
