Top level design notes
======================

``tpr_top`` takes records from the four port partitions, writes their payload into
the buffer pool, links each finished message's blocks and reads the message out
through the E2E checker. It also keeps the free list of pool blocks, hands credits to
the partitions and serves the configuration stream. Everything here runs on
``clk_core`` and is reset by the core reset synchronizer, whose output also reaches
every partition as ``core_rst_n``. The ports, records and registers are those of the
Morlaix-TPR interface specification. This document explains how the top meets them
and fixes the points that the specification leaves open.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``tpr_record_intake``
     - arrival registers, request and grant loop, record stage
   * - ``tpr_record_engine``
     - acts on the record in the stage, item assembly, open contexts, flushes
   * - ``tpr_block_table``
     - block states, next pointers, lowest free block
   * - ``tpr_credit_feeder``
     - credits to the partitions
   * - ``tpr_readout``
     - message start, beat issue, block release
   * - ``tpr_pool``
     - eight banks, bank arbitration, read registers and selects
   * - ``tpr_e2e_checker``
     - CRC, header fields, Data ID table, status
   * - ``tpr_message_output``
     - beat and status FIFOs, ``msg_t*`` registers
   * - ``tpr_counters``
     - port and E2E counters
   * - ``tpr_config``
     - command parser, ``PORT_CFG``, settings crossing, read responses
   * - ``tpr_row_fifo``
     - FIFO with a clock gate per row (message queue, beat and status FIFOs)

Record loop
-----------

Each partition's ``rec_req`` and its record bus are registered on arrival. The grant
register ``rec_grant`` is set at edge G. The port samples it at G+1 and answers at
G+2, and the arrival register takes the record at G+3. The record moves into the
record stage at G+4 at the earliest and is acted on in the cycle that follows. A port
answers only a grant, so we ignore ``rec_valid`` unless a grant to that port was made
three cycles earlier.

A port holds at most one record between its grant and the record stage. It is not
granted again while its grant is in flight or its arrival register is full, and it
becomes eligible in the cycle its record moves to the stage. One port can therefore be
granted every fourth cycle (30 M records/s) and four ports together fill every cycle.
Because ``rec_req`` is sampled after the previous grant has been seen by the port, the
loop makes no empty grants with a port that lowers ``rec_req`` as it takes the grant.
The grant goes round robin over the eligible ports, starting after the last granted
one.

Records move to the stage in arrival order, which is grant order, through a
four-entry queue of port numbers. The stage holds one record. When the stage stalls,
every arrival register fills and granting stops, and the partitions' write FIFOs take
the backlog. Nothing is stalled toward the MACs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - G
     - ``rec_grant`` rises for one cycle
   * - G+1
     - port samples the grant
   * - G+2
     - ``rec_valid`` with the record
   * - G+3
     - arrival register, then a table read of its block's state
   * - G+4
     - record stage (earliest) with that state registered, decision, port eligible
       again in this cycle
   * - G+5
     - pool write and table write registered
   * - G+6
     - bank written, block table updated

Block table
-----------

The table holds a 4-bit state and a 7-bit next pointer for each of the 128 blocks. A
state is a kind and a tag. Kind 0 is FREE (tag 0), QUEUED (tag 2) or READING (tag 3).
The other kinds carry the port in the tag: CREDIT(p), FILLING(p) and LISTED(p). LISTED
is a state that the architecture document (section Buffer pool and blocks) does not
name. It marks a block that a DESC has named in a LIST record before the DESC is
complete, so that a flush can still free it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cause
   * - FREE
     - CREDIT(p)
     - credit feeder
   * - CREDIT(p)
     - FILLING(p)
     - ALLOC from port p
   * - CREDIT(p)
     - FREE
     - ALLOC from port p between its port-down flush and RESTART
   * - FILLING(p)
     - LISTED(p)
     - a DESC's LIST field, in range and in order
   * - FILLING(p)
     - QUEUED
     - the last field of a good DESC, in its committing cycle
   * - FILLING(p)
     - FREE
     - a RELEASE's LIST field, a DESC's LIST field past the message's end, or a flush
       of port p
   * - LISTED(p)
     - QUEUED
     - commit of a good DESC
   * - LISTED(p)
     - FREE
     - commit of a bad DESC, a new DESC or RELEASE replacing the item, or a flush
   * - QUEUED
     - READING
     - first read of the block
   * - QUEUED or READING
     - FREE
     - last read of the block

Three single-block ports change the table: the record engine, the credit feeder and
the readout. They can never name the same block in one cycle, because each acts only
on blocks in its own states. A sweep changes every FILLING and LISTED block of one port
(flush) or every LISTED block of one port (commit or replaced item) in the same cycle.
Each entry has its own clock gate, enabled when any of these hits it.

