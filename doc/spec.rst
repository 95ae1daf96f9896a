Morlaix-TPR specification
=========================

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks every finished message with AUTOSAR E2E
Profile 4 before it goes to the switch core. It is built in IHP SG13G2 as two
hardened levels. ``tpr_port`` is the port partition and is placed four times;
``tpr_top`` holds the shared buffer pool, the readout with the E2E checker and
the configuration logic. The ports and registers are given in the interface
document (*Morlaix-TPR interface*); this document is the plan behind them.

Data flow
---------

A frame enters its partition on the port clock as 32-bit words, one word per
cycle in bursts, with no backpressure. The header walker parses Ethernet II,
an optional 802.1Q tag, IPv4, UDP, the SOME/IP header and the TP header, and
hands the session key and the TP fields to the session lookup. Payload words
are realigned (the payload always starts at byte 2 of a word) and held in a
fixed delay line while the lookup, the offset check and the pointer read are
done. The payload then goes to the buffer pool as 64-bit DATA records through
the partition's write FIFO. When the last 16-byte unit of a message is in, the
partition sends a completion item (DESC); the top queues the message and reads
it out in completion order, 64 bits per core cycle, through the E2E checker
to the message stream.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Storage
   * - header walker, realigner, delay line
     - ``tpr_port``
     - ``clk_port``
     - flops
   * - session lookup (tag CAM) and context bank
     - ``tpr_port``
     - ``clk_port``
     - CONTEXTS x 32-bit CAM, 64 x 64 SRAM
   * - offset checker and bitmap read-merge-write
     - ``tpr_port``
     - ``clk_port``
     - 256 x 64 SRAM, row-valid flops
   * - pointer bank and block allocator
     - ``tpr_port``
     - ``clk_port``
     - 256 x 32 SRAM, row-valid flops, 4-entry credit FIFO
   * - timeout scanner
     - ``tpr_port``
     - ``clk_port``
     - context bank
   * - write FIFO and its core-side reader
     - ``tpr_port``
     - ``clk_port`` / ``clk_core``
     - 128 x 67 flops behind row clock gates
   * - block table and credit feeder
     - ``tpr_top``
     - ``clk_core``
     - 128 entries of state and next pointer
   * - bank arbiter and buffer pool
     - ``tpr_top``
     - ``clk_core``
     - 8 x 512 x 64 SRAM
   * - message queue and readout
     - ``tpr_top``
     - ``clk_core``
     - 128-entry queue
   * - E2E Profile 4 checker
     - ``tpr_top``
     - ``clk_core``
     - 32 Data ID entries with alive counters
   * - configuration parser, registers and counters
     - ``tpr_top``
     - ``clk_core``
     - flops

Each partition has three SRAMs and the top eight, 20 in all.

Throughput and write FIFO depth
-------------------------------

A port bursts at one word per port cycle (4 Gb/s at 125 MHz) and averages
1 Gb/s. We take the MAC to release a whole stored frame as one burst, since
nothing bounds it tighter. The largest segment carries 1,440 bytes (a
1,500-byte IP packet less the 48 bytes of IPv4, UDP, SOME/IP and TP headers,
rounded down to 16 bytes). That is 180 DATA records over 360 port cycles
(2.88 us), or 62.5 M records/s.

With all four ports bursting together, the round-robin grant drains each at
120 M/4 = 30 M records/s, so the backlog of one port grows to
180 x (1 - 30 / 62.5) = 94 records. The grant loop, the SEEK records at each
256-byte block and the ALLOC records add about 10, so 104 records must fit.
The write FIFO holds 128 records, which leaves 24 records (about 0.4 us of a
burst) of margin. At 1 Gb/s each port bursts a quarter of the time, so three
or four ports overlap often; the sustained workload run shows it. Only a port
that exceeds the stated rate can overflow, and then its segment is dropped,
its session released and the event counted.

The pool takes one write per core cycle, 120 M records/s, against the 62.5 M
records/s that four ports at 1 Gb/s need on average. Readout takes one read
per cycle when no write uses its bank, which leaves about 105 M reads/s after
conflicts, against 62.5 M/s of payload.

.. include:: spec_port.rst

