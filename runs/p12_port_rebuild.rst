P11 and P12: the partition from synthesis on the present RTL
=============================================================

P10 signed the partition off on the RTL of 769086d. Since then the session
controller counts ignored frames instead of keeping one flag (counter 12),
the walker restarts its tag CRCs at the first key word, the grid has Metal5
straps over the rows, and the stage scripts that both levels share are one
script each. P11 started from synthesis with the first of these and was
stopped in detailed routing when the walker's fix landed; P12 is the
partition on the present RTL and scripts, run with ``make port`` on 9
threads.

P11
---

P11 (8af7d1c) reached detailed routing on 4 threads. Its first pass left
17,700 violations against P10's 18,272, so the row straps cost the router
nothing that shows there. It was stopped at 23 minutes, in its second pass,
and its folder kept.

P12
---

Synthesis gave 28,859 cells without buffers and ties (11,537 flops), against
28,604 at freeze. The grid's log now holds the row straps' own grid::

    [INFO PDN-0001] Inserting grid: core
    [INFO PDN-0001] Inserting grid: sram - u_session.u_pointer_bank.u_macro
    ...
    [INFO PDN-0001] Inserting grid: rows

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - clk_port setup
     - hold
     - other
   * - repair (estimates)
     - +0.064 ns
     - +0.085 ns
     - clk_core +0.326 ns
   * - global route (estimates)
     - -0.556 ns (112 endpoints)
     - -0.134 ns
     - overflow 0; antennas repaired in four rounds
   * - detailed route
     - -
     - -
     - 0 violations after 38 minutes (17,571 after the first pass)
   * - first ECO round, extracted wires before repair
     - -0.140 ns (19 endpoints)
     - -0.042 ns
     - 12 slew or capacitance lines
   * - second ECO round, extracted wires before repair
     - -0.135 ns (12 endpoints)
     - +0.019 ns
     - 8 lines
   * - finish (slow wires as sign-off scales them)
     - +0.110 ns
     - +0.130 ns
     - clk_core +0.077 ns; one fanout of 10 against 8 (``fanout19540``)

Detailed routing took 38 minutes on 9 threads. The first ECO round swapped
two hold delay cells off setup paths, inserted 24 repair and 48 hold buffers,
and took four antenna rounds (31, 4, 0 nets) in 59 minutes; the second added
one electrical buffer, 9 repair and 3 hold buffers and took 39 minutes. The
first round's own estimate after repair still read -0.095 ns, because its new
nets have no wires in that session, which is why the partition keeps two
rounds.

Sign-off
--------

The full ``signoff run`` in both modes at all three corners (``--record``,
14 cores, at 53ac7cd) ended in 56 minutes with ``SIGNOFF PASS tpr_port: 29
passed``, the goals on die area included::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 890 s
    SIGNOFF PASS tpr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - P12
   * - setup, slow corner
     - +0.109 ns
     - +0.077 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - recovery (slow), removal (fast)
     - +1.207 ns, +0.166 ns
     - +0.426 ns, +0.124 ns
   * - static IR drop, VDD
     - 0.098%
     - 0.097% (1.16 mV)
   * - power, workload, typical corner
     - 31.0 mW
     - 31.7 mW
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 86.7%, 100%
   * - coverage, lines and branches
     - 98.2%, 97.5%
     - 98.6%, 98.0%
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The IR drop barely moves, because the TopMetal1 straps already reach every
rail by their own via stacks; the row straps add the grid on Metal5 that the
requirements ask for. The recovery slack fell from +1.207 ns to +0.426 ns on
the write FIFO's core-side pointers (``u_record_fifo.fetch_ahead``,
``write_pointer_core``), which ``core_rst_n`` reaches. Sign-off's worst
recovery path shows why. In P12 the net from ``core_rst_n`` is buffered by the
repair stage's fanout repair, a chain of four ``sg13g2_buf_1`` cells whose
first one (``fanout5154``) drives 203 fF at a slew of 1.28 ns and takes
0.98 ns. In P10 the placer's buffering had put an ``sg13g2_buf_8`` there
(``place15709``, 0.18 ns). The arrival at ``fetch_ahead[0]`` is 8.32 ns
against 7.61 ns in P10, and the slack stays positive, so the stage was not
changed for it.
The partition's own checks pass on P12's netlist: the scan shift through all
eight chains and the four-state reset simulation
(``make scan-shift-port reset-sim-port``).

Not run
-------

- The top run on P12's views is T13 (record T13). Flat timing, the
  clock-tree check and the top's own checks across the hierarchy were not
  run on it.
- The global-route script changed after P12 (its timing report now comes
  before the antenna repair). ``make port-global-route`` was run again at 9
  threads on the next day's checkout and wrote a database with the same
  checksum as P12's (658923a5), so the later stages' stamps stand and P12 is
  the present script's result.