The record engine decides from a registered copy of its block's state
(``record_state``) and writes the table one cycle after the decision. We do this
because a 128:1 read in the decision cycle, followed by the fanout of the decision to
every entry, does not fit in a cycle. In each cycle the engine reads two states: the
block of the next field of the LIST in the stage, and the block named by the record
at the head of the arrival queue (the address for DATA, the low data byte for ALLOC
and LIST). Both reads start from registers: the LIST fields sit in a copy of the
record that shifts down one byte per field, each arrival register also stores the
block its record names, and the head port of the arrival queue has a register of its
own. The table answers with each entry's state after the coming edge, with the write
in flight and the readout already applied, and the engine forwards the decision of
the cycle and the credit on top. The credit is kept out of the table's answer because
the feeder picks late in the cycle, and it can come last because the feeder credits
only FREE blocks, which no decision touches. At the edge the engine keeps the read
that the stage will need next, or, when a LIST stalls, its own state forwarded with
all of these in the table's priority order. So ``record_state`` always equals the
block's state as if every write had been made at once.

For example, an ALLOC of block 9 decided in cycle t is written to the table at edge
t+2. A DATA into block 9 decided in cycle t+1 sees FILLING through the engine's
forward, and one in cycle t+2 through the table's state after the edge.

The delayed write changes nothing else that can be seen. A commit in cycle t writes
QUEUED at edge t+2, and the readout writes that block at edge t+4 at the earliest,
because the pushed entry is visible in cycle t+1, the readout starts at edge t+2 and
its first read fires in cycle t+3. The free vector sees engine frees one cycle later.

Credit feeder
-------------

A registered 128-bit vector marks the FREE blocks. The lowest set bit is found in two
levels: the first free block within each group of eight, and the first of the sixteen
groups with any free block. The block picked in a cycle is cleared from
the vector at the same edge, since its CREDIT state is not yet visible to the vector,
so a block is never handed out twice. A block freed by the readout in cycle t can be
credited from t+2, and one freed by the record engine from t+3.

A port is eligible when its registered ``blk_req`` is high and it has not had a credit
in the last three cycles. The feeder credits one eligible port per cycle, round robin,
when a free block exists. ``blk_req`` is low from the second cycle after the cycle of
the credit that fills the FIFO. Our registered copy follows one cycle later, which the
three-cycle wait covers. After reset all 128 blocks are FREE and each port holds four
credits within about 20 cycles.

Record engine
-------------

Most records take one cycle in the stage.

.. list-table::
   :header-rows: 1

   * - Record
     - Action
   * - SEEK
     - none (the port keeps the address)
   * - DATA
     - pool write if the block of ``rec_addr`` is FILLING(p), else dropped and counter 11
   * - ALLOC
     - CREDIT(p) to FILLING(p) and, with the new-session bit, sets the open-context bit; else counter 11
   * - DESC, RELEASE
     - opens the item: kind, context, length
   * - LIST
     - one cycle per field (below)
   * - EVENT
     - counter c for code c of 1 to 9 and 12, other codes ignored
   * - RESTART
     - flush of port p unless the port was flushed since its last RESTART, counter 13

A LIST record stays in the stage for one cycle per field it needs, at most eight.
Field f of the j-th LIST is block index k = 8j + f. For a DESC of length L the item
needs n = ceil(L / 256) blocks. Each field k < n must be valid and FILLING(p). It is
then made LISTED(p), linked (``next`` of the previous block is set to it, or it
becomes the head for k = 0) and counted. A missing or foreign field marks the item bad,
and the remaining fields still take their cycles but change nothing. A length of 0 or over 4,096 marks the item bad
when it opens. Fields with k of n or more count nothing. For a RELEASE every valid field
that is FILLING(p) is made FREE, and a valid field that is not counts the item as bad.
A LIST stops after field 7, or after the last field the item needs (DESC), or after
the last valid field (RELEASE). A DESC also goes on past the fields it needs while the
rest of the LIST holds valid fields, and frees each of them that is FILLING(p). An
errored frame can leave blocks allocated past the message's end (a segment of another
message whose Request ID was hit by a bit error, say), and nothing else would free them
while the port stays up.

The second LIST commits the item in its last cycle. A good DESC (not bad, n blocks
counted) turns every LISTED(p) block QUEUED, the block of that cycle going straight to
QUEUED, pushes ``{port, head, length}`` to the message queue and counts counter 0. A
bad DESC frees its LISTED(p) blocks and counts counter 11, and no message is queued.
A bad RELEASE counts counter 11. Either kind clears the item's open-context bit. A DESC
whose second LIST finds the message queue full waits in the stage.

