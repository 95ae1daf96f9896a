T9: a second top ECO round, and the top's first finished DRC
=============================================================

T8's ECO stage had met timing in the flow (+0.149 ns) and missed it at
sign-off (-0.326 ns). We found the cause, ran the ECO a second time on T8's
database (run T9, commit 8985538), ran the partition's decks on its
re-streamed GDS, and ran the top's DRC and LVS on T8 with the partitions as
black boxes.

Why the flow and sign-off disagreed
-----------------------------------

Both extract with the same rules: a net on the worst path (``place31136``,
0.192 pF, 607 ohm) reads the same in the flow's SPEF and in sign-off's. The
difference is in the header of sign-off's files::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

and the check says so itself (``IHP_rcx_patterns.rules is nominal only: max
and min RC are its capacitance times 1.12 and 0.88``). Our ECO read the
nominal file at both corners and aimed 0.35 ns past zero instead. The
extraction session now also writes the two scaled copies, the ECO reads the
slow one for setup and the fast one for hold, and the margins are 0.1 ns
(setup) and 0.05 ns (hold). On T8's database the ECO's first report then
gave exactly sign-off's figures: clk_core -0.326 ns, TNS -3.134 ns, hold
-0.132 ns.

Two faults of the first version
-------------------------------

- ``estimate_parasitics -placement`` ahead of ``read_spef``, meant to give
  new nets an estimate, stopped ``repair_design`` with ``[ERROR EST-0104]
  inconsistent parasitics state``. New nets are now seen with their pins
  only, and the ECO leaves out ``sg13g2_buf_1``, the buffer that T8 had left
  driving 0.22 to 0.24 pF.
- The clock fanout split tried to create ``clock_split_1`` again in a
  second round and counted antenna diodes as loads. It now skips diodes and
  numbers its copies past those that exist.

Locked legalization
-------------------

T8's detailed placement ran with every cell free. Its first routing pass
then had 42,844 violations and the ECO's detailed routing took two hours.
T9 locks every cell that the repair left alone, so that only new and
resized cells move, and removes the wires of each net on such a cell::

    cells placed again: 125, nets routed again: 268

The first routing pass started with 3,506 violations and routing ended
clean after 50 minutes (T8: two hours). One antenna round added 21 diodes
and took another 34 minutes of routing, and the check after it found none. The lock had a fault of its own: the bank-read
registers are locked beside their banks, and three of them, widened to
``sg13g2_sdfrbpq_2``, were skipped and stayed over their tie cells
(sign-off: ``fail legal: check_placement: overlap (3)``). The script now
places such cells again and locks them where they land, and ends on
``check_placement``. That was tried on T8's database with the three
registers widened by hand (legal, at most 17 um moved); no round has run
with it yet.

Repair figures of the round: 43 buffers and 4 sizes from electrical
repair, 61 cells sized up by setup repair, 21 hold buffers.

Electrical repair does not see the extracted wires
--------------------------------------------------

``repair_design`` found 77 slew violations at the start but works on its own
wire estimates (``EST-0027 no estimated parasitics. Using wire load
models``). After hold repair it found 59 violations and changed nothing::

    final |     +0.0% |       0 |       0 |            68 |         0
    [INFO RSZ-0034] Found 59 slew violations.

The misses are long nets with small drivers: the clock-gate enables of banks
5 and 7 (a ``sg13g2_nor3_2`` 560 um from its gate, 0.36 pF), bank 3's
address reached from a ``sg13g2_buf_2`` 400 um away, and bank inputs routed
around a bank from its north side to its pin channel (about 1 mm of wire).
The next round needs its own repair from the extracted report: a strong
buffer at the driver of each such net that takes all its loads. A script for
that was tried on T8's database outside the flow (66 nets buffered); it is
not in the flow and has not been routed.

Sign-off of T9
--------------

