Reset tests
===========

The design has five resets: the chip reset ``rst_n`` and one session reset
per port, which a port request (``pN_link_up`` low or ``pN_sleep`` high)
starts. Their minimum lengths come from the specification (section Minimum
lengths): 100 ns for ``rst_n`` and two port cycles for a port request with
the clock running. We held the bench against what the requirements ask of
every reset: alone in mid-traffic, at its minimum length alone and together
with the others, from a random start state, in each cycle of a transfer
between clocks, no transfer taken while the logic behind a port is in reset,
and an access in the first cycle after the reset ends.

Audit
-----

A cell names the bench run and the part of the case that covers the
requirement. The port request column holds for all four ports, and the runs
mix both levels (link down and sleep). Entries marked *added* were missing
and are new in the ``minreset`` run. Before, the power-up reset lasted 200
to 210 ns, the MAC player idled through every ``rst_n`` and the first four
port edges after it, and no reset met the settings crossing.

.. list-table::
   :header-rows: 1

   * - Requirement
     - ``rst_n``
     - Port request (session reset)
   * - alone, in mid-traffic
     - ``resets`` (150 ns), ``minreset`` (100 ns), both with segments cut by
       the reset on every port
     - ``resets``, each port alone with its clock running, ports 0 and 1
       held over two whole frames and ports 2 and 3 for six cycles
   * - minimum length, alone
     - ``minreset``: 100 ns in mid-traffic, also in test mode
     - ``minreset`` (two cycles on each port alone, mid-segment) and
       ``sweep``
   * - minimum length, together
     - ``minreset``: 100 ns with all four two-cycle requests. *Added*: the
       power-up reset with port 2's request ending inside it and the
       requests of ports 1 and 3 held past its end
     - *Added*: all four two-cycle requests in one core cycle, each port
       4, 21 or 40 words into a segment of an open session
   * - from a random start state
     - *Added*: the power-up reset of ``minreset`` lasts exactly 100 ns
       from the simulator's random start (gate-level runs add three more
       random starts and all ones)
     - *Added*: requests of ports 1 to 3 asserted during that power-up
       reset, one released two cycles after it and one 3 to 40 cycles after
       it
   * - each cycle of the write FIFO crossing (records, ALLOC, DESC and LIST)
     - ``minreset``: ten resets four core cycles apart over four ports that
       start one port cycle apart, which meet about core cycles 18 to 57 of
       a new session's segment once each
     - ``sweep``, at every port cycle of a DESC item (offsets 8 to 47) and
       of an ALLOC (12 to 27), and ``late_alloc``, with clock stops at words
       14 to 30
   * - each cycle of the credit FIFO crossing
     - ``minreset``: the same ten resets, whose window holds the segment's
       credit pop at edge 20 and the refill after it
     - ``sweep`` and ``late_alloc`` around the pop. The request does not
       reset the credit pointers, and it meets only about 5 of the 12 port
       cycles of the refill after the pop
   * - each cycle of the settings toggle crossing
     - *Added*: a new ``PORT_CFG`` on every port, then ``rst_n`` 1 to 20
       core cycles after each write. The reset value must hold
     - *Added*: a new ``PORT_CFG`` written in each core cycle from 21
       before to 19 after a two-cycle request. The new UDP port must be in
       force and the old one ignored
   * - no transfer taken in reset
     - A configuration read was offered only at the release. *Added*: it
       is offered from the first edge of the reset, never taken while the
       pin is low, and taken at the fourth core edge after it. *Added*: a
       frame inside the reset and a message starting on each of port edges
       1 to 4 after it, all ignored
     - ``resets`` with whole frames while held, ``restart`` with probes at
       edges 1 to 4 after a clock stop, and ``make reset-check``, which
       asserts no FIFO write or credit pop in any cycle of the session
       reset. *Added*: a message starting on either edge of a two-cycle
       request or on edges 1 to 4 after it, all ignored
   * - access in the first cycle after the reset ends
     - ``resets`` and ``minreset``, with a read offered for the first core
       edge and taken at the fourth (``cfg_tready`` rises at the third) and
       a receive word on port edge 5 after the release on every port
     - ``resets`` and ``minreset``, with a word on edge 5 after the request
       ends, and ``restart``, with probes at edges 5 to 8 after each clock
       stop. *Added*: settings written at every distance from the request's
       end

The sign-off command allows a bench twelve runs (``signoff help
function``), and the bench has twelve, so the additions are new blocks at
the end of the ``minreset`` case (``minimum_resets`` in
``tests/gen_cases.py``) and a power-up entry at its start. Two script
features were added to ``tb/tpr_tb.sv``: a case can set the length of its
power-up reset, and a reset can offer its configuration read from its first
edge. Two of the new blocks were made to fail once on a changed
expectation. A probe moved to edge 5 after ``rst_n`` gives ``port 0 message
40: length 64, expected 284`` (it is taken), and settings that the model
does not follow give ``port 1 message 49: byte 3 is 5e, expected 5d``.

Results
-------

All twelve runs pass at c7325b8 (``make restart-table``, which runs
``signoff run signoff/tpr_top.toml --only design,bench``, on a machine at a
load average of 14)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        19 of 19 items passed, 202 s
            note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_lost_messages=0 bench_port_mbps=1003 bench_restart_cycles=5

With ``lock`` added (c0aeee8) the lock check fails, before and after this
change, because both limits files differ from the locked copies. No new test
failed, so no miss is listed. The partition's bench (the same runs on
``tpr_port``) and ``make reset-check`` pass too, the latter with 1,734 port
cycles of session reset checked in ``minreset``. The restart lines that the
bench now prints give the Restart results document.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``minreset`` simulated time
     - 75 us (769086d)
     - 148 us
   * - all twelve runs, simulated time
     - 1,091 us (769086d)
     - 1,164 us
   * - all twelve runs, wall time on one CPU
     - 63 s (769086d)
     - 61 s (c0aeee8), 78 s (c7325b8, loaded machine)
   * - ``make reset-check``, one CPU
     - not measured
     - 2 min 10 s
   * - top coverage, lines and branches
     - 97.6%, 96.1% (d4ee708)
     - 97.8%, 96.7% (9ad16de, 1,573 of 1,608 and 676 of 699)
   * - top mutants, all and control logic
     - 24 of 30 (8d25f37), 18 of 20 (ae98b2a)
     - 24 of 30, 18 of 20 (9ad16de, the six survivors listed in pending and
       two in control logic)
   * - top bench, coverage and mutants, one CPU
     - not measured
     - 106 min 29 s (9ad16de)

The added 73 us of simulation are 6.7% of the bench, about 4 s at 17 to
19 us/s. CI repeats the runs in the partition's bench, in ``make
reset-check`` and for each mutant of the top, so we expect it to grow by
about 7% of its bench-bound part, under 1.5 min on the 23 min 14 s of
0fab7de. That is an estimate, because ``make ci`` itself was not rerun and
the mutant run above had a single CPU.

Not covered
-----------

* A port whose clock has not run before ``rst_n`` falls. In a two-state
  simulation from a random start its reset nets may not fall, and the
  gated registers would keep their start values. The bench lets every clock
  run for 64 ns first.
* The refill of the credit FIFO after a pop is crossed by a port request
  for about five of its twelve port cycles only.
* The interface document gives the first access after ``rst_n`` as a
  configuration command in the first ``clk_core`` cycle in its reset table,
  and as the fourth core edge in its configuration section. The bench checks
  the fourth edge.