For example, a 300-byte DESC needs two blocks. Its first LIST takes two cycles
(fields 0 and 1) and its second LIST takes one cycle, which commits it. A 4,096-byte
DESC takes eight cycles for each LIST.

A LIST with no open item is ignored. A DESC or RELEASE that arrives while an item is
open replaces it, frees the old item's LISTED blocks and counts counter 11. Neither
happens with a correct partition.

Open contexts and flushes
-------------------------

Each port has a 64-bit open-context vector. A new-session ALLOC that is accepted sets
the context's bit, and the commit of a DESC or RELEASE clears it.

A flush of port p frees every FILLING(p) and LISTED(p) block, leaves CREDIT(p) blocks
for the restarted port, drops the open item, clears the vector and adds its population
count to counter 10. The vector is copied at the flush, the engine counts its bits in
the next two cycles (eight byte counts, then their sum), and the counter adds the
result two cycles later, so counter 10 changes at edge t+5 for a flush in cycle t. A
port is flushed once per epoch, at whichever comes first:

* ``pst_down`` (registered) has been high for four cycles, the port does not request,
  no grant is in flight to it, its arrival register is empty and the stage holds none
  of its records;
* RESTART reaches the stage and the port has not been flushed since its last RESTART.

From a port-down flush until its RESTART the port's records are dropped without
counting, except that an ALLOC whose block is CREDIT(p) returns the block to FREE. The
RESTART clears the drop state and counts counter 13. A port-down flush waits for a
cycle in which the stage does not sweep, because a cycle carries one sweep. The
interface outcome for a DESC in flight during a flush follows: a DESC committed before
the flush is a queued message, and one that arrives later is dropped, its session
already counted by the flush.

Pool
----

The pool is eight 512 x 64 banks. A pool address is ``{block, word}``, the bank is
address[2:0] and the row is address[11:3], so consecutive words of a block rotate over
the banks. The engine registers one write per cycle and the readout holds one read
request. When both name one bank the write is made and the read is reported blocked and
retried in the next cycle. Because both streams advance by one bank per beat, a
blocked read falls out of step with the write stream at once.

Read data takes four registered steps to the checker. Each bank's output is registered
beside the bank with no logic in between, and the register is clock-gated by the read
that fired there. Each bank group of four (banks 0 to 3, 4 to 7) stands two banks in
each bank column (even banks west, odd banks east), so its 4:1 select is a 2:1 select
of each column's pair, made of kit cells inside that column's part of the pin channel,
and a 2:1 select into the group register. Only 64 bits then leave each part of the
channel. The 2:1 select between the groups loads the beat register beside the
checker. A tag (valid, bank, beat flags, port) runs alongside.

.. list-table::
   :header-rows: 1

   * - Edge after the read fires
     - Register
   * - 1
     - bank read (macro output about 6.6 ns later)
   * - 2
     - bank read register
   * - 3
     - group register (2:1 per column, then 2:1)
   * - 4
     - beat register (2:1), CRC step
   * - 5
     - beat FIFO
   * - 6
     - ``msg_t*`` registers (earliest)

Message queue and readout
-------------------------

The message queue holds 128 entries of ``{port, head block, length}``, one for each
pool block. Every queued message holds at least one block, so the queue is never full
while a DESC waits to be queued, and a run of short messages behind four long ones is
never held up by it. The readout
takes the head entry when it is idle and fewer than four messages wait for their
status. It issues one beat per cycle, ceil(L / 8) beats in all, starting at word 0 of
the head block and taking the next pointer after word 31. A block turns READING when
its first read fires and FREE when its last read fires (word 31 or the message's last
beat). The next pointer is read when word 31 is issued, before the block is freed.

A beat is issued only while fewer than seven beats are between the issue register and
the output registers, which is the depth of the beat FIFO. A beat issued in cycle t
reaches the issue register at edge t+1 and the ``msg_t*`` registers at edge t+7 at the
earliest (the six edges of the table above), and its slot is returned at that edge, so
it can be used again in cycle t+7. Seven slots therefore allow one beat per cycle when
``msg_tready`` stays high. A last beat
fires only when three cycles have passed since the previous last beat, so at most one
message is in the E2E finish stages. The readout needs one idle cycle between
messages.

E2E checker
-----------

The CRC register takes a step in the beat register's cycle. The step is chosen per
beat from the bytes that count toward the CRC:

* beat 0, bytes 0 to 7 (Length, Counter, Data ID), from the initial value 0xFFFFFFFF;
* beat 1, bytes 4 to 7 only, because bytes 0 to 3 are the CRC field;
* later beats, all their bytes.

