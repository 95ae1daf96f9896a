P18 and T18: make signoff at d0f49f8, and P19
==============================================

P18 (the partition) and T18 (the top) are one ``make signoff`` at d0f49f8,
from a fresh clone of that commit with an empty build folder and no setting
on the command line, at the Makefile's pinned thread counts. It was the
first clean run with the partition's strict diodes in its second ECO round
and the top's relief of the MAC input delay cells. The partition's sign-off
failed ``slack`` by 0.059 ns, on a path that its second ECO round had
broken while repairing fanout that only antenna diodes caused. P19 is that
fix, tried on P18's routed database.

Partition
---------

Synthesis, placement, the clock tree and routing gave P13's reports line
for line (global route clk_port -0.521 ns at 98 endpoints, clk_core +0.184
ns; extracted before the first ECO round clk_port -0.009 ns, clk_core
+0.053 ns), so the 9-thread flow repeats P13 and P14 was the run that
differed. The strict antenna deck on the routed GDS marked 70 gates, 62
over 220 (largest 671.5), which named 35 pins for the second ECO round.
The hand-off views were written 1 h 35 min after the start.

The finish report read clk_core -0.059 ns (1 endpoint), against +0.305 ns
extracted before the second round, and sign-off agreed::

    FAIL  slack        35 of 36 items passed, 508 s
    SIGNOFF FAIL tpr_port (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The failing item is ``setup/func/slow_1p08V_125C``, -0.0587 ns from
``u_record_fifo.select2[1]`` to ``u_record_fifo.head[43]``. Every other
check passed, ``lock`` and DRC with the extra rules among them (hold
+0.053 ns at the fast corner, IR drop 0.097%, 31.7 mW, mutants 26 of 30
and 20 of 20).

The path runs through ``fanout19545``, a ``sg13g2_buf_2`` of 0.41 ns that
the second round's ``repair_design`` added. Both rounds found 13 fanout
violations, and each was a net that antenna diodes put over the limit of 8
(the router's diodes in the first round, those and the 35 strict diodes in
the second). Sign-off counts a diode as capacitance and not as fanout
(its note on ``electrical``), so those buffers fixed nothing that it
judges, and they were placed without regard to timing::

    [INFO RSZ-0035] Found 13 fanout violations.
    [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
    ...
     8  115.9188    0.3749    0.4104    3.8780 ^ fanout19545/X (sg13g2_buf_2)
    ...
                                       -0.0587   slack (VIOLATED)

Each ECO round's ``repair_design`` now takes the diodes off every net that
is over the fanout limit, and puts each back on the net of the gate
nearest it once the repair is done (83c90a2).

P19: the fix on P18's routed database
-------------------------------------

P19 reran both partition ECO rounds from P18's routed database at
83c90a2, on the same 9 threads, in a separate clone with a copy of P18's
build folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - P18
     - P19
   * - first round: diodes set aside, buffers from ``repair_design``
     - none, 20 buffers in 15 nets
     - 62 and 59, 3 buffers in 4 nets
   * - before the second round (extracted)
     - clk_core +0.305 ns, clk_port +0.029 ns, hold +0.007 ns
     - clk_core +0.313 ns, clk_port +0.029 ns, hold +0.010 ns
   * - second round: diodes set aside, buffers from ``repair_design``
     - none, 16 buffers in 14 nets
     - 98 and 94, 1 buffer in 2 nets
   * - finish report (slow)
     - clk_core -0.059 ns, clk_port +0.106 ns
     - clk_core +0.283 ns, clk_port +0.034 ns, hold +0.111 ns
   * - sign-off ``slack``
     - -0.059 ns (1 endpoint)
     - +0.034 ns, hold +0.051 ns (fast)
   * - sign-off ``electrical``
     - 19 of 19
     - 19 of 19

P19's worst setup path is ``u_session.context_tag[26]`` to
``u_session.u_pointer_valid.valid[0]`` and its worst hold path
``u_session.u_bitmap.s2_high[3]`` to the bitmap bank's data input, both
P13's kinds of path. Only ``slack`` and ``electrical`` were run on P19.
The same run also showed how sign-off treats a stale row: with a
``tpr_port:slack`` row in the pending list and nothing failing under it,
``slack`` fails with "nothing fails under the pending row tpr_port:slack:
remove the row".

The strict antenna deck on P19's final partition GDS marked no gate at all
(``runs/reports/strict_antenna_p19_final.txt``, 969 s on 9 cores), so the
diodes that were set aside and put back still serve their gates.

Top
---

The top's stages up to routing ran beside the partition on P18's
clock-tree views; detailed routing ended 1 h 43 min after the start with
no violation. The three ECO rounds then ran on P18's final views:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (extracted)
     - Repair
     - Placed again, routed again
   * - first
     - clk_core -0.736 ns (214 endpoints), path delay -0.233 ns, hold
       -0.063 ns, 184 electrical lines
     - 16 MAC input delay cells and 11 other delay cells replaced, 73
       electrical buffers, 7 buffers from ``repair_design``, 79 cells
       sized up, 258 hold buffers; antenna rounds 64 and 9 diodes
     - 691 cells, 1,500 nets; 1 h 26 min
   * - second
     - clk_core -0.100 ns (3 endpoints), hold +0.072 ns, 12 electrical
       lines
     - 43 strict diodes, 1 delay cell replaced, 1 electrical buffer, 13
       buffers from ``repair_design`` on 26 nets, 9 cells sized up, 5 hold
       buffers; antenna round 2 diodes
     - 114 cells, 190 nets; 56 min
   * - third
     - clk_core -0.055 ns (2 endpoints), hold +0.080 ns, 1 fanout line
     - 2 delay cells replaced, 1 buffer, 5 cells sized up, 1 hold buffer
     - 12 cells, 28 nets; 28 min

The MAC input relief worked as in T17: the first round turned the 16
delay cells in front of the partitions' receive pins (0.58 to 0.64 ns of
hold slack) into ``sg13g2_buf_2``, and the later rounds found none. The
finish report reads clk_core +0.147 ns and hold +0.230 ns at the slow
corner. The rounds took 2 h 57 min on 6 threads, against 2 h 24 min in
T16. P19's trial ran on cores 0 to 8 during parts of the first two rounds,
which may account for some of the difference; it was not measured. The strict deck on the routed GDS marked 88 gates, 59 over 220
(largest 571.7), in 3,196 s.

The top's sign-off started 4 h 49 min after the start. By the time this
record was written it had printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  macros       11 of 11 items passed, 391 s
    PASS  electrical   19 of 19 items passed, 392 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  routing      6 of 6 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1249 s
    PASS  rtl          7 of 7 items passed, 1562 s
    PASS  lvs          11 of 11 items passed, 1659 s
    PASS  mutants      2 of 2 items passed, 1926 s

with every other check but ``drc`` passed as well (26 in all), and DRC
still running.

Setup is +0.147 ns in ``func`` at the slow corner (``event_code[3]`` to
``u_counters.event_base[16]``, T16's path) and hold +0.049 ns at the fast
corner (``scan_in[36]`` to ``port_count_flat[224]``). Scan shift (8 chains
in the partition, 38 at the top) and the four-state reset simulation
passed at both levels.

Flat timing on T18 with P18 passes ``shift`` at both corners and ``func``
at the fast corner, and fails ``func`` at the slow corner only on P18's
own path, ``u_record_fifo.head[43]``, four endpoints in all::

    setup  clk_core          -0.059      -0.235        4     27394  u_port0/u_record_fifo.head[43]$_DFF_P_/D
    setup  clk_p0             0.111       0.000        0     22882  u_port0/u_session.u_pointer_valid.valid[11]$_DFFE_PN0P_/D
    hold   clk_core           0.230       0.000        0     27394  u_table.g_entry[0].entry_next[6]$_DFF_P_/SCD
    flat_timing func slow: FAIL (1 failures)

The walker inputs that failed in T16 now have +0.111 ns, so the MAC input
relief holds in a clean build; hold is +0.051 ns at the fast corner
(``port_count_flat[224]``). The summary is in
``runs/reports/flat_timing_t18_func_slow.txt``. The clock trees across the
hierarchy pass: clk_core 2.477 to 3.023 ns over 13,066 sinks, 0.545 ns of
skew; the port clocks 1.919 to 2.253 ns, 0.331 ns.

The strict antenna deck on T18's final GDS ran beside the sign-off on
cores 11 to 14 and was still at its Metal4 ratios 46 minutes in, when the
session had to land, so it gives no figure. The partition's final GDS in
P18 was not put through the deck on its own.

Not run
-------

The top's sign-off was still in its DRC when the session had to land, and
the stop ends it; ``make signoff`` therefore gave no verdict on the top, and
its figures were not recorded in ``runs/signoff.csv``, which keeps those
of P14 and T16. Only ``slack`` and ``electrical`` and the strict deck were
run on P19, and no top was built on P19's views. The flat checks and the
clock-tree check were started by hand on T18's sign-off parasitics while
its DRC ran, on all cores at 2 threads a session (``make signoff`` runs
them after the sign-off). The whole invocation took longer than the
session allows for a run: the top's sign-off started 4 h 49 min after the
start, and T16's took 1 h 26 min.
