T6 full sign-off run, flat timing and the first top ECO (T8)
===========================================================

We ran the full ``signoff run`` on the top as T6 left it (routed, no ECO,
GDS merged with P9), then flat timing and the clock-tree check across the
hierarchy with P9, and started the top's ECO stage on T6's routed database
(run T8). The bench and the GDS script changed on what these runs showed.

Full sign-off run on T6
-----------------------

The run started from commit 12d56d0 with nine cores. Every check but DRC
ended; the lines as the command printed them::

    PASS  placement    3 of 3 items passed, 89 s
    PASS  bench        19 of 19 items passed, 98 s
    PASS  grid         7 of 7 items passed, 308 s
    OPEN  antenna      0 of 1 items passed, 327 s
    OPEN  structure    4 of 6 items passed, 351 s
    PASS  macros       11 of 11 items passed, 368 s
    OPEN  crossings    5 of 6 items passed, 449 s
    PASS  coverage     3 of 3 items passed, 464 s
    FAIL  equiv        6 of 7 items passed, 478 s
    OPEN  electrical   1 of 19 items passed, 686 s
    OPEN  slack        29 of 36 items passed, 692 s
    OPEN  lvs          1 of 3 items passed, 767 s
    OPEN  gatesim      20 of 24 items passed, 1151 s
    PASS  clocks       10 of 10 items passed, 1164 s
    PASS  sdc          26 of 26 items passed, 1168 s
    FAIL  power        7 of 8 items passed, 1169 s
    PASS  routing      6 of 6 items passed, 1562 s
    FAIL  ir           2 of 3 items passed, 1754 s
    OPEN  rtl          4 of 6 items passed, 2529 s
    OPEN  mutants      1 of 2 items passed, 2682 s

equiv, power and ir fail only on their pending rows, which said "not run":
the checks themselves pass (IR drop 0.15% on VDD against 1.5%). The rows are
gone. DRC ran the kit's deck with its extra rules, since the strip holds over
10,000 cells; the extra-rule tile ``extra4`` was still running after about
four hours.

What the other checks found:

- **lvs**: ``u_port2 (tpr_port) is not at (5987.28, 716.31) in the GDS``, and
  only the GDS had a ``tpr_port`` at (4591.92, 716.31). KLayout's DEF reader
  placed the two partitions that stand mirrored (FN) as ``m90`` at their
  placement point, without moving them east by their width, while it placed
  the SRAMs in FS correctly. The GDS script now reads each macro's LEF size
  and DEF placement and sets every macro instance from them; on T6's DEF it
  moved exactly ``u_port2`` and ``u_port3`` (to 6,684.96 and 8,116.80 um).
- **structure**: the 16 constant outputs are ``sts_tdata[63:48]`` and the 14
  unread inputs ``cfg_tdata[61:48]``, which the interface specification fixes
  or reserves. They are now listed under ``[[allow]]``.
- **crossings**: ``rst_n reaches u_port0.rst_n, which is no flip-flop``.
  The partitions' reset synchronizers are inside the hardened block, whose
  own run checks them, so an entry of scheme ``other`` now names the four
  partition instances as its targets.
- **rtl**: 11 of 12,025 registers and ``sts_tdata[63]`` differ from the RTL,
  with ``u_engine.group_count[1][0..3]`` on the RTL side and
  ``group_count[0][4..7]`` without a partner on the netlist's. It looks
  like a renamed array rather than a logic change, since equiv with the
  synthesized netlist passes, but it has not been traced.
- **gatesim**: 20 of 24, failing from random starts 1 and 3 on counters
  (``register 0216 reads 0000000e, expected 00000000``).
- **antenna**: 388 nets over the ratio, the worst 724.7 against 200 into a
  bank's ``A_DIN[34]``. T6 had no antenna repair.
- **slack** and **electrical**: the figures of the subset run (setup
  -0.975 ns, hold -0.365 ns and -0.299 ns, 232 slew, 25 capacitance and 14
  fanout misses).

Gate-level runs from a random start
-----------------------------------

