Port partition
==============

``tpr_port`` takes one port's receive stream on ``clk_port``, finds the
SOME/IP-TP segments in it, checks each segment against its session and turns
its payload into records for the shared buffer. Records cross to ``clk_core``
through a 128-record write FIFO, and the top takes them one per grant. Every
port, register and record format is given in the interface document
(*Morlaix-TPR interface*, sections "Port partition ports", "Record loop",
"Credits", "Receive stream" and "Resets"). This document explains how the
partition meets them.

The partition is built from these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Clock
     - Storage
   * - reset block
     - ``tpr_port_reset.sv``
     - ``clk_port``
     - rst_n synchronizer, 4-flop request chain
   * - settings crossing
     - ``tpr_port_settings.sv``
     - ``clk_port``
     - toggle synchronizer, 32-bit settings register
   * - header walker and realigner
     - ``tpr_port_walker.sv``
     - ``clk_port``
     - flops
   * - session controller, context and pointer banks, scanner
     - ``tpr_port_session.sv``
     - ``clk_port``
     - 64x64 and 256x32 banks, flops
   * - lookup tag CAM
     - ``tpr_port_cam.sv``
     - ``clk_port``
     - CONTEXTS x 33 flops behind one clock gate each
   * - bitmap read-merge-write
     - ``tpr_port_bitmap.sv``
     - ``clk_port``
     - 256x64 bank
   * - row-valid flops
     - ``tpr_port_row_valid.sv``
     - ``clk_port``
     - 4 x CONTEXTS flops, one instance per bank
   * - payload delay line
     - ``tpr_port_delay.sv``
     - ``clk_port``
     - 10 x 35 flops
   * - write FIFO and core-side reader
     - ``tpr_port_record_fifo.sv``
     - ``clk_port`` / ``clk_core``
     - 128 x 67 flops behind one clock gate per row
   * - credit FIFO
     - ``tpr_port_credit.sv``
     - ``clk_core`` / ``clk_port``
     - 4 x 7 flops behind one clock gate per row

``CONTEXTS`` sets the CAM depth, the number of row-valid flops and the range
of the timeout scanner. The banks keep their size, so at 32 contexts the upper
half of each bank is never addressed.


Data flow
---------

A frame word is registered at the edge where it arrives, and we number the
edges of a frame from that of its first word (edge 0). The walker looks at
word *k* in the cycle after edge *k*, so its results appear at edge *k* + 1.
The session key ends in word 13 and the TP header in word 15, and payload
starts in the upper half of word 15.

Payload words are realigned (the payload starts on a 16-bit boundary) and
paired into 64-bit records. Each payload word then passes a delay line of 10
port cycles while the session controller decides what to do with the segment.
At the end of the delay line a record becomes a DATA record, and the first
record of each block is preceded by a SEEK. We chose to delay payload rather
than the header because the decision needs one 32-bit word of storage per
cycle of delay, where a header copy would need the whole parsed header.

The session controller is one sequencer that serves one segment at a time.
For a segment of an open session the steps are these:

1. The CAM compares the lookup tag and registers the hit, the matching entry
   and the lowest free entry.
2. The context bank is read at the matching entry (or at the free entry).
3. With the TP header known, the controller checks the check tag and the end
   of the message and starts the bitmap check of every row the segment
   touches, together with a read of the pointer row of its first block.
4. When the bitmap check is clean, the first block is taken from the pointer
   row or allocated from a credit, and the block number is queued for the
   first SEEK.
5. While the payload enters the delay line, each record that opens a block
   asks for a block step (pointer read, allocation if needed, queue entry).
6. At the end of the frame the controller commits the bitmap and the context
   word, waits until the delay line has written the last record, and writes
   the DESC item (or a RELEASE item and an EVENT when the segment was
   dropped).

Cycle budget per segment
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the edges for a segment without a VLAN tag whose session is
open and whose payload touches one bitmap row. A VLAN tag adds one edge to
every line.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - first word registered
   * - 14
     - both tags final, ``key_valid``
   * - 15
     - CAM hit, entry and lowest free entry registered
   * - 16
     - context bank samples the read, walker reports the TP header
   * - 17
     - context word registered, first realigned payload word leaves the walker
   * - 18
     - decision registered, pointer bank samples the row of the first block
   * - 19
     - bitmap bank samples the first row of the check
   * - 21
     - bitmap check result taken (one more edge for each further row)
   * - 22
     - ALLOC written if a credit is needed, first block queued
   * - 28
     - SEEK written as the first payload word leaves the delay line
   * - 29
     - first DATA written

