Protocol models
===============

Two parts of Morlaix-TPR carry protocol state across a clock boundary or
through a pipeline, so we model-check them before their RTL exists. The
record model (``proto/record.m``) covers the record and credit protocol
between a port partition and the core across port stop, port reset and
restart. The bitmap model (``proto/bitmap.m``) covers the bitmap
read-merge-write pipeline of one port, cycle by cycle. Both are Murphi,
checked with rumur, and both model the documents (Morlaix-TPR architecture
and Morlaix-TPR interface), not the RTL.

``make model`` at the top runs ``make -C proto all``. The generated C and
the verifiers go to ``build/proto``, compiled with ``-O2 -mcx16`` and run
with two threads. A run fails on any error, and a run that is still going
after 300 s is killed and fails too. ``make -C proto broken`` runs the
deliberately wrong variants listed below, each of which must stop on an
error. The variants are made by ``sed`` on a copy of the model in the build
folder, switching one constant at the top of the model.

Record model
------------

Each port has its session logic (open contexts, the blocks it holds, the
DESC or RELEASE item it is writing), its credit FIFO and its write FIFO.
The core has, per port, a reader in one of two modes, an item assembler and
the open-context vector. The block table, the message queue and the readout
are shared. Every port action writes at most one record, because a record
and its write pointer move on the same port edge.

.. list-table::
   :header-rows: 1

   * - Element
     - In the model
   * - write FIFO
     - an ordered channel of 2 records per port (4 in the contexts run)
   * - credit FIFO
     - 2 entries instead of 4, kept as a set, so the port may pop any credit it holds
   * - block table
     - FREE, CREDIT(p), FILLING(p), QUEUED, READING; any FREE block may be credited
   * - ALLOC
     - written in the action that pops the credit, with context and new-session flag
   * - DATA
     - one per block, naming its block and (for the check only) its context
   * - DESC, RELEASE
     - a head and two LIST records; the first LIST names the blocks, the second none
   * - RESTART
     - the first record after the session reset ends
   * - port phases
     - running, draining (request asserted, old state still writing), in reset
   * - reader modes
     - live, and dropping from a port-down flush until RESTART

The core acts on a record as the interface states. Any record that the
reader's state does not expect stops the check: an ALLOC for a block not
CREDIT for that port, a DATA for a block not FILLING for that port or owned
by another session, a record other than LIST or RESTART inside an item, a
DESC or RELEASE that names a block the session does not own or leaves one
out, a new-session ALLOC on an open context and an ALLOC for a context that
is not open.

A ghost counter per port follows the sessions that the port has opened and
the core has not yet settled. A new-session ALLOC adds one. A DESC or
RELEASE acted on, an open context counted at a flush, and a new-session
ALLOC dropped in the dropping mode each take one away. The checks are:

* every record above arrives in a state that expects it (ownership, order);
* no session is settled twice (the counter never goes below zero);
* a CREDIT block is always in its port's credit FIFO or named by an ALLOC
  in flight, and a block that a running port holds is FILLING for it or
  named by its ALLOC in flight;
* at rest (every port running and idle, every FIFO empty, every reader
  live, the queue read out) every block is FREE or in a credit FIFO, and
  every session has been completed, released or counted as flushed, so the
  flushed-session count equals the sessions open at the stop;
* rest is reachable from every state (a rumur ``liveness`` property), which
  covers deadlock and any block that never comes back.

Reordering of the level and the pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core may take the port-down flush at any time from the port request
until the port writes RESTART. Records still in the write FIFO at that
point stand for records whose write pointer has not reached the core yet,
so the down level overtakes every one of them in some run. This covers the
visibility lag of the Gray pointer, records still in the grant loop and the
four-cycle filter on the level. The condition that every visible record is
consumed before the flush is therefore not in the model. It only decides
which items complete and which sessions count as flushed, and the model
shows that the drop rule is safe without it.

Bitmap model
------------

The model has one port with two contexts of two bitmap words of two units
each, so a segment is any run of one to four units and spans one or two
words. One Murphi rule is one port cycle. Its parameters are the inputs of
that cycle: a new segment (its units, its context, whether it allocates the
context) and the end of frame of the oldest segment in flight, good or bad.

