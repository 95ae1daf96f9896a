T14: the top beside the partition, three ECO rounds and strict diodes
=====================================================================

T14 rebuilt the top from synthesis on the rebuilt machine, on 6 threads
(``TOP_THREADS=6 TOP_CPUS=9-14``). It is the first run of the flow in which
the top does not wait for the partition's finish: the floorplan, placement,
clock trees, repair and routing read P13's views from the clock-tree stage
(``build/tpr_port/views_cts``), while P13 routed and went through its ECO
rounds, and the ECO rounds, the finish and sign-off read P13's hand-off
views. The top's floorplan started 9 minutes after the start of P13's
synthesis, and the top was routed about 80 minutes later.

Views from the clock-tree stage
-------------------------------

Timed on placement estimates, the top's global-route database gives the
same worst setup and hold slack (-0.596 ns, +0.199 ns) with either view, so
its worst paths do not cross the partition's boundary. The two abstracts
differ in one way: the routed partition has two Metal3 wires at x = 4.32 um,
west of its rows, and its abstract obstructs every layer from x = 4.175 um
instead of 4.8 um. The top's routed DEF was read for any wire of the top in
that band of each of the four placements: only the TopMetal2 straps, which
the partition does not use, cross it. From the commit after T14 the views
script sets every obstruction to the whole outline, so that the two
abstracts are the same file.

Floorplan to routing
--------------------

The floorplan report is T13's (strip 8,116.80 x 1,534.68 um, 52.4%).

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - T13
     - T14
   * - repair (estimates)
     - clk_core -0.256 ns; 1,029 hold buffers
     - clk_core -0.555 ns (150 endpoints); 1,335 hold buffers, 460 cells sized up
   * - global route (estimates)
     - clk_core -0.369 ns, hold -0.036 ns, overflow 0
     - clk_core -0.829 ns (203 endpoints), hold +0.085 ns, overflow 0
   * - detailed route
     - 1 h 13 min on 10 threads, 0 violations
     - 41 min on 6 threads, 0 violations (29,686 after the first pass)
   * - extracted, before the first ECO round
     - clk_core -1.483 ns (104 endpoints), hold +0.034 ns
     - clk_core -0.676 ns (212 endpoints), hold -0.077 ns

Global route read this run 0.46 ns worse than T13, but the extracted
routed database is 0.8 ns better. The repair stage's estimates are no
guide to the extracted slack on this strip in either direction; the ECO
rounds, which repair on extracted wires, are what close it.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (extracted)
     - Repair
     - Routing
   * - first
     - clk_core -0.676 ns, hold -0.077 ns, no slew miss
     - 15 delay cells replaced, 5 electrical buffers, 131 cells sized up,
       205 hold buffers; its own estimate +0.044 ns, hold +0.080 ns
     - 567 cells placed again, 1,220 nets routed again; antenna rounds 46
       nets (172 diodes), 2 nets (4 diodes), 0; 59 minutes
   * - second
     - clk_core +0.071 ns, hold +0.077 ns; 10 slew misses at bank write
       data (``A_DIN[47]`` of banks 0, 2 and 4 at 0.80 ns against 0.60)
     - 36 strict diodes, 5 delay cells replaced, 37 electrical buffers on
       34 nets, 8 cells sized up, 6 hold buffers
     - 127 cells placed again, 195 nets routed again; antenna round 5 nets
       (5 diodes), then 0; 42 minutes
   * - third
     - clk_core -0.247 ns (1 endpoint), hold +0.080 ns; no slew miss
     - 7 delay cells replaced, 2 electrical buffers, 5 cells sized up, 2
       hold buffers
     - 19 cells placed again, 44 nets routed again; antenna round 1 net
       (1 diode), then 0; 40 minutes

The slew misses after the first round are the bank write-data nets that a
``sg13g2_buf_2`` in the northern pin channel drives to three banks, the
southern group's two 450 um away (``net42625``: 0.186 pF). The second round
buffered them, and its finish report has no slew miss, but one path misses
setup by 0.247 ns: ``event_code[1]`` to ``u_counters.event_base[29]``
through ``fanout42895``, a buffer that the second round's own repair
inserted, which drives 0.213 pF of wire that the round saw only as an
estimate, and ``place30978`` (``sg13g2_buf_1``) after it at 0.98 ns of
slew. That is the reason the rounds exist, so the flow now runs a third.

The third round's finish report, on the slow wires as sign-off scales
them, reads clk_core +0.088 ns (``queue_entry[21]`` to a message-queue row
gate), hold +0.231 ns at the slow corner, every other group met, and no
slew, capacitance or fanout line::

    group                wns_ns       tns_ns    failing  endpoints
    asynchronous          3.660        0.000          0       5507
    path delay            2.948        0.000          0        147
    clk_core              0.088        0.000          0      25330

Strict antenna diodes
---------------------

The strict copy of the kit's antenna deck read the routed database's GDS
in 33 minutes on 8 cores while the first round ran
(``make build/tpr_top/strict_pins.txt``)::

    gates marked          73
    over 200              73
    over 220              55
    largest ratio         446.2

T13's routed GDS had 95, 67 over 220 and a largest ratio of 659.9. The 73
marks name 36 pins on the routed database: 12 bank inputs (ten write-data
bits, one address bit and one memory enable), 9 scan-data or enable inputs
of flops and clock gates, and the inputs of 15 buffers, hold delay cells and
logic gates. The second round found every one of them and
placed an ``sg13g2_antennanp`` at each; the legalizer moved the diodes off
the cells they were dropped on. The deck on the final GDS:
no gate over 220, two at 201.9 (``runs/reports/strict_antenna_t14_final.txt``, 45 minutes on 4 cores)::

    gates marked          2
    over 200              2
    over 220              0
    largest ratio         201.9

The two marks left lie 2 um apart at (4752.7, 187.2 um), by the southern bank row, where the routed GDS had no mark.

Sign-off
--------

``signoff run signoff/tpr_top.toml --record -j 10`` on cores 0 to 10, on the
third round's finish, with P13's sign-off folder in place:
when this was written, DRC was in the last of its nine deck parts, after 80 minutes, with no marker in the eight that had ended. Every other check had passed except ``macros`` (10 of 11 items, see the pending row), among them slack 36 of 36 (setup +0.088 ns in ``func`` at the slow corner, hold +0.070 ns at the fast), electrical 19 of 19, ir 2 of 2 (VDD 0.08%, VSS 0.09%), rtl 7 of 7, equiv 6 of 6, lvs 11 of 11, routing 6 of 6, antenna 1 of 1 and mutants 2 of 2. The first ECO round's layout had been given DRC alone while the later rounds ran, and passed it (3 of 3 in 75 minutes).

While it ran, the project's own checks read its netlists and parasitics and
the final files: scan shift through all 38 chains of the top (58,134 flops,
2,584 shift cycles) and the four-state reset simulation passed, as they did
on P13; flat timing and the clock-tree check across the hierarchy:
both modes met at both corners, with setup +0.025 ns in ``func`` at the slow corner (``u_port1``'s walker input, where the partition alone reads +0.094 ns) and hold +0.053 ns at the fast corner (the partitions' pointer banks); the clock-tree check was still running after 30 minutes when this was written.

Not run
-------

``make signoff`` was not run as one command: the stages ran by hand in its
order, the partition on 9 threads and the top on 6, and the first ECO
round's finish was given sign-off's DRC, LVS, routing and antenna checks
alone while the second round ran (DRC 3 of 3 in 75 minutes, the others
passed). The band check of the abstracts was a probe on the routed DEF, not
a committed check.
