P10: the partition's second ECO round and its first sign-off pass
=================================================================

P9 missed setup by 0.052 ns on two endpoints and slew on two pins. Its ECO
had repaired on the nominal extracted wires and aimed 0.35 ns past zero,
which was not enough against sign-off's slow corner (capacitance times
1.12). P10 is a second ECO round on P9's ECO database (``make port-eco2``),
then finish, GDS and views, and a full ``signoff run`` in both modes at all
three corners.

What changed
------------

The partition's ECO now works as the top's does since T9. The extraction
session writes the slow and fast copies scaled as sign-off scales them, and
the ECO reads one per corner with margins of 0.1 ns (setup) and 0.05 ns
(hold). Each net that the extracted report shows over its slew or
capacitance limit gets a ``sg13g2_buf_8`` at its driver, because
``repair_design`` judges nets by its own estimates. Unchanged cells are
locked during legalization and only nets on new, resized or moved cells lose
their wires. Finish writes the scaled copies too, and each timing view now
reads its own corner's wires.

The round's own report before and after repair::

    before  clk_port  -0.052 ns  (2 of 22,872 endpoints, as P9's sign-off)
    electrical repair: 1 buffers on 1 nets
    [INFO RSZ-0032] Inserted 25 hold buffers.
    worst slack max 0.111
    worst slack min 0.051
    cells placed again: 28, nets routed again: 56

Detailed routing ended with no violation and no antenna. The round ran with
the locked legalization as it stood before the overlap step (commit
7151f2f's ``eco_place.tcl`` has that step; the partition had no overlap).

Sign-off
--------

``signoff run signoff/tpr_port.toml --record``, with the bench of 8dc8311,
whose three new cases (a reset in test mode, the TP header's edges, overlap
on every bitmap row) catch three more mutants::

    PASS  slack        36 of 36 items passed, 2033 s
    PASS  electrical   19 of 19 items passed, 2031 s
    PASS  lvs          12 of 12 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 4518 s
    PASS  gatesim      24 of 24 items passed, 4349 s
    SIGNOFF PASS tpr_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P10
   * - Setup, slow (ns)
     - -0.052 (2 endpoints)
     - +0.109
   * - Hold, fast (ns)
     - +0.026
     - +0.050
   * - Slew over the limit
     - 2 pins
     - none
   * - Mutants caught
     - 23 of 30
     - 26 of 30 (control 20 of 20)
   * - Power, workload, typical (mW)
     - 31.03
     - 31.03
   * - IR drop, VDD
     - 0.098%
     - 0.098%

Own checks and survivors
------------------------

The partition's own scan shift simulation (8 chains, 11,532 flops) and
four-state reset simulation pass on P10's netlist, and at the top with
T10's (``make scan-shift reset-sim``). The four surviving mutants of
the partition are listed by the run: two flops without reset that the
first edge inside their reset clears, ``scan_due`` (an extra scan of free
contexts after a restart) and a reset-chain term whose words are cleared by
the session reset before they can form a record.
