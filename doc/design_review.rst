Design review
=============

The plan was reviewed once, before design work, from the requirements and the
plan alone. Each finding below came with a worked failing case. The plan was
fixed before any RTL was written. The last two columns name the test or run
that covers each fix and what it gave as far as the run records show, and say
so where a fix is not yet shown. Test names are the testbench's runs
(``+test=NAME``). A bench run named as passing in P13 and T14 passed in the
sign-off runs of both, which ran the RTL and bench of c1f6dee. P13's run
ended with SIGNOFF PASS. T14's run is not complete. The last part of its DRC
deck did not finish, and its ``macros`` check fails on the partition's
abstract. Every other check of T14 that finished passed (record T14), the
bench and the gate-level runs among them. T15 rebuilt the top on P13's
views, with the hand-off abstract in the top's database. Its sign-off run
ended with SIGNOFF PASS, ``macros`` and DRC with the kit's extra rules
among its 30 checks. A row gives T15's
figure where T15 has one of the same kind, and otherwise keeps T14 or the
older run and says so. P14 and T16 rebuilt both levels in one ``make
signoff`` at f3932d3 from an empty build folder. Both sign-off runs ended
with SIGNOFF PASS, their bench runs among their checks, and the rows keep
the figures of the earlier runs. Two own checks failed on that build (flat
timing at the walker inputs and the strict antenna deck; record T16).

