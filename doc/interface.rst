Morlaix-TPR interface
=====================

Morlaix-TPR takes the receive streams of four 1000BASE-T1 ports, reassembles
SOME/IP-TP segments into whole messages, checks each message with AUTOSAR E2E
Profile 4 and hands it to the switch core on one AXI4-Stream. This document
gives every port and register of the two hardened levels, ``tpr_top`` and
``tpr_port``, and the outcome wherever two requests meet on one resource.
Times are in cycles of the clock named beside each signal.

Top level ports
---------------

The south ports repeat for each port partition N = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, at least 100 ns
   * - ``clk_pN``
     - in
     - 1
     -
     - receive clock of port N, 125 MHz, may stop in either level
   * - ``pN_rx_data``
     - in
     - 32
     - ``clk_pN``
     - receive word; the first byte on the wire is in bits 7:0
   * - ``pN_rx_be``
     - in
     - 4
     - ``clk_pN``
     - byte enables; all ones except on the last word, where they are contiguous from bit 0
   * - ``pN_rx_sof``
     - in
     - 1
     - ``clk_pN``
     - first word of a frame
   * - ``pN_rx_eof``
     - in
     - 1
     - ``clk_pN``
     - last word of a frame
   * - ``pN_rx_err``
     - in
     - 1
     - ``clk_pN``
     - frame error, valid with ``pN_rx_eof``
   * - ``pN_rx_valid``
     - in
     - 1
     - ``clk_pN``
     - word valid; there is no backpressure
   * - ``pN_link_up``
     - in
     - 1
     - async
     - PHY link status level
   * - ``pN_sleep``
     - in
     - 1
     - async
     - port sleep request level
   * - ``msg_tdata``
     - out
     - 64
     - ``clk_core``
     - message bytes, byte 0 of the beat in bits 7:0
   * - ``msg_tkeep``
     - out
     - 8
     - ``clk_core``
     - valid bytes; all ones except on the last beat
   * - ``msg_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a message
   * - ``msg_tuser``
     - out
     - 5
     - ``clk_core``
     - bits 1:0 the port on every beat; bits 4:2 the E2E status on the last beat, else 0
   * - ``msg_tvalid``
     - out
     - 1
     - ``clk_core``
     - beat valid
   * - ``msg_tready``
     - in
     - 1
     - ``clk_core``
     - beat accepted
   * - ``cfg_tdata``
     - in
     - 64
     - ``clk_core``
     - configuration command
   * - ``cfg_tvalid``
     - in
     - 1
     - ``clk_core``
     - command valid
   * - ``cfg_tready``
     - out
     - 1
     - ``clk_core``
     - command accepted
   * - ``sts_tdata``
     - out
     - 64
     - ``clk_core``
     - read response
   * - ``sts_tvalid``
     - out
     - 1
     - ``clk_core``
     - response valid
   * - ``sts_tready``
     - in
     - 1
     - ``clk_core``
     - response accepted
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 39
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 39
     - per chain
     - scan chain outputs

Scan chain 8N+k is chain k of partition N (chains 0 to 6 on ``clk_pN``,
chain 7 on ``clk_core``); chains 32 to 38 belong to the top's own core flops.

All AXI4-Stream ports follow the usual rules: a beat moves in a cycle where
TVALID and TREADY are both 1, and TVALID, once raised, stays with its data
until that cycle.

Receive stream
--------------

A frame is Ethernet II, an optional 802.1Q tag, IPv4 without options, UDP,
the 16-byte SOME/IP header and the 4-byte TP header, followed by the segment
payload. The partition takes it as a TP segment when all of these hold:

* EtherType 0x0800 (after the tag, if one is present), IPv4 version 4, IHL 5,
  not fragmented (MF clear, fragment offset 0), protocol 17;
* UDP destination port equal to the port's ``udp_port`` setting;
* SOME/IP message type with the TP flag (0x20) set.