A full ``signoff run`` on T9 (both modes, three corners) started at commit
8985538. The lines that had ended when this record was written::

    FAIL  placement    2 of 3 items passed      (the three overlaps above)
    OPEN  electrical   9 of 19 items passed
    OPEN  slack        33 of 36 items passed
    OPEN  size         1 of 2 items passed      (49,024 cells, as T6)
    OPEN  mutants      1 of 2 items passed      (23 of 30)
    OPEN  rtl          4 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  bench, antenna, grid, structure, equiv, crossings, macros,
          coverage, parasitics, corners, gatesim (24 of 24), constrained,
          clocks, exceptions, power, sdc, routing, ir

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T8
     - T9
   * - Setup, func slow
     - -0.326 ns, 33 endpoints
     - -0.078 ns, 3 endpoints (``u_intake.head_port[0]`` to
       ``u_engine.candidate_state[2]``)
   * - Hold, fast (both modes)
     - -0.132 ns, 4 endpoints
     - -0.039 ns, 1 endpoint (``read_addr[6]`` to bank 7's ``A_ADDR[3]``)
   * - Slew, slow
     - 91 pins
     - 101 pins (worst 3.755 ns against 2.507 ns at bank 5's clock-gate
       enable)
   * - Capacitance, slow
     - 9 pins
     - 7 pins (worst 355 fF against 300 fF, ``u_pool.bank_q[50]``)
   * - Placement
     - legal
     - 3 overlaps
   * - IR drop, power (top's own cells)
     - 0.12%, 53.9 mW
     - 0.12% VDD, 0.11% VSS; 54.0 mW

The flow's final report on the scaled slow copy read -0.078 ns on the same
three endpoints, so the flow and sign-off now agree on setup. Flat timing
across the hierarchy (T9 with P9) gave the same clk_core figures (setup
-0.078 ns, fast hold -0.039 ns) and P9's own -0.053 ns at each port clock;
the clock-tree check gave clk_core 0.689 ns of skew (2.465 to 3.154 ns) and
port clocks 0.311 ns.

Decks
-----

The partition's GDS had been streamed again without timestamps, so P9's
record no longer named it. ``signoff run signoff/tpr_port.toml --only
drc,lvs`` on that file passed both (LVS 12 of 12 items, DRC with the extra
rules). The top then takes each partition as a black box. On T8 with that
record, ``--only drc,lvs`` passed both::

    PASS  lvs          11 of 11 items passed, 1647 s
    PASS  drc          3 of 3 items passed, 8846 s
          note: black boxes, not checked inside: tpr_port (passed in
          build/signoff/tpr_port_decks/report.json)

The longest extra-rule table took 7,879 s. The 28,836 ``LU.a`` markers of
T6's run lay exactly over x = 3,919 to 5,265 um, where T6's GDS had put
``u_port2`` one partition width west of its place (the fault that T6's LVS
found). With the partitions where the DEF puts them, ``LU.a`` has no marker.

Not finished or not run
-----------------------

- T9's LVS passed (11 of 11 items), the RTL comparison found the same
  11 registers and ``sts_tdata[63]`` as T6 (traced in ``signoff/pending``),
  and mutants caught 23 of 30 as before. T9's DRC found 6 ``Act.b`` and 3
  ``M1.b`` markers, all at the three overlapping registers (x 5,150 to
  5,184 um, y 645 to 678 um); no other rule has a marker. The run ended ``SIGNOFF FAIL`` (placement,
  drc), with size, slack, electrical, rtl, mutants and levels open.
- clk_core skew across the hierarchy stays over 0.6 ns: banks 1 and 3 share
  a leaf net of 0.40 pF whose far end reaches their clock pins at 3.150 ns,
  u_port3's FIFO reader starts at 2.466 ns, and the top's own registers
  alone span 2.525 to 3.116 ns. An ECO can raise u_port3 and split the
  bank leaf, but the top's spread leaves under 10 ps; the tree itself needs
  another build.
