P14 and T16: make signoff from an empty build folder
====================================================

P14 (the partition) and T16 (the top) are one ``make signoff`` at f3932d3,
from a fresh clone of that commit with an empty build folder and no setting
on the command line. The Makefile's thread counts were set before it to the
counts that the run used: the partition on 9 threads (cores 0 to 8, as P13),
the top on 6 (cores 9 to 14, as T14), the partition's sign-off on cores 0 to
4 and the strict antenna marks on cores 5 to 8 beside the top's ECO rounds.
The top's sign-off ended about 5 h 16 min after the start. The flat checks
were also started by hand on its parasitics while its DRC ran, with the make
targets that ``make signoff`` runs after it; the invocation then ran them
itself, repeated the same ``func`` slow-corner miss, and ended after 5 h 25
min with exit status 2.

Partition
---------

Synthesis gave P13's 28,859 cells, and placement P13's reports line for
line. The clock tree differs in its last digits (latest clk_port sink 1.90
ns against 1.93 ns in P13), and from there the estimates move slightly:

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - P13
     - P14
   * - repair (estimates)
     - clk_port +0.064 ns
     - clk_port +0.050 ns
   * - global route (estimates)
     - clk_port -0.521 ns (98 endpoints), clk_core +0.184 ns
     - clk_port -0.541 ns (103 endpoints), clk_core +0.175 ns
   * - detailed route
     - 0 violations
     - 0 violations in 16 minutes
   * - extracted, before the first ECO round
     - clk_port -0.009 ns, clk_core +0.053 ns
     - clk_port -0.014 ns, clk_core -0.293 ns (1 endpoint)
   * - extracted, before the second ECO round
     - clk_port +0.029 ns, clk_core +0.305 ns
     - clk_port +0.029 ns, clk_core +0.166 ns, hold +0.036 ns

The partition reached its hand-off views in 75 minutes, with 32 and 18
minutes for its two ECO rounds. Its sign-off ran on
five cores beside the top's first ECO round and ended with SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2150 s
    SIGNOFF PASS tpr_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.025 ns at the slow corner (``u_session.pointer_raw_valid`` to
``u_session.u_pointer_valid.valid[11]``), against +0.094 ns in P13, and
hold +0.053 ns at the fast corner (``u_session.u_bitmap.s2_high[3]`` to the
bitmap bank's ``A_DIN[51]``). Recovery is +0.211 ns (slow) and removal
+0.132 ns (fast). The IR drop is 0.097% on both rails (1.16 mV), and the
workload's power 31.7 mW.

The ``lock`` item was not applicable in this run, because the clone was
made in a folder beside which the locked limits do not lie. It was run
afterwards on the same clone with the limits in place (``signoff run
signoff/tpr_port.toml --only lock``) and passed 2 of 2, and the clone was
given the limits before the top's sign-off began.

Top
---

The top's floorplan, placement, clock-tree, repair and global-route reports
are T15's line for line: those stages gave the same result on 6 threads
as on 10, and they read only the partition's clock-tree abstract, whose
pins and outline did not change. Detailed routing took 46 minutes and ended
with no violation. The routed database differs from T15's only in the
partition's timing view, and reads the same clk_core figure:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (extracted)
     - Repair
     - Routing, time
   * - first
     - clk_core -0.736 ns (214 endpoints), hold -0.076 ns, 184 slew lines
     - 131 slow drivers sized, 11 delay cells replaced, 73 electrical
       buffers, 72 cells sized up, 260 hold buffers
     - 668 cells placed again, 1,460 nets routed again; antenna rounds 35
       nets (64 diodes), 2 nets (5 diodes), 0; 64 minutes
   * - second
     - clk_core -0.370 ns (4 endpoints), hold +0.072 ns, 11 electrical lines
     - 44 strict diodes, 8 slow drivers sized, 1 delay cell replaced, 12
       electrical buffers, 16 cells sized up, 7 hold buffers
     - 116 cells placed again, 188 nets routed again; antenna round 3 nets
       (7 diodes), then 0; 47 minutes
   * - third
     - clk_core -0.048 ns (2 endpoints), hold +0.080 ns, 7 slew lines at
       bank write data (``A_DIN[41]`` 1.17 ns) and 2 fanout lines
     - 1 slow driver sized, 2 delay cells replaced, 5 electrical buffers,
       6 cells sized up
     - 19 cells placed again, 47 nets routed again; no antenna; 26 minutes

After the first round the worst clk_core path ran from ``read_addr[7]``
(``sg13g2_sdfrbpq_1`` driving 118 fF at 0.75 ns of slew) through
``hold42625``, a ``sg13g2_dlygate4sd3_1`` of 0.99 ns, to
``u_engine.candidate_state[0]`` (-0.370 ns). The second round sized the
flop and three slow drivers on it. The finish report reads clk_core
+0.102 ns and hold +0.230 ns at the slow corner, with no slew, capacitance
or fanout line. The three rounds took 2 h 24 min on 6 threads, against
1 h 30 min on 12 in T15.

Every round's repair names ``u_port3/core_rst_n`` as its worst endpoint,
at -0.249, -0.226 and -0.223 ns in the ``path delay`` group. The ECO
session leaves ``scan_en`` and ``test_mode`` free, so that hold is repaired
for both modes at once, and that opens the path from ``rst_n`` through the
core reset's test-mode multiplexer (``_131311_``) to the partitions'
``core_rst_n``, bounded at 7.5 ns against the partition view's 1.92 ns
setup time at that pin. The path exists in neither mode: ``test_mode`` is
0 in ``func``, and ``rst_n`` is held inactive in ``shift``. The finish
report, in ``func``, reads +2.943 ns for the group. P14's view asks 0.2 ns
more at that pin than P13's (its recovery slack is +0.211 ns against
+0.418 ns), which is why T15's first round cleared the path and T16's did
not. The repair spends its iterations on it (the table's WNS does not move
in any round). This is left for the next change to the ECO session.