Any other frame, and a frame that ends before its SOME/IP message type, is
ignored and counted in the port's counter 12 (exactly while fewer than 31
ignored frames wait in the port, see the counter table). The MAC strips the FCS before
the stream, and at most one 802.1Q tag is recognized. A start of frame inside
an open frame ends that frame as errored. A
TP segment is then checked, and dropped with one event code if a check fails:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``HEADER``
     - protocol version not 1, the frame ends inside the headers, or the
       SOME/IP Length is under 12
   * - 2
     - ``OFFSET``
     - a segment with More Segments set whose payload is not a multiple of
       16 bytes, offset x 16 plus payload over 4,096 bytes, a last segment
       that ends at byte 0 or below the end of an earlier accepted segment of
       its session, or a segment that reaches past a known end
   * - 3
     - ``OVERLAP``
     - a 16-byte unit of the segment was already received for the session,
       or a second last segment arrives
   * - 4
     - ``LENGTH``
     - the payload in the frame differs from SOME/IP Length less 12
   * - 5
     - ``RXERROR``
     - ``rx_err`` with the last word
   * - 6
     - ``TIMEOUT``
     - the session saw no segment for its timeout (its whole session is dropped)
   * - 7
     - ``NOCONTEXT``
     - a first segment of a new session finds no free context
   * - 8
     - ``POOL``
     - a block is needed and the port holds no credit
   * - 9
     - ``OVERFLOW``
     - the write FIFO had no room for a record of the segment, or the segment
       was still undecided, because earlier records waited for room, when the
       port took bytes 24 to 27 of the next frame (28 to 31 with an 802.1Q
       tag), unless code 1 or 2 applies

A segment without payload sets no unit and ends at its offset, so a last one
at offset k ends the message at 16k bytes.

When several checks fail, the first in frame order gives the code, and
``RXERROR`` comes before ``LENGTH``. A segment whose lookup tag matches an
open session with a different check tag is dropped with ``NOCONTEXT``.

A segment belongs to a session when both tags of its key (source IPv4
address, UDP source port, Message ID and Request ID) match the session's, so
two keys that agree in both tags are one session. A dropped segment leaves
its session's received units unchanged. Drops 6 to 9 release the whole
session, with its blocks; drops 1 to 5 drop the segment only. Segments of one
session may come in any order; the message is complete when every 16-byte
unit up to the end of the last segment has arrived.

A segment dropped at the end of its frame (``LENGTH`` or ``RXERROR``) sets no
unit, but its payload has already gone to the pool and the blocks it took
stay with the session until its DESC or RELEASE. The port writes and takes
blocks for that payload only up to the last 16-byte unit that the SOME/IP
Length covers. A frame that carries more payload than its Length therefore
never overwrites units that the session already holds, and it never writes
past byte 4,096. For example, a segment at offset 4,064 with a Length of 44
(32 bytes of payload) that carries 96 bytes writes units 254 and 255 of its
session and nothing else.

Message stream
--------------

A message goes out in completion order, byte for byte as reassembled, from
the first byte of offset 0. Its first 12 bytes are the E2E Profile 4 header,
big-endian: Length (2), Counter (2), Data ID (4), CRC (4). The CRC is CRC-32P4
(polynomial 0xF4ACFB13, reflected, initial value and final XOR 0xFFFFFFFF)
over every byte of the message except the four CRC bytes. The status on the
last beat is:

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Condition, first that applies
   * - 3
     - ``ERROR``
     - message under 12 bytes, Length field not equal to the message length, or CRC mismatch
   * - 4
     - ``NODATAID``
     - Data ID in no valid entry of the Data ID table
   * - 0
     - ``OK``
     - first message for the entry since it was written, or counter delta 1 to ``max_delta``
   * - 1
     - ``REPEATED``
     - counter delta 0
   * - 2
     - ``WRONGSEQUENCE``
     - counter delta over ``max_delta``

The delta is the received Counter less the entry's last Counter, modulo
65,536. Every message that reaches ``OK``, ``REPEATED`` or
``WRONGSEQUENCE`` stores its Counter as the entry's last Counter. When two
entries hold the same Data ID the lower index is used.

While ``msg_tready`` is low, finished messages wait in the message queue and
keep their blocks. The queue holds 128 entries, one for each pool block, and
every queued message holds at least one block, so a DESC never waits for
room in the queue and the record loop keeps running. Once the pool is used
up, segments that need a new block are dropped with ``POOL`` and counted.
The receive ports are never stalled.

Configuration stream
--------------------

Each ``cfg_tdata`` beat is one command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - operation: 01 write, 10 read, 00 and 11 ignored
   * - 61:48
     - reserved, 0
   * - 47:32
     - register address
   * - 31:0
     - write data, ignored for a read

