RTL 3: late segments, the settings sample at wake, the readout rate
===================================================================

Three faults found by reading the RTL against the interface and the
specification, each shown by a test that fails on the RTL of 1450836 and
passes after its fix. All three changes land together with the OCV in the
timing views, in one new layout of both levels.

Late segments
-------------

The interface bounds the grant rate only from above, so the core may leave
a requesting port without a grant for any number of cycles. The sequencer
kept one pending header and decided it from walker, CAM and context
registers that the next frame overwrites. While it waited for write FIFO
room (an item in DRAIN, an EVENT, an ALLOC), a later header replaced one not
yet decided, and that segment got no record and no count. The partition
bench (``make port-bench``, new with this change) holds the grant off after
RESTART while a 1,440-byte segment and twelve 64-byte ones arrive, then
grants once every four core cycles for twenty more::

    PORT BENCH FAIL grant_gap: check 0: 33 segments, 28 outcomes (6 DESC, 22 drops)
    PORT BENCH FAIL grant_gap_long: check 0: 157 segments, 28 outcomes (6 DESC, 22 drops)

A decision needs the segment's tags, and the walker restarts them at
position 6 of the next frame. The walker now raises ``key_start`` one edge
before, and a header still waiting then is dropped there: it keeps a
``HEADER`` or ``OFFSET`` code from the walker, and is otherwise an
``OVERFLOW`` drop that clears its CAM entry and marks its context in a
release mask. The waiting EVENTs are three 32-bit counts that wrap like the
core's counters, and the sequencer writes them and the releases when idle,
before its next decision. About 140 flops at 32 contexts (Port partition
specification, section Late segments). After the fix::

    port bench grant_gap check 0: 33 segments: 6 DESC, 27 drops code 9 x27, 0 ignored, 12 RELEASE, 21 ALLOC, 167 DATA
    PORT BENCH PASS grant_gap (0.2 s)
    port bench grant_gap_long check 0: 157 segments: 0 DESC, 157 drops code 9 x157, 0 ignored, 2 RELEASE, 5 ALLOC, 112 DATA

In ``grant_gap_long`` the twenty segments sent after the grant returns are
dropped too: the FIFO stays full while it drains and the waiting EVENTs go
out, and their slots leave the delay line first.

Settings taken at the release edge
----------------------------------

The settings register loaded ``pcfg_data`` at every port edge while the
session logic was in reset, edge 4 included, and the walker latched
``enable`` and ``udp_port`` from it for the first frame. The bus is bounded
only at 7.5 ns, so a write that reached the port as it woke could give that
frame a mixed ``udp_port``. The bench's ``settings_skew`` presents, for
edge 4 only, a value that differs from the one the toggle then announces,
with a frame at edge 5::

    PORT BENCH FAIL settings_skew: first frame after the wake judged with neither setting: clock running, bus skewed at edge 4, ...: frames to the old, new and skewed udp_port ignored, ignored, accepted

The register now loads unqualified only while flop 2 of the request chain
is set (edges 1 and 2 of a wake), loads nothing at edge 3, and from edge 4
only on a change of the synchronized toggle, which reloads a moving edge-2
sample by edge 5 (Port partition specification, section Settings
crossing). ``settings_skew`` and ``settings_sweep`` (the skew at each of
edges 1 to 5, toggle with the bus or one edge later, clock running or
stopped) pass: every first frame is judged by the old or the new settings,
whole.

Readout rate
------------

The readout issued a beat only while fewer than six were between the issue
register and the output registers, and a slot came back when its beat left
the beat FIFO. From issue to that edge is seven cycles, so the readout gave
six beats in seven. The bench's ``queue`` run now ends with a 4 KiB message
on port 0 that completes while ``msg_tready`` is low, which rises 2,000
cycles later, then two long messages per port waiting in the same way::

    BENCH FAIL: 108131.5 ns: readout: 512 beats in 600 cycles on port 0, at most 515 allowed

Seven slots and a seven-deep beat FIFO read it in 515 cycles (the three
after the 512 are the last beat's wait for its E2E status).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (1450836)
     - After (34ae399)
   * - ``make port-bench``, 5 tests
     - 1 of 5 (``sanity``)
     - 5 of 5
   * - readout of a 4 KiB message from the pool
     - 512 beats in 600 cycles; queued mix 2,823 in 3,314
     - 512 in 515; mix 2,823 in 2,847
   * - sign-off bench, ``tpr_top`` / ``tpr_port``
     - ``queue`` fails on the readout case
     - 19 of 19 / 16 of 16 items
   * - ``make reset-check``
     - ``queue`` fails on the readout case (the only run tried)
     - 12 of 12, no bitmap read forwarded

Not checked
-----------

- The settings argument needs the toggle to be taken by the edge after the
  one at which a bit of the same change was moving: less than 7.5 ns apart,
  which leaves 0.5 ns of the port cycle, plus the shortest bus path, for the
  synchronizer's setup and the skew between it and the register. It is not
  measured apart from the crossing bound.
- A session reset clears the waiting EVENT counts and the release mask, so
  drops still waiting then are not counted, like the ignored frames that
  wait for EVENT 12.
- The late drops were shown up to a gap of 5,000 port cycles and 157
  segments; a late segment without payload, which could still have been
  taken, is an ``OVERFLOW`` drop.
- The partition bench is the project's own and not part of the sign-off
  bench, so sign-off's mutants and coverage do not see it.