.. include:: spec_top.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and edge
     - Period in ``func``
     - Domain
   * - ``clk_core``
     - switch clock generator, north edge, mid-strip
     - 8.333 ns (120 MHz)
     - top logic, eight banks, each partition's FIFO reader and credit writer
   * - ``clk_p0`` to ``clk_p3`` (``clk_port`` in the partition)
     - PHY receive clock, south edge below its partition
     - 7.999 ns (125 MHz + 100 ppm)
     - the partition's session logic and FIFO write side

The port clocks are asynchronous to the core and to each other and stop in
sleep or on link loss. In ``shift`` every clock port runs at 40 ns (the
25 MHz scan clock from the chip's test controller), ``scan_en`` and
``test_mode`` are 1 and every reset is held inactive.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
7.5 ns with ``set_false_path -hold``. There are no clock groups. The crossings
are: the write FIFO's storage and Gray write pointer (port to core), its Gray
read pointer (core to port), the credit FIFO (core to port storage and write
pointer, port to core read pointer), the settings bus and its toggle (core to
port), and the port-down level (port inputs to core). Each is read either
through a two-flop synchronizer or as held data qualified by one.

Targets at the slow corner (1.08 V, 125 C, 5% OCV): setup uncertainty 250 ps,
hold uncertainty 50 ps (also at the fast corner), clock skew at most 0.6 ns
and insertion delay at most 4.6 ns in each domain, measured across the
hierarchy for ``clk_core``.

The OCV derates every cell and wire delay by 5%, early and late. A derate
of delays does not reach the setup and hold arcs of a Liberty view, so the
partition's views are written with the partition's part of each path
already derated in those arcs, and the top applies the same derates to its
own delays and to the views' delay arcs.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Clears
   * - chip reset ``rst_n``
     - the pin, asynchronously, in every domain at once
     - by a 2-flop synchronizer per domain; the core's lives in the top and
       reaches each partition as ``core_rst_n``
     - everything, FIFO pointers included, except the port's settings
       crossing, which loads the bus instead (Port partition, Settings
       crossing)
   * - port session reset
     - ``link_up`` low or ``sleep`` high into two asynchronously set flops,
       then two plain ``clk_port`` flops; ``rst_n`` sets all four
     - after edge 4 of the returning clock
     - the partition's session logic, CAM valid bits, row-valid flops, delay
       line and credit read side; not the crossing FIFOs' pointers and
       contents, nor the settings crossing

Only ``rst_n`` asserts the port domain asynchronously, and then every domain is
reset together. A port request reaches the session logic through two plain
flops after its synchronizer, so the session logic enters and leaves reset
just after a port edge. The session flops still clear through their reset
pins, and static timing follows no path through a reset pin, so a late clear
could reach the FIFO write enable or the credit pop untimed. Every FIFO
write, credit pop and item start is therefore qualified by the last flop of
the chain (``session_active``) as ordinary data. In the cycle after that flop
falls, nothing is written and no credit is taken, however late the clears
arrive; only the LIST records of an item that had started, whose flops are on
``rst_n``, are still written. A stopping clock leaves no
half-written record visible, because a record and its write pointer update on
the same edge and a multi-record item counts only when it is complete.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` clears every flop asynchronously, so its length is set by what must
settle while it is held, not by a clock. The clear must cross the reset trees
(at most 4.6 ns, the insertion-delay target, at the slow corner) and meet the
flops' minimum pulse width, and the core-domain synchronizer's output, which
drives ``core_rst_n`` into the partitions, must have fallen before the pin is
released. That is under 10 ns. A stopped port clock needs no edge, because
its flops are cleared asynchronously and released later by their own
synchronizer. We specify 100 ns, which also covers two periods of the 40 ns
scan clock, so that a test controller that resets in ``shift`` sees its reset
on every chain.

A port request is taken asynchronously into the first two flops, so a request
of any length is kept while the clock is stopped. With the clock running, a
request must last until the flops that follow it have seen it: edge 1 sets the
third flop from the second and edge 2 the fourth, the session reset. After
the request ends the first flop clears at the next edge and the fourth two
edges later, so a request of two port cycles gives a session reset of at
least two port cycles. That is enough to clear every session register, which
all have an asynchronous clear, and long enough (16 ns with the synchronizer
into the core domain) for the core to see the port down. The core flushes the
port either after four core cycles of port-down with its records consumed, or
when it reads RESTART, so a short request still flushes exactly once.

First access after reset
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, ``core_rst_n`` releases after the second core edge,
``cfg_tready`` rises at the third (the first edge that sees ``core_rst_n``
high), and the first command is taken at the fourth. A receive word
is accepted at the fifth port edge after ``rst_n`` rises, as after a port
request: edges 1 and 2 release the synchronizer, edges 3 and 4 the two plain
flops, and edge 5 takes the word. Restart after a clock stop counts the same
edges on the returning clock, so the first word is accepted at edge 5, within
the bound of six.

.. include:: spec_models.rst

Floorplan
---------

Size from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition gave far more cells than the plan's
estimate, because the write FIFO alone is about 17,000 cells (8,824 flops
and its 128:1 read select) and the tag CAM about 6,700 at 64 contexts.
CONTEXTS scales only the CAM and the row-valid flops, so we set it to 32, the
value nearest the planned size, and keep the FIFO depth:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells (no buffers, ties)
     - Flops
     - Cell area at floorplan, scan flops in
   * - 64
     - 33,042
     - 12,751
     - 1,008,309 um2
   * - 32
     - 28,524
     - 11,529
     - 898,442 um2

The 32-context row is from the RTL at freeze (run P3), whose write FIFO has
its staging register and select copies. The top synthesized to 51,195 cells
with 11,986 flops at freeze (the Data ID table, the block table, the counters
and the 128-entry message queue hold most of them). The whole is therefore
about 166,000 cells against the planned 83,000, and the outlines below are
derived from these counts, not from the plan's.

Utilization in this project is the standard-cell area at floorplan, scan
flops included, over the placeable area. For a partition that is its core
less the SRAMs, their halos and pin channels; for the top it is the top
region less the banks, their halos and pin channels, with the band and the
channels between partitions left out.

Partition
~~~~~~~~~

At 53% the 32-context partition needs 898,442 / 0.53 = 1.70 mm2 of placeable
area. The three SRAMs take 193,158 um2 and their 30 um pin channels and
halos about 55,000 um2 more, so the core needs about 1.95 mm2. We take
1,395.36 x 1,394.82 um, which is 153 steps of 9.12 um (19 sites and four
TopMetal1 pitches, so a mirrored copy keeps its straps on the top's tracks)
by 369 rows. The placeable area is then 1,665,845 um2 and the utilization
53.9% (run P3). The late-segment handling of RTL 3 added about 140 flops and
raised the cell area at floorplan to 916,419 um2, so the halo east of each
SRAM went from 10 to 6 um, which leaves 1,667,355 um2 of placeable area and a
utilization of 54.96% (run P20).

The pointer and context banks lie side by side along the north edge from
the west corner, pins facing south into 30 um pin channels, and the bitmap
bank lies in the south-west corner, mirrored (MX), with its pins facing north
into its own channel. No SRAM's pins face another SRAM. We first stacked all
three along the west edge as the plan has them, and global routing then left
86 nets crossing the bitmap bank, where Metal2 and Metal4 are blocked (run P3
in the run records). The MAC pins are on the south edge east of the bitmap
bank; the record, grant, credit and settings pins are on the north edge in
the 150 um at the north-east corner east of the SRAM row, which faces the top
region; the test pins are on the east edge below them.

Strip and top region
~~~~~~~~~~~~~~~~~~~~

From west to east the strip holds P0, P1, the top region, P2 and P3, with
channels of at most 40 um between them (36.48 um, four steps of 9.12 um); P2 and P3 are mirrored (MY), so every
partition's core-side corner faces the middle. A band of 120 um runs along
the north of the partitions and carries the outer partitions' buses with
their repeaters and the clk_core trunk. The eight banks fill the southern part
of the top region in two groups of four, each group two rows (R0 and MX)
facing a shared 50 um pin channel with the read registers and the first
step of the 4:1 select, which picks one word of each column's pair of banks. The rest of the top's logic is in the northern part by the north
pins. The top region is sized for 52% by the same definition; the flow
derives its width from the top's synthesized area and the partitions'
outline (run T1: 1,969.92 x 1,617.84 um with the 64-context partition, 51.8%).

At RTL freeze the top region is 2,389.44 x 1,534.68 um at 51.9% (run T5), and
the strip 8,116.80 x 1,534.68 um, 12.46 mm2 and 5.29:1, against the plan's
7,800 x 1,600 um. Run T5 had 45.6 um channels, because the flow rounded the
partition step up, and a strip 36.48 um longer; the step now rounds down.
The strip is longer than planned because the top holds 51,195 cells, not
15,000.

The strip keeps this outline after freeze, because the die-area goal of the
limits is set at it. The RTL changes since freeze (the read select in kit
cells among them) grew the top's cell area to 1,190,515 um2, which at 52%
would need a top region 2,401.00 um wide and a strip 8,135.04 um long (run
T13a). The flow therefore takes the widest top region that keeps the strip
within 8,116.80 um, and the top's utilization rises to 52.4% (run T13).

The pin channels hold only the read registers and the word selects of the
first select step. Both are placed by script, the registers under their
banks' output pins and each column's 64 selects in the middle rows between
its two registers, and the rest of each channel is soft-blocked. A bank
blocks Metal1 to Metal4, so a net from a cell in a channel to the logic part
must leave through a mouth: in run T13a the placer had put engine logic
there, and one such net of 230 um became 0.16 pF of wire.

The clk_core tree of the top builds the top's own sinks, and a trunk of
equal-length chains of ``sg13g2_buf_16`` runs along the band to each
partition's clock pin, so the partitions are not balanced against the 568
clock gates of the top. The banks' clock pins hang on branches of that tree
near the mean register edge. The bank read (6.4 to 6.6 ns, 6.89 ns with OCV)
then keeps about 0.8 ns before its read register, and hold repair pads the
write data and address, whose setup has about 5 ns to spare. Run T5 still
had the banks 0.5 ns early, which a review of the changed plan showed to take
most of the domain's 0.6 ns of skew.

The partitions' core-side flops lie about 2.0 ns behind their clock pins,
by the latency that their views give. After the tree is built, the top's
own tree is delayed at its root by whole buffers until its register mean
meets the latest partition's, and the nearer partitions' pins are padded up
to that mean, so that clk_core has one mean edge across the hierarchy. The
ECO rounds then move what the extracted wires show out of place. In run T11
the partitions' clk_core sinks lie between 2.598 and 2.954 ns and the top's
between 2.613 and 3.110 ns, 0.512 ns of skew in all. Its last 0.17 ns came
from the fourth ECO round, which moved the bank clock buffers beside their
feed and put one buffer behind each clock gate whose registers came
earliest.

RTL freeze
----------

The RTL is frozen at commit 94f1d83. Every later change needs a reason from
a report, a review or a failing test, which its commit and the run records
name.

Power grid
----------

The partitions carry Metal1 rails, Metal5 straps over the rows and TopMetal1
straps, and the TopMetal1 straps are the partition's supply pins. Metal5 runs
parallel to the rails, so a row strap joins the grid only where it crosses a
TopMetal1 strap, and the rails reach TopMetal1 through their own via stacks.
Each row strap (1.0 um wide, a VDD and a VSS strap every 75.6 um) lies centred
on a rail of its own net, so that the stacks of the other net's rails keep
their path through Metal5. pdngen builds the row straps as a grid of their
own: in the core grid it looks for a crossing between the rails and the next
strap layer, finds none with Metal5, and stops with ``[ERROR PDN-0179] Unable
to repair all channels``. Closer Metal5 straps cross each SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. The top routes
up to TopMetal1 and adds TopMetal2 straps over the whole strip, joined to the
partitions' TopMetal1 pins. The 3% static IR-drop limit is shared between the
levels, since their drops add: 1.5% for a partition and 1.5% for the top.

Scan
----

Scan chains never mix clock domains, so no lockup latches are needed. Each
chain has at most 2,000 flops and none ends on a synchronizer's first stage.
A partition has eight chains (0 to 6 on ``clk_port``, 7 on ``clk_core``) and
the top seven of its own on ``clk_core`` (32 to 38), 39 at the top's pins. In
test mode every reset follows ``rst_n``, at the top as in the partitions,
because the reset synchronizers' flops are on the chains. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``; they
gate FIFO rows, CAM entries, the Data ID table and register banks.