For a new session there is no bitmap check, and the block is queued at edge
20. The queue must hold the block by edge 27, so the slack is 5 edges for one
row, 3 for three rows (the most a 1,440-byte segment can touch) and 2 for a
jumbo segment of four rows.

Frames can follow each other without a gap, and the previous segment's item
may still be in the sequencer when the next header arrives. The previous
segment's last record leaves the delay line at most 14 edges after its last
word, its DESC and two LIST records follow on the next three edges, and a
RELEASE item adds its EVENT on the edge after. While the write FIFO has room
for these records, the next segment's decision is therefore delayed by at
most one edge, which the slack above covers. Because both the item and the
next payload are delayed by the same line, this bound does not depend on the
delay length.

A segment needs at least 16 words, and one bitmap update sequence takes at
most eight edges, so updates never come closer than the required 16 port
cycles. A port at full burst writes one DATA record every two cycles, and a
control record takes one of the free cycles between them.

Late segments
~~~~~~~~~~~~~

The core may leave the port without a grant for any number of cycles. The
sequencer then waits with an item, an EVENT or RESTART until the FIFO has
room, while the MAC goes on sending frames. A decision needs the segment's
tags, which the walker restarts at position 6 of the next frame, so a segment
that is still undecided by then can never be decided. The walker therefore
raises ``key_start`` on the edge after position 5 of every frame, and a
header still waiting in that cycle is dropped there as a late segment. The
controller clears the header, its end report and its fault flag. A segment
that the walker has dropped keeps its code (``HEADER`` or ``OFFSET``), which
needs no lookup, and every other late segment is dropped with ``OVERFLOW``.
The controller counts one waiting EVENT of that code. When an ``OVERFLOW``
segment's lookup found an open context with an equal check tag, it also
clears that CAM entry on the next edge and sets the context's bit in a
release mask.

There is one count for each of the three codes. Each is 32 bits wide and
wraps like the core's counters, so counters 1, 2 and 9 stay exact however
long the grant stays away. The mask has one bit for each context.

The counts and the mask are served in idle, after RESTART and the waiting
EVENT 12 records, and no decision is made while any of them holds anything.
The controller writes one EVENT per cycle while the write port is free, and
then releases each masked context, lowest first, as the scanner does: it
reads the four pointer rows and writes RELEASE and two LIST records if the
session holds blocks, but no EVENT, since a count held it. A masked context
is invalid in the CAM, so a later segment of that session cannot join it and
opens a new session instead. Because nothing is allocated while the mask is
not empty, the context's pointer rows are still the old session's when its
release reads them. A session reset clears the counts and the mask with the
rest of the controller, so segments whose EVENT still waits are then not
counted, and the core counts the masked sessions as flushed with the others.

For example, with the grant held off after RESTART, a 1,440-byte segment
fills the FIFO and is dropped with ``OVERFLOW``, and the next 64-byte
segments, which find no room for their records, write their EVENTs into the
last free rows. Once the FIFO is full, the sequencer waits in EVENT, and each
further segment is dropped late when the next frame reaches position 6. Only
the last one waits for its own decision. When the grant returns, the waiting
EVENTs go out one per free cycle, and the last segment, whose slots have left
the delay line by then, is dropped with ``OVERFLOW`` at its decision.


Header walker
-------------

The walker counts word positions from the first word of the frame. When word
3 carries EtherType 0x8100, the position stays at 3 for one more word, so the
tagged frame is parsed exactly as an untagged one. Only one tag is accepted,
and a second 0x8100 fails the EtherType check.

.. list-table::
   :header-rows: 1

   * - Position
     - Bytes
     - Use
   * - 3
     - 12-15
     - EtherType 0x0800 (or one 802.1Q tag), IPv4 version and IHL 0x45
   * - 5
     - 20-23
     - MF and fragment offset zero, protocol 17
   * - 6, 7
     - 26-29
     - source IPv4 address (key)
   * - 8
     - 34, 35
     - UDP source port (key)
   * - 9
     - 36, 37
     - UDP destination port equal to ``udp_port``
   * - 10, 11
     - 42-45
     - Message ID (key)
   * - 11, 12
     - 46-49
     - SOME/IP Length
   * - 12, 13
     - 50-53
     - Request ID (key)
   * - 13
     - 54
     - protocol version 1
   * - 14
     - 56
     - message type with the TP flag 0x20
   * - 14, 15
     - 58-61
     - TP offset and More Segments flag
   * - 15 on
     - 62 on
     - payload

``enable`` and ``udp_port`` are taken from the settings register with the
first word of each frame, so a frame keeps the settings it started with. A
frame that fails one of the checks before position 14 is ignored, and so is a
frame that ends before position 14, because its message type is unknown. An
ignored frame sends one EVENT record with code 12 (``IGNORED``), which the top
counts in counter 12. A TP segment that ends inside the TP header is dropped
with ``HEADER``.