Sign-off and own checks
-----------------------

The top's sign-off ran on cores 0 to 10 (``-j 11``) beside scan shift, the
reset simulation and the strict antenna deck on cores 11 to 14, and ended
with SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 356 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  lvs          11 of 11 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 5154 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.102 ns in ``func`` at the slow corner (``event_code[3]`` to
``u_counters.event_base[16]``, T15's path, +0.145 ns there) and hold +0.049
ns at the fast corner (``scan_in[36]`` to ``port_count_flat[224]``, as in
T15). The IR drop is T15's, 0.08% on VDD (0.98 mV) and 0.09% on VSS (1.10
mV). The workload's power is 181.1 mW, and DRC with the kit's extra rules
found no marker in 5,154 s (T15: 4,336 s).

The ``rtl`` item notes that 2 of its 38,831 compare points
(``flushed_count[3]`` and ``[4]``) rest on 20,000 random cycles rather than
a proof.

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS at both levels; 8 chains, 11,537 flops in the partition
   * - four-state reset simulation
     - PASS at both levels
   * - strict antenna deck, final GDS
     - **FAIL**: 4 gates over 200, 2 over 220, largest 228.6, in 2,546 s on
       4 cores
   * - flat timing, ``func`` and ``shift``, slow and fast
     - **FAIL** in ``func`` at the slow corner: setup -0.039 ns at
       ``u_port1/u_walker.in_valid`` and one endpoint of the same kind on
       each other port clock (-0.015 to -0.037 ns); ``func`` at the fast
       corner and ``shift`` at both pass; hold +0.051 ns (fast,
       ``port_count_flat[224]``); clk_core setup +0.101 ns
   * - clock trees across the hierarchy
     - PASS; clk_core 2.473 to 3.022 ns, skew 0.548 ns; port clocks up to
       2.254 ns, skew 0.351 ns
   * - ``make reset-timing``
     - every reset net met; top flops recovery +3.298 ns (slow), removal
       +0.375 ns (fast); partition ``core_rst_n`` +0.211 ns and +0.132 ns
       (``runs/reports/recovery_removal_t16.txt``, run beside the top's DRC
       with ``make handoff``)

The strict deck's two gates over 220 lie inside ``u_port0``'s bitmap bank
(partition coordinates 402.1, 62.2 and 64.2 um), under the address pins at
x = 402 um: ``A_ADDR[5]`` and the BIST address pins beside it, which share
a tie net. The net was not traced further. The routed GDS before the ECO
rounds had 90 gates marked, 61 over 220 (largest 571.7), on 44 pins, all
at the top level, and the second round's 44 strict diodes cleared those.
The strict diodes go only to top-level pins, so a partition net is not
covered; in P13 the same region stayed under 200. The miss stands in
``signoff/pending`` as ``strict_antenna``, and ``make signoff`` ended with
a failure for it.

The flat miss is the MAC input ``p1_rx_valid``, taken at its 3.2 ns
budget, through four hold delay cells: ``hold42097`` at the top (0.63 ns),
then ``hold19514``, ``hold18193`` and ``hold18194`` in the partition, the
last 1.11 ns because it drives 96 fF at 0.61 ns of slew. The partition's
own sign-off times that input from its pin and passes it; only the flat
timing adds the top's delay cell in front. With P13 the same endpoint met
at +0.025 ns. The miss stands in ``signoff/pending`` as ``flat_timing``.

Not run
-------

No release run was made on P14 and T16, and release 1.0 stays on P13 and
T15. The integration notes keep release 1.0's figures.