A read answers with one ``sts_tdata`` beat: bits 63:62 are 10, bits 47:32 the
address, bits 31:0 the data, other bits 0. An address outside the map reads
0 and ignores writes. Commands are taken in order; ``cfg_tready`` is low while
a response waits for ``sts_tready``, so at most one response is pending.

A command is registered in the cycle it is taken and executed in the next
cycle, because ``cfg_tdata`` arrives late in the cycle. A read returns the
register's value in its execution cycle and its response appears two cycles
after the command was taken. A counter that increments in that cycle returns
the old value and counts the event after. A write takes effect in its
execution cycle, so a read of the same address right behind it returns the
new value. ``cfg_tready`` is low while the core is in reset and rises at the
third core edge after ``rst_n`` rises, so the first command is taken at the
fourth.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 + N
     - ``PORT_CFG[N]``
     - rw
     - 0x771A_1C81
     - bit 0 ``enable``; bits 8:1 ``timeout`` (ticks, 0 = never); bits 12:9
       ``tick_shift`` (one tick is 2^(tick_shift + 6) port cycles); bits 15:13
       read 0; bits 31:16 ``udp_port``
   * - 0x0100 + 2i
     - ``DID_VALUE[i]``
     - rw
     - 0
     - Data ID of entry i (i = 0 to 31)
   * - 0x0101 + 2i
     - ``DID_CTRL[i]``
     - rw
     - 0
     - bits 15:0 ``max_delta``; bit 16 ``valid``; bits 31:17 read 0
   * - 0x0180 + i
     - ``DID_STATE[i]``
     - ro
     - 0
     - bits 15:0 last Counter; bit 16 set once a message has been accepted
   * - 0x0200 + 16N + c
     - ``PORT_COUNT[N][c]``
     - ro
     - 0
     - 32-bit event counters of port N, listed below
   * - 0x0300 + s
     - ``E2E_COUNT[s]``
     - ro
     - 0
     - messages with E2E status s (0 to 4)

Writing ``DID_VALUE[i]`` or ``DID_CTRL[i]`` clears ``DID_STATE[i]``. A message
whose Data ID lookup happens in the same cycle as such a write uses the table
as it was before the write.

The reset ``PORT_CFG`` gives ``enable`` 1, ``timeout`` 64 ticks,
``tick_shift`` 14 (one tick is 2^20 port cycles, about 8.4 ms) and ``udp_port``
30490. A port with ``enable`` 0 ignores every frame. A new ``PORT_CFG`` value
reaches the port within 12 core cycles plus 4 port cycles while its clock
runs; a value written while the port is stopped is in force when it wakes.
The core copies a new value to the port at most once every six core cycles
and always copies the latest, so the last value written always reaches the
port and a value overwritten before its copy never does.

Counters of port N (``c``):

.. list-table::
   :header-rows: 1

   * - c
     - Counts
   * - 0
     - messages completed (DESC taken by the core)
   * - 1 to 9
     - segments dropped with event code c (``HEADER`` to ``OVERFLOW``)
   * - 10
     - open sessions flushed when the port stopped or restarted
   * - 11
     - records dropped by the core because they named a block the port does not
       own, DESC items that named such a block within the message's length or
       had a bad length, and RELEASE items that named such a block (once per
       item); records dropped between a port-down flush and RESTART are not
       counted
   * - 12
     - frames ignored (not a TP segment, or the port disabled), sent by the port
       as one EVENT record with code 12 for each frame. The port holds up to 31
       ignored frames whose EVENT is not yet written and does not count one
       that finds 31 waiting; with frames of at least 60 bytes at most one
       waits at a time, so only a burst of shorter runts, or a write FIFO
       held full, can leave a frame uncounted
   * - 13
     - port restarts (RESTART records)

Counters wrap at 2^32 and are cleared only by ``rst_n``.

Port partition ports
--------------------