.. list-table::
   :header-rows: 1

   * - Element
     - In the model
   * - bitmap bank
     - single port, synchronous read (data one cycle after the read), stale ones after power-up
   * - row-valid flops
     - a clear flop reads as zero, every write sets it, allocation clears the context's rows, the port reset clears all
   * - read register
     - one per word of each segment in flight, loaded the cycle after the read and held to the commit
   * - merge and write
     - at end of frame, one word per cycle, register OR segment units into the bank's write data
   * - forwarding
     - every write passes its merged word to any read register of the same row, both the one loading in that cycle and one already held
   * - spacing
     - a new segment's check starts at least 16 cycles after the previous one
   * - segments in flight
     - at most two

The checks are that the bank with its row-valid flops always equals the set
of units received (apart from the rows of the commit being written), that
the read registers hold the units received when the commit is decided, that
overlap is found exactly when a unit was already received, and that a bad
or overlapping segment writes nothing.

Results
-------

Runs of ``make -C proto all`` and ``make -C proto broken`` on this machine,
two threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``record``
     - 2 ports, 1 context each, 3 blocks, FIFO 2, 2 credits
     - 1,711,230
     - 94 s
     - no error, liveness proved
   * - ``record-contexts``
     - 1 port, 2 contexts, 4 blocks, FIFO 4, 2 credits
     - 220,498
     - 10 s
     - no error, liveness proved
   * - ``bitmap``
     - 2 contexts, 2 words of 2 units, 2 segments in flight
     - 9,888,592
     - 186 s
     - no error

``make -C proto all`` took 309 s in all, compiling included, so each run is well inside its 300 s
limit but the bitmap run has less than a factor of two in hand. Two ports with
two contexts each do not finish in 300 s (over 7 million
states, still growing), and neither does the liveness proof of two ports
with 4 blocks. We split the size into the two record runs above. The first
makes requests of two ports meet on the shared pool, the second makes two
sessions of one port meet on its credits, FIFO and flush count.

Each wrong variant stops on an error. All but the last stop within a
second, because they fail a safety check early. The last one removes the
end of readout, which breaks no safety check, so it is found only by the
liveness proof after the whole state space (1,711,229 states, 217 s).

.. list-table::
   :header-rows: 1

   * - Variant
     - Changed constant
     - First error
     - States
   * - ``record-no-late-count``
     - ``LATE_ALLOC_COUNTS`` false (the documented flush count)
     - session left unsettled at rest
     - 2,074
   * - ``record-no-late-free``
     - ``LATE_ALLOC_FREES`` false
     - CREDIT block neither in a credit FIFO nor named by an ALLOC
     - 182
   * - ``record-no-drop``
     - ``DROP_AFTER_FLUSH`` false (finding R4 unfixed)
     - DATA into a block not FILLING for the port
     - 608
   * - ``record-no-readout``
     - the rule that ends a readout disabled
     - liveness property violated, rest unreachable
     - 1,711,229
   * - ``bitmap-no-forward``
     - ``FORWARD`` false
     - read register differs from the units received
     - 5,332
   * - ``bitmap-no-yield``
     - ``READ_YIELDS_TO_WRITE`` false (the documented pipeline)
     - check read and commit write in one cycle
     - 1,919
   * - ``bitmap-no-clear``
     - ``CLEAR_ON_ALLOCATION`` false
     - bank differs from the units received
     - 888
   * - ``bitmap-bad-commit``
     - ``COMMIT_ONLY_GOOD`` false
     - bank differs from the units received
     - 63

Findings
--------

Two runs fail on the protocol exactly as the documents give it, and the
passing models carry our fix for each. The specification and the interface
must take the fixes over.

Late new-session ALLOC is not counted
  Port 1 pops a credit for the first block of a new session and writes its
  ALLOC, then sleep rises. The core sees the port down before the write
  pointer and flushes with an empty open-context vector, so it counts
  nothing. After the restart the ALLOC is taken in the dropping mode, its
  block is freed and the session is counted nowhere, neither completed nor
  flushed. Our fix is that a new-session ALLOC dropped between a port-down
  flush and RESTART also adds one to the flushed-session counter
  (``PORT_COUNT[N][10]``). The count is then every session that received a
  block before the session reset and whose DESC or RELEASE the core did not
  take before the flush, which the reference model can predict.

Check read and commit write meet on the single-port bank
  A segment's check read starts 16 cycles after the previous one. When the
  previous segment's end of frame arrives in the cycle of that read, the
  commit write and the check read both need the bitmap bank, which has one
  port, and the documents give no order. Our fix is that the write goes
  first and the check read waits one cycle. This is a stall that the
  architecture does not state yet.

