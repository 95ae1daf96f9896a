R2: the top's mutants after the settings-toggle and late-decision tests
=======================================================================

T11's full run caught 24 of 30 drawn mutants at the top (at least 26), with
six survivors. This record reruns the draw on the RTL of record R1 (3dfa2d2),
adds a bench test for one survivor, and gives the reason for each one left.
A second round on the RTL of f9d0acb adds a test for survivor 13, which
brings the top to 26 of 30.

Runs
----

``signoff run signoff/tpr_top.toml --only lock,design,bench,mutants -j 2``
on an export of the commit (CPUs 11 and 12). ``lock`` is N/A there (an export
has no ``../shared/lock``); in the worktree it fails on the new locked limits,
as on main.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Mutants (all)
     - Control
     - Time
   * - baseline, RTL of R1, bench of 769086d (stopped at mutant 22)
     - 12 of 12 runs pass (69 s of runs)
     - mutants 0 to 21 as in T11: 3, 5, 13, 15, 17, 18 survive, 19 survives
       to be set aside; the rest caught
     - not reached
     - 37 min for 22 mutants
   * - final, f983952
     - 12 of 12 runs pass (19 of 19 items, 69 s of runs)
     - 25 of 30 caught (83.3%, at least 85%); 19 and 28 set aside and
       redrawn; survivors 3, 5, 13, 15, 18; 17 caught by ``e2e``
     - 19 of 20 (95%, at least 70%; T11 18 of 20): 106 (port 2's settings
       load inverted) now caught by ``e2e`` too; 104 survives, 92 proved
       equivalent, 98 set aside
     - 48 min (mutants 2,890 s)
   * - second baseline, f9d0acb
     - 12 of 12 runs pass (19 of 19 items, 91 s of runs)
     - 25 of 30 caught; 19 and 29 set aside and redrawn; survivors 3, 5,
       13, 15, 18
     - 19 of 20; 104 survives, 92 proved equivalent, 98 set aside
     - 27 min (mutants 1,468 s)
   * - second final, d32020c
     - 12 of 12 runs pass (19 of 19 items, 93 s of runs)
     - 26 of 30 caught (86.7%, at least 85%); 19 and 29 set aside;
       survivors 3, 5, 15, 18; 13 caught by ``overrate``
     - 19 of 20 (95%); 97 now ends in a hang in ``sweep``, which counts
       as caught, where ``late_alloc`` failed it before
     - 23 min (mutants 1,334 s)

R1's RTL change did not move the draw: mutants 0 to 21 of the baseline got
T11's verdicts, and in the mutated netlist 3 sits on bit 16 of the
``event_base`` selection, 13 on the ``header_code`` register of the walker
fed by ``p2_rx_data``, and 17 on ``toggle_seen`` beside the ``clk_p0``
settings register (reset 0x771A_1C81), as T11's list has them.

The second round ran in the worktree on CPUs 8 to 12 with ``-j 5``, where
``lock`` passes. With the walker's tag restart and the pool's select
change, merged since f983952, the same five mutants survive, and 29 is set
aside where 28 was before. The final run ends with::

    PASS  bench        19 of 19 items passed, 106 s
    FAIL  mutants      2 of 3 items passed, 1334 s
            fail pending/all: nothing fails under the pending row tpr_top:mutants:all: remove the row

and ``report.json`` gives ``all``: 86.667 % (at least 85), 26 of 30 caught.
The row is therefore removed from ``signoff/pending``. The same run on
07a4475, with the row gone, gives
``PASS  mutants      2 of 2 items passed, 1317 s`` with the same survivors.

The new test (mutant 17)
------------------------