Runs that started from all ones passed, and so did random start 3 at the
partition, which pointed at the reset edge. A two-state simulator clears a
register behind a closed clock gate only on a falling edge of its reset net.
The bench pulled ``rst_n`` low 1 ns after time zero, but the reset
synchronizers and the port request chains may start at 0, and then their
outputs never fall, so the counters behind their gates kept the random
start value. The bench now holds ``rst_n`` high for 64 ns, long enough for
every synchronizer to read 1 on its own clock, before the power-up reset.
The design is unchanged. With this bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim, partition (P9's netlists)
     - 0 of 24
     - 24 of 24
   * - gatesim, top (T6's netlists)
     - 20 of 24
     - 24 of 24
   * - bench, coverage, mutants (top)
     - pass, pass, 23 of 30
     - pass, pass, 23 of 30

The one remaining item of each gatesim run was the old pending row.

Flat timing and clock trees across the hierarchy
------------------------------------------------

``make flat-timing clock-tree`` read T6's and P9's final netlists and the
sign-off run's parasitics, partitions by ``-path``. Worst slack by group:

.. list-table::
   :header-rows: 1

   * - Session
     - clk_core setup
     - port clock setup
     - clk_core hold
     - port clock hold
     - Result
   * - func, slow
     - -0.975 (93 endpoints)
     - -0.053 (2 each)
     - +0.078
     - +0.102
     - fail
   * - func, fast
     - +2.768
     - +2.822
     - -0.299 (13 endpoints)
     - +0.026
     - fail
   * - shift, slow
     - +27.480
     - +25.404
     - +0.078
     - +0.102
     - pass
   * - shift, fast
     - +28.842
     - +28.022
     - -0.299
     - +0.026
     - fail

Flat timing agrees with the top's sign-off on the setup and fast-corner
hold misses. The slow-corner hold miss of the sign-off run (-0.365 ns,
``scan_in[1]`` into ``u_port0``) does not appear flat (+0.078 ns), so it
comes from the partition view's hold requirement at its scan input.

The clock-tree check at the slow corner::

    domain      sinks macros    min_ns    max_ns  skew_ns
    clk_core    13066      8     2.441     3.176    0.736
    clk_p0      11267      3     1.979     2.290    0.311

    clk_core  tpr_top    11994     2.535     3.176
    clk_core  u_port0      268     2.597     2.814
    clk_core  u_port3      268     2.441     2.658

clk_core misses the 0.6 ns skew target across the hierarchy by 0.136 ns:
the earliest sinks are u_port3's FIFO reader and the latest bank 3's clock
pin. Insertion delay is under 4.6 ns in every domain.

Top ECO, run T8
---------------

The ECO stage ran on T6's routed database against P9's final views (T6 had
used the views written after the partition's tree). Before repair it now
splits the 14 clock nets whose root buffer drove 16 loads by copying the
buffer onto its own input net, so every sink keeps its number of stages, and
runs the electrical repair ahead of the timing repair, with rebuffering
allowed. On the extracted wires::

    clock nets split: 14
    [INFO RSZ-0034] Found 145 slew violations.
    [INFO RSZ-0036] Found 17 capacitance violations.
    [INFO RSZ-0038] Inserted 28 buffers in 156 nets.
    [INFO RSZ-0051] Resized 159 instances: 159 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 98 hold buffers.
    worst slack max 0.126
    worst slack min 0.051

Eight pins stayed over the slew limit in the stage's own estimate (the
bank clock-gate enable at 3.31 ns against 2.51 ns, and bank inputs at up to
1.36 ns against 0.60 ns), and four bank-read registers over the
capacitance limit by 0.05 pF. The detailed route of the ECO ended with no
violation, and the first antenna check after it found 6 pins, which took 12
diodes and another routing round.

The stage wrote T8 with no router violation and no antenna left. The top's
GDS was streamed again with the corrected macro placement (``placed again
u_port2 from m90 5289600,18900 to m90 6684960,18900``), and a sign-off run
of all checks but DRC, rtl, bench, coverage and mutants followed, under a
copy of the configuration that reads T8's files.

.. list-table::
   :header-rows: 1

   * - Check
     - T6 (full run)
     - T8
   * - setup, slow
     - -0.975 ns, 93 endpoints
     - -0.326 ns, 33 endpoints
   * - hold, slow and fast
     - -0.365 ns, -0.299 ns
     - pass, -0.132 ns (4 endpoints)
   * - slew, capacitance, fanout (slow)
     - 232, 25, 14 pins
     - 91, 9, 0 pins
   * - antenna
     - 388 nets
     - pass
   * - lvs
     - macros misplaced in the GDS
     - 11 of 12 items pass; no clean record of the partition's GDS
   * - structure, crossings
     - unlisted reserved bits and partition reset pins
     - pass
   * - gatesim
     - 20 of 24
     - 24 of 24
   * - equiv, power, ir, routing, clocks, sdc
     - pass
     - pass (IR 0.12% VDD, 0.11% VSS)

The worst setup path of T8 again runs through one weak repeater on a long
wire (``place31136/X (sg13g2_buf_1)`` with 218 fF, 1.10 ns, and the
``nand4`` behind it 1.51 ns at a 1.38 ns input slew), which the flow's own
timing, on nominal wires, had passed at +0.149 ns. The slew misses moved
to bank 6's data inputs (2.12 ns against 0.60 ns), which the antenna
diodes and their reroute loaded. A second ECO round, with the electrical
repair after the antenna rounds, has not run.

The partition's GDS was streamed again by the changed script, now without
timestamps so that a rebuild gives the same file. Its geometry is P9's, but
P9's record names the old file, so the top's LVS finds no clean record for
the partition and reports ``inside/tpr_port`` as an error.

Flat timing on T8 with P9 agrees with its sign-off: func slow setup
-0.326 ns at clk_core (33 endpoints) and P9's -0.053 ns at each port clock,
fast hold -0.132 ns (4 endpoints), shift slow clean. The clock-tree check
gives clk_core 0.684 ns of skew (2.466 to 3.150 ns), still over 0.6 ns.

Not run on T8: DRC, the RTL comparison, mutants and the full run as one
command.
