RTL 4: the timeout scanner ahead of the last frame's results
=============================================================

A fault found by reading the session controller against the interface and
the specification after P24 was signed off. It is shown by two partition
bench cases that fail on the RTL of 6564237 and pass after the fix, and the
change goes into the same new layout of both levels as RTL 3.

Cause
-----

The sequencer started a scanner visit from idle when the walker was not
busy, no header waited, a tick had come and the FIFO had room. The walker's
``busy`` falls in the cycle after a frame's last word, while that word's
results reach the controller one or two edges later: ``key_valid`` for a
frame whose last word is at position 13, ``header_valid`` for a 16-word
segment without payload.

- A short frame (60 bytes with an 802.1Q tag, ending before its SOME/IP
  message type) has ``key_valid`` in that cycle, so the visit's read cycle
  met ``lookup_read``, which takes the context bank first. The bank returned
  the row of the lowest free context, and the visit judged the open session
  that it visited by that row's stamp. With that stamp expired, it released
  a live session and cleared its CAM entry.
- A last segment without payload had ``header_valid`` in that cycle and
  ``header_pending`` only from the next, so the visit started ahead of the
  decision. A release visit takes about 14 cycles, and the segment was still
  undecided when the next frame reached position 6, so the late-segment rule
  dropped it with ``OVERFLOW``.

Tests
-----

Two cases in the partition bench (``make port-bench``), at the partition's
32 contexts:

``scan_after_short_frames``
    ``timeout`` 60, a tick every 64 port cycles. Eight sessions take a first
    segment, a ninth message completes in context 8, the eight take a second
    segment 20 ticks later, and once context 8's stamp is 61.5 ticks old 24
    short frames follow, 8 to 31 idle cycles apart, then the eight last
    segments. Expected: nine DESC, 24 ignored frames, no drop.

``scan_after_empty_last``
    ``timeout`` 1. Twenty-eight sessions take a first segment back to back,
    sixteen 64-byte frames that are not IPv4 follow (four ticks), then a
    32-byte message in two segments, the second without payload, a 2-cycle
    gap and one more such frame. Expected: one DESC, 28 drops with code 6,
    17 ignored frames. The bench's new rule for this checks the DESC count
    and that every drop has the one code given.

On the RTL of 6564237::

    PORT BENCH FAIL scan_after_short_frames: check 0: 1 sessions never completed or released
    phase scan_after_empty_last check 0: 29 segments: 0 DESC, 30 drops code 6 x29 code 9 x1, 17 ignored, 29 RELEASE, 29 ALLOC, 116 DATA
    PORT BENCH FAIL scan_after_empty_last: check 0: 0 DESC, 30 drops (29 with code 6) and 17 ignored, 1 messages, 28 drops and 17 ignored expected

In the first, a session was released by timeout about 40 ticks after its
last segment, and its last segment then opened a new session that never
completed. In the second, the empty last segment was dropped with code 9,
and the scanner then expired its session's first segment as well.

Fix
---

A visit now starts only with none of ``key_valid``, ``lookup_read`` and
``header_valid`` high, besides the earlier terms, and the visit's read state
reads again in the next cycle whenever a lookup takes the bank, so a visit
never judges a row that it did not read. After the fix::

    PORT BENCH PASS scan_after_short_frames (0.2 s)
    phase scan_after_empty_last check 0: 29 segments: 1 DESC, 28 drops code 6 x28, 17 ignored, 28 RELEASE, 29 ALLOC, 116 DATA
    PORT BENCH PASS scan_after_empty_last (0.1 s)

The other five partition bench cases, the sign-off bench (19 items, at
fdf2ced) and the bound assertions of ``make reset-check`` (12 runs) pass on
the fixed RTL. The second case was first written with forty sessions, as at
64 contexts, and then gave ``NOCONTEXT`` drops at the partition's 32; it was
cut to 28 before either RTL was judged by it.
