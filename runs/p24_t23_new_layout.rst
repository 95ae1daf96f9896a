P24 and T23: the new layout, both stops of P23 and T22 mended
=============================================================

P24 and T23 are one ``make signoff`` at a6aa48d in the main checkout, with
an empty build folder and the Makefile's pinned thread counts (partition 9
threads on cores 0 to 8, top 6 threads on cores 9 to 14). It carries two
mends of the stops recorded in :doc:`p20_p22_new_layout`: the partition's MAC
pins spread over their span, and the ECO rounds' last electrical repair.

T22's overflow: the MAC pins packed at the least pitch
------------------------------------------------------

On T22's repaired database the 43 MAC inputs of ``u_port0`` reached the
partition at x 885.6 to 925.9 um, 0.96 um apart, while their top-level
input buffers stood in two rows of the 18.9 um strip under the partition
between x 805 and 944 um::

    rx_data[25] pin@885.6,19.26  input38774@807.84,7.56
    rx_data[14] pin@887.52,19.26  input38762@805.92,3.78
    ...
    rx_be[0] pin@925.92,19.26  input38753@928.32,3.78

``place_pins`` packs a side's pins as closely as the tracks allow when no
cell is placed yet, so 43 nets, each with a buffer and an edge diode, met
in 80 um of a strip five rows high, and the global router took wires into
the partitions' obstructed gcells above it (T22: 1,479 overflows, 1,327 of
the congestion entries at y below 150 um). a6aa48d spreads the MAC pins
evenly over the 240 um span that the floorplan already gave them, in the
order that ``place_pins`` chose, 5.28 um apart (x 887.0 to 1,108.8 um in
the partition).

.. list-table::
   :header-rows: 1

   * - Top global route
     - T22 (packed pins)
     - T23 (spread pins)
   * - Metal2 overflow
     - 479
     - 0
   * - Metal3 overflow
     - 824
     - 0
   * - total overflow
     - 1,479
     - 0
   * - runtime
     - over an hour, then stopped
     - 3 min
   * - clk_core (estimates)
     - -0.331 ns (45 endpoints)
     - -0.362 ns (40 endpoints)

P23's second ECO round
----------------------

The second round was run again from P23's first-round database
(``build/tpr_port/eco.odb`` of P23, in a folder of its own, 6 threads).
Gating the ``repair_design`` after hold repair on broken limits did not
avoid it, since the fanout check counts antenna diodes (16 pins), and it
stopped on the same net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32053_/Y' and net '_13022_' at grid (406800, 997200): found route to 1 pins, expected 2

With placement estimates in its place it stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

The net's stored guides cover its three pins in two gcells (x 403.2 to
417.6 um, y 993.6 to 1,000.8 um), and the driver pin reaches 0.3 um past
the gcell row, so the router's tree and the resizer's pin grid may
disagree there; this was not traced further. The pass after hold repair
is now the flow's own slew and capacitance repair
(``repair_extracted_electrical``), which inserts buffers and builds no
tree from the global routes. Timing repair adds no fanout, so slew and
capacitance are all that it can break. The rerun then stopped when the
incremental route closed::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

after rerouting 175 nets. From the second round on, the stored guides are
those that the detailed router saved, and the incremental route now allows
congestion, so that the detailed router judges the rerouted nets. The
rerun's detailed routing ended with no violation and no antenna violation;
its database was not written, because the script file was edited while it
ran.

P24
---

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - P22
     - P24
   * - floorplan utilization
     - 54.94%
     - 55.0% (916,002 over 1,666,710 um2)
   * - global route (estimates)
     - clk_port -0.344 ns (144 endpoints)
     - clk_port -0.312 ns (76 endpoints), clk_core +0.277 ns, no overflow
   * - extracted, before the first ECO round
     - clk_port -0.191 ns, clk_core -0.200 ns, hold -0.051 ns
     - clk_port -0.048 ns (5), clk_core -0.136 ns (1), hold -0.075 ns
   * - first round
     -
     - 1 delay cell replaced, 4 + 2 electrical buffers, 8 cells sized up,
       5 hold buffers; 26 cells placed again, 62 nets routed again
   * - extracted, before the second round
     - clk_port +0.113 ns, clk_core +0.109 ns, hold +0.052 ns
     - clk_port +0.044 ns, clk_core +0.156 ns, hold -0.002 ns
   * - second round
     -
     - 62 strict diodes, 1 + 1 electrical buffers, 1 hold buffer
   * - finish
     - clk_port +0.114 ns, clk_core +0.095 ns, hold +0.191 ns
     - clk_port +0.086 ns, clk_core +0.160 ns, hold +0.147 ns