Rows R11 to R13 come from a second reading of the plan after the RTL existed,
and their fixes went into the RTL and the documents together. Two more cases
of that reading did not hold: a last segment that would complete a message
with a hole by its unit count, and the timeout scanner meeting a segment
between its lookup and its commit. Their directed tests are in ``drops``.
R14 is a fault of the RTL that a test written during that reading showed.
Rows R15 to R18 come from a review of the changes that the first layout runs
made to the plan (partition floorplan, clk_core trunk, bank clocks, write
FIFO staging, test-mode resets), done from the documents and scripts alone.
R19 compares the bitmap's forwarding, which the requirements ask for, with
the sequencer's schedule; the bench case written for it also found R20.
R21 to R23 are faults of the RTL found by reading it against the interface
and the specification after the second layout was signed off, and R24 one
found the same way after the third. Each has a test that fails on the RTL
before its fix (records RTL 3 and RTL 4).

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 24 24 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A context reused after a sleep reads its old pointer row {valid, 22},
       although block 22 was freed and credited to another port, so the new
       session writes into another port's message. Stale bitmap bits drop a
       new session's first segment as an overlap.
     - high
     - One row-valid flop per bitmap row and per pointer row (2 x 4 x
       CONTEXTS). The port's session reset clears them all and allocating a
       context clears its eight; a clear row reads as zero and every write
       sets it. No clearing sweep, so the restart bound is kept.
     - bench ``drops`` (reuse after completion and timeout), ``bitmap``
       (reuse after a timeout with the old rows left in the bank),
       ``restart`` (reuse after restart); gate-level runs from random SRAM
       and flop contents (signoff gatesim)
     - ``drops``, ``bitmap`` and ``restart`` pass (P13, T14). Every
       gate-level run passes on the synthesized and the final netlist from
       three random starts and from all ones, 24 of 24 (P13, T14)
   * - R2
     - ``pN_sleep`` rises 1.5 ns before a ``clk_pN`` edge. Half the record
       path is already reset, so a DATA record goes out with block 0, or a
       credit is taken without its ALLOC, or only some pointer bits move.
     - high
     - The port request reaches the session logic through two plain
       ``clk_port`` flops after its synchronizer, so the session reset
       asserts and releases on a port edge. Only ``rst_n`` asserts the port
       domain asynchronously, together with every other domain. Restart:
       reset after edge 2, released after edge 4, first word at edge 5.
     - bench ``sweep`` (sleep and link loss at every cycle offset of DATA,
       ALLOC and DESC writes), ``minreset``; record-protocol model; ``FIGURE
       restart_cycles`` in ``restart``
     - ``sweep`` and ``minreset`` pass (P13, T14). The record model passes
       with liveness proved (*Morlaix-TPR specification*, section Protocol
       models). First word at edge 5 against at most 6 (P13, T14)
   * - R3
     - Port 0 holds sessions A (blocks 20 and 21) and B (block 22) and
       sleeps. The core sees three FILLING blocks but no record names a
       session, so it cannot count two flushed sessions.
     - high
     - ALLOC carries the context and a new-session flag; DESC and RELEASE
       carry the context. The core keeps an open-context vector per port and
       the flush adds its population count to counter 10.
     - bench ``restart``, flushed-session counters against the reference
       model
     - passes, with counter 10 read across all 36 clock stops against the
       sessions open, 54 of 54 flushed (P13, T14)
   * - R4
     - ``pN_sleep`` rises just after the edge that writes ALLOC for block 17.
       The core sees the port down before the Gray pointer moves, flushes,
       and then takes the ALLOC: block 17 stays FILLING for a dead session. A
       DESC can also be split by the flush.
     - medium
     - Flush only after four core cycles of port-down with every visible
       record consumed; from that flush until RESTART drop the port's
       records, except that an ALLOC frees its block.
     - record-protocol model (pointer and level reordered), which also found
       that a new-session ALLOC dropped after the flush must count as
       flushed; bench ``sweep`` (sleep in the cycle of an ALLOC and of each
       DESC record) and ``late_alloc``
     - the record model passes, and its variant without the drop fails on a
       DATA into a block not FILLING. ``sweep`` and ``late_alloc`` pass (P13,
       T14)
   * - R5
     - Two ``PORT_CFG`` writes while port 2 sleeps flip the settings toggle
       back to its old value, so nothing loads on wake and the port keeps its
       old or reset settings.
     - medium
     - The settings crossing's port-side flops have no reset, the port's
       settings register follows the held bus while flop 2 of its request
       chain is set (up to edge 2 of the restart), and the core passes a port
       at most one new value every six core cycles.
     - bench ``e2e`` (one and two ``PORT_CFG`` writes while a port is
       stopped, then restart)
     - passes (P13, T14)
   * - R6
     - Four ports burst 1,440-byte segments together: 180 records each at
       62.5 M/s against 30 M/s of drain leaves about 104 records with the
       grant loop, over a 64-record FIFO, so running ports lose messages.
     - high
     - Whole-frame bursts are taken as the MAC's behaviour and the write FIFO
       holds 128 records of 67 bits. A dual-clock SRAM was rejected because
       the macro count is fixed.
     - bench ``workload`` (four and three aligned maximum-size bursts,
       ``FIGURE port_mbps`` and ``FIGURE lost_messages``), ``overrate``
       (overflow dropped and counted)
     - lowest port rate 1,003 Mb/s, no message lost, ``overrate`` passes
       (P13, T14)
   * - R7
     - 620,000 um2 of cells at 53% plus 193,160 um2 of SRAM and 59,570 um2 of
       pin channels need 1.42 mm2, against a 1,200 x 1,200 um partition,
       before the larger FIFO.
     - high
     - The partition and the strip are sized from the first synthesis (see
       the specification, "Floorplan").
     - own floorplan and target check (``make port-check``); placement run
       records P1 and P2
     - 53.6% (P2). The present outline gives 53.9% at floorplan (P9), and
       the target check of P13's placed partition passes at 54.1% (900,570
       um2 of cells over 1,665,813 um2 of rows less channels)
   * - R8
     - With the banks between the north pins and the logic, 562 wires must
       cross a 512 x 64 bank on 630 free TopMetal1 tracks (89%).
     - medium
     - Banks in the southern part of the top region and logic in the northern
       part by the pins; each bank group's pin channel does its 4:1 read
       select; a vertical channel between the bank columns.
     - global route and congestion of the placed top, and of the top after
       its clock tree
     - After the clock tree about 157 overflows remained at the northern
       bank group's pin-channel mouths (T6), and 1 with each column's pair of
       banks selected inside its part of the channel (T12). The global route
       after T14's clock tree and repair ends with no overflow on any layer,
       with Metal2 49.8%, Metal3 52.1% and TopMetal1 1.0% used, and its
       detailed routing ends with no violation (T14)
   * - R9
     - Counting the band and channels, the top's cells fill about 28% of 1.62
       mm2, so 52% cannot be reached.
     - medium
     - Top utilization is taken over the top region less banks, halos and pin
       channels; the band and channels carry placement blockages except for
       repeaters and pipeline flops.
     - the top's floorplan report
     - 51.8% (T1). The floorplan report of T13, which T14 and T15 share, gives
       52.4%, because the strip keeps its width at freeze and the cells
       added since then raise the figure
   * - R10
     - Four credit FIFOs of 8 park 32 of the 128 blocks, so three sleeping
       ports keep 24 from the running one.
     - medium
     - 4-entry credit FIFO; the refill loop is about 12 port cycles and a
       port pops at most one credit per 17.
     - bench ``pool`` and ``late_alloc`` (pool exhaustion with three ports
       stopped, then all 128 blocks taken again); refill latency in
       ``workload``
     - ``pool`` and ``late_alloc`` pass (P13, T14). The refill latency is not
       reported as a figure of its own, and ``workload`` passes at 1,003 Mb/s
   * - R11
     - Port 2 holds Request ID 4 (1,024 bytes) open when the last segment of
       message 5 (offset 2,880, 1,216 bytes) arrives with its Request ID
       turned into 4 and ``rx_err``. It passes session 4's checks, takes
       blocks 11 to 15 and sets no unit. The DESC of 1,024 bytes commits
       blocks 0 to 3 and the other five stay FILLING until the port goes
       down, so about 25 such errors empty the pool.
     - high
     - A DESC's LIST goes on over the valid fields past the message's end and
       frees each one that is FILLING for the port. Until then the blocks
       stay in the session's pointer rows, and the reference model counts
       them as held.
     - bench ``pool`` (the case, then 39 more errored frames past the end,
       then all 128 blocks taken with one session holding an errored frame's
       blocks; without the free past the end the fill counts 6 ``POOL`` drops
       instead of 3)
     - passes (P13, T14)
   * - R12
     - All four ports complete a 4,096-byte message together, which the
       readout needs 2,048 cycles for. Meanwhile every port completes short
       messages of two segments at the stated rate, about ten each, so over
       40 messages wait against a 32-entry queue. The DESC that finds the
       queue full stalls the record stage, and a maximum-size segment on
       every port then overflows the write FIFOs.
     - high
     - The message queue holds 128 entries, one per pool block, so it is
       never full while a DESC waits.
     - bench ``queue`` (at most 41 entries waiting; with 32 entries every
       port loses its 1,440-byte message with ``OVERFLOW``)
     - passes (P13, T14)
   * - R13
     - Sleep rises on port 1 and flop 4 of the request chain falls. The
       session flops clear through their reset pins late in the next cycle, a
       path that static timing does not follow, so the old state can still
       write a record, or part of one, or pop a credit without its ALLOC.
     - high
     - The FIFO write, the credit pop and the start of an item are gated by
       flop 4 as data (``write_allowed``). The LIST records of an item
       already started come from flops on the port reset and are written
       through the reset.
     - ``tests/reset_check.py``, which binds ``tb/tpr_port_reset_check.sv``
       into every partition over all the bench runs; a copy whose session
       flops clear one cycle late and whose write is not gated fails it in
       ``sweep``, which the bench alone passes
     - all twelve bench runs pass the assertion on the RTL of ae98b2a (record
       P8). The latest recorded run, on the RTL that P13 and T14 were built
       from, passes all twelve too (record of the top's mutants, R2, with a
       model of the pool's mux cell that the script has since gained). It
       runs in ``make ci``, and the sign-off runs P13 and T14 do not include
       it
   * - R14
     - A frame on port 0 carries 32 bytes more than its SOME/IP Length field
       says, into a session that already holds units 1 and 2. Its extra DATA
       records are written over those units before the frame is dropped with
       ``LENGTH`` at its end, so the finished message arrives with bytes 16
       to 47 replaced. Near offset 4,064 the record address wraps and the
       overrun lands on block 0 of the session.
     - high
     - No record past the segment's last unit is admitted, and the record
       address has ten bits, so it cannot wrap. Found on the RTL by a probe
       during the second reading, not in the plan.
     - bench ``drops`` (over-length frames on all four ports, one past byte
       4,096; with the old admission every port delivers a corrupted message)
     - passes (P13, T14)
   * - R15
     - The banks hang on register-tree branches 0.5 ns ahead of the mean
       register edge. Every other clk_core sink would then have to lie within
       0.1 ns of the mean to keep the domain's skew under 0.6 ns, while the
       top's own sinks spread from 1.6 to 2.8 ns. The read does not need the
       lead: at the mean edge it keeps about 0.8 ns.
     - high
     - No lead; hold repair pads the write data and address, whose setup has
       about 5 ns to spare.
     - own check ``make clock-tree`` across the hierarchy
     - passes with ``clk_core`` skew 0.546 ns against 0.6 ns (T15 with
       P13), which leaves 0.054 ns. The earliest sink is a write FIFO
       register of ``u_port0`` (``u_port0/u_record_fifo.head[38]``) at
       2.477 ns and the latest ``u_table.g_entry[72].entry_state[3]`` at
       3.023 ns
   * - R16
     - The trunk's stage count follows the longest distance only. With P1's
       pin at 1.61 ns and the partition's own 2.0 ns, its core-side flops sit
       near 3.6 ns, P0 and P3 about 0.27 ns later (longer stages), against
       top sinks from 1.6 ns: about 2.3 ns of skew, and top-to-partition hold
       (``rec_grant``, ``blk_credit_*``) short by about 1.5 ns at the slow
       corner.
     - high
     - Match the trunk to the top tree's mean edge less the partitions'
       insertion from their views, and pad the near chains to the far ones.
     - own checks ``make clock-tree`` and ``make flat-timing`` across the
       hierarchy
     - both pass (T15 with P13). The partitions' ``clk_core`` sinks lie at
       2.477 to 2.859 ns and the top's at 2.541 to 3.023 ns. Flat timing
       meets both modes at both corners. At the fast corner the worst hold
       is +0.051 ns on ``clk_core`` (``port_count_flat[224]``) and +0.053 ns
       on the partitions' port clocks (their pointer banks), and the worst
       setup is +0.025 ns at the slow corner (``u_port1``'s walker input)
   * - R17
     - The partition step was rounded up onto the 9.12 um grid, which made
       the channels between partitions 45.6 um against at most 40.
     - medium
     - The step rounds down: 36.48 um channels, the strip 36.48 um shorter.
     - the top's floorplan report
     - 36.48 um channels (T6). In T14's final layout the partitions, 1,395.36
       um wide (P13), are placed at x = 0, 1,431.84, 5,289.60 and 6,721.44
       um. With the top region of T13's floorplan (x = 2,863.68 to 5,253.12
       um), which T14 and T15 share, that leaves four channels of 36.48 um
   * - R18
     - The partition grid has no Metal5 straps over the rows, which the
       requirements' grid on Metal5 and TopMetal1 asks for (pdngen leaves the
       rails near each strap without a via, PDN-0178 and PDN-0179).
     - low
     - Row straps on Metal5, each centred on a rail of its own net and
       joined to TopMetal1 only, built as a grid of their own (the core grid
       finds no crossing between rails and parallel straps).
     - partition grid and IR drop in the full sign-off run
     - the straps are in place and sign-off's grid check passes (P13). IR
       drop is 0.096% on VDD and 0.097% on VSS (1.15 and 1.17 mV) against
       1.5% (P13), where P10 gave 0.098% without the straps
   * - R19
     - The requirements ask for the bitmap read-merge-write with forwarding
       in one cycle. Forwarding needs a read in the cycle after a commit
       read of the same row, but the controller starts a commit in COMMIT,
       then spends at least seven cycles in DRAIN before it can decide
       again, so the next command's first read comes at *c* + 9 at the
       earliest against a commit's last read at *c* + 1 to *c* + 6. The
       forward path is never taken from the ports, at any rate.
     - low
     - None to the design: the forward path stays, and the merge from the
       registered read data to the bank write runs in every commit. The
       cycle-by-cycle argument is in the Port partition specification
       (section Offset check and bitmap).
     - ``tests/reset_check.py``, which binds ``tb/tpr_port_forward_check.sv``
       into every bitmap engine over all twelve bench runs
     - the select never rises, and the next command starts at least 10
       cycles after a commit's start (the shortest same-session segments
       back to back in ``bitmap``, record C2). A copy that checks the
       committed rows again in the cycle after the commit fails it. The
       sign-off runs P13 and T14 do not include the check. No mutant of
       P13's partition draw sits on the path (none on ``s1_forward`` or on
       the select of ``s2_data``)
   * - R20
     - A last segment of 16 words (two payload bytes) followed without a gap
       by the next frame: the walker restarted both tags with the next
       frame's first word at edge 17, before the segment's decision at edge
       18, so a new session went into the CAM under a wrong lookup tag (its
       next segment opened a second context) and a segment of an open
       session was dropped with ``NOCONTEXT``.
     - high
     - The CRCs restart at the first key word (position 6), so the tags hold
       through a decision at edge 23. Found on the RTL by the bench case of
       R19, not in the plan.
     - bench ``bitmap``, section ``shortest_segments``
     - passes after the fix (P13, T14). Before it every port lost both
       reversed messages and counted one ``NOCONTEXT`` (record RTL 2)
   * - R21
     - The core leaves a requesting port without a grant while a 1,440-byte
       segment and twelve 64-byte ones arrive: the sequencer waits for
       write FIFO room, and the next frame's header replaces one not yet
       decided, so 5 of 33 segments get no record and no count.
     - high
     - A header still undecided when the walker restarts the tags for the
       next frame is dropped there, with the walker's code or
       ``OVERFLOW``, which releases its session. The waiting EVENTs and
       releases are kept as counts and a mask and written before the next
       decision.
     - ``make port-bench``, ``grant_gap`` and ``grant_gap_long``
     - pass on the RTL (4c0c0a7). Before the fix 33 segments gave 28
       outcomes. Laid out in P24 and P25, signed off there
   * - R22
     - A ``PORT_CFG`` write reaches a sleeping port within 7.5 ns of the
       edge that releases its session reset: that edge samples the moving
       bus, and the walker keeps the mixed ``udp_port`` for the first frame.
     - medium
     - The register loads the bus unqualified only up to edge 2 of a wake,
       nothing at edge 3, and then only on the synchronized toggle, which
       reloads a moving edge-2 sample by edge 5.
     - ``make port-bench``, ``settings_skew`` and ``settings_sweep``
     - pass on the RTL (4c0c0a7). Before the fix the first frame took the
       skewed value. Laid out in P24 and P25, signed off there
   * - R23
     - A 4 KiB message read from the pool with ``msg_tready`` high: six
       slots against a seven-cycle loop from issue to output give 512 beats
       in 600 cycles.
     - medium
     - Seven slots and a seven-deep beat FIFO.
     - bench ``queue``, readout case
     - 512 beats in 515 cycles on the RTL (6dc35a1). Laid out in T23 and
       T24, signed off in T24
   * - R24
     - The timeout scanner starts a visit in the cycle after a frame's last
       word, while that frame's key or header is still on its way: a short
       frame's lookup takes the context bank in the visit's read cycle, and
       the visit judges an open session by the expired stamp of the lowest
       free context and releases it. A last segment without payload is
       still undecided when the visit starts and is dropped with
       ``OVERFLOW`` at the next frame.
     - high
     - A visit starts only when no key, lookup read or header of the last
       frame is on its way, and its read waits a cycle whenever a lookup
       takes the bank.
     - ``make port-bench``, ``scan_after_short_frames`` and
       ``scan_after_empty_last``
     - pass on the RTL (fdf2ced). Before the fix a session was released 40
       ticks after its last segment, and the empty last segment was
       dropped. Laid out in P25 and T24, signed off in both