``u_port0.u_settings.toggle_seen`` stuck at 0 makes the port load
``pcfg_data`` on every edge while the synchronized toggle is 1, so a value
that comes with a falling toggle takes effect at port edge 1 after the core
passes it, two edges before edge 3, where the partition specification puts
it (a change of the synchronized toggle loads ``pcfg_data``).
``settings_toggle_edge()`` in ``tests/gen_cases.py``, at the end of run
``e2e``, writes ``enable`` 0 with a falling toggle on each port through the
new script entry ``CMD_WRITE_GO``, which sets ``go`` at core edge H + 2, the
edge that passes bus and toggle. The port stream continues from there, so
its next frame's first word is registered at port edge 2 and walked at edge
3 with the old value: the frame is taken. The frame after it is ignored.

- RTL: ``e2e`` passes (82 to 94 us of simulated time, +0.7 s).
- The same frame one edge later is ignored by the RTL (four messages never
  arrive), so the test sits on the last edge of the old value.
- Mutant 17 fails ``e2e``: ``port 0 message 38 (length 40, tag 0) never
  arrived`` and counters 0x0200, 0x020C and 0x0300 off by one.

The second test (mutant 13)
---------------------------

Mutant 13 inverts bit 1 of ``u_port2.u_walker.header_code`` when a frame
that is not a TP segment passes its word 14, so a held code of 1
(``HEADER``) becomes 3 (``OVERLAP``) and 0 becomes 2 (``OFFSET``). The
sequencer reads the register only at a segment's decision, so the mutant
shows only when a decision is still open when the next frame's word 14 has
passed, at least 15 port edges after the header. The partition specification
(section Header walker) names the input that gets there: an ignored frame's
EVENT 12 is written only into a free FIFO row and goes before the next
segment's decision, and a write FIFO held full makes them wait. The core
takes one record of a port every four core cycles (about 4.2 port cycles),
while a port at full burst writes one DATA record every two.

``decision_behind_runts()`` in ``tests/gen_cases.py``, a new section at the
end of run ``overrate``, sends on every port one 1,440-byte message and then
three groups of:

- ten 64-byte messages with two idle cycles between frames, which hold the
  FIFO at its admission limit of 124 rows,
- 20 one-word runts,
- a 16-word TP segment with protocol version 2,
- a 60-byte frame that is not IPv4,
- 80 idle cycles.

The segment must count ``HEADER`` whenever it is decided, so the expected
counters come from the model. Counter 1 counts the three segments, counter
12 the 63 ignored frames, counter 3 and the other drop counters stay 0, and
every message is either completed or dropped with ``OVERFLOW`` (counters 0
and 9 add up to the messages sent, and counter 0 grows by the messages seen
at ``msg_t*``). A group's 21 ignored frames stay under the 31 that the port
holds. The section ends with 560 idle cycles, the time a full FIFO needs to
drain, so that a quiet time of 100 core cycles per port is enough for the
dropped messages. With 1,500, as the first section of the run has, the run
took 129 us.

The runts make the difference against the over-rate test tried before. On
a full FIFO without them, the four rows that admission keeps free take a
segment's item and EVENT at once, so the next decision comes within one
edge, as the earlier probe found.

A probe build (a private copy of the bench that counts the cycles in which
``header_pending`` waits for ``decide``, not kept) gave:

- RTL: ``overrate`` passes. Eleven of the twelve decisions behind the runts
  waited 21 to 45 port edges, and one waited 10 (port 0, second group).
  Port 2's waited 42, 42 and 21.
- The mutation written into the walker's RTL (all four ports) fails
  ``overrate`` on every port, for port 2 with
  ``register 0221 reads 00000000, expected 00000003`` and
  ``register 0223 reads 00000003, expected 00000000``.
- A TP segment with a good header in the segment's place (tried, not kept)
  also passes, completed or dropped with ``OVERFLOW``, and leaves no context
  open.

The run ``overrate`` grows from 68 to 94 us of simulated time, which is
about 2 s at the bench's 12 to 13 us/s (6.5 s to 8.0 s measured next to the
mutants run). All twelve runs together went from 1,149 to 1,175 us.

Survivors and why they stay
---------------------------

The bar for all modules is met with 26 of 30. Two of the four survivors
below are proved invisible at the ports, and none was dropped.