Testbench cases
---------------

Every counterexample, including those of the wrong variants, becomes a case
in the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Source
     - Case
     - Expected
   * - late new-session ALLOC
     - stop a port clock in the cycle after it pops the credit for the first
       block of a new session, hold it stopped for at least 20 core cycles,
       then restart
     - flushed-session counter up by one, the block back in the free list
       (all 128 blocks can be allocated afterwards)
   * - bank conflict
     - two back-to-back segments on one port, sweeping the idle gap before the
       second frame by one word at a time so that its check read meets every
       cycle of the first segment's commit write
     - both segments committed, message complete and correct
   * - ``record-no-late-free``
     - sleep in the cycle of an ALLOC, core flush before the ALLOC is read
     - the block returns to FREE before RESTART
   * - ``record-no-drop``
     - sleep in the cycle of a DATA record that follows an ALLOC, with the
       flush taken between them
     - no DATA written, no block held after the restart
   * - ``bitmap-no-forward``
     - two segments of one session carrying the same unit, the second one's
       check read issued one cycle before the first one's commit write
     - the second segment dropped with ``OVERLAP``
   * - ``bitmap-no-clear``
     - a context reused for a new session after a segment set units in it
     - the new session sees none of the old units
   * - ``bitmap-bad-commit``
     - a segment ending with ``rx_err`` on a fresh context, then a segment
       with the same units
     - the second segment accepted, no ``OVERLAP``

Decisions
---------

The documents leave these points open, and the models fix them as follows.

* A session opens in the core with its first ALLOC. The port writes no DESC
  or RELEASE for a session that never received a block, and the core treats
  a DESC or RELEASE for a context that is not open as an error.
* The three records of a DESC or RELEASE item are written in consecutive
  records of the FIFO. Only RESTART may cut an item short.
* The old session state may write any number of records between the port
  request and its session reset. The documents bound this to two port
  edges, so the model covers more than the design does.
* The fall of the down level reaches the core before the port writes
  RESTART, because RESTART waits four port edges after the request ends and
  the level crosses through two core flops. The model relies on this and
  does not check it. A level seen after RESTART would flush the new epoch.
* A flush frees every FILLING block of the port and discards the item being
  assembled. A RESTART read in the live mode flushes, one read in the
  dropping mode only ends the drop.
* SEEK is folded into DATA, because the reader's address register only
  forwards the block that SEEK loaded. EVENT is left out, because it changes
  no block or session state.
* In the bitmap pipeline the update is the check read after the header,
  its registered word held to the commit, and one write per word from the
  register through the merge. The commit is taken where the segment's last
  payload record leaves the delay line, so the next segment's check read
  can come before the previous commit. Only the 16-cycle spacing of check
  starts limits it.
* We read "takes the forwarded merged word" as every write updating any
  read register of the same row, whether it loads in that cycle or is
  already held. Overlap is decided from the held registers at the commit,
  which is the same result as deciding it when the payload leaves the delay
  line, because the previous commit comes first.
* A context is allocated again only when none of its segments is in
  flight, and at most two segments are in flight. The port reset is taken
  only between segments.

Limits
------

The Port partition specification (section Offset check and bitmap) now
fixes a different bitmap schedule from the one modelled here. There the
commit is taken as soon as the end of the frame reaches the controller, it
re-reads its rows instead of holding the words read by the check, and reads
pause while the bank writes, so the forwarding path is never taken. The
pause agrees with our write-first decision. The model does not cover the
re-reading commit, and it must be brought to that schedule before the
bitmap RTL is signed off. The same specification frees a session without
blocks without a RELEASE, which agrees with our first decision above.

The record model leaves out the grant loop as a separate stage, the
four-cycle filter, the counters, the E2E checker, pool data, timeouts, the
``POOL`` and ``OVERFLOW`` drops (a port with a full FIFO waits), sessions of
more than two blocks and the sixteen-entry block lists. The credit FIFO has
2 entries instead of 4. The bitmap model leaves out the pointer bank, the
lookup, segments of three words, the last-segment rule and completion, and
port resets in the middle of a segment. Neither model checks timing. The
orderings that the record model relies on (the level against RESTART, the
request reaching the session logic within two port edges) must be shown by
the crossing constraints and the restart testbench run.