The walker reports an ignored frame one edge after the word that decides it
(position 14, the frame's last word, or the first word of the next frame).
The controller keeps the ignored frames whose EVENT is not yet written in a
5-bit count, which goes up by one with each report and down by one with each
EVENT 12 written, and stays put when both come in one cycle. It writes these
EVENTs one per cycle while it is idle between segments and the write port is
free (no SEEK, DATA or LIST record, and a free FIFO row), and a waiting one
goes before the next segment's decision. The count saturates at 31: an
ignored frame reported while 31 wait is not counted, and this is the only way
counter 12 can miss an ignored frame. Counter 12 therefore counts every
ignored frame as long as fewer than 31 wait at once.

The controller leaves idle with a segment's decision, which needs the count at
zero, and the walker reports no ignored frame while that segment's frame
runs. After the frame it is busy for at most 18 edges (last record, DESC or
RELEASE with its LIST records, EVENT), and a timeout release, which starts
only between frames, for about 14. A frame of at least 60 bytes (15 words,
the Ethernet minimum without the FCS) is reported at the earliest at edge 15
of its frame, so with such frames and a write FIFO that has room at most one
ignored frame waits at a time, and none is left when the next segment's
header is ready. Only runts under 60 bytes, or a write FIFO held full, make
more wait. Each EVENT 12 still waiting when a header is ready then delays
that segment's decision by one edge, beyond the one edge of the cycle budget
above, so a burst of runts right before a segment can use up its slack and
drop it with ``OVERFLOW``.

The payload length *L* is the SOME/IP Length less 12. The walker drops a
segment with ``OFFSET`` when More Segments is set and *L* is not a multiple
of 16, when the offset times 16 plus *L* exceeds 4,096, and also when a last
segment ends at byte 0, because a message of length 0 cannot be described by
a DESC record. At the end of the frame it compares the frame length, counted
from the word position and the byte enables of the last word, with *L* plus
62 bytes. A mismatch gives ``LENGTH``, and ``rx_err`` with the last word gives
``RXERROR``, which takes priority. The receive stream carries no FCS.

A first word (``rx_sof``) inside an open frame ends the open frame as if its
previous word had carried ``rx_err``, and starts the new frame. A segment in
its payload then ends with ``RXERROR``, a segment inside its TP header with
``HEADER``, and any other frame is ignored.

Payload words are formed from the upper half of one word and the lower half of
the next. When the last word holds more than two bytes, one more word with its
upper half follows on the next edge, and a record left with one word is closed
on the edge after that. The end of the segment is reported with the last
record, so the controller sees every block request before the end.


Session key and tags
--------------------

The key is the 14 bytes of source address, UDP source port, Message ID and
Request ID, taken as seven half-words in frame order. Both tags are 32-bit
CRCs over these bytes, each byte most significant bit first, starting from
0xFFFF_FFFF with no final inversion:

* the lookup tag uses the Castagnoli polynomial 0x1EDC_6F41 (CRC-32C),
* the check tag uses the Ethernet polynomial 0x04C1_1DB7 (CRC-32).

Both CRCs restart at the first key word (position 6), not at the first word
of the frame, so a frame's tags hold until position 6 of the next frame. The
decision writes the lookup tag into the CAM for a new session and compares
the check tag with the context's, both from the walker's registers. A
segment of 16 words (the shortest) followed without a gap keeps its tags
through the decision registered at edge 23, five edges after the nominal one
at edge 18, while the previous segment's item delays a decision by one edge
at most (section Cycle budget per segment). Restarted at the first word of
the next frame, they changed at edge 17, before the decision, and such a
segment opened a session under a wrong lookup tag or was dropped with
``NOCONTEXT``. A segment that is still undecided when they restart is dropped
as late (section Late segments).

The lookup tag goes to the CAM, and the check tag is kept in the context word.
A segment belongs to a context only when both match. The port never stores
one lookup tag twice, so at most one CAM entry can match and its index is a
plain OR of the match lines. When the lookup tag of a new key matches an open
context whose check tag differs, we drop the segment with ``NOCONTEXT``
rather than open a second entry with the same lookup tag. This happens with a
probability of about CONTEXTS x 2^-32 per new session.


Context word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - check tag
   * - 40:32
     - units received (0 to 256)
   * - 49:41
     - end of the message in units once the last segment is seen, else the
       highest unit end seen so far
   * - 50
     - last segment seen
   * - 54:51
     - bytes in the final unit (0 means 16), valid once the last segment is seen
   * - 63:55
     - timeout stamp, the tick count of the last accepted segment

A new context is written with its check tag, zero counts and the current
stamp when it is allocated. An accepted segment writes the word back with the
new counts and stamp at the end of its frame, and a dropped segment leaves it
unchanged. The message is complete when the last segment has been seen and
the units received equal the end. DESC then carries the length 16 x (end - 1)
plus the final byte count (16 x end when that count is 0).

Keeping the highest end seen in the end field, before the last segment
arrives, lets us keep every received unit below the end with two checks at
the decision, both dropping the segment with ``OFFSET``:

* a segment that reaches past the end once the last segment is known,
* a last segment that ends below the end of an earlier accepted segment of
  its session.

Without them, a last segment arriving after units beyond its end would make
the count reach the end with units missing. For example, a 1,024-byte message
whose units 0 to 15 and 48 to 63 are in holds 64 in its end field. A last
segment with units 32 to 47 would bring the count to 48 against its own end
of 48, although units 16 to 31 never arrived, so it is dropped with
``OFFSET``. The session then stays open until it times out or the port is
flushed, because no later last segment can end at 64 without overlapping.

A second last segment is dropped with ``OVERLAP``. The two end checks come
next, from the context word at the decision, and the bitmap check comes
last. A segment that fails an end check and also overlaps received units is
therefore dropped with ``OFFSET``.


Offset check and bitmap
-----------------------

Unit *u* of context *c* is bit *u* mod 64 of bitmap row 4 *c* + *u* / 64. A
segment covers the units from its offset up to its end, so it touches one to
four rows (at most three for a 1,440-byte segment). The mask of each row is
built from the first and last unit in two levels of eight, which keeps it to
a few gates.

Each bitmap row and each pointer row has a row-valid flop. The session reset
clears all of them, allocating a context clears its eight, every write sets
the written row's flop, and a row whose flop is clear reads as zero. Stale
bank contents after power-up, a restart or the reuse of a context are
therefore never seen, and no clearing sweep is needed.

The bitmap engine runs one command at a time. A check reads every row of the
segment and reports whether any masked bit is set. A commit reads the rows
again and writes each one back with its mask merged in. For a row whose read
is issued in cycle *t*:

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - edge *t* + 1
     - the bank samples the read address
   * - cycle *t* + 1
     - the read word appears on the bank output, and the row-valid flop of
       the row is read
   * - edge *t* + 2
     - the read word is registered with no logic in front of it
   * - cycle *t* + 2
     - the registered word is gated by its row-valid bit, masked for the
       check and merged for the commit
   * - edge *t* + 3
     - the bank samples the merged word and the row-valid flop is set

Reads pause in the cycles where the bank writes, so a commit goes in pairs of
rows (read, read, write, write). A commit of two rows takes four edges and
one of four rows eight. A check issues one read per cycle, and its result is
known in the cycle that handles its last row.

A read issued in the cycle after a commit read of the same row would sample
the bank before that row is written. The data register then takes the merged
word being written instead of the bank output, which is the only cell between
the bank and its register, with its select from a flop (``s1_forward``). The
path is part of the design, but the sequencer never takes it, whatever the
ports send. The cycles below count from the cycle *c* in which the
controller is in COMMIT and starts a commit of one to four rows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bitmap engine
     - Controller
   * - *c*
     - command registered at the end of the cycle
     - COMMIT
   * - *c* + 1
     - read of row 1
     - DRAIN, step 0
   * - *c* + 2
     - read of row 2 (two rows or more)
     - DRAIN, step 1
   * - *c* + 3, *c* + 4
     - writes of rows 1 and 2, reads paused
     - DRAIN, steps 2 and 3
   * - *c* + 5, *c* + 6
     - reads of rows 3 and 4 (three or four rows)
     - DRAIN, steps 4 and 5
   * - *c* + 7, *c* + 8
     - writes of rows 3 and 4
     - DRAIN, step 6 from *c* + 7, the first cycle in which DRAIN can end
   * - *c* + 8
     -
     - IDLE at the earliest: the earliest decision, and so the earliest
       check start
   * - *c* + 9
     - earliest first read of the next command
     -

A command reads each of its rows once, in increasing order, so no read
follows a read of the same row within a command. Forwarding therefore needs
the next command's first read in the cycle after the commit's last read, in
*c* + 2 (one row), *c* + 3 (two), *c* + 6 (three) or *c* + 7 (four), and
the earliest is *c* + 9. A check starts only at a decision in IDLE, the next
commit only after a decision, and the DRAIN steps count one per cycle with
no input that skips them, so no rate and no sequence of frames brings the
next read closer. A check followed by a commit does not forward either,
because a check writes nothing.

At the ports the closest case is a 16-word segment followed without a gap by
a one-unit segment of the same session, which the section
``shortest_segments`` of the bench run ``bitmap`` sends on every port. Over
all twelve bench runs the next command starts at least 10 cycles after a
commit's start, and the next read of a committed row comes at least 10
cycles after its commit read, against 1 for forwarding.
``tb/tpr_port_forward_check.sv``, bound into every bitmap engine by
``tests/reset_check.py`` over all bench runs (``make reset-check``), asserts
that the select never rises and reports both distances.

The check happens at the decision, and the commit happens once the frame has
ended without error, so a dropped segment leaves no bit set. The commit is
made as soon as the end of the frame reaches the controller, while the
segment's last records are still in the delay line. This is safe because
every record in the line was admitted with its room in the FIFO reserved, so
no later event can drop the segment. It also means that the next segment's
check always reads rows that are already written. Its first read comes at
the earliest in the cycle after the last write of a four-row commit (*c* + 9
against *c* + 8 above), so no check read waits for a commit write.


Blocks and credits
------------------

Block *b* of a context (256 bytes, 0 to 15) is field *b* mod 4 of pointer row
4 *c* + *b* / 4, each field being {valid, block[6:0]}. A record at message
address *a* (in 8-byte words, 0 to 511) lies in block *a* / 32 at word
*a* mod 32, and the first record of a segment is at address 2 x offset.

A block step reads the pointer row, and a valid field gives the block
directly. Otherwise the controller pops the head of the credit FIFO, writes
the ALLOC record on the same edge, writes the pointer row back with the new
field, and queues the block for its SEEK. With no credit the segment is
dropped with ``POOL``, and with no room for the ALLOC it is dropped with
``OVERFLOW``. The block queue holds two entries, because a segment that starts
at word 30 opens its second block two records after its first.

Blocks are taken while the payload enters, before the end of the frame is
known. A segment dropped at its end with ``LENGTH`` or ``RXERROR`` sets no
unit but leaves its blocks in the pointer rows, where they stay with the
session. A later segment that covers them writes into them, and the DESC or
RELEASE lists them, so a DESC can list blocks past the message's end, which
the core frees. For example, an errored copy of another message's segment
at offset 2,880 that carries this session's key takes blocks 11 to 15 of a
session that then completes with 1,024 bytes.

ALLOC sets bit 16 (new session) when none of the context's four pointer rows
has been written since the context was allocated, that is, on the first
block of the session. The top counts a session as open from that ALLOC, so a
session that never got a block is not counted when the port is flushed.

The credit FIFO holds four entries. The core writes an entry through a
per-row clock gate and moves its Gray write pointer, and registers ``blk_req``
from the comparison with the synchronized read pointer. ``blk_req`` is low
from the second cycle after the cycle of the credit that fills the FIFO.


Records on the write FIFO
-------------------------

The write port takes one record per port cycle, in this order of priority:

1. the two LIST records that follow a DESC or RELEASE,
2. a SEEK or DATA record leaving the delay line,
3. one control record from the sequencer (RESTART, EVENT, ALLOC, DESC,
   RELEASE).

The sequencer writes its records in this order:

* RESTART, once after every release of the session reset, before anything
  else,
* EVENT 12 for each ignored frame, one per idle cycle and ahead of the next
  segment's decision (at most 31 waiting, section Header walker),
* the EVENT of each late segment, and then RELEASE and two LIST records for
  each session with blocks that a late segment matched, also ahead of the
  next decision (section Late segments),
* per segment, ALLOC records as blocks are needed (an ALLOC may come before
  DATA records of an earlier block), each SEEK just before the first DATA of
  its block, then the DATA records,
* after the segment's last DATA, DESC and two LIST records when the message
  is complete, or RELEASE and two LIST records and then EVENT when a dropped
  segment releases its session, or the EVENT alone for a drop that keeps the
  session,
* for a timed-out session, RELEASE, two LIST records and EVENT 6.

A session that never received a block is freed without RELEASE and LIST
records, and only its EVENT is written, because the top counts a session as
open from its first ALLOC. For example, a new session whose first segment
finds no credit writes EVENT 8 and nothing else.

A segment that the walker drops (``HEADER``, ``OFFSET``) gets its EVENT as
soon as the controller reaches it. A segment dropped at the decision
(``NOCONTEXT``, ``OVERLAP``, ``OFFSET``) writes no other record, and its EVENT
goes out after the end of the frame.

A DESC or RELEASE item is written on three successive edges. The controller
reads the four pointer rows of the context into a 128-bit register while the
delay line drains, and checks that three rows of the FIFO are free before it
writes the first record. The two LIST records then come from flops on the
port's rst_n synchronizer, so a port request that resets the session logic
between them cannot cut the item. Only a clock that stops within the item can
leave it incomplete, and the core never acts on an item without its second
LIST.

Admission
~~~~~~~~~

A record is admitted when its first word enters the delay line, and only if
the FIFO fill, plus the records admitted and not yet written, plus the record
and its SEEK, leaves four rows free. An admitted record is then always
written when it leaves the delay line, and the four rows keep room for the
control records of a drop. A record that is not admitted drops its segment
with ``OVERFLOW``, and the segment writes nothing more from that edge on. The
fill level is registered from both pointers, and the read pointer as seen by
the port is always older than the true one, so the check is conservative.

A record whose address lies past the segment's last unit (twice the end unit
in 8-byte records) is neither admitted nor counted as a fault, so a frame
that carries more payload than its Length field writes nothing beyond the
units it names and is dropped with ``LENGTH`` at its end. The record address
is kept to ten bits for this, so an overrun past byte 4,096 does not wrap
onto block 0 of the session.

