R2: the top's mutants after the settings-toggle test
====================================================

T11's full run caught 24 of 30 drawn mutants at the top (at least 26), with
six survivors. This record reruns the draw on the RTL of record R1 (3dfa2d2),
adds a bench test for one survivor, and gives the reason for each one left.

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

R1's RTL change did not move the draw: mutants 0 to 21 of the baseline got
T11's verdicts, and in the mutated netlist 3 sits on bit 16 of the
``event_base`` selection, 13 on the ``header_code`` register of the walker
fed by ``p2_rx_data``, and 17 on ``toggle_seen`` beside the ``clk_p0``
settings register (reset 0x771A_1C81), as T11's list has them.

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

Survivors and why they stay
---------------------------

The bar for all modules is still missed by one mutant (25 of 30 against 26).
No survivor below has a test that fits a bench run, and two are proved
invisible at the ports; none was dropped.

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
- **13**, ``u_port2.u_walker.header_code`` bit 1 inverted on the path that
  keeps it at word 14 of a frame that is not a TP segment. The register is
  read only by the sequencer's decision, in the cycle after a header was
  registered at the earliest. A non-TP frame's word 14 comes at least 15
  port edges after the header of the frame before it, so the inverted bit is
  read only if a decision waits that long. A probe in a private build of
  the bench (``header_pending`` without ``decide``, counted on every port)
  found at most one cycle of waiting in all twelve runs, also with all four
  ports over the rate, and an over-rate test that mixes short TP segments
  and non-TP frames (tried, not kept) did not reach the window. The
  sequencer leaves a segment within the next frame's 16 header words, and
  control records have four rows kept free in the FIFO. Not a full proof.
- **15**, ``u_pool.tag2_valid`` without reset. Proof as for 5: its D input
  is ``tag1_valid`` on the core reset, and every core edge during the reset
  loads 0, so at release it is 0. Before the first edge in a reset a stale 1
  reaches ``tag3_valid`` (held by the same reset) and the enable of one
  group register's clock gate, which may load the group register once. That
  register is read into ``beat_data`` only one edge after it was loaded for
  the read that ``tag3_valid`` carries, so the stale load is overwritten
  before any read. No port sees it.
- **18**, the clock gate of port 3's counter 3 with its clock inverted: the
  counter loads at the falling core edge half a cycle before the RTL's
  rising edge, with the same value. A read executed in that very cycle
  returns the new count instead of the old one (interface: a counter that
  increments in the read's execution cycle returns the old value). The bench
  cannot place a read in that cycle, because the cycle in which a port's
  EVENT record reaches the counter follows the write FIFO's crossing and the
  core's arbitration, which the reference model does not time. Timing only;
  not tested.

Not checked
-----------

- Gate-level runs with the longer ``e2e`` run. Coverage was run on
  bdb2208 in the worktree (``--only lock,design,bench,coverage``): lines
  97.8% (1,573 of 1,608), branches 96.7% (676 of 699); bench 12 of 12 runs;
  lock fails there on the new locked limits.
- CI time from a clean clone (the bench's runs grow by about 0.7 s; the
  mutants took 48 min here on two CPUs).