``tpr_port`` has one parameter, ``CONTEXTS`` (32 to 64), the number of
sessions that the port can hold open. The top instantiates it with its
default.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_port``
     - in
     - 1
     -
     - the port's receive clock (``clk_pN`` at the top)
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset
   * - ``rx_data``, ``rx_be``, ``rx_sof``, ``rx_eof``, ``rx_err``, ``rx_valid``
     - in
     - 32, 4, 1, 1, 1, 1
     - ``clk_port``
     - receive stream, as ``pN_rx_*``
   * - ``link_up``, ``sleep``
     - in
     - 1, 1
     - async
     - as ``pN_link_up`` and ``pN_sleep``
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - core reset from the top's synchronizer
   * - ``rec_req``
     - out
     - 1
     - ``clk_core``
     - the port holds records not yet granted
   * - ``rec_grant``
     - in
     - 1
     - ``clk_core``
     - the core takes one record
   * - ``rec_valid``
     - out
     - 1
     - ``clk_core``
     - a record, in the second cycle after the cycle in which ``rec_grant`` is
       high
   * - ``rec_kind``
     - out
     - 3
     - ``clk_core``
     - record kind
   * - ``rec_addr``
     - out
     - 12
     - ``clk_core``
     - pool address of a DATA record
   * - ``rec_data``
     - out
     - 64
     - ``clk_core``
     - record body
   * - ``blk_credit_valid``
     - in
     - 1
     - ``clk_core``
     - a credit for the port
   * - ``blk_credit_block``
     - in
     - 7
     - ``clk_core``
     - the credited block
   * - ``blk_req``
     - out
     - 1
     - ``clk_core``
     - the credit FIFO has room
   * - ``pcfg_data``
     - in
     - 32
     - ``clk_core``
     - the port's ``PORT_CFG`` value, held
   * - ``pcfg_toggle``
     - in
     - 1
     - ``clk_core``
     - changes once with each new ``pcfg_data``
   * - ``pst_down``
     - out
     - 1
     - ``clk_core``
     - the port is down (``link_up`` low or ``sleep`` high), synchronized
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - per chain
     - chains 0 to 6 on ``clk_port``, chain 7 on ``clk_core``

Record loop
~~~~~~~~~~~

``rec_req``, ``rec_valid``, ``rec_kind``, ``rec_addr`` and ``rec_data`` come
from registers, and the core registers ``rec_grant``. A grant that the port
samples at edge t is answered at edge t+1: ``rec_valid`` rises with one record,
or stays low when the port has none left, which the core takes as an empty
grant. The core grants one port per cycle, round robin over the ports that
request, and grants one port at most once every four cycles (30 M records/s),
so that the port's request can follow its FIFO. Both limits bound the grant
rate only from above. The core may leave a requesting port without a grant for
any number of cycles, and the port still gives every segment that arrives
meanwhile one outcome and counts it (section Receive stream).

The port's core-side reader keeps the pool address: a SEEK record loads it
and each DATA record is sent with it in ``rec_addr`` and then advances the
word field by one. The port sends a SEEK before the first DATA of each block.

Record kinds (``rec_kind``) and their bodies:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Body
   * - 0
     - ``SEEK``
     - bits 11:0 pool address {block[6:0], word[4:0]}
   * - 1
     - ``DATA``
     - eight payload bytes, the first in bits 7:0
   * - 2
     - ``ALLOC``
     - bits 6:0 block; bits 13:8 context; bit 16 new session
   * - 3
     - ``DESC``
     - bits 5:0 context; bits 28:16 message length in bytes (1 to 4,096)
   * - 4
     - ``RELEASE``
     - bits 5:0 context
   * - 5
     - ``EVENT``
     - bits 3:0 event code (1 to 9 as in the drop table, 12 for an ignored
       frame, one record per frame)
   * - 6
     - ``RESTART``
     - none
   * - 7
     - ``LIST``
     - eight fields of 8 bits {valid, block[6:0]}, field k in bits 8k+7:8k, for
       block index 8j+k in the j-th LIST

DESC and RELEASE are each followed by exactly two LIST records with the
session's blocks in block-index order; the core acts on the item when its
second LIST arrives. A DATA record is written only if its block is FILLING
for this port, else it is dropped and counted (counter 11).

A DESC of L bytes needs its first ceil(L / 256) fields. Each of them must be
valid and name a block that is FILLING for the port, or the DESC is bad: its
blocks are freed, no message is queued and counter 11 counts once. Every
valid field after those that names a block FILLING for the port is freed,
and one that names any other block is ignored and not counted. Such blocks
come from a segment dropped at its end, for example an errored frame that
carries the session's key at a higher offset. A RELEASE frees every valid
field that is FILLING for the port and counts counter 11 once if any valid
field is not.

