RTL 2: session tags of a 16-word segment followed without a gap
=================================================================

Cause
-----

The bench case written to bring the bitmap's forwarding as close as the
ports allow (section ``shortest_segments`` of the ``bitmap`` run, commit
9cb89ca) sends one-unit segments of one session back to back, with a last
segment of two payload bytes, the shortest segment at 16 words, in frame
order and reversed. On the RTL of c73c951 every port lost both reversed
messages and counted one ``NOCONTEXT`` (``signoff run signoff/tpr_top.toml
--only lock,design,bench``; the other eleven runs passed)::

    BENCH FAIL: 201360.2 ns: port 1 message 20 (length 98, tag 0) never arrived
    BENCH FAIL: 202676.8 ns: port 2 message 3 (length 98, tag 0) never arrived
    BENCH FAIL: 205951.7 ns: port 3 message 3 (length 98, tag 0) never arrived
    BENCH FAIL: 207868.3 ns: port 0 message 20 (length 98, tag 0) never arrived
    BENCH FAIL: 220776.1 ns: port 0 message 22 (length 1058, tag 0) never arrived
    BENCH FAIL: 227442.5 ns: port 1 message 22 (length 1058, tag 0) never arrived
    BENCH FAIL: 234108.9 ns: port 2 message 5 (length 1058, tag 0) never arrived
    BENCH FAIL: 240775.3 ns: port 3 message 5 (length 1058, tag 0) never arrived
    BENCH FAIL: 241350.3 ns: register 0200 reads 00000015, expected 00000017 (mask ffffffff)
    BENCH FAIL: 241641.9 ns: register 0207 reads 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL: 241933.6 ns: register 0210 reads 00000015, expected 00000017 (mask ffffffff)
    BENCH FAIL: 242225.2 ns: register 0217 reads 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL: 242516.9 ns: register 0220 reads 00000004, expected 00000006 (mask ffffffff)
    BENCH FAIL: 242808.5 ns: register 0227 reads 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL: 243100.2 ns: register 0230 reads 00000004, expected 00000006 (mask ffffffff)
    BENCH FAIL: 243391.9 ns: register 0237 reads 00000001, expected 00000000 (mask ffffffff)
    BENCH FAIL: 243683.5 ns: register 0300 reads 00000032, expected 0000003a (mask ffffffff)

A probe bound into the session controller of port 1 (outside the committed
files) showed the sequence. In the reversed messages the 16-word last
segment comes first. The walker reset both tag CRCs to 0xFFFF_FFFF with the
next frame's first word, registered at edge 16 and processed to edge 17,
and the segment's decision is registered at edge 18. For the 98-byte message
the segment opened a new session, and the CAM took the reset lookup tag, so
its next segment missed and opened a second context (the ALLOC records of
the two show contexts 0 and 1). For the 1,058-byte message, whose session
was open, the decision compared the reset check tag with the context's and
dropped the last segment with ``NOCONTEXT``. A frame of 17 words or more
was safe only while its decision came on time.

Fix
---

``rtl/port/tpr_port_walker.sv`` no longer resets the tags at the start of
frame. Each CRC restarts at the first key word instead: the step at
position 6 starts from 0xFFFF_FFFF rather than from the register. The tags
of a frame then hold until edge 7 of the next frame, that is through a
decision registered at edge 23 for a 16-word segment, five edges after the
nominal edge 18, where the previous segment's item delays a decision by one
edge at most. The change adds no flop: the start value moves from the
start-of-frame branch to the input of the CRC step. The Port partition
specification (section Session key and tags) says so, and the design review
table has the case as R20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (9cb89ca)
     - After
   * - top bench, 12 runs
     - ``bitmap`` fails (8 messages lost, counter 7 at 1 on every port)
     - 12 of 12 pass (58 s of runs)
   * - partition bench (``signoff/tpr_port.toml``), 12 runs on 4 instances
     - not run
     - 12 of 12 pass
   * - partition mutants, all modules / control logic
     - 27 of 30 / 20 of 20 (c73c951)
     - 26 of 30 / 20 of 20, the same draw: ``s2_last`` without reset, set
       aside as unobservable before, now survives (record C2); the other
       survivors are the ``tpr_sync`` flop and ``scan_due`` without reset
       and the request chain's ``request_sync_n & chain3_n`` stuck at 1
   * - coverage, top
     - 97.8% lines, 96.8% branches (c73c951)
     - 97.8% lines, 96.8% branches
   * - ``make reset-check CPUS=8-10``
     - not run
     - 12 of 12, with the forward check of record C2
   * - top, as ``make ci`` runs it (``--only
       lock,design,bench,coverage,mutants``, at 252c970)
     - not run
     - bench 12 of 12, 97.8% lines, 96.8% branches, mutants 24 of 30 (the
       six survivors of ``signoff/pending``, open) and 18 of 20 in control
       logic

Not checked
-----------

- Synthesis and timing: the CRC step takes one OR level more at its input
  (the start value selected by position 6); P10 timed the old walker.
- A decision later than edge 23 after a 16-word segment followed by a frame
  of seven words or more, which the cycle budget excludes, would still read
  the next frame's tags.
- Gate-level runs on the changed partition.