If a SEEK finds the block queue empty, or a slot of a segment leaves the
delay line before the segment has been accepted, the segment is dropped with
``OVERFLOW`` in the same way. Neither happens while the cycle budget above
holds, and the rule only keeps a late block from writing data to a wrong
address.


Write FIFO
----------

The FIFO holds 128 rows of 67 bits ({kind, body}) in flops, each row behind
its own clock gate on ``clk_port``. A record that the session logic writes at
edge *t* is held in a staging register and goes into its row at edge *t* + 1,
so the row gates' enables come from registers, not from the session logic
across the partition. A row and the binary and Gray write pointers update on
the same edge, so the core never sees a pointer to a row that is still being
written. The staging register is on ``rst_n`` only, so a record staged when
the session reset asserts is still written, and one staged when the clock
stops is written at the first edge after it returns, where the core's drop
rule for late records takes it. The fill level that admission reads counts
the staged record. The Gray write pointer crosses to ``clk_core``
through eight two-flop synchronizers, and the Gray read pointer comes back the
same way. Both pointers are on reset synchronizers of ``rst_n`` only
(``core_rst_n`` on the core side).

The core-side reader keeps a fetch pointer in a register and loads the head
register from row ``fetch`` on every core edge. The 128:1 select runs in one
core cycle as three levels of 4:1 and one of 2:1, driven by select registers
that take the next fetch value a cycle ahead. The first level has a copy of
its select for each eighth of the rows and the second one for each half, so
that no single net with thousands of loads lies on the path into the head
register. Because ``rec_grant`` arrives late in the core cycle, fetch + 1 is
also kept in a register, and the grant only chooses between values that are
ready. When ``rec_grant`` is sampled at edge *t* with
a record in the head, the fetch pointer moves on at edge *t*, and at edge
*t* + 1 the outputs take the head record while the head reloads with the next
one. Successive grants are therefore answered on successive edges. The read
pointer sent to the port is the fetch pointer, which is safe because a row is
last read into the head at the edge that moves the fetch pointer past it.