Records cross to ``clk_core`` through the partition's 128-record write FIFO.
A record that the session logic writes at port edge t is held in a staging
register and enters its row at edge t+1, on the same edge as the write
pointer, so the core sees it one port cycle after it was written and never
sees a row in part. A segment is dropped with ``OVERFLOW`` when one of its
records, with the SEEK it needs, would leave fewer than four rows free. The
fill level for that check counts every record already admitted, the staged
one included, against the read pointer as last synchronized into the port
domain, so it never counts fewer records than the FIFO holds.

Credits
~~~~~~~

The core sends a credit by raising ``blk_credit_valid`` for one cycle with
``blk_credit_block``, only while ``blk_req`` is high and at most once every
four core cycles for each port. The port's credit FIFO holds four entries.
``blk_req`` is low from the second cycle after the cycle of the credit that
fills the FIFO.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First access after release
   * - ``rst_n``
     - 100 ns
     - a configuration command at the fourth ``clk_core`` edge after release
       (the second in test mode); a receive word on the fifth ``clk_pN`` edge
       after release
   * - port request (``pN_link_up`` low or ``pN_sleep`` high)
     - two ``clk_pN`` cycles while the clock runs; any length while it is
       stopped
     - a receive word on the fifth ``clk_pN`` edge after the request ends

While a port's session logic is in reset, its receive words are ignored and
counted nowhere, and so are the words that follow the release up to the next
``rx_sof``.

