RTL 1: counter 12 and the ignored frames that wait together
=============================================================

Cause
-----

A probe after the RTL freeze found counter 12 (frames ignored) short. The
session controller of ``rtl/port/tpr_port_session.sv`` kept a single
``ignore_pending`` flag for the EVENT 12 records it owed. The flag took any
number of ignored frames reported while the sequencer was busy (a segment's
last records, its DESC or RELEASE, its EVENT, a timeout release) as one, and
a frame reported in the cycle in which its predecessor's EVENT was granted
was lost: the set and the clear met at one edge, and the clear, written
later in the block, won.

The bench had no case for either. The section ``ignored_frames`` of
``tests/gen_cases.py`` now adds one to the ``drops`` run, with its counts from
``model/tpr_model.py``: on each port, runts back to back behind a complete
segment and behind an ``OVERLAP`` drop (two, three, four and five ignored
frames waiting at once), then on an idle sequencer a 60-byte frame that is
not IPv4 followed by six one-word frames, back to back and with one and two
idle cycles between them. The case is a section of ``drops`` and not a run
of its own because the bench already has twelve runs, the most that
signoff's design check takes (a thirteenth, tried on a scratch copy, gives
``bench/runs: 13 runs (at most 12)``).

On the RTL as frozen (commit 5343c44, ``signoff run signoff/tpr_top.toml
--only lock,design,bench``) the ``drops`` run failed on all four ports and
the other eleven passed::

    BENCH FAIL: 155663.1 ns: register 020c reads 0000001c, expected 00000028 (mask ffffffff)
    BENCH FAIL: 156163.1 ns: register 021c reads 00000028, expected 00000031 (mask ffffffff)
    BENCH FAIL: 156746.4 ns: register 022c reads 0000001c, expected 00000028 (mask ffffffff)
    BENCH FAIL: 157246.4 ns: register 023c reads 0000001e, expected 00000029 (mask ffffffff)

that is 28 of 40, 40 of 49, 28 of 40 and 30 of 41 ignored frames counted.

Fix
---

The flag became a 5-bit count of the ignored frames whose EVENT is not yet
written (``ignore_count``). It goes up with each report from the walker and
down with each EVENT 12 granted, stays put when both come in one cycle, and
saturates at 31: a frame reported while 31 wait is not counted. The flag
stays as a register of its own, loaded with the count's next value being
nonzero, so the decision term (``decide``, and from it the allocation that
drives the CAM gates and the row-valid clears, the cone that P8 missed on)
reads one flop as before. The priority is unchanged: a waiting EVENT 12
goes before the next segment's decision.

The specification (``doc/spec_port.rst``, section Header walker, the record
order and the decisions; ``doc/spec_top.rst``, Counters and Decisions) and
the interface (receive stream, counter 12, the EVENT body) now state the
count: one EVENT per ignored frame, up to 31 waiting, one reported while 31
wait not counted, at most one waiting with frames of at least 60 bytes and a
write FIFO with room, and one edge of delay to the next segment's decision
for each EVENT still waiting when its header is ready. The reference model
counts every ignored frame and refuses (``Ambiguous``) a stream whose last 31
ignored frames started fewer than 15 cycles apart on average, where the
port's count could fill; no existing case comes near it, and the generated
cases of the other runs are unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (5343c44)
     - After
   * - top bench, 12 runs
     - ``drops`` fails (counter 12 short by 12, 9, 12, 11)
     - 12 of 12 pass (66 s of runs)
   * - partition bench (``signoff/tpr_port.toml``), 12 runs on 4 instances
     - not run
     - 12 of 12 pass
   * - coverage, top (``--only coverage``)
     - 97.6% lines, 96.1% branches (d4ee708)
     - 97.8% lines, 96.8% branches
   * - partition mutants, all modules / control logic
     - 26 of 30 / - (P10)
     - 27 of 30 / 20 of 20 (one equivalent redrawn); survivors: the
       ``tpr_sync`` flop and ``scan_due`` without reset, and the request
       chain's ``request_sync_n & chain3_n`` stuck at 1
   * - ``make reset-check CPUS=8-10``
     - not run
     - 12 of 12 (2,684 commits and 3,727 port cycles of session reset checked)

The two new mutants that the draw placed on the count (the flag's branch in
IDLE, and ``!ignore_taken`` stuck at 0) are caught, by ``late_alloc`` and
``e2e``.

Not checked
-----------

- The saturation itself: no bench run makes 31 ignored frames wait, because
  the model cannot say how many the port counts once the count is full.
- The bound of at most one waiting frame with frames of at least 60 bytes
  is argued from the sequencer's schedule in the specification and not
  measured.
- Synthesis, timing, gate-level runs and the top's mutants on the changed
  partition: P10 signed off the RTL before this change, so the partition
  needs a new run (five flops and a 5-bit incrementer more).
- ``lock`` fails on this branch because its two limits files differ from
  the locked copies (cell and die-area goals); the change touches neither.