The reader forwards every record, SEEK included, and keeps the pool address.
SEEK loads it, and DATA is sent with it in ``rec_addr`` and then advances the
word field.


Timeout scanner
---------------

A free-running prescaler gives one tick every 2^(``tick_shift`` + 6) port
cycles and a 9-bit tick count. After each tick the scanner visits every
context once, one per idle slot of the sequencer. A visit starts only while
no frame is in the walker, no result of the last frame is on its way (its
key, lookup read or header, which the walker reports up to two edges after
the frame's last word), no header waits for its decision and at least eight
FIFO rows are free. A short frame that ends on its key therefore delays the
next visit by two edges, and a segment that ends on its header by its
decision. The visit reads the context word of an open context, and reads it
again in the next cycle if a lookup takes the bank first, so it never judges
a row that it did not read. It releases the session when ``timeout`` is not
0 and the ticks since its stamp exceed ``timeout``. The release writes RELEASE, two LIST
records and EVENT 6 (the EVENT alone for a session without blocks) and frees
the CAM entry. A visit takes 2 port cycles for a free context, 4 for an open
one and about 14 for one that it releases, so at ``tick_shift`` 0 a scan of 64
open contexts takes four ticks. A tick that comes during a scan starts no
second one.

The stamp difference is taken modulo 512, so a context must be visited at
least once every 256 ticks. Because the scanner waits for gaps between
frames, a port that receives frames back to back for that long (at least
16,384 port cycles) can see a session outlive its timeout by up to 256 ticks.
The stated 1 Gb/s average leaves three quarters of the time free.

A segment of a session that is about to expire meets the scanner only at the
visit after a tick. The visit starts in a cycle where the walker is idle, and
the walker is busy from the edge that registers the first word of a frame.
The segment is then decided before the scanner reads the context again, and
its commit writes a new stamp. A pass that starts at context 0 visits it in
the cycle after the tick edge, so a segment of context 0 whose first word is
registered at that edge or earlier completes its session, and one registered
an edge later finds the session released and opens a new one. Either way the
session is counted once, as completed or as timed out.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
   * - port reset
     - ``rst_n`` through a 2-flop synchronizer on ``clk_port``
     - write FIFO port-side pointers, credit read pointer, item register
   * - session reset
     - flop 4 of the request chain
     - walker, session controller, CAM valid bits, row-valid flops, delay line
   * - core reset
     - ``core_rst_n`` from the top
     - write FIFO reader, credit FIFO core side, ``pst_down`` synchronizer

The request chain has four flops. ``link_up`` low or ``sleep`` high, or
``rst_n`` low, sets the first two asynchronously (a ``tpr_reset_sync``), and
the other two are plain flops that ``rst_n`` alone sets asynchronously. The
session logic uses flop 4 as its asynchronous reset, so it enters and leaves
reset just after a port edge and the paths into the FIFO write pointer and
the credit read pointer are timed as data. Receive words are dropped at the
input register while flop 2, 3 or 4 is set. Flop 1 is never set without flop
2, so these three cover all four.

The FIFO write, the credit pop and the start of a DESC or RELEASE item are
also gated by flop 4 itself (``write_allowed``). The session flops clear
through their reset pins in the cycle after flop 4 falls, and static timing
does not follow a path through a reset pin, so without the gate a late clear
could still write a record, or part of one, or pop a credit without its
ALLOC in that cycle. Only the two LIST records of an item that started
before the reset are written while it is asserted. The checker
``tb/tpr_port_reset_check.sv``, bound into every partition by
``tests/reset_check.py`` over all testbench runs, asserts this in every port
cycle of the session reset.

The table shows a port whose clock stopped with a request that has ended
while the clock was stopped. Flops 1 and 2 are set, and flops 3 and 4 hold
whatever they had when the clock stopped.

.. list-table::
   :header-rows: 1

   * - Edge after the clock returns
     - Flop 1
     - Flop 2
     - Flop 3
     - Flop 4
     - Session logic
   * - 1
     - 0
     - 1
     - 1
     - old
     - may still run in its old state
   * - 2
     - 0
     - 0
     - 1
     - 1
     - reset applied after this edge
   * - 3
     - 0
     - 0
     - 0
     - 1
     - in reset
   * - 4
     - 0
     - 0
     - 0
     - 0
     - released after this edge
   * - 5
     - 0
     - 0
     - 0
     - 0
     - first receive word taken, RESTART written

After ``rst_n`` the sequence is the same, counted from its release. The
records that the old state writes at edges 1 and 2 reach the core before
RESTART and are handled by its drop rule. With the clock running, a request
sets flops 1 and 2 at once and the session reset follows two edges later, so
any request long enough to set the synchronizer gives the whole sequence.

RESTART is requested only when flop 4 is clear, because the FIFO write port
stays live while the session logic is held in reset. It is written after every
release, the one after ``rst_n`` included, so counter 13 reads 1 after a chip
reset.

In test mode the request inputs are masked and both the port reset and the
session reset follow ``rst_n``, so scan shift sees them inactive.

Settings crossing
~~~~~~~~~~~~~~~~~

``pcfg_toggle`` passes a two-flop synchronizer, and a change of the
synchronized toggle loads ``pcfg_data`` into the settings register. While the
clock runs, that load comes two edges after the first flop took the change,
at least 16 ns and at most about 40 ns after the core edge that changed the
bus, so it finds the bus settled and not yet changed again. While flop 2 of
the request chain is set, the register instead loads ``pcfg_data`` on every
edge, so a value written while the port was stopped is in force when it
wakes, also when two writes have left the toggle at its old value. The
register, the synchronizer and the two flops beside them have no reset.
``rst_n`` sets flop 2, so they follow the bus through a chip or partition
reset as through a port request, and no reset value of the toggle can fake a
change after the release.

After the request ends, the loads go by edge as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Load
   * - 1, 2
     - ``pcfg_data``, unqualified (flop 2 set)
   * - 3
     - none
   * - 4 and later
     - ``pcfg_data`` on a change of the synchronized toggle

The walker takes ``enable`` and ``udp_port`` at edge 6 for a frame whose
first word is taken at edge 5, so it reads the register as edge 5 left it. A
frame that starts later finds a value that only toggle loads have changed
since. The core changes a port's bus at most once every six core cycles (50 ns), and
every bit of the bus and the toggle arrives within 7.5 ns of that core edge.
Only the last change before edge 5 can therefore be moving at edges 1 to 5,
and every earlier one has settled by edge 1. For that change:

* If it has reached every bit by edge 2, edge 2 takes it whole, and a later
  toggle load takes the same value.
* If it is moving at edge 2, that sample can be mixed or metastable. Its
  toggle then arrives before edge 3 and is taken at edge 2 or 3, so the
  register is reloaded with the settled value at edge 4 or 5.
* If it reaches no bit by edge 2, the register keeps the old value from edge
  2, whole, and takes the new one only from its toggle load.

Edge 3 loads nothing because a toggle load there would come from a change
taken at edge 1, such as one written while the clock was stopped. Its value
is already in the edge-2 sample, while the bus may by then be moving for the
next write, whose own toggle load can come as late as edge 6. So the first
frame finds either the old or the new settings, whole, and the next frame the
new ones.

The second case needs the toggle to be taken by the edge after the one at
which a bit of the same change was moving. The two arrive less than 7.5 ns
apart, which leaves 0.5 ns of the 7.999 ns port cycle for the synchronizer's
setup time and the clock skew between it and the settings register.

The choice between the two kinds of load is made by flop 2 delayed one edge
(``qualified``), which gives the quiet edge 3 and also keeps the asynchronous
set of flop 2 by a request away from the load enable while the session logic
still runs.

Port stop as seen from the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the port stops, the records already in the write FIFO stay there, and
the core still reads them, because the FIFO pointers are not on the session
reset. Credits in the credit FIFO stay too and are used after the restart.
``pst_down`` is ``!link_up | sleep`` through a two-flop synchronizer on
``clk_core`` (reset value 1). After the restart every context is free and
every row reads as zero, and the first record is RESTART.


Decisions
---------

These points are left open by the requirements and the plan, and the RTL
follows the choices below.

* The two tag polynomials are CRC-32C and CRC-32, as given above.
* A lookup-tag match with a different check tag is a ``NOCONTEXT`` drop.
* An ignored frame is reported as EVENT code 12, one record for each frame.
  Up to 31 ignored frames wait for their EVENT, and one reported while 31
  wait is not counted.
* A last segment ending at byte 0, a segment past the known end and a last
  segment ending below the end of an earlier accepted segment of its session
  are ``OFFSET`` drops, also when the segment overlaps received units. A
  second last segment is an ``OVERLAP`` drop.
* A segment dropped at its end keeps the blocks it took in the session's
  pointer rows until the DESC or RELEASE.
* When several checks fail, the first in frame order gives the code, and at
  the end of the frame ``RXERROR`` comes before ``LENGTH``.
* A new session whose first segment is dropped with codes 1 to 5 keeps its
  context until it completes or times out.
* The reader forwards SEEK records to the core with ``rec_valid``.
* ALLOC is flagged new for the first block of a session, and a session
  without blocks is freed without RELEASE.
* The bitmap commit is taken at the end of the frame, before the last records
  leave the delay line, and re-reads its rows instead of holding the words
  read by the check.
* RESTART follows every release of the session reset.
* A frame start inside an open frame ends it as an errored frame.
* A segment still undecided when the next frame reaches position 6 is
  dropped there. It keeps a ``HEADER`` or ``OFFSET`` code from the walker,
  and is otherwise dropped with ``OVERFLOW`` and releases the session that
  it matched. The waiting EVENTs are kept in counts that wrap at 2^32 like
  the core's counters.
* The scanner runs only between frames, so a segment whose first word
  arrives by the tick edge completes a session that would expire at that
  tick.


Size
----

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 64
     - 31,169
     - 12,751
     - 196
     - 816,519
   * - 32
     - 27,678
     - 11,437
     - 164
     - 728,043

The counts come from Yosys with the stock ABC mapping to the slow library,
with the banks as black boxes, before scan insertion and buffering. The
write FIFO takes 8,824 flops and about 8,000 cells of read select, because
ABC builds the 128:1 select from AND-OR cells instead of mux4 cells. That
costs cells but little area, since an ``a22oi`` is a quarter of a ``mux4``.
The total is well above the planned 17,000 cells. The area is not, because
with scan flops (63.5 um2 each instead of 49.0) the 64-context partition comes
to about 1.0 mm2, close to the plan's 0.80 mm2 of flops plus 0.21 mm2 of
logic. The floorplan should be sized from the area.