The session reset is asserted and released just after a ``clk_pN`` edge by
the last flop of the port's request chain (``session_active``). Every record
write, credit pop and start of a DESC or RELEASE is qualified by that flop
as data, so from the edge that asserts the reset the port writes no new
record and takes no credit. Two kinds of record still enter the write FIFO
after that edge: the record staged at the edge itself, and the LIST records
of a DESC or RELEASE that had already started, so an item is never cut by a
port request. A record staged when the clock stops enters the FIFO at the
first edge after the clock returns, ahead of RESTART. When the core has
flushed the port by then, it drops that record without a count, like every
record between a port-down flush and RESTART.

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one address or
resource, and the unit that decides it. Where the design keeps two requests
apart in time, the table says why, and a case whose order is free says so.
Cycles are ``clk_core`` cycles in the top and ``clk_pN`` cycles in a port.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Resource
     - Requests that meet
     - Outcome
   * - pool bank
     - a DATA write and a readout read of one bank in one cycle
     - The pool makes the write and reports the read blocked, and the readout
       issues it again in the next cycle. Both streams move on by one bank per
       beat, so they fall out of step at once.
   * - record grant
     - records waiting in several ports
     - The record intake grants one port per cycle, round robin from the port
       after the last one granted. A port is not granted while its grant is
       in flight or its arrival register is full, so it gets at most one
       grant in four cycles. Records reach the record stage in grant order.
   * - message queue
     - two ports complete messages in one cycle
     - Their DESC items reach the record engine in grant order, and the
       messages are queued and read out in that order.
   * - message queue
     - a DESC commit and the start of a readout in one cycle
     - Both are made. A DESC that finds the queue full waits in the record
       stage, but the queue has one entry for each pool block and every
       queued message holds a block, so this never happens.
   * - credits
     - several ports ask for credits
     - The credit feeder sends one credit per cycle, round robin from the port
       after the last one credited, always the lowest-numbered free block. A
       port waits three cycles after each credit.
   * - block table entry
     - a block freed and credited in one cycle
     - The feeder picks from a registered copy of the free blocks, so a block
       freed by the readout in cycle t can be credited from t+2, and one
       freed by the record engine from t+3. The block picked is taken out of
       that copy at the same edge, so no block is credited twice.
   * - block table entry
     - the record engine, the credit feeder and the readout change blocks in
       one cycle
     - Each changes only blocks in its own states (the engine CREDIT, FILLING
       and LISTED blocks of the record's port, the feeder FREE blocks, the
       readout QUEUED and READING blocks), so they never change one block in
       the same cycle. Different blocks change together.
   * - block table entry
     - a record decided on a block whose last change is still being written
     - The record engine decides from the block's state with every change in
       flight applied (its own decision of the cycle before, the credit and
       the readout), as if each had been written at once. An ALLOC of block 9
       decided in cycle t is in the table at edge t+2, and a DATA into block 9
       decided in cycle t+1 already finds it FILLING.
   * - block table sweep
     - a DESC commit, a replaced item, a RESTART flush and a port-down flush
       in one cycle
     - One sweep is made per cycle. The record in the stage sweeps first, and
       a port-down flush waits for a cycle without a sweep. Of two ports ready
       for a port-down flush, the lower-numbered one goes first.
   * - records of a stopped port
     - a port-down flush and records of that port in the grant loop
     - The record engine flushes only when the port does not request, no grant
       to it is in flight, its arrival register is empty and the record stage
       holds none of its records. Records that reach the core after the flush
       and before the port's RESTART are dropped without a count, except that
       an ALLOC of a block that is CREDIT for the port returns the block to
       FREE, and one that opens a session adds one to counter 10.
   * - records of a stopping port
     - the port-down level and the write pointer of the records written just
       before the port request
     - The order is free. Both cross to ``clk_core`` on their own
       synchronizers, so the core may see the port down before or after the
       last records. Each record is then acted on before the port-down flush
       or dropped after it, and each session that holds a block is either
       completed or counted as flushed, never both and never neither.
   * - DESC or RELEASE item
     - a flush of the port while an item of that port is in flight
     - A DESC whose second LIST the record engine took before the flush
       completes its message. An item still open at the flush is dropped, its
       LISTED blocks are freed and its session is counted by the flush. Its
       remaining LIST records, and any item after a port-down flush, are
       dropped until RESTART.
   * - DESC or RELEASE item
     - a DESC or RELEASE while another item of the same port is open
     - The new item replaces the open one, whose LISTED blocks are freed, and
       counter 11 counts once. A correct partition never does this.
   * - RESTART
     - a RESTART from a port already flushed since its last RESTART
     - The RESTART ends the drop without a second flush and counts counter 13.
   * - counter 10
     - a late new-session ALLOC and a flush, in one cycle
     - The late count waits for a cycle without a flush, and both are added.
   * - port and E2E counters
     - two events on one counter in successive cycles, or two flush counts of
       one port
     - Both are counted. The counters take the newer value that is still in
       their adder.
   * - port and E2E counters
     - a configuration read of a counter that is incrementing
     - A port counter other than counter 10 is written three edges after the
       record engine registers its event, and counter 10 and the E2E counters
       two edges after their count or status arrives. A read executed before
       then returns the old value, and the event counts after it.
   * - counters, ``DID_STATE``
     - a configuration write to a read-only register in the cycle it changes
     - The configuration logic ignores the write, and the counter or state
       changes as without it.
   * - ``PORT_CFG[N]``
     - a write, then a read of the same address in the next command
     - The read returns the new value.
   * - ``PORT_CFG[N]``
     - writes less than six cycles apart
     - The register takes every write. The configuration logic copies a value
       to the port at most once every six cycles and always copies the latest,
       so the last value written always reaches the port, and a value
       overwritten before its copy never does.
   * - ``PORT_CFG[N]``
     - a write during traffic
     - A frame keeps the ``enable`` and ``udp_port`` that its first word found,
       and the next frame uses the new ones. A new ``timeout`` or
       ``tick_shift`` applies from the scanner's next tick and visit.
   * - port settings register
     - a ``PORT_CFG`` write while the port is stopped or its session logic is
       in reset
     - The port loads the bus at every ``clk_pN`` edge from the second edge
       of a request (or of ``rst_n``) to the second edge after it ends, loads
       nothing at the third, and from the fourth loads it only on a change of
       ``pcfg_toggle``. A value written while the port is
       stopped or in reset is therefore in force when it wakes, also after
       two writes that leave the toggle unchanged. A write that reaches the
       port as it wakes gives the first frame either the old or the new
       settings, whole, and the next frames the new ones.
   * - Data ID entry
     - a ``DID_VALUE`` or ``DID_CTRL`` write while a message with that Data ID
       is checked
     - The E2E checker looks the Data ID up in the cycle after the message's
       last beat reaches it. A write executed in that cycle or one of the two
       after it leaves the lookup with the old entry, and the message then
       stores no Counter. A write executed earlier is used, and its cleared
       state makes the message the first since the write.
   * - ``DID_STATE[i]``
     - a write of entry i and a message's Counter store in one edge
     - The write wins, and the state is cleared.
   * - Data ID entry
     - two messages with one Data ID
     - Their last beats are at least three cycles apart, so the first stores
       its Counter before the second looks it up.
   * - ``msg_t*`` outputs
     - a last beat at the head of the beat FIFO before its status
     - The last beat waits until its status has arrived.
   * - ``cfg_t*`` and ``sts_t*``
     - a command while a read response waits
     - ``cfg_tready`` is low until the response is accepted. Commands are
       executed in order, with at most one response pending.
   * - credit FIFO entry
     - a credit written on ``clk_core`` and a pop on the port clock
     - The port reads an entry only after its write pointer has passed the
       synchronizer, and the core writes it again only after the read pointer
       has come back, so the two never use one entry at once. ``blk_req`` is
       low from the second cycle after the cycle of the credit that fills the
       FIFO, and the feeder waits three cycles, so no credit is pushed into a
       full FIFO. A segment that needs a block while no credit is visible is
       dropped with ``POOL``.
   * - write FIFO row
     - a record written on the port clock and a row read on ``clk_core``
     - The reader reads a row only once the synchronized write pointer shows
       it written, and admission counts rows against a read pointer that is
       older than the true one, so a row is never written while it is read.
   * - write FIFO write port
     - a LIST, a SEEK or DATA leaving the delay line and a control record in
       one cycle
     - One record is written per cycle, LIST first, then SEEK or DATA, then
       the control record, which waits. A DESC or RELEASE starts only when
       no admitted record is in the delay line, so its LIST records never meet
       a SEEK or DATA.
   * - context bank, lookup CAM
     - a lookup read, a scanner read, an allocation and a commit or release
     - The session sequencer keeps them in different cycles. Allocation,
       commit and expiry are made in different states. The scanner reads only
       in an idle slot with no frame in the walker and no key, lookup read or
       header of the last frame still on its way, and a frame's lookup read
       comes at least 15 edges after its first word, after the previous
       segment's commit.
   * - row-valid flops
     - a clear at allocation and a write of a row of the same context
     - The clear wins. The two never meet, because allocation is made at a
       decision and rows are written in block steps and commits.
   * - bitmap bank
     - a check read and a commit write in one cycle
     - The bitmap engine makes the write, and the read waits until the bank
       stops writing.
   * - bitmap row
     - a read of a row whose commit write is still in flight
     - A read issued in the cycle after a commit read of the same row takes
       the merged word of that commit instead of the bank output. The present
       sequencer never issues such a read: a check starts at least 13 cycles
       after a commit starts, so the rows it reads are already written.
   * - session
     - two segments of one session back to back
     - The sequencer serves them one at a time. The first commits its bitmap
       rows and context word as soon as its frame ends, before the second's
       lookup, and the second's decision waits for the first's DESC or
       RELEASE, by at most one edge while the write FIFO has room for them. A
       second segment that repeats a unit of the first is dropped with
       ``OVERLAP``.
   * - session
     - a segment whose decision waits for FIFO room while the next frame
       arrives
     - The waiting segment is dropped when the port takes bytes 24 to 27 of
       the next frame, with ``HEADER`` or ``OFFSET`` if one of those applies
       and else with ``OVERFLOW``, which releases a session that it matched.
       Its EVENT and RELEASE are written once the FIFO has room, before the
       next decision, so any number of such drops is counted.
   * - session
     - a context allocated while the timeout scanner visits it
     - They never meet. Both are states of the one sequencer, and the scanner
       reads only open contexts, so a context allocated after the scanner
       passed it is visited in the next pass.
   * - session
     - a segment of a session that the scanner is about to expire
     - A segment whose first word is registered by the edge that starts the
       visit is decided first, and its commit renews the stamp. One that comes
       later finds the session released and opens a new one. The session is
       counted once either way.
   * - block queue
     - a block queued and a block taken for a SEEK in one cycle
     - Both are made.
   * - DESC or RELEASE item
     - a port request while the item is written
     - The item is finished, because its LIST records come from flops on
       ``rst_n``. Only a clock that stops within the item can cut it, and the
       core acts on no item without its second LIST.

Open points
-----------

These follow from the designs and the protocol models and are not yet
settled:

* The timeout is checked by a scanner that runs between frames, so a session
  can outlive its timeout by up to one scan of the contexts, or one scan and
  one tick when a scan takes longer than a tick, and longer on a port that
  receives frames back to back.
* A session whose first segment was dropped before it got a block is freed
  without a RELEASE, so counter 10 counts only sessions that hold a block.