The main step is 8 bytes (two 4-byte XOR networks in series), 4 bytes or none. A last
beat can leave up to three bytes over, which the finish stages add. So a 13-byte
message has 8 bytes in beat 0 and one byte (byte 12) in beat 1, which finish stage 1
skips and finish stage 2 adds as a 1-byte step. A 4,096-byte message ends on a full
beat and the finish stages add nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - beat (cycle t, last beat)
     - main step, header fields, byte count, leftover bytes registered
   * - finish 1 (t+1)
     - 2-byte step, Data ID lookup (lowest valid matching entry, its ``max_delta``,
       last Counter and seen bit), Length check
   * - finish 2 (t+2)
     - 1-byte step, final XOR and CRC compare, Counter delta
   * - finish 3 (t+3)
     - status, Counter store, status FIFO, E2E counter

The Length check requires a message of 12 bytes or more whose Length field equals the
message length. The lookup cycle is finish 1. A ``DID_VALUE`` or ``DID_CTRL`` write
executed in finish 1 or later takes effect after the lookup, so the message uses the
old entry, and it does not store its Counter into the entry, because the write clears
``DID_STATE`` after the lookup. A write executed in finish 3 wins over the store in the
same edge. The last-beat spacing keeps messages apart, so no store needs forwarding to
the next lookup.

The output holds a last beat at the head of the beat FIFO until its status has reached
the status FIFO. TUSER carries the port on every beat and the status on the last.

Configuration
-------------

``cfg_tdata`` arrives 3.8 ns into the cycle, so a taken command is registered and
executed in the next cycle. A write changes its register at the end of that cycle and
a read forms its response from the registers in that cycle, so the response appears on
``sts_tdata`` two cycles after the handshake. A read executed right after a write sees
the write. ``cfg_tready`` is low for the two cycles after a read is taken and until its
response is accepted. It is low during reset and rises in the first cycle after the
core reset is released.

Each port's settings bus ``pcfg_data`` is a register that copies ``PORT_CFG[N]`` when
the value is dirty and at least six cycles have passed since the last copy, and
``pcfg_toggle`` changes with each copy. A write reaches the bus in 2 to 8 cycles after
its handshake. Bits 15:13 of ``PORT_CFG`` are not stored and read 0.

Counters
--------

Each record makes at most one counter event, so the port counters other than counter
10 share one incrementer. Counter 10 has its own adder for the flush count, and the
five E2E counters share a third. Every group first registers the selected counter's
value and a one-hot enable. The E2E and counter 10 adders then write their sum at the
next edge. The shared incrementer also registers its sum, because the sum reaches
1,664 flops, so an engine event registered at edge e changes its counter at edge
e+3. A counter selected while its previous event is still in the pipeline takes the
newer value from the pipeline. Every counter is clock-gated by its own enable. A
counter read before its increment is written returns the old value.

Counter 12 counts the EVENT records with code 12, and the port writes one for
each ignored frame. The port holds up to 31 ignored frames whose EVENT is not
yet written and does not report one that finds 31 waiting, so the counter is
exact while fewer than 31 wait at once, which frames of at least 60 bytes
always keep (Port partition, section Header walker).

Size
----

The register map and the pool fix most of the storage: 1,952 counter bits, 2,112 Data
ID table bits, 1,408 block table bits, 2,816 message queue bits (128 entries of 22) and
704 read data register bits, about 9,000 flops before any pipeline or control. The
synthesis of the RTL at freeze (Yosys, slow-corner library, partitions and banks as
black boxes) gives the counts below, about 3.4 times the 15,000 cells first
estimated.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - flops
     - 11,986
     - 587,000
   * - clock gates
     - 568
     - 17,500
   * - logic
     - 38,633
     - 365,338
   * - total without buffers and ties
     - 51,195
     - 969,838

The storage above takes about 9,000 of the flops, and pipeline and control registers
the other 3,000. The count leaves out the 54,503 buffers (491,944 um2) and two tie
cells that synthesis adds.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - configuration timing
     - a command executes in the cycle after its handshake, and the read response
       follows one cycle later
   * - frames ignored (counter 12)
     - counted from an EVENT record with code 12, one per ignored frame; the
       port does not report an ignored frame that finds 31 waiting for their
       EVENT
   * - EVENT codes 0, 10, 11, 13 to 15
     - ignored
   * - records dropped between a port-down flush and RESTART
     - not counted
   * - DESC with a missing or foreign block, or a length of 0 or over 4,096
     - blocks freed, no message, counter 11 once, counter 0 not counted
   * - RELEASE naming a block the port does not own
     - that field ignored, counter 11 once for the item
   * - counter 0
     - counts DESCs committed as messages
   * - E2E counters
     - count when the status is set, before the last beat leaves
   * - ``PORT_CFG`` bits 15:13
     - read 0
   * - grant rate
     - one grant per port every four cycles at most
   * - block state
     - 4 bits with the extra LISTED(p) kind
