C2: the bitmap's forwarding against the sequencer's schedule
=============================================================

The requirements ask for the bitmap read-merge-write with forwarding in one
cycle, registered read data to bank write. The merge runs in every commit:
the read word is registered with no logic in front of it, and one cycle
takes it through the row-valid gate and the merge into the bank's write
data. The forward path (``s1_forward`` in ``rtl/port/tpr_port_bitmap.sv``,
the select of the data register between the bank output and the merged
word) serves a read issued in the cycle after a commit read of the same row.
This record shows that no port input reaches it, and how that is checked.

The port-side sequence
----------------------

The closest the ports come is one session's segments back to back in the
shortest frames: one-unit segments of 20 words with no idle word between
them, and a last segment of two payload bytes, 16 words. The section
``shortest_segments`` of the bench run ``bitmap`` sends these on every port,
in one bitmap row and across rows 0 and 1, in frame order and reversed
(one bitmap update every 16 to 20 port cycles, at one word per port cycle).
Every message completes, so every merge keeps the units of the commits
before it. Writing that case found the fault of record RTL 2 (the tags of a
16-word segment followed without a gap), fixed before the figures below.

Why the path is never taken
---------------------------

The cycle-by-cycle argument is in the Port partition specification (section
Offset check and bitmap), and review row R19 repeats it. In short: a commit
starts in the controller's COMMIT state in cycle *c* and reads its last row
in *c* + 1 (one row) to *c* + 6 (four rows). The controller then spends the
DRAIN steps 0 to 6 in cycles *c* + 1 to *c* + 7, one per cycle with no input
that skips them, and can decide again, which is the only place a check
starts, at *c* + 8. The next command's first read therefore comes at *c* + 9
at the earliest, where forwarding needs it in the cycle right after the
commit's last read. Within one command each row is read once.

The check
---------

``tb/tpr_port_forward_check.sv`` is bound into every bitmap engine by
``tests/reset_check.py`` (``make reset-check``, in CI), which builds a second
bench from the same sources and runs all twelve bench runs; it fails when it
cannot build or run, when a run fails, or when a run does not report four
checkers of each kind. The checker asserts that ``s1_forward`` never rises
and reports the commits and checks it saw, the number of forwards, and two
distances at the closest: from a commit's start to the next command's start,
and from a commit read of a row to the next read of that row (1 would be a
forward).

.. list-table::
   :header-rows: 1

   * - Run
     - Bitmap commits
     - Forwards
     - Next command after a commit's start
     - Next read of a committed row
   * - workload
     - 32
     - 0
     - 69
     - 139
   * - overrate
     - 5
     - 0
     - 1,136
     - 1,135
   * - restart
     - 142
     - 0
     - 72
     - 87
   * - resets
     - 59
     - 0
     - 53
     - 53
   * - minreset
     - 112
     - 0
     - 46
     - 46
   * - sweep
     - 176
     - 0
     - 45
     - 45
   * - drops
     - 391
     - 0
     - 20
     - 20
   * - pool
     - 215
     - 0
     - 15
     - 30
   * - e2e
     - 101
     - 0
     - 70
     - 70
   * - late_alloc
     - 79
     - 0
     - 30
     - 30
   * - bitmap
     - 642
     - 0
     - 10
     - 10
   * - queue
     - 104
     - 0
     - 30
     - 30

The closest, 10 cycles, comes from the reversed messages of
``shortest_segments``, where a one-unit segment follows the 16-word last
segment without a gap; the structural bound is 8 (*c* + 8 against *c*).

The check seen to fail
----------------------

A copy of the RTL outside the committed files
(``build/fwd_variant/rtl``), whose controller starts a check of the
committed rows again in the cycle after each commit starts, was run with
``python3 tests/reset_check.py --rtl build/fwd_variant/rtl``. Every one of
the twelve runs failed at its first commit, for example::

    FAIL +test=bitmap +seed=11: [3357000] %Error: tpr_port_forward_check.sv:46: Assertion failed in
      tpr_tb.dut.u_port2.u_session.u_bitmap.u_forward_check: ...: bitmap read of context 0 row 0
      forwarded from the commit write in flight
    reset_check: 0 passed, 12 failed

The sign-off bench alone (``signoff run signoff/tpr_top.toml --only
design,bench`` on a scratch copy with that controller) passes eleven of the
twelve runs. Only ``bitmap`` fails, on port 2's ``OVERLAP`` counter
(``register 0223 reads 00000000, expected 00000011``): the check started in
the cycle after a two-row commit replaces the commit's command before its
second row is read, so that row keeps its old units.

Mutants
-------

The partition's draw (``signoff run signoff/tpr_port.toml --only
lock,design,bench,mutants``) places no mutant on the forward path: none on
``s1_forward``, on its terms or on the select of ``s2_data``. Of the four
survivors, one is in the bitmap engine, ``s2_last`` without reset; it is not
on the path, and it cannot show, because ``s2_last`` is loaded from
``s1_last`` at every edge and read only with ``s2_valid``, which is reset.
The same mutant was set aside as unobservable in the run before (27 of 30),
so the partition's count is 26 or 27 of 30 depending on that analysis. A
mutant on the forward path would survive every bench run, for the reason
above.

Not checked
-----------

- The forward path itself is not exercised by any bench run; only the
  copy above drives it, and there the forwarded word was not compared on
  its own (the run's messages, which a one-row re-check leaves intact,
  were).
- The Murphi bitmap model still has the earlier schedule with held read
  registers (``doc/spec_models.rst``, Limits), not the re-reading commit.