The strict deck marked 118 gates on the routed GDS, on 62 pins, and the
second round put a diode at each. Every detailed routing pass ended with
no violation.

When the top's make started its ECO, it rebuilt the partition's first ECO
round: that round's stamp had been written at 17:32:39 from ``eco.tcl``
before its comments were reworded for a6aa48d, while the round itself
(started at about 17:38) read the committed file. The rebuild, and the
partition sign-off started beside it, were stopped, the first round's
database was touched so that make takes it as current, and the sign-off
and the top's remaining stages were started again by hand from the same
commands. The first round's log and reports in the build folder come from
the stopped rebuild, which read the same database and scripts at the same
thread count and printed the same figures up to its detailed routing.

P24's sign-off
--------------

The first run, with P22's pending rows removed (nothing failed under them
any more), failed only ``mutants``::

    FAIL  mutants      1 of 2 items passed, 1869 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

905f7ba's cases caught the late OFFSET code. Of the five survivors, four
are those of P18's and P22's draws (a ``tpr_sync`` flop and ``s2_last`` and
``scan_due`` without reset, ``request_sync_n & chain3_n`` stuck at 1), and
one inverts ``late_hit`` in the release term of context 6 alone, which
``overrate`` never reached: its late segments released sessions in the
lowest contexts. f8992d4 opens sessions first on each port that hold the
lowest contexts, so the released session takes context 6, 5, 4 and 3 on
ports 0 to 3; on the sign-off's mutant build the case fails with that
mutant on (``register 020a reads 00000001, expected 00000000``) and passes
without it. The second run, on the same build folder, passed::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1344 s
    SIGNOFF PASS tpr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P22 (9af9593)
     - P24 (a6aa48d, bench of f8992d4)
   * - setup, func, slow
     - +0.095 ns
     - +0.086 ns (``unit_end[6]`` to ``u_pointer_valid.valid[73]``)
   * - hold, func, fast
     - +0.050 ns
     - +0.038 ns (``blk_credit_block[4]`` to ``u_credit.entry[18]``)
   * - recovery (slow), removal (fast)
     -
     - +1.243 ns, +0.165 ns
   * - IR drop
     - VSS not in one piece
     - 0.089% VDD, 0.082% VSS
   * - DRC (extra rules included)
     - 1 NW.b1
     - clean
   * - mutants, all and control
     - 24 of 30
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     -
     - 98.7%, 98.1%
   * - power, sustained workload
     - 33.7 mW
     - 33.2 mW

T23
---

The top's stages up to detailed routing ran on P24's clock-tree views
beside the partition. Global routing took 3 minutes with no overflow, and
detailed routing ended with no violation 53 minutes later. The ECO rounds
then ran on P24's hand-off views, from 18:38, after the restart described
above:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (extracted)
     - Repair
     - Placed again, routed again
   * - first
     - clk_core -1.138 ns (113 endpoints), hold -0.132 ns
     - 43 MAC input delay cells and 2 other delay cells replaced, 97
       electrical buffers (most on bank read data, 430 to 780 um from
       the driver), 39 cells sized, 117 hold buffers, 5 electrical
       buffers after hold repair; antenna rounds 3 and 1 diodes
     - 579 cells, 1,359 nets; 77 min
   * - second
     - clk_core -0.142 ns (3 endpoints), hold +0.066 ns, 8 electrical
       lines
     - 37 strict diodes, 1 + 1 electrical buffers, 7 cells sized up, 6
       hold buffers
     - 114 cells, 236 nets; 42 min
   * - before a third
     - clk_core +0.147 ns, hold +0.080 ns, 11 electrical lines, all of
       them fanout counted with antenna diodes
     -
     -

The extraction of the second round's database (the third round's first
step) left nothing for a third round to repair in setup or hold, so the
top was finished from the second round (``make top TOP_FINISH_FROM=eco2``)
in a copy of the build folder in a second clone at 2aabdcb, and its sign-off
ran there on cores 0 to 8; the third round, started by ``make signoff``'s
default, was stopped to free cores for the own checks. The finish report
reads clk_core +0.147 ns and hold +0.211 ns at the slow corner.

T23's sign-off and own checks
-----------------------------

