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
     - 38
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 38
     - per chain
     - scan chain outputs

Scan chain 8N+k is chain k of partition N (chains 0 to 6 on ``clk_pN``,
chain 7 on ``clk_core``); chains 32 to 37 belong to the top's own core flops.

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
ignored and counted in the port's counter 12. The MAC strips the FCS before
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
       that ends at byte 0 or below a unit already received, or a segment
       that reaches past a known end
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
     - the write FIFO had no room for a record of the segment

When several checks fail, the first in frame order gives the code, and
``RXERROR`` comes before ``LENGTH``. A lookup-tag match whose check tag
differs is taken as a new session and can give ``NOCONTEXT``.

A segment belongs to a session when the source IPv4 address, the UDP source
port, the Message ID and the Request ID all match. A dropped segment leaves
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
The core passes a port at most one new value every six core cycles, so two
writes in a row are both applied, in order.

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
       as an EVENT record with code 12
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
     - a record answers the grant of the cycle before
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
so that the port's request can follow its FIFO.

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
     - bits 3:0 event code (1 to 9 as in the drop table, 12 for an ignored frame)
   * - 6
     - ``RESTART``
     - none
   * - 7
     - ``LIST``
     - eight fields of 8 bits {valid, block[6:0]}, block index 8j to 8j+7 in the j-th LIST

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
four core cycles for each port. ``blk_req`` falls within two cycles of the
credit that fills the port's 4-entry credit FIFO.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bank write and readout read of one bank in one cycle
     - the write is made; the read is retried in the next cycle
   * - Two ports finish messages in one cycle
     - their DESC items reach the core in grant order, and the messages
       leave in that order
   * - Port flush and a DESC of the same port in flight
     - a DESC whose second LIST the core took before the flush completes the
       message; one taken later is dropped, and its session counts as flushed
   * - ``PORT_CFG`` written during traffic
     - a segment in progress keeps the settings it started with; the next
       frame uses the new ones
   * - Counter read in the cycle it increments
     - the read returns the old value
   * - ``DID_*`` write in the cycle a message looks up its Data ID
     - the lookup uses the old entry
   * - DATA to a block not FILLING for the port
     - dropped and counted, never written
   * - Credit and ALLOC for the same block after a flush
     - an ALLOC taken between a port-down flush and RESTART returns its
       block to the free list; one that opens a new session must also count
       that session as flushed (counter 10)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First access after release
   * - ``rst_n``
     - 100 ns
     - a configuration command in the first ``clk_core`` cycle; a receive
       word on the fifth ``clk_pN`` edge after release
   * - port request (``pN_link_up`` low or ``pN_sleep`` high)
     - two ``clk_pN`` cycles while the clock runs; any length while it is
       stopped
     - a receive word on the fifth ``clk_pN`` edge after the request ends

While a port's session logic is in reset, its receive words are ignored,
and counted nowhere.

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

Hand-off files
--------------

``make handoff`` writes the files that chip integration receives into
``build/handoff/tpr_port`` and ``build/handoff/tpr_top``, from each level's
final database, and lists them in ``build/handoff/manifest.csv`` with their
run, commit and checksum. Corners are slow (1.08 V, 125 C), typ (1.2 V,
25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, the top with the partition's layout in place
   * - ``LEVEL.lef``
     - the abstract, with supply pins on TopMetal1 (partition) or TopMetal2
       (top) and obstructions over the routed layers
   * - ``LEVEL_CORNER.lib``
     - the timing view of one corner, without input drivers or derates
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final netlist, without and with supply pins
   * - ``LEVEL_CORNER.spef``
     - the extracted wires; the slow and fast files scale capacitance by
       1.12 and 0.88 in their ``*C_UNIT``, as sign-off does
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off reads them on the final
       database, with propagated clocks and the port delays referred to a
       register at the mean clock arrival

The partition's LEF and Liberty are the views that the top was placed and
timed against (``build/tpr_port/views``), linked rather than written again.
Recovery and removal slack of every reset net is tabled by
``make reset-timing``.

Open points
-----------

These follow from the designs and the protocol models and are not yet
settled:

* The timeout is checked by a scanner that runs between frames, so a session
  can outlive its timeout by up to one scan of the contexts, and longer on a
  port that receives frames back to back.
* A session whose first segment was dropped before it got a block is freed
  without a RELEASE, so counter 10 counts only sessions that hold a block.