- **3**, ``tpr_counters.sv:69``, bit 16 of ``event_base``'s selection stuck at
  0, an iteration in the middle of the 52-counter chain. It shows only when a
  port counter at or before that place in the chain passes 65,535. A counter
  takes at least one record per event, and the fastest (ignored frames) needs
  about four port cycles each, so about 2.1 ms of simulated time, some 125 s
  of a bench run at the bench's 17 us/s, against 40 s aimed at for all twelve
  runs together. Not tested; it changes ports.
- **5**, ``u_port3.u_record_fifo.g_write_sync[5].u_sync.q`` without reset.
  Proof that no port sees it under the interface specification: its D input
  is the first stage, which the core reset clears asynchronously, and its
  only load is ``write_pointer_core``, a register on the same reset. So its
  value matters only once the core reset has ended. ``rst_n`` is held at
  least 100 ns (12 core periods) with ``clk_core`` running, and the core
  reset ends with ``rst_n`` (test mode) or two core edges later (functional
  mode), so at least 12 core edges fall while it is held, and each loads 0:
  at release the register holds 0, as in the RTL, and both evolve alike from
  then on. The proof engine allows a reset with no core edge, which the
  interface excludes, so it stays undecided.
- **15**, ``u_pool.tag2_valid`` without reset. Proof as for 5: its D input
  is ``tag1_valid`` on the core reset, and every core edge during the reset
  loads 0, so at release it is 0. Before the first edge in a reset a stale 1
  reaches ``tag3_valid`` (held by the same reset) and the enable of one
  group register's clock gate, which may load the group register once. That
  register is read into ``beat_data`` only one edge after it was loaded for
  the read that ``tag3_valid`` carries, so the stale load is overwritten
  before any read. No port sees it.
- **18**, the clock gate of port 3's counter 3 (``OVERLAP``) with its clock
  inverted. The gate's latch then follows the enable while ``clk_core`` is
  high, and the gated clock rises at the falling edge in the middle of the
  enable cycle, so the counter loads ``event_value`` half a cycle before the
  RTL's rising edge, with the same value. Only a read executed in the enable
  cycle itself returns the new count instead of the old one (interface: a
  counter that increments in the read's execution cycle returns the old
  value). That cycle comes three core edges after the record engine
  registers port 3's OVERLAP EVENT. No configuration command or level input
  makes such an event. Between the receive words and the record engine lie
  the dropped segment's drain in the sequencer, the write FIFO with its
  two-flop pointer synchronizer, the round-robin grant and the record stage,
  and the interface gives none of them in cycles (it leaves the order at the
  crossing free). No output moves with that EVENT either. A read can be put
  in that cycle only from the RTL's own latency, so such a test would check
  the latency and not the interface. Comparing the counter's first new
  reading with that of an ``OFFSET`` drop on the same path, in a sweep of
  read cycles, needs the same clock phase on both trials, which the bench's
  free-running clocks do not give, and an equal latency that no document
  states. Not tested. It changes only the cycle in which a new count becomes
  readable.

Not checked
-----------

- Gate-level runs with the longer ``e2e`` run. Coverage was run on
  bdb2208 in the worktree (``--only lock,design,bench,coverage``): lines
  97.8% (1,573 of 1,608), branches 96.7% (676 of 699); bench 12 of 12 runs;
  lock fails there on the new locked limits.
- CI time from a clean clone (the bench's runs grow by about 0.7 s and
  then 2 s; the mutants took 48 min on two CPUs, 25 min on five).
- Gate-level runs and coverage with the longer ``overrate`` run.
- ``make reset-check`` does not build on f9d0acb: ``tests/reset_check.py``
  has no model of ``sg13g2_mux2_1``, which the pool's word select uses
  (``%Error-MODMISSING``). A private copy with a two-line model of that cell
  (not kept) ran the bound checkers over all twelve runs: 12 passed,
  ``overrate`` with 144 commits checked and no forward, the closest command
  34 cycles after a commit.