The sign-off ran at 2aabdcb on cores 0 to 8 beside the own checks (cores 9
to 14). Three checks missed on the flow's side::

    FAIL  electrical   18 of 19 items passed, 436 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[38], scan_out[35], scan_out[37]
    FAIL  constrained  13 of 19 items passed, 770 s
          fail input_delay/func: 1 inputs have no set_input_delay: scan_in[38]
          fail endpoints/func: 2 endpoints are unconstrained: port_count_flat[427]$_DFF_PN0_/SCD, scan_out[38]
    ERROR lvs          11 of 12 items passed, 1192 s
          error inside/tpr_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

bdb3e20 gave the top a seventh chain but left the SDC's loop over the scan
ports, and the scan shift check, at 38 chains, so the flow never timed
``scan_in[38]`` and ``scan_out[38]``. 1b94416 mends both; with its SDC,
``slack`` and ``constrained`` pass on T23 unchanged (setup +0.147 ns, hold
+0.038 ns, 19 of 19). The scan stage connects a chain's ports straight to
its first ``SCD`` pin and its last ``Q`` net. The final netlist shows
``assign scan_out[35] = \u_table.g_entry[10].entry_state[3] ;``, a flop
whose Q also feeds logic, while ``scan_out[34]`` got wire buffers from
repair; chains whose ports repair left alone break ``port_buffers``. This
is not mended. LVS stopped because the copy of the build folder held no
partition sign-off; the partition's report was copied in and LVS run again
(below). ``mutants`` stands open under its row (25 of 30, the survivors of
the draw at bdb3e20).

The own checks ran on T23 and P24's sign-off outputs, flat timing and the
clock trees with the SDC of 1b94416::

    flat_timing func slow: PASS     setup clk_core +0.147, clk_pN +0.086; hold +0.156
    flat_timing func fast: PASS     hold clk_core +0.040 (port_count_flat[427]/SCD), clk_pN +0.048
    flat_timing shift slow: PASS
    flat_timing shift fast: PASS    hold +0.040
    clock_tree: PASS                clk_core skew 0.559 ns, 2.461 to 3.020 ns; clk_pN 0.365 ns, up to 2.351 ns
    scan-shift tpr_top: PASS        39 chains, 58764 of 58764 scan flops, 2584 shift cycles
    reset-sim tpr_port: PASS, reset-sim tpr_top: PASS
    strict antenna deck on build/tpr_top/final.gds: 0 gates marked, 1960 s

The first scan shift run, with 38 chains expected, stopped with ``tpr_top
has 39 scan inputs, expected 38``; the figures above are from the run with
39.

With the partition's sign-off copied beside it, LVS passed::

    PASS  lvs          11 of 11 items passed, 752 s

DRC gave no verdict after 6,779 s::

    ERROR drc          2 of 3 items passed, 6779 s
          error run: klayout exited with -9: no output

The kernel's out-of-memory killer ended three KLayout processes of 12 to
17 GB while the LVS rerun, flat timing and the strict antenna deck ran
beside the sign-off. Before that, its back-end part had written 10,240
markers of one rule, 2,560 in each partition's area::

    <category>metal1_pin_Offgrid</category> ... edge-pair: (7953.191,1324.76;7953.191,1324.76)

In ``u_port0`` the first lie at x 6.271 um, where the partition's own GDS
holds Metal1 pin shapes of the SRAM's internal cells at x 6.27 um, and in
the mirrored ``u_port3`` at 7,953.191 um (163.609 um from its east edge), so
the shapes are 1 nm off in the top's checked GDS and not in the
partition's, whose own DRC found no such marker. The marker count may be a
limit of the deck's report. Not traced.

The run ended ``SIGNOFF FAIL tpr_top (not signed off): 24 passed; failed:
drc, lvs, electrical, constrained, levels, record; open: mutants``.
``levels`` failed because the partition's sign-off, copied into this build
folder, had judged the GDS of the original folder; ``record`` because the
run was made without ``--record``, so its power (55.22 mW) was compared
with T16's recorded 181.11 mW. That fall suggests that the partition views
written with OCV (34ae399) carry no power; it was not checked. IR drop
0.152% VDD and 0.166% VSS.

Not run
-------

- ``make reset-timing`` and ``make handoff`` on P24 and T23.
- A third top ECO round to its end, and a sign-off of the layout that the
  Makefile's default (three rounds) gives.
- ``make signoff`` end to end in one invocation.
